# units follow the cell libraries: ps and fF
source /opt/signoff/sdc.tcl

set pix_period 941
set reg_period 4000

# pixel clock
create_clock -name pix_clk -period $pix_period [get_ports pix_clk]

# register clock, asynchronous to the pixel clock
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]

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

# scan shift is off in the functional mode
set_case_analysis 0 [get_ports scan_en]

# port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports *]

# hdr input and the two output streams, against the mean pixel clock arrival
set pix_outside [at_mean_arrival pix_clk]
set_input_delay {*}$pix_outside -max 380 [get_ports s_hdr_*]
set_input_delay {*}$pix_outside -min 0 [get_ports s_hdr_*]
set_output_delay {*}$pix_outside -max 470 [get_ports {m_bl_* m_el_*}]
set_output_delay {*}$pix_outside -min 0 [get_ports {m_bl_* m_el_*}]

# register port, against the mean register clock arrival
set reg_outside [at_mean_arrival reg_clk]
set reg_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_outside -max 1800 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 2000 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# the reset pins are asynchronous and each enters a two-flop synchronizer; pix_rst_n enters a
# second one in the register domain, which holds off the commit acknowledge until the pixel
# reset has been released. the zero input delays only make them start points for the bounds below.
set_input_delay 0 -clock pix_clk [get_ports pix_rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]

# asynchronous reset: a pixel cycle bounds its way into the synchronizers of both domains
set_max_delay $pix_period -ignore_clock_latency -from [get_ports pix_rst_n]
# asynchronous reset: no hold relation to the pixel clock
set_false_path -hold -from [get_ports pix_rst_n]
# asynchronous reset: a register cycle bounds its way into the synchronizer
set_max_delay $reg_period -ignore_clock_latency -from [get_ports reg_rst_n]
# asynchronous reset: no hold relation to the register clock
set_false_path -hold -from [get_ports reg_rst_n]

# clocks are asynchronous: the commit request enters a synchronizer, and the staging registers
# are stable whenever the synchronized request copies them. a pixel cycle bounds the skew.
set_max_delay $pix_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks pix_clk]
# clocks are asynchronous: no hold relation from the register domain
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks pix_clk]
# clocks are asynchronous: the acknowledge and status bits each enter a synchronizer
set_max_delay $pix_period -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks reg_clk]
# clocks are asynchronous: no hold relation from the pixel domain
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks reg_clk]

# scan chains 0 to 6 shift on the pixel clock and chain 7 on the register clock. the zero
# delays only make the ports start and end points for the bounds below. the scan inputs keep
# their hold checks against the mean arrival, so that the flow repairs them for the shift mode.
set pix_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set pix_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$pix_outside 0 $pix_scan_in
set_output_delay 0 -clock pix_clk $pix_scan_out
set_input_delay {*}$reg_outside 0 [get_ports {scan_in[7]}]
set_output_delay 0 -clock reg_clk [get_ports {scan_out[7]}]

# scan inputs are static in this mode and budgeted in shift: a pixel cycle bounds them here
set_max_delay $pix_period -ignore_clock_latency -from [get_ports scan_in*]
# scan outputs are not observed in this mode and budgeted in shift: a pixel cycle bounds them here
set_max_delay $pix_period -ignore_clock_latency -to [get_ports scan_out*]
# scan outputs are not observed in this mode: no hold relation
set_false_path -hold -to [get_ports scan_out*]
