# ==============================================================================
# eco.tcl
# Last timing repair on the routed database
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/setup.tcl
source $::env(PROJECT_ROOT)/flow/setup_backend.tcl
set ::clock_tree_built 1
open_stage_corners

set block   [ord::get_db_block]
set reports $flow_build/reports
file mkdir $reports

# Records each instance's master, place and signal nets, so that the cells
# and nets that repair touches can be found afterwards.
proc instance_state {block} {
    set state [dict create]
    foreach inst [$block getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets [$net getName]
            }
        }
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $state
}

# ------------------------------------------------------------------------------
# Repair on the routed wires
# ------------------------------------------------------------------------------
# Parasitics come from the platform's extraction rules on the routed wires.
# OpenRCX keeps the extracted network in the database, and timing sees it
# only once read back as SPEF.
proc extract_routed {file} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $file
    read_spef $file
}

define_process_corner -ext_model_index 0 X
extract_routed $flow_build/5_3_eco_before.spef
report_corner_slack eco_before

set before [instance_state $block]
global_route -start_incremental

repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 5 -allow_setup_violations
read_shift_sdc
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5 -allow_setup_violations
read_func_sdc
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_passes 5 -max_iterations 100 -skip_last_gasp

set after   [instance_state $block]
set changed {}
dict for {name entry} $after {
    if {![dict exists $before $name] || [lrange [dict get $before $name] 0 2] ne [lrange $entry 0 2]} {
        lappend changed $name
    }
}
set removed {}
dict for {name entry} $before {
    if {![dict exists $after $name]} {
        lappend removed $name
    }
}
puts "eco: [llength $changed] cells added or resized, [llength $removed] removed"

if {[llength $changed] == 0 && [llength $removed] == 0} {
    global_route -end_incremental
    file copy -force $::env(STAGE_IN) $::env(STAGE_OUT)
    puts "eco: nothing to repair, database copied"
    exit
}

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------
# Every cell that repair left alone is locked while the placer runs, so only
# new and resized cells move, and is set back to PLACED after it.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed [$inst getName]] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Reroute
# ------------------------------------------------------------------------------
# The wires of every net on a changed cell, and of the nets that lost a
# removed cell, are destroyed so the router builds them again.
set dirty [dict create]
foreach name $changed {
    foreach net_name [lindex [dict get $after $name] 3] { dict set dirty $net_name 1 }
}
foreach name $removed {
    foreach net_name [lindex [dict get $before $name] 3] { dict set dirty $net_name 1 }
}
set destroyed 0
foreach net_name [dict keys $dirty] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco: wires of $destroyed nets destroyed"
global_route -end_incremental

# A reroute on a routed block can stop with DRT-1231 (a pin without an access
# point) on nets that repair never touched. The wires of the nets named in the
# message are then destroyed as well, or of every signal net when it names
# none, and the route runs once more on the kept guides.
file delete -force $reports/eco_drc.rpt
set_routing_layers -signal M2-M7 -clock M4-M7
set route_args [list -droute_end_iter 64 \
    -output_drc $reports/eco_drc.rpt -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
    if {![string match "*DRT-1231*" $message]} {
        error $message
    }
    set named {}
    foreach {match net_name} [regexp -all -inline {[Nn]et\s+(\S+)} $message] {
        set net [$block findNet $net_name]
        if {$net ne "NULL"} { lappend named $net }
    }
    if {[llength $named] == 0} {
        foreach net [$block getNets] {
            if {[$net getSigType] ni {POWER GROUND}} { lappend named $net }
        }
    }
    puts "eco: DRT-1231, rerouting [llength $named] nets"
    foreach net $named {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route {*}$route_args
}

# The router writes the marker file even when it is empty.
if {![file exists $reports/eco_drc.rpt]} {
    error "eco: the router wrote no marker file $reports/eco_drc.rpt"
}
set markers 0
set file [open $reports/eco_drc.rpt]
while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
}
close $file
puts "eco: $markers DRC markers after the reroute"

# ------------------------------------------------------------------------------
# Checks and output
# ------------------------------------------------------------------------------
trace_scan_chains 16
extract_routed $flow_build/5_3_eco.spef
report_corner_slack eco
write_db $::env(STAGE_OUT)
