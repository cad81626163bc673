# ============================================================================
# two_registers.sdc
# Clock and port delays of the two-register case
# ============================================================================

create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay  100 -clock clk [get_ports d]
set_output_delay 100 -clock clk [get_ports q]
