# units follow the cell libraries: ps and fF
source /opt/signoff/sdc.tcl

set shift_period 10000

# both clocks come from the tester at the shift rate and stay asynchronous
create_clock -name pix_clk -period $shift_period [get_ports pix_clk]
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]

# after the tree, clock arrivals come from it
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the fakeram macros have a typical view only, so they carry twice the margin
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports *]

# scan chains 0 to 6 shift on the pixel clock and chain 7 on the register clock
set pix_outside [at_mean_arrival pix_clk]
set reg_outside [at_mean_arrival reg_clk]
set pix_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set pix_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$pix_outside -max 2500 $pix_scan_in
set_input_delay {*}$pix_outside -min 0 $pix_scan_in
set_output_delay {*}$pix_outside -max 2500 $pix_scan_out
set_output_delay {*}$pix_outside -min 0 $pix_scan_out
set_input_delay {*}$reg_outside -max 2500 [get_ports {scan_in[7]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_outside -max 2500 [get_ports {scan_out[7]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[7]}]

# functional ports are held by the tester while the chains shift. the zero delays only make
# them start and end points for the bounds below, and keep their hold checks, which count from
# the mean clock arrival at the registers as in the functional mode.
set pix_inputs [get_ports s_hdr_*]
set pix_outputs [get_ports {m_bl_* m_el_*}]
set reg_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$pix_outside 0 $pix_inputs
set_output_delay {*}$pix_outside 0 $pix_outputs
set_input_delay {*}$reg_outside 0 $reg_inputs
set_output_delay {*}$reg_outside 0 $reg_outputs

# functional inputs are static during shift and budgeted in func: a shift cycle bounds them
set_max_delay $shift_period -ignore_clock_latency -from [concat $pix_inputs $reg_inputs]
# functional outputs are not observed during shift and budgeted in func: a shift cycle bounds them
set_max_delay $shift_period -ignore_clock_latency -to [concat $pix_outputs $reg_outputs]

# the reset pins are asynchronous and each enters a two-flop synchronizer; pix_rst_n enters a
# second one in the register domain, which holds off the commit acknowledge until the pixel
# reset has been released. the zero input delays only make them start points for the bounds below.
set_input_delay 0 -clock pix_clk [get_ports pix_rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]

# asynchronous reset: a shift cycle bounds its way into the synchronizers of both domains
set_max_delay $shift_period -ignore_clock_latency -from [get_ports pix_rst_n]
# asynchronous reset: no hold relation to the pixel clock
set_false_path -hold -from [get_ports pix_rst_n]
# asynchronous reset: a shift cycle bounds its way into the synchronizer
set_max_delay $shift_period -ignore_clock_latency -from [get_ports reg_rst_n]
# asynchronous reset: no hold relation to the register clock
set_false_path -hold -from [get_ports reg_rst_n]

# clocks are asynchronous and no chain crosses: the commit request and staging copy are
# functional paths only, bounded by a shift cycle
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks pix_clk]
# clocks are asynchronous: no hold relation from the register domain
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks pix_clk]
# clocks are asynchronous: the acknowledge and status bits each enter a synchronizer
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks reg_clk]
# clocks are asynchronous: no hold relation from the pixel domain
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks reg_clk]
