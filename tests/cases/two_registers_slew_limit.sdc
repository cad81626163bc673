# ============================================================================
# two_registers_slew_limit.sdc
# Two-register clock with a clock-path slew limit it cannot meet
# ============================================================================

create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay  100 -clock clk [get_ports d]
set_output_delay 100 -clock clk [get_ports q]

# 2 ps is below the slew that any ASAP7 buffer gives
set_max_transition 2 -clock_path [get_clocks clk]
