# ==============================================================================
# skipper_rsu.sdc
# Functional mode constraints, clk at 1.0 GHz
# ==============================================================================
# Units are ps and fF, as in the ASAP7 Liberty files.

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Ideal until the tree exists, propagated from then on.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Functional mode is defined by scan_en held low. The port is static in this
# mode, and its net to every SE pin is timed in shift mode.
set_case_analysis 0 [get_ports scan_en]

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
# The scan ports get their delays from skipper_rsu_scan.sdc. rst_n also gates
# the req_ready port, so that one path crosses from an input to an output
# within the cycle, in the 200 ps that the two budgets leave.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set request_inputs [get_ports {rst_n req_valid req_data[*] req_addr[*] req_mask[*] req_desc[*] req_tag[*] rsp_ready}]
set response_outputs [get_ports {req_ready rsp_valid rsp_data[*] rsp_mask[*] rsp_tag[*]}]

set input_budget  380
set output_budget 420

set_input_delay  {*}$outside -max $input_budget  $request_inputs
set_input_delay  {*}$outside -min 0              $request_inputs
set_output_delay {*}$outside -max $output_budget $response_outputs
set_output_delay {*}$outside -min 0              $response_outputs
