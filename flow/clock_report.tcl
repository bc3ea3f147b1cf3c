# ==============================================================================
# clock_report.tcl
# Clock arrivals at port registers and macros by corner
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/setup.tcl
source $::env(PROJECT_ROOT)/flow/setup_backend.tcl
set ::clock_tree_built 1
open_stage_corners

if {[grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Early and late rising arrival at a clock pin in one scene, in ps.
proc clock_arrival {scene pin} {
    set text [capture_output {report_arrival -scene $scene -digits 2 $pin}]
    if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        error "clock_report: no rising clk arrival at [get_full_name $pin] ($text)"
    }
    return [list $early $late]
}

# Clock pins of the registers among the given pins. Ports among them are
# skipped, and so are clock gates: a gate's enable is timed from the ports
# too, but its clock pin sees only the latency above the gate and is not a
# register's (the response stage's gates on rsp_ready read 363 to 446 ps at
# SS against a register mean of 530 ps, flow_cts_r14).
proc clock_pins_of {pins} {
    set clock_pins {}
    foreach pin $pins {
        if {[catch {get_cells -of_objects $pin} inst] || [llength $inst] == 0} continue
        if {[string match ICG* [get_property $inst ref_name]]} continue
        set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
        if {[llength $clock_pin]} {
            lappend clock_pins [get_full_name $clock_pin]
        }
    }
    return [lsort -unique $clock_pins]
}

# ------------------------------------------------------------------------------
# Register groups
# ------------------------------------------------------------------------------
set data_inputs [get_ports {req_valid req_data[*] req_addr[*] req_mask[*] req_desc[*] req_tag[*] rsp_ready rst_n}]
set request_registers  [clock_pins_of [get_fanout -from $data_inputs -endpoints_only -flat]]
set response_registers [clock_pins_of [get_fanin -to [all_outputs] -startpoints_only -flat]]
if {[llength $request_registers] == 0 || [llength $response_registers] == 0} {
    error "clock_report: no port registers found"
}
set port_registers [lsort -unique [concat $request_registers $response_registers]]

set macros [get_cells -hierarchical -filter "ref_name == fakeram_256x128" *]
if {[llength $macros] != 8} {
    error "clock_report: [llength $macros] macros found, 8 expected"
}

set report [open $::env(STAGE_OUT) w]
puts $report "Clock arrivals (ps) on [file tail $::env(STAGE_IN)], propagated clock"
puts $report ""

foreach scene {slow fast} {
    puts $report "Corner $scene"
    puts $report [capture_output {report_clock_latency -scenes $scene -digits 1}]

    # --------------------------------------------------------------------------
    # Port registers
    # --------------------------------------------------------------------------
    foreach {group pins} [list request $request_registers response $response_registers "all port" $port_registers] {
        set lates {}
        foreach pin $pins {
            lappend lates [lindex [clock_arrival $scene [get_pins $pin]] 1]
        }
        set mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
        set low  [tcl::mathfunc::min {*}$lates]
        set high [tcl::mathfunc::max {*}$lates]
        puts $report [format "  %-9s registers %5d  mean %7.1f  min %7.1f  max %7.1f  spread %6.1f  worst from mean %6.1f" \
            $group [llength $pins] $mean $low $high [expr {$high - $low}] \
            [expr {max($high - $mean, $mean - $low)}]]
    }

    # --------------------------------------------------------------------------
    # Macros against their bank registers
    # --------------------------------------------------------------------------
    # Launch registers drive the macro inputs, capture registers take its read
    # data. Early arrival at the macro against the mean late arrival of its
    # launch registers sets the margin for the macro's hold.
    foreach macro [lsort $macros] {
        set name [get_full_name $macro]
        set macro_arrival [clock_arrival $scene [get_pins $name/clk]]
        set inputs  [get_pins -of_objects $macro -filter "direction == input && name != clk"]
        set outputs [get_pins -of_objects $macro -filter "direction == output"]
        set launch  [clock_pins_of [get_fanin -to $inputs -startpoints_only -flat]]
        set capture [clock_pins_of [get_fanout -from $outputs -endpoints_only -flat]]
        set means {}
        foreach pins [list $launch $capture] {
            set sum 0.0
            foreach pin $pins {
                set sum [expr {$sum + [lindex [clock_arrival $scene [get_pins $pin]] 1]}]
            }
            lappend means [expr {[llength $pins] ? $sum / [llength $pins] : 0.0}]
        }
        lassign $means launch_mean capture_mean
        puts $report [format "  %-40s clk %6.1f / %6.1f  launch %4d mean %6.1f  capture %4d mean %6.1f  macro ahead by %6.1f" \
            $name {*}$macro_arrival [llength $launch] $launch_mean [llength $capture] $capture_mean \
            [expr {$launch_mean - [lindex $macro_arrival 0]}]]
    }
    puts $report ""
}
close $report
