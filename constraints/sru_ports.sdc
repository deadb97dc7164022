# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their arcs take 10% each way and their setup and hold
# times 10% more. OpenSTA scales a setup time by the late check derate and a hold time by the early one.
set macros [get_lib_cells {*/fakeram_256x128 */fakeregfile_32x46 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros
set_timing_derate -late 1.10 -cell_check $macros
set_timing_derate -early 1.10 -cell_check $macros

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# CLK INTERFACES
set core [at_mean_arrival clk]

# north, memory fabric
set north [get_ports {fill_* treq_* hist_*}]
set_input_delay {*}$core -max 400 [get_ports -filter "direction == input" $north]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" $north]
set_output_delay {*}$core -max 400 [get_ports -filter "direction == output" $north]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" $north]

# west, scaler and motion estimator
set west [get_ports {cur_* mv_*}]
set_input_delay {*}$core -max 355 [get_ports -filter "direction == input" $west]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" $west]
set_output_delay {*}$core -max 355 [get_ports -filter "direction == output" $west]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" $west]

# south, display enhancement pipe
set south [get_ports {disp_*}]
set_input_delay {*}$core -max 315 [get_ports -filter "direction == input" $south]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" $south]
set_output_delay {*}$core -max 315 [get_ports -filter "direction == output" $south]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" $south]

# REG_CLK INTERFACE
set register [at_mean_arrival reg_clk]
set_input_delay {*}$register -max 2500 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register -max 2500 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata[*]}]

# RESETS
# rst_n is asynchronous and reaches only the first flop of the core reset synchronizer. Bound its wire
# to one core period so that release is seen within two edges.
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n]
# Hold has no meaning for an asynchronous input.
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n is asynchronous and reaches only the first flop of the register-clock reset synchronizer.
# Bound its wire to one reg_clk period.
set_max_delay 5000 -ignore_clock_latency -from [get_ports reg_rst_n]
# Hold has no meaning for an asynchronous input.
set_false_path -hold -from [get_ports reg_rst_n]
