# ============================================================================
# serchio_hn.flow.sdc
# Implementation constraints of the home node
# ============================================================================

# Times in ps, loads in fF

# The functional clock and budgets, with test_mode and scan_en left free so
# that placement and hold repair also see the scan paths and the clock gates'
# test enables. Sign-off holds them by case analysis in each mode instead.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set period 1176

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The fake memories have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Implementation margin, in this file only. Repair at global routing judges
# the input-port paths on the router's estimates, and after detailed
# routing their hold fell by 7 to 15 ps (run R15). Hold on the input ports
# is therefore repaired against data that may change 25 ps before the mean
# clock arrival; the trials behind it are in the implementation notes,
# section 2.2. The mode SDCs that sign-off reads keep a minimum input delay
# of 0.
set input_hold_margin 25

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# AHB-Lite, from across the die
set ahb_budget 647
set_input_delay  {*}$outside -max $ahb_budget [get_ports -filter "direction == input" ahb_*]
set_input_delay  {*}$outside -min -$input_hold_margin [get_ports -filter "direction == input" ahb_*]
set_output_delay {*}$outside -max $ahb_budget [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$outside -min 0           [get_ports -filter "direction == output" ahb_*]

# Request and response links, reset and test ports, from the adjacent router
set link_budget 470
set link_inputs  [get_ports -filter "direction == input && name !~ ahb_* && name != clk && name != rst_n" *]
set link_outputs [get_ports -filter "direction == output && name !~ ahb_*" *]
set_input_delay  {*}$outside -max $link_budget $link_inputs
set_input_delay  {*}$outside -min -$input_hold_margin $link_inputs
set_output_delay {*}$outside -max $link_budget $link_outputs
set_output_delay {*}$outside -min 0            $link_outputs

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# rst_n is asynchronous and reaches only the reset synchronizer's clear pins.
# Its paths keep a bound of one period in place of the port budget, and the
# removal check is void because the release is taken through the synchronizer.
# The bound ignores clock latency, so the link budget counts from the ideal
# edge rather than from the tree's mean arrival.
set_input_delay  -clock clk -max $link_budget [get_ports rst_n]
set_input_delay  -clock clk -min 0            [get_ports rst_n]
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------

# test_mode never switches while the clock runs, and scan_en switches only
# under the 10 ns shift clock. Sign-off holds both by case analysis in func
# and times scan_en in full in shift. Five periods less this budget leave
# them 5.38 ns inside, under the 5.96 ns that shift allows.
set_multicycle_path -setup 5 -from [get_ports {test_mode scan_en}]
set_multicycle_path -hold  4 -from [get_ports {test_mode scan_en}]
