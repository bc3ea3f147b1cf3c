# ==============================================================================
# report.tcl
# Timing, area, Vt mix and congestion after placement
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/setup.tcl
open_stage
set_wire_rc -clock -layer M5

set reports $flow_build/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Timing at SS with derates, ideal clock
# ------------------------------------------------------------------------------
estimate_parasitics -placement
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
report_checks -path_delay max -group_path_count 20 -format summary > $reports/worst_paths.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $reports/worst_paths_full.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# ------------------------------------------------------------------------------
# Cells, flops, area and Vt mix
# ------------------------------------------------------------------------------
set cells 0
set flops 0
set slvt  0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    set name [$master getName]
    if {[string match SDF* $name] || [string match DFF* $name]} { incr flops }
    if {[string match *_SL $name]} { incr slvt }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
report_design_area > $reports/area.txt

# ------------------------------------------------------------------------------
# Global route estimate
# ------------------------------------------------------------------------------
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set route_log [capture_output {
    global_route -allow_congestion -congestion_iterations 10 \
        -congestion_report_file $reports/congestion.rpt -verbose
}]
puts $route_log
set overflow "unknown"
foreach line [split $route_log "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $line -> found]} { set overflow $found }
}
if {$overflow eq "unknown"} {
    error "report: no total overflow line in the global route report"
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
set summary [open $reports/summary.txt w]
puts $summary [format "%-24s %s" "stage" "detailed placement"]
puts $summary [format "%-24s %.1f ps" "worst setup slack" [sta::time_sta_ui $wns]]
puts $summary [format "%-24s %.1f ps" "total negative slack" [sta::time_sta_ui $tns]]
puts $summary [format "%-24s %d" "standard cells" $cells]
puts $summary [format "%-24s %d" "flops" $flops]
puts $summary [format "%-24s %.1f%%" "SLVT share" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "%-24s %.1f um2" "cell area" $cell_area]
puts $summary [format "%-24s %.1f%%" "utilization" [expr {100.0 * ($cell_area + 8 * 16.72 * 84.0) / $core_area}]]
puts $summary [format "%-24s %s" "global route overflow" $overflow]
close $summary

set done [open $::env(STAGE_OUT) w]
puts $done "report written to $reports"
close $done
