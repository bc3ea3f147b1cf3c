# ==============================================================================
# setup_backend.tcl
# Corners, scan constraints and chain tracing after placement
# ==============================================================================
# Sourced after setup.tcl by the stages from scan stitching on. Kept apart
# from setup.tcl, whose hash every stage up to placement carries.

# ------------------------------------------------------------------------------
# Constraints by mode
# ------------------------------------------------------------------------------
# Every STA message while an SDC is read stops the stage, as in read_flow_sdc.
proc read_checked_sdc {file} {
    set messages [capture_output [list read_sdc $file]]
    puts -nonewline $messages
    if {[regexp {(WARNING|ERROR) STA-\d+} $messages]} {
        error "[file tail $file]: a constraint names nothing or failed (see above)"
    }
}

proc read_func_sdc {} {
    read_checked_sdc $::env(PROJECT_ROOT)/constraints/skipper_rsu.sdc
    read_checked_sdc $::env(PROJECT_ROOT)/constraints/skipper_rsu_scan.sdc
}

proc read_shift_sdc {} {
    read_checked_sdc $::env(PROJECT_ROOT)/constraints/skipper_rsu_shift.sdc
    read_checked_sdc $::env(PROJECT_ROOT)/constraints/skipper_rsu_scan.sdc
}

# ------------------------------------------------------------------------------
# Slow and fast corners
# ------------------------------------------------------------------------------
proc corner_libraries {process} {
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set files {}
    foreach vt {LVT SLVT} {
        lappend files \
            $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    lappend files $lib_dir/fakeram_256x128.lib
    return $files
}

# setup.tcl has read SS before any scene exists, and define_corners refuses
# to follow read_liberty. The FF files are read as well, and one scene is
# made per corner from its file list. The scenes must exist before the first
# set_layer_rc, which sizes the estimator's tables by the scene count. The SRAM
# has one typical view, which serves both corners.
proc open_stage_corners {} {
    read_db $::env(STAGE_IN)
    set_flow_dont_use
    foreach file [lrange [corner_libraries FF] 0 end-1] {
        read_liberty $file
    }
    define_scene slow -liberty [corner_libraries SS]
    define_scene fast -liberty [corner_libraries FF]
    set_flow_rc
    set_wire_rc -clock -layer M5
    port_reference_parasitics
    read_func_sdc
}

# The port delays take as reference the register nearest the mean clock
# arrival when the SDC is first read (at_mean_arrival). Read with no wire
# estimate, that register (a d_data flop) arrived 61 ps after the mean on
# the global route of flow_r19b, which moved 61 ps of every input path's
# budget to the outputs in the repairs. Once the tree is built the wires are
# therefore estimated before the SDC is read, which put the chosen register
# on the mean of that estimate at both corners.
proc port_reference_parasitics {} {
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        estimate_parasitics -placement
    }
}

# ------------------------------------------------------------------------------
# Slack by corner
# ------------------------------------------------------------------------------
# Prints one line per scene and appends it to reports/slack.txt under the
# stage's name, so every stage leaves its figures in one table.
proc report_corner_slack {stage} {
    file mkdir $::env(FLOW_BUILD)/reports
    set table [open $::env(FLOW_BUILD)/reports/slack.txt a]
    foreach name [sta::get_scenes *] {
        set scene [sta::find_scene $name]
        set line [format "%-18s %-6s setup WNS %9.1f ps  TNS %11.1f ns  hold WNS %8.1f ps  TNS %9.1f ns" \
            $stage $name \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [expr {[sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] / 1000.0}] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [expr {[sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]] / 1000.0}]]
        puts $line
        puts $table $line
    }
    close $table
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# Follows each chain from scan_in[k] through buffers to the SI pins and on
# from each flop's QN, until scan_out[k]. Returns a dict of chain number to
# flop names in shift order, and stops on a chain that forks, breaks, loops
# or ends elsewhere, on an SI left on its own QN, and on a flop in no chain.
proc chain_targets {net} {
    set targets {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend targets [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend targets [list flop $inst]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    return $targets
}

proc trace_scan_chains {chain_count} {
    set block [ord::get_db_block]
    set flops [dict create]
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            set si [[$inst findITerm SI] getNet]
            set qn [[$inst findITerm QN] getNet]
            if {$si ne "NULL" && $si eq $qn} {
                error "scan chains: SI of [$inst getName] is on its own QN"
            }
            dict set flops [$inst getName] 0
        }
    }

    set chains [dict create]
    for {set k 0} {$k < $chain_count} {incr k} {
        set bterm [$block findBTerm "scan_in\[$k\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "scan chains: scan_in\[$k\] is missing or open"
        }
        set net   [$bterm getNet]
        set order {}
        while 1 {
            set targets [chain_targets $net]
            if {[llength $targets] != 1} {
                error "scan chains: chain $k forks or breaks after [llength $order] flops ($targets)"
            }
            lassign [lindex $targets 0] kind target
            if {$kind eq "port"} {
                if {$target ne "scan_out\[$k\]"} {
                    error "scan chains: chain $k ends at $target"
                }
                break
            }
            set name [$target getName]
            if {![dict exists $flops $name] || [dict get $flops $name]} {
                error "scan chains: chain $k reaches $name twice or a flop that is not SDFH"
            }
            dict set flops $name 1
            lappend order $name
            set net [[$target findITerm QN] getNet]
            if {$net eq "NULL"} {
                error "scan chains: QN of $name is open"
            }
        }
        dict set chains $k $order
    }

    set missing {}
    dict for {name visited} $flops {
        if {!$visited} { lappend missing $name }
    }
    if {[llength $missing]} {
        error "scan chains: [llength $missing] flops are in no chain, such as [lrange $missing 0 4]"
    }
    return $chains
}
