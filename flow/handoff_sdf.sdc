# emgc_chip, SDF of every mode

# Clocks on the ports alone. The SDF holds every arc for func, shift, capture and mbist alike, so
# no mode's case analysis is set here, and the divided clocks need no definition because an arc's
# delay does not depend on the clock that it carries.
create_clock -name clk_core -period 9.765625 [get_ports clk_i]
create_clock -name clk_dl -period 40.0 [get_ports dl_clk_i]
create_clock -name clk_jtag -period 100.0 [get_ports tck_i]

# Board, as in every mode's constraints, so that the pads' delays are those that sign-off times
set_input_transition 0.5 [all_inputs]
set_load 5.0 [all_outputs]
