# ==============================================================================
# global_place.tcl
# Timing-driven global placement
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/setup.tcl
open_stage

# The platform's clock wire estimate (51 ohm/um) is nearly three times M5's,
# where the tree will run.
set_wire_rc -clock -layer M5

# Capacity that the placer's congestion estimate assumes. Its routability
# mode rated the most congested 0.5% of tiles at 0.82 of capacity, under its
# target of 1.01, so it spread nothing, while the detailed router of
# detail_route_r14 could not clear one window at the die's centre (x 160 to
# 200 um, y 60 to 80 um; 2,269 of 3,758 markers after its sixth iteration,
# most of them end-of-line keep-out and shorts on M2). The window's nets
# are mostly local (2,455 of 4,689 nets with a route guide there have every
# pin inside it), so the wire demand comes from the cells placed there. M2
# and M3 also carry the M1 pins' access and the grid's via stacks down to
# the M2 rails, which the estimate does not count. The placer therefore
# rates congestion with M2 held back to 0.35 and M3 to 0.25, and the upper
# layers at the global route's 0.15, so that it spreads the cells of the
# tiles that the router finds full. The global route stage sets its own
# adjustments again.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
set_routing_layers -signal M2-M7 -clock M4-M7

global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1

write_db $::env(STAGE_OUT)
