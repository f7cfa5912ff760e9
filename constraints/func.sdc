# Kenilworth-MOR, functional mode (times in ps, loads in fF)

# core clock
create_clock -name clk -period 888 [get_ports clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]

# uncertainty
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# Functional mode holds test_mode low, so the test clock mux passes pclk to the APB domain.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low outside test, so only the functional D inputs of scan flops are timed.
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical Liberty view only, so they carry 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# stream, event and result interfaces
set core_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid
                            ev_valid ev_rule[*] ev_group[*] ev_end[*] ev_flow[*] res_ready}]
set core_outputs [get_ports {s_axis_tready ev_ready
                             res_valid res_rule[*] res_start[*] res_end[*] res_window_exceeded}]
set_input_delay {*}$core -max 355 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 400 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# test ports
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core -max 355 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# APB interface
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# resets
# The resets carry no input delay. An input delay would count from the mean clock arrival at
# the registers once the tree is built, which an asynchronous pin does not have.
# rst_n and presetn are asynchronous and each enters a two-flop synchronizer, so their paths
# are bounded to one core period rather than timed to a clock edge.
set_max_delay -ignore_clock_latency 888 -from [get_ports {rst_n presetn}]
# The synchronizer resolves whatever arrives at its first stage, so there is no hold check.
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB crossing
# The 4-phase request and acknowledge pass through two-flop synchronizers and the data they
# qualify is held, so each direction is bounded to one core period instead of a clock relation.
set_max_delay -ignore_clock_latency 888 -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 888 -from [get_clocks clk] -to [get_clocks pclk]
# Held data and synchronized handshakes need no hold check across the two clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
