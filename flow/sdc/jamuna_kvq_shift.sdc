# -----------------------------------------------------------------------------
# jamuna_kvq_shift.sdc  Top constraints in scan shift mode
# -----------------------------------------------------------------------------

# =============================================================================
# Clock
# =============================================================================
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# =============================================================================
# Mode
# =============================================================================
# Held at 1 in scan shift mode.
set_case_analysis 1 [get_ports scan_en]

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
set budget  [expr {0.40 * [get_property [get_clocks clk] period]}]

# Every port
set inputs [get_ports * -filter "direction == input && name != clk"]
set_input_delay  {*}$outside -max $budget $inputs
set_input_delay  {*}$outside -min 0       $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0       [all_outputs]
