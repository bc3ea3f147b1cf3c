# ==============================================================================
# skipper_rsu_shift.sdc
# Scan shift mode constraints, clk at 100 MHz
# ==============================================================================
# Units are ps and fF, as in the ASAP7 Liberty files.

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# The tester holds scan_en high through the shift, but the port is not held
# by case analysis here. An ICG whose SE pin is held at 1 passes no clock edge
# in OpenSTA, which would leave every register behind a clock gate untimed.
# Left free, scan_en is timed as a port (below) to every SE pin, and the SI
# paths are timed beside the D paths.

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its arcs get 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ------------------------------------------------------------------------------
# Request and response interfaces
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set request_inputs [get_ports {rst_n req_valid req_data[*] req_addr[*] req_mask[*] req_desc[*] req_tag[*] rsp_ready}]
set scan_enable [get_ports scan_en]
set response_outputs [get_ports {req_ready rsp_valid rsp_data[*] rsp_mask[*] rsp_tag[*]}]

set input_budget  4000
set output_budget 4000

set_input_delay  {*}$outside -max $input_budget  $request_inputs
set_input_delay  {*}$outside -min 0              $request_inputs
set_input_delay  {*}$outside -max $input_budget  $scan_enable
set_input_delay  {*}$outside -min 0              $scan_enable
set_output_delay {*}$outside -max $output_budget $response_outputs
set_output_delay {*}$outside -min 0              $response_outputs
