# ==============================================================================
# skipper_rsu_scan.sdc
# Scan chain port delays, read after a mode file
# ==============================================================================
# Read after skipper_rsu.sdc or skipper_rsu_shift.sdc, whose port budgets it
# takes, and only on a database with stitched chains.

if {![info exists input_budget] || ![info exists output_budget]} {
    error "skipper_rsu_scan.sdc: read a mode file (skipper_rsu.sdc or skipper_rsu_shift.sdc) first"
}

# ------------------------------------------------------------------------------
# Scan chain ports
# ------------------------------------------------------------------------------
set chain_inputs  [get_ports {scan_in[*]}]
set chain_outputs [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max $input_budget  $chain_inputs
set_input_delay  {*}$outside -min 0              $chain_inputs
set_output_delay {*}$outside -max $output_budget $chain_outputs
set_output_delay {*}$outside -min 0              $chain_outputs
