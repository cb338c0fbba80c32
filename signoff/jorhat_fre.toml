include = ["signoff/jorhat_fre.limits.toml", "signoff/jorhat_fre.sources.toml"]
design = "design.json"

[files]
synth = "build/jorhat_fre/synth.v"
odb = "build/jorhat_fre/final.odb"
gds = "build/jorhat_fre/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Release 1.2 goals, from the power record (runs/power.rst, on the 1.0.1 final database, whose sign-off
# power 80.30 mW is 1.1's 80.24 but for the ECO's cells), written before the first full layout run of
# the folded sources. 1.1 signed off at 80.24 mW in the odd-line window at TT and 8,408 um2 of cells.
#
# power: the fakeram views charge each macro clock pin 1.345 pJ at each edge whatever the enables are,
# 2.86 mW a pin at 1.0625 GHz, 31.45 mW over the eleven pins, 39% of the figure. In the window the
# enables of bank 0, 1 and 2 of the line buffer are high in 20.5%, 0 and 0 of the cycles, the idle
# table half of each lane in 0 and the histogram ports in 100% (scripts/gate_rates.sh), so gating each
# macro clock with its enable removes 4.8 pins' worth, 13.7 mW. The hold buffers that the clock-aware
# scan order and the delay cells remove are given 0.5 mW of their 0.65, and the goal keeps 3.0 mW for
# what the estimate leaves out (the gates' own power, a changed tree):
# 80.2 - 13.7 - 0.5 + 3.0 = 69.0, rounded up to 70 mW, 12.8% below 1.1.
[[goal]]
figure = "power_mw"
max = 70.0

# cell area: 1.1 holds 3,353 BUFx2 hold buffers (244 um2). The tree stage and global route of the
# 1.2 flow on the 1.0 sources held 729 HB4xp67 and BUFx2 (74 um2) and 8,228 um2 of cells in all, so
# the two hold changes give 165 um2 and the rest of the 308 um2 that 8,100 asks for had no change
# behind it when the goal was set. Rel-16 ended at 8,242 um2, and a downsizing trial gave 0.1%.
# The third change maps the logic with the kit's small cells (flow/synth.tcl), which its trial put
# at 7,338 um2 at global route, the logic alone from 4,669 to 3,857 um2.
[[goal]]
figure = "cell_area_um2"
max = 8100

# the margins that the recovery may not spend: setup at SS as the flow's repair keeps it for
# routing, and hold at FF for the chip's flat timing
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# the kit's macros, simulated by the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# coverage: points that no legal input reaches
[[coverage.exclude]]
module = "fre_cdf"
text = ["default: begin"]
reason = "the state register holds only the six codes of state_t: it is loaded from them alone and reset to STARTUP"

[[coverage.exclude]]
module = "fre_cdf"
text = ["else if (elapsed == 11'd21)"]
reason = "WAIT ends without a build only for a frame of no counted beats, and a counted frame holds at least its start-of-frame beat; the count wraps to 0 only beyond the largest legal frame of 8,192 lines of 3,840 beats"

[[coverage.exclude]]
module = "fre_regs"
text = ["default: ;"]
reason = "staging_addr admits only mapped staging addresses, and every one outside the table groups is an item of the outer case"

# scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by placement after synthesis"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.commit_req", "u_shadow.commit_ack", "u_shadow.frame_dropped", "u_shadow.pix_defaults", "u_shadow.swap_skipped"]
reason = "commit request and acknowledge of the four-phase handshake, and pixel-domain status levels that change only at a copy, two cycles after a copy made at a start of frame, or a sticky set, each synchronised by two flops"

[[crossing]]
scheme = "qualified"
from = ["u_regs.stage_*"]
to = ["u_shadow.*"]
reason = "staged coefficients are held in the register domain from the commit request until its acknowledge, and the shadow registers load them only through the shadow clock gate, which the synchronised request opens"

[[crossing]]
scheme = "reset"
from = ["pix_rst_n"]
to = ["u_pix_rst.meta", "u_regs.u_pix_rst.meta"]
modes = ["func"]
reason = "asynchronous pixel-domain reset input, asserted asynchronously and released through its own synchroniser; a second synchroniser in the register domain holds off the commit acknowledge until the register side has seen the release"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_rst.meta"]
modes = ["func"]
reason = "asynchronous register-domain reset input, asserted asynchronously and released through its own synchroniser"

# a macro off its edge, a turned macro, a pin on the wrong edge and a broken chain. without the fault
# the command checks the placed database itself.
[[fault]]
name = "damaged_layout"
build = "openroad -exit -no_init tests/faults/damage_layout.tcl"
command = "db=build/faults/damaged.odb; test -f $db || db=build/jorhat_fre/place.odb; env DB=$db openroad -exit -no_init scripts/check_layout.tcl"
says = "not flush with a core edge"
needs = ["build/jorhat_fre/place.odb"]

# a third of the cells swapped to SLVT
[[fault]]
name = "slvt_share"
build = "openroad -exit -no_init tests/faults/slvt_swap.tcl"
command = "db=build/faults/slvt_swap.odb; test -f $db || db=build/jorhat_fre/place.odb; env DB=$db openroad -exit -no_init scripts/check_layout.tcl"
says = "are SLVT, above 25%"
needs = ["build/jorhat_fre/place.odb"]

# one hold buffer more than the release's goal
[[fault]]
name = "hold_buffer_count"
build = "openroad -exit -no_init tests/faults/add_hold_buffers.tcl"
command = "db=build/faults/hold_buffers.odb; test -f $db || db=build/jorhat_fre/place.odb; env DB=$db openroad -exit -no_init scripts/check_layout.tcl"
says = "hold buffers, above"
needs = ["build/jorhat_fre/place.odb"]

# a register clocked straight from the clock port, outside the tree
[[fault]]
name = "clock_root_sink"
build = "openroad -exit -no_init tests/faults/clock_root_sink.tcl"
command = "db=build/faults/clock_root_sink.odb; test -f $db || db=build/jorhat_fre/final.odb; env DB=$db CORNER=ss openroad -exit -no_init scripts/check_clock.tcl"
says = ": FAIL"
needs = ["build/jorhat_fre/final.odb"]

# the clones of the most cloned predictor register merged back into it
[[fault]]
name = "merged_clones"
build = "openroad -exit -no_init tests/faults/merge_clones.tcl"
command = "db=build/faults/fanout.odb; test -f $db || db=build/jorhat_fre/clone.odb; env DB=$db openroad -exit -no_init scripts/check_fanout.tcl"
says = "over: "
needs = ["build/jorhat_fre/clone.odb"]

# scan chains on the final netlist: one scan enable tied low, two scan inputs swapped
[[fault]]
name = "scan_enable_cut"
build = "python3 tests/faults/break_scan_chain.py build/jorhat_fre/final.v build/faults/scan_enable.v --how enable"
command = "v=build/faults/scan_enable.v; test -f $v || v=build/jorhat_fre/final.v; python3 scripts/scan_shift.py $v --order build/jorhat_fre/scan_order.txt"
says = "scan shift: 8 chains, 7 passed, 1 failed"
needs = ["build/jorhat_fre/final.v"]

[[fault]]
name = "scan_inputs_swapped"
build = "python3 tests/faults/break_scan_chain.py build/jorhat_fre/final.v build/faults/scan_swap.v --how swap"
command = "v=build/faults/scan_swap.v; test -f $v || v=build/jorhat_fre/final.v; python3 scripts/scan_shift.py $v --order build/jorhat_fre/scan_order.txt"
says = "scan flops on no chain"
needs = ["build/jorhat_fre/final.v"]

# two neighbours of one chain stitched in each other's place: the chain still shifts, and only the
# comparison with the stitching's order file sees it
[[fault]]
name = "scan_order_swapped"
build = "python3 tests/faults/break_scan_chain.py build/jorhat_fre/final.v build/faults/scan_order.v --how order"
command = "v=build/faults/scan_order.v; test -f $v || v=build/jorhat_fre/final.v; python3 scripts/scan_shift.py $v --order build/jorhat_fre/scan_order.txt"
says = "order differs at flop"
needs = ["build/jorhat_fre/final.v"]

# the pixel reset cut, in the RTL and in the final netlist
[[fault]]
name = "pix_reset_cut_rtl"
patch = "tests/faults/pix_reset_cut.patch"
command = "python3 scripts/xprop.py"
says = "unknown: m_bl_tdata"

[[fault]]
name = "pix_reset_cut_gates"
build = "python3 tests/faults/cut_pix_reset.py build/jorhat_fre/final.v build/faults/pix_reset_cut.v"
command = "v=build/faults/pix_reset_cut.v; test -f $v || v=build/jorhat_fre/final.v; python3 scripts/xprop.py --netlist $v"
says = "unknown: m_bl_tvalid"
needs = ["build/jorhat_fre/final.v"]

# the register clone record handed over with the views, with one clone renamed
[[fault]]
name = "clone_record_renamed"
build = "mkdir -p build/faults && python3 tests/faults/bad_clone_record.py build/jorhat_fre/clone.csv build/faults/clones_bad.csv"
command = "r=build/faults/clones_bad.csv; test -f $r || r=build/jorhat_fre/clone.csv; python3 scripts/check_clone_record.py $r build/jorhat_fre/final.v"
says = "is no instance of the netlist"
needs = ["build/jorhat_fre/clone.csv", "build/jorhat_fre/final.v"]

# power and drop come from a window inside odd lines, where both chroma predictors run,
# because on an 8K odd line the load lasts far longer than on-die decoupling can average
[power]
workload = "test=workload"
from_ns = "odd_from_ns"
to_ns = "odd_to_ns"
