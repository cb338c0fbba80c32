kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; this ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 3

# signals on M1 to M7, M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# estimates for IR analysis
[power]
macro_mw.fakeram_256x64 = 1.8
macro_mw.fakeregfile_128x64 = 2.5

# clocks: [hold, setup] uncertainty
[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# functional ports, counted from the mean clock arrival at the registers
[[timing.port]]
name = ["s_hdr_*"]
modes = ["func"]
input_ns = [0.0, 0.38]

[[timing.port]]
name = ["m_bl_*", "m_el_*"]
modes = ["func"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*"]
modes = ["func"]
input_ns = [0.0, 1.8]

[[timing.port]]
name = ["reg_ack", "reg_rdata*"]
modes = ["func"]
output_ns = [0.0, 2.0]

# scan shift at 100 MHz
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# every port, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# sustained throughput and fixed latency, as the testbench prints them
[[goal]]
figure = "bench_pixels_per_cycle"
min = 2.0

[[goal]]
figure = "bench_latency_cycles"
max = 20

# outline: 54% utilization of the routed cells, taps and macros of release 1.2 (12,950 um2), 3:2,
# with the core height on its 2.16 um step: core 191.16 x 127.44 um in a 195.48 x 131.76 um die
[[goal]]
figure = "die_area_um2"
max = 25800
