source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 889 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Hold scan_en low so that every scan flop takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

source constraints/sru_ports.sdc

# SCAN PORTS
# The chain ends sit beside the display pins on the south edge and take the display budget, so that
# scan_in and scan_out stay ordinary clocked ports in functional mode.
set_input_delay {*}$core -max 315 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 315 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# CLK TO REG_CLK
# The done flag enters a two-flop reg_clk synchronizer, and the read data, held in a clk register from
# the same edge, is sampled on reg_clk only once done has passed it. Bound both to one reg_clk period.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# REG_CLK TO CLK
# The request and answered flags each enter a two-flop clk synchronizer, and the address, write data
# and write flag change on reg_clk with the request and stay until it falls. The core side uses them two clk edges after the
# request arrives at the earliest, so bound both to one core period.
set_max_delay 889 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
