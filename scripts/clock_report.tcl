# ==============================================================================
# clock_report.tcl
# Clock insertion delay, skew and port register spread
# ==============================================================================
# openroad -exit -no_init scripts/clock_report.tcl with FLOW_HOME, PROJECT_ROOT,
# CTS_DB, CORNER (ss or ff) and REPORT set.

foreach variable {FLOW_HOME PROJECT_ROOT CTS_DB CORNER REPORT} {
    if {![info exists ::env($variable)]} { error "clock_report: $variable is not set" }
}
set corner [string tolower $::env(CORNER)]
set report [open $::env(REPORT).tmp w]

proc note {line} {
    global report
    puts $line
    puts $report $line
}

proc finish {ok detail} {
    global report corner
    note [format "%-12s %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] "clock $corner" $detail]
    close $report
    file rename -force $::env(REPORT).tmp $::env(REPORT)
    if {!$ok} { exit 1 }
}

if {$corner ni {ss ff}} { finish 0 "corner $corner, ss or ff expected" }
if {![file readable $::env(CTS_DB)]} { finish 0 "no database $::env(CTS_DB)" }

# ------------------------------------------------------------------------------
# Database, libraries and constraints
# ------------------------------------------------------------------------------
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_db $::env(CTS_DB)
set block [ord::get_db_block]

set corner_name [string toupper $corner]
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
    foreach library [list \
        asap7sc7p5t_AO_${vt}_${corner_name}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}_${corner_name}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_${corner_name}_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${vt}_${corner_name}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}_${corner_name}_nldm_220123.lib] {
        if {![file readable $platform_dir/lib/NLDM/$library]} { finish 0 "no Liberty file $library" }
        read_liberty $platform_dir/lib/NLDM/$library
    }
}
# The SRAM has one typical view, which serves both corners.
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib

set ::clock_tree_built 1
sta::redirect_string_begin
set sdc_failed [catch {read_sdc $::env(PROJECT_ROOT)/constraints/skipper_rsu.sdc} sdc_error]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$sdc_failed || [regexp {(WARNING|ERROR) STA-\d+} $messages]} {
    finish 0 "skipper_rsu.sdc did not read cleanly: $sdc_error"
}

# Arrivals are reported without the SDC's on-chip variation, which is a
# timing margin and not a property of the tree.
unset_timing_derate

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# A routed database is extracted, a placed one is estimated from placement.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set parasitics "extracted from the routing"
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ------------------------------------------------------------------------------
# Clock arrival at every sink
# ------------------------------------------------------------------------------
proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e6} {
        error "clock_report: no clock arrival at [get_full_name $pin]"
    }
    return $value
}

proc statistics {values} {
    set total 0.0
    foreach value $values { set total [expr {$total + $value}] }
    set sorted [lsort -real $values]
    return [list [lindex $sorted 0] [expr {$total / [llength $values]}] [lindex $sorted end]]
}

set register_arrival [dict create]
set macro_arrival    [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set instance [get_full_name [get_cells -of_objects $pin]]
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x128"} {
        dict set macro_arrival $instance [arrival $pin]
    } else {
        dict set register_arrival $instance [arrival $pin]
    }
}
if {[dict size $register_arrival] == 0} { finish 0 "no register clock pins found" }
if {[dict size $macro_arrival] != 8} { finish 0 "[dict size $macro_arrival] macro clock pins found, 8 expected" }

note "Clock tree of [file tail $::env(CTS_DB)] at $corner_name, parasitics $parasitics, no derates"
note ""
lassign [statistics [dict values $register_arrival]] earliest mean latest
note [format "%-36s %8s %8s %8s" "" "min ps" "mean ps" "max ps"]
note [format "%-36s %8.1f %8.1f %8.1f" "insertion delay, [dict size $register_arrival] registers" $earliest $mean $latest]
lassign [statistics [dict values $macro_arrival]] macro_earliest macro_mean macro_latest
note [format "%-36s %8.1f %8.1f %8.1f" "insertion delay, 8 macros" $macro_earliest $macro_mean $macro_latest]
note [format "%-36s %8.1f" "skew over every register" [expr {$latest - $earliest}]]

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------
# Registers with a path from a request input or to a response output. The
# scan ports and scan_en are left out, since they are timed in shift mode.
set inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name eq "clk" || $name eq "scan_en" || [string match scan_in* $name]} continue
    lappend inputs $port
}
set outputs {}
foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} { lappend outputs $port }
}
set port_registers [dict create]
foreach cell [concat [get_fanout -from $inputs -flat -endpoints_only -only_cells] \
                     [get_fanin -to $outputs -flat -startpoints_only -only_cells]] {
    set instance [get_full_name $cell]
    if {[dict exists $register_arrival $instance]} {
        dict set port_registers $instance [dict get $register_arrival $instance]
    }
}
if {[dict size $port_registers] == 0} { finish 0 "no port registers found" }

lassign [statistics [dict values $port_registers]] port_earliest port_mean port_latest
set limit 30.0
set outside {}
foreach {instance value} $port_registers {
    if {abs($value - $port_mean) > $limit} { lappend outside $instance }
}
note [format "%-36s %8.1f %8.1f %8.1f" "port registers, [dict size $port_registers]" $port_earliest $port_mean $port_latest]
note [format "%-36s %8.1f %8s %8.1f" "port registers against their mean" [expr {$port_earliest - $port_mean}] "" [expr {$port_latest - $port_mean}]]

# ------------------------------------------------------------------------------
# Macros against their bank registers
# ------------------------------------------------------------------------------
# The macro clock should arrive ahead of the registers that launch into the
# macro, which covers the macro's hold requirement.
note ""
note [format "%-36s %8s %8s %8s %8s" "" "macro" "launch" "capture" "macro -"]
note [format "%-36s %8s %8s %8s %8s" "" "ps" "min ps" "min ps" "launch"]
set late_macros {}
foreach macro [lsort [dict keys $macro_arrival]] {
    set launch {}
    set macro_inputs [get_pins -of_objects [get_cells $macro] -filter "direction == input"]
    foreach cell [get_fanin -to $macro_inputs -flat -startpoints_only -only_cells] {
        set instance [get_full_name $cell]
        if {[dict exists $register_arrival $instance]} { lappend launch [dict get $register_arrival $instance] }
    }
    set capture {}
    set macro_outputs [get_pins -of_objects [get_cells $macro] -filter "direction == output"]
    foreach cell [get_fanout -from $macro_outputs -flat -endpoints_only -only_cells] {
        set instance [get_full_name $cell]
        if {[dict exists $register_arrival $instance]} { lappend capture [dict get $register_arrival $instance] }
    }
    if {![llength $launch] || ![llength $capture]} {
        finish 0 "$macro has [llength $launch] launch and [llength $capture] capture registers"
    }
    set value [dict get $macro_arrival $macro]
    set launch_earliest [lindex [statistics $launch] 0]
    if {$value >= $launch_earliest} { lappend late_macros $macro }
    note [format "%-36s %8.1f %8.1f %8.1f %8.1f" $macro $value $launch_earliest [lindex [statistics $capture] 0] [expr {$value - $launch_earliest}]]
}

# ------------------------------------------------------------------------------
# OpenSTA skew report
# ------------------------------------------------------------------------------
# Worst skew between launch and capture pins, clock gate checks included.
sta::redirect_string_begin
report_clock_skew -setup
report_clock_skew -hold
set skew_report [string trimright [sta::redirect_string_end]]
note ""
note "OpenSTA clock skew, clock gate checks included:"
note $skew_report

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
# The plan puts each macro's clock ahead of the registers that launch into it.
# The port-register spread is reported here and judged by sign-off.
set spread [expr {max($port_latest - $port_mean, $port_mean - $port_earliest)}]
note [format "port registers within %.1f ps of their mean, %d of %d beyond %.0f ps (judged by sign-off)" \
    $spread [llength $outside] [dict size $port_registers] $limit]
finish [expr {![llength $late_macros]}] [format "%d of %d macro clocks not ahead of their earliest launch register %s" \
    [llength $late_macros] [dict size $macro_arrival] $late_macros]
