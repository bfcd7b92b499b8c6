source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan shift: while scan_en is high every scan flop takes its scan input and
# every clock gate is open; scan_en is timed from its pin below, not held

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the sram has only a typical view, so it carries twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# the top registers every signal that faces an engine pin and the engine
# registers every port beside its pin, so each side of a boundary path takes
# half the period
set outside [at_mean_arrival clk]
set half_period 5000

# reset, sample write groups and slot credits
set_input_delay {*}$outside -max $half_period [get_ports {rst_n smp_*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n smp_*}]
set_output_delay {*}$outside -max $half_period [get_ports crd_*]
set_output_delay {*}$outside -min 0 [get_ports crd_*]

# geometry fetch and plane settings
set_input_delay {*}$outside -max $half_period [get_ports {geo_ack geo_data[*] cfg_*}]
set_input_delay {*}$outside -min 0 [get_ports {geo_ack geo_data[*] cfg_*}]
set_output_delay {*}$outside -max $half_period [get_ports {geo_req geo_addr[*]}]
set_output_delay {*}$outside -min 0 [get_ports {geo_req geo_addr[*]}]

# pixel output and status
set_input_delay {*}$outside -max $half_period [get_ports pix_ready]
set_input_delay {*}$outside -min 0 [get_ports pix_ready]
set_output_delay {*}$outside -max $half_period [get_ports {pix_valid pix_data[*] pix_last pix_first sts_*}]
set_output_delay {*}$outside -min 0 [get_ports {pix_valid pix_data[*] pix_last pix_first sts_*}]

# scan chains, which start and end beside their pins
set_input_delay {*}$outside -max $half_period [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max $half_period [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# scan enable, to every scan flop and clock gate
set_input_delay {*}$outside -max $half_period [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
