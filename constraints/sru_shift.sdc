source /opt/signoff/sdc.tcl

# CLOCKS
# The tester shifts both domains with one 100 MHz clock, so clk and reg_clk are timed together here and
# a chain may pass from one to the other through a lockup latch.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Hold scan_en high so that every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source constraints/sru_ports.sdc

# REG_CLK TO CLK, FUNCTIONAL PATHS
# With scan_en high every scan flop takes SI, so a path from a reg_clk register into the D pin of a clk
# register captures nothing in this mode (its functional bound is in sru_func.sdc). Their hold checks
# are left out here. The chains' SI paths between the domains stay timed for hold.
set_false_path -hold -from [get_clocks reg_clk] \
  -to [get_pins -of_objects [all_registers -clock clk -cells] -filter "lib_pin_name == D"]

# SCAN PORTS
set_input_delay {*}$core -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
