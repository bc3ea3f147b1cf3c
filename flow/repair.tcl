# ==============================================================================
# repair.tcl
# Port buffers, electrical repair and setup repair
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/setup.tcl
open_stage
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Ports and electrical rules
# ------------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
repair_design -slew_margin 10 -cap_margin 10

# ------------------------------------------------------------------------------
# Setup
# ------------------------------------------------------------------------------
# Hold is left to the clock tree stage, where the clock is propagated. The
# passes are bounded so that a path that needs an RTL change cannot keep
# repair busy for hours at this size.
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 80 -skip_last_gasp

report_worst_slack -max -digits 1
report_tns -digits 1
write_db $::env(STAGE_OUT)
