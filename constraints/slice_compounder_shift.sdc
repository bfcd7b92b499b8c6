source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# apb clock
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# scan shift: scan_mode holds the reset synchronizers' resets inactive. While
# scan_en is high every scan flop takes its scan input and every clock gate
# is open; scan_en is timed from its port below, not held
set_case_analysis 1 [get_ports scan_mode]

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

set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_clk]

# sample input, west edge, with the functional budgets kept in shift
set_input_delay {*}$core_outside -max 613 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_outside -min 0 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_output_delay {*}$core_outside -max 613 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# pixel output, east edge
set_input_delay {*}$core_outside -max 424 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core_outside -max 424 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser m_axis_tdest[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser m_axis_tdest[*]}]

# frame sync, south edge
set_input_delay {*}$core_outside -max 472 [get_ports frame_sync]
set_input_delay {*}$core_outside -min 0 [get_ports frame_sync]

# apb, south edge
set_input_delay {*}$apb_outside -max 4000 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# scan chains, south edge: 0 to 37 on clk (the engines' and the top's own),
# 38 and 39 on apb_clk, each taking half the shift period outside
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 38} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 5000 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 5000 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb_outside -max 5000 [get_ports {scan_in[38] scan_in[39]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[38] scan_in[39]}]
set_output_delay {*}$apb_outside -max 5000 [get_ports {scan_out[38] scan_out[39]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[38] scan_out[39]}]

# scan enable, south edge, to the scan flops and clock gates of both clocks,
# with half the shift period outside
set_input_delay {*}$core_outside -max 5000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$apb_outside -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_outside -min 0 -add_delay [get_ports scan_en]

# resets: rst_n and apb_rst_n assert asynchronously. Each must reach its
# synchronizer and the gates after s_axis_tready, m_axis_tvalid and
# apb_pready within one cycle of its clock, because no transfer may be taken
# in the cycle in which the reset asserts. Release is synchronized, so the
# removal check is meaningless at the pin.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

# clk and apb_clk are asynchronous. Every crossing is a four-phase request and
# acknowledge handshake through two-flop synchronizers, with the address and
# data held while the request is up. Bounding each crossing path to one core
# period keeps the held data ahead of the synchronized request at every
# corner, and hold across the crossing has no meaning.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
