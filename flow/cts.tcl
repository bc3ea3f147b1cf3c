# ==============================================================================
# cts.tcl
# Post-tree repair and shift-mode hold, on the tree of cts_tree.tcl
# ==============================================================================
# The repair runs in a session of its own: in the session that edited the
# scan hops in the database, repair_timing stopped on an empty journal
# (dbJournal), as in OpenROAD issue 10097.

source $::env(PROJECT_ROOT)/flow/setup.tcl
source $::env(PROJECT_ROOT)/flow/setup_backend.tcl
set ::clock_tree_built 1
open_stage_corners

set block   [ord::get_db_block]
set reports $flow_build/reports
file mkdir $reports
# ------------------------------------------------------------------------------
# Electrical and setup repair
# ------------------------------------------------------------------------------
# Setup repair is bounded in passes and iterations, since the worst paths
# need RTL changes. With two scenes an unbounded run over 5,700 failing
# endpoints made no reported progress in 30 minutes.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 10 -max_passes 10 -max_iterations 300 -skip_last_gasp
report_corner_slack cts_setup

# ------------------------------------------------------------------------------
# Hold, functional mode
# ------------------------------------------------------------------------------
# Hold is repaired at both corners with 5 ps of margin for extraction. At
# 10 ps the repair added 18,957 buffers in func and 300 in shift
# (flow_cts_r14), a tenth of the block's cells, packed where the router
# already ran short; at 5 ps it added 14,592 and 0 (flow_cts_r14m5). The
# ECO stage repairs hold again on the extracted wires (232 buffers on
# route_r14s), where the last picoseconds are measured rather than
# estimated.
# Setup violations are allowed, because the setup misses come from the RTL
# while a hold miss fails at every frequency.
#
# Hold repair picks one buffer, the one with the most hold delay per area,
# from the cells that are not barred. The flow bars every *xp* cell, and so
# the LVT delay cells HB1xp67 to HB4xp67 too, which leaves only the BUF
# cells: 14,521 buffers in func on flow_route_r15. The delay cells are freed
# for the two hold repairs only (LVT, so that the SLVT share does not grow),
# and barred again after them, so that no other repair picks them. The
# repair then took HB4xp67 throughout and added 7,497 in func
# (flow_cts_r16).
proc free_hold_cells {} {
    unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
}
#
# The repair walks each failing path from its start and buffers the first
# driver whose violating loads can take the delay. With setup violations
# allowed that is the first driver on the path whatever the cost: on
# flow_r18 a 143 ps delay cell went onto a request input ahead of both its
# register and the row test behind it, and setup at SS fell from -144.5 to
# -256.8 ps. A first pass therefore keeps setup, which moves such buffers
# down to the register's own branch, and a second pass takes what is left.
free_hold_cells
repair_timing -hold -hold_margin 5
repair_timing -hold -hold_margin 5 -allow_setup_violations
set_flow_dont_use
report_corner_slack cts_hold_func

# ------------------------------------------------------------------------------
# Hold, shift mode
# ------------------------------------------------------------------------------
# The shift files leave scan_en free, but the functional case on it is still
# loaded in this session, so it is lifted. The pass times the SI paths beside
# the D paths at the shift clock.
read_shift_sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
free_hold_cells
repair_timing -hold -hold_margin 5
repair_timing -hold -hold_margin 5 -allow_setup_violations
set_flow_dont_use
report_corner_slack cts_hold_shift

# ------------------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------------------
read_func_sdc
detailed_placement
optimize_mirroring
check_placement -verbose
trace_scan_chains 16

estimate_parasitics -placement
report_corner_slack cts
write_db $::env(STAGE_OUT)

# ------------------------------------------------------------------------------
# Clock reports
# ------------------------------------------------------------------------------
set skew [open $reports/cts_skew.txt w]
foreach scene {slow fast} {
    puts $skew "Corner $scene"
    puts $skew [capture_output {report_clock_skew -setup -scenes $scene -digits 1}]
    puts $skew [capture_output {report_clock_skew -hold -scenes $scene -digits 1}]
    puts $skew [capture_output {report_clock_latency -scenes $scene -digits 1}]
}
close $skew
