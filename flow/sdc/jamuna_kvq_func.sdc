# -----------------------------------------------------------------------------
# jamuna_kvq_func.sdc  Top constraints in functional mode
# -----------------------------------------------------------------------------

# =============================================================================
# Clock
# =============================================================================
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# =============================================================================
# Mode
# =============================================================================
# Held at 0 in functional mode.
set_case_analysis 0 [get_ports scan_en]

# =============================================================================
# Derates
# =============================================================================
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# =============================================================================
# Ports
# =============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget  [expr {0.50 * [get_property [get_clocks clk] period]}]

# K/V input
set_input_delay  {*}$outside -max 425 [get_ports kv_* -filter "direction == input"]
set_input_delay  {*}$outside -min 0   [get_ports kv_* -filter "direction == input"]
set_output_delay {*}$outside -max 425 [get_ports kv_ready]
set_output_delay {*}$outside -min 0   [get_ports kv_ready]

# Credit return
set_input_delay  {*}$outside -max 470 [get_ports cr_*]
set_input_delay  {*}$outside -min 0   [get_ports cr_*]

# Egress
set_output_delay {*}$outside -max 515 [get_ports eg_*]
set_output_delay {*}$outside -min 0   [get_ports eg_*]

# Register port
set_input_delay  {*}$outside -max 375 [get_ports reg_* -filter "direction == input"]
set_input_delay  {*}$outside -min 0   [get_ports reg_* -filter "direction == input"]
set_output_delay {*}$outside -max 375 [get_ports reg_* -filter "direction == output"]
set_output_delay {*}$outside -min 0   [get_ports reg_* -filter "direction == output"]

# Reset and scan
set_input_delay  {*}$outside -max $budget [get_ports {rst_n scan_en scan_in*}]
set_input_delay  {*}$outside -min 0       [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0       [get_ports scan_out*]
