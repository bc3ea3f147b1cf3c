# ==============================================================================
# global_route.tcl
# Global routing, antenna check and repair on route parasitics
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/setup.tcl
source $::env(PROJECT_ROOT)/flow/setup_backend.tcl
set ::clock_tree_built 1
open_stage_corners

set reports $flow_build/reports
file mkdir $reports

# Returns the total overflow of the last congestion table in a router log,
# and stops when the log has none.
proc route_overflow {log} {
    set overflow ""
    foreach line [split $log "\n"] {
        if {[regexp {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $line -> total]} {
            set overflow $total
        }
    }
    if {$overflow eq ""} {
        error "global_route: no congestion table in the router's log"
    }
    return $overflow
}

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
# M1 holds only pin access on ASAP7, so signals start at M2. The clock stays
# on M4 and above, where the wires are wider.
# The estimate of flow_placement_r6 at an adjustment of 0.25 left 186
# overflow, at most 3 in a gcell, all at the lower corners of the inner
# macros, with the layers 30 to 50% used elsewhere. An adjustment of 0.15
# gives those gcells two or three more tracks and leaves the detailed router
# the rest of the margin.
# Holding M2 and M3 back, to leave M2 to pin access after the first detailed
# route left half of its violations there, did not serve: at 0.45 on M2 and
# 0.30 on M3, and at 0.65 and 0.50, the global route had not ended after
# 3 hours, against 38 minutes at 0.15 on the same machine (flow_route_r9).
# On the tree of b94dcf1 (flow_r20) the route at 0.15 was still in its 21st
# congestion iteration after 66 minutes, and an earlier attempt had not
# ended after 2 h 37 min. At 0.10 it ended with no overflow after 12
# iterations in 41 minutes (grt_r21_adj10), 33.2% used.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.10

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# Congestion is allowed only so that the table is always printed. Any
# overflow left after the iterations stops the stage below.
# On the r6 tree, setup at SS fell from -80 ps on placement parasitics to
# -229 ps on the global route, with M7 5% used. M2 and M3 have three times
# the resistance of M6 and M7, so layer assignment weighs each net's
# resistance.
# The router's messages go to a file as they come, so that a long route
# shows its congestion iterations while it runs.
tee -file $reports/global_route.log [list global_route -congestion_iterations 30 \
    -allow_congestion -resistance_aware -verbose -congestion_report_file $reports/congestion.rpt]
set file [open $reports/global_route.log]
set route_log [read $file]
close $file

set table [open $reports/global_route.txt w]
set in_table 0
foreach line [split $route_log "\n"] {
    if {[string match "*Final congestion report*" $line]} { set in_table 1 }
    if {$in_table} { puts $table $line }
    if {$in_table && [string match "Total*" $line]} { set in_table 0 }
}
close $table

set overflow [route_overflow $route_log]
if {$overflow > 0} {
    # Kept for the congestion map; the stage still fails.
    write_db $flow_build/5_1_global_route_overflow.odb
    error "global_route: $overflow overflow left after the congestion iterations (reports/global_route.txt)"
}

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# The ASAP7 technology LEF carries no antenna rules, so this records what the
# checker says rather than judging anything.
check_antennas -report_file $reports/antenna_global_route.txt

# ------------------------------------------------------------------------------
# Checks and output
# ------------------------------------------------------------------------------
# Every repair waits for the ECO stage on extracted wires. On the r7 tree,
# electrical repair and the incremental route after it took setup at SS from
# -62 to -243 ps here, and setup repair brought it back only to -153 ps
# (flow_route_r7). Hold repair on the r6 tree made no reported progress in an
# hour.
check_placement -verbose
trace_scan_chains 16
estimate_parasitics -global_routing
report_corner_slack global_route
write_db $::env(STAGE_OUT)
