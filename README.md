# Jorhat-FRE

Jorhat-FRE is the HDR forward reshaping encoder of an 8K broadcast encoder SoC.
It takes a 12-bit HDR 4:2:0 stream on AXI4-Stream at two pixels a cycle and
produces a 10-bit base layer (the forward-reshaped video, through a table built
from the previous frame's histogram) and an 8-bit enhancement layer (the
quantized difference between the HDR input and the decoder's prediction of it
from the base layer). It is one flat level, `jorhat_fre`, on ASAP7 with nine
fakeram macros, for 1.0625 GHz at SS 0.63 V 100 C. Firmware programs it through
a request and acknowledge register port on its own 250 MHz clock.

![layout](doc/images/layout.png)

The routed block of run route-4 (commit `ac81dd4`, 200.88 x 133.92 um core):
histogram regfiles on the west edge, the table pairs of lane 1 (north) and
lane 0 (south), the three line-buffer macros at the middle, the predictors in
the east half.

## Status

One `make -k signoff` from a clean checkout of commit `ac81dd4` (run route-4,
records in `runs/`) rebuilt the block from the RTL to GDS in about an hour on
8 threads, ran `signoff run signoff/jorhat_fre.toml` with every check and then
the project's own checks. The sign-off command passed 29 checks (`frozen`,
`antenna`, `rebuilt` and `levels` do not apply) and failed `record` only,
because `runs/signoff.csv` still held route-3's areas from before the outline
was derived again. A second `signoff run signoff/jorhat_fre.toml --record` on
the same build rewrote that file and printed SIGNOFF PASS. Every own check
passed, and no item is pending (`signoff/pending` has no rows, so it is not in the tree). The block is not yet signed off by the project's rule. That rule needs one `make signoff` whose own sign-off run passes, and this run's failed on `record` alone. A new `make signoff` with the committed `runs/signoff.csv` has not been run. Every figure that rests on the fakeram views stays an estimate.

The RTL is frozen at commit `3d55a31`: the latency of 18 cycles and the
register map do not change from here on, and coverage runs in CI.

| Target (specification) | Limit | Measured (route-4) |
|---|---|---|
| `pix_clk` setup at SS, 5% OCV, 28 ps uncertainty | 0.941 ns | +31.1 ps worst slack, every mode and corner (sign-off) |
| `reg_clk` | 4.0 ns | met (sign-off) |
| Hold at SS, TT and FF, both modes | >= 0 | +12.2 ps worst slack (sign-off) |
| Throughput | 2 pixels a cycle | 2.000 (bench `workload`) |
| Fixed latency | at most 20 cycles | 18, every sample of every bench run |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100% with three written exclusions; 27 of 30 and 19 of 20 |
| Clock insertion delay, every register and macro clock pin | at most 350 ps | `pix_clk` 213.4 ps SS, 157.2 ps TT, 128.5 ps FF; `reg_clk` 104.8 ps SS (`scripts/check_clock.tcl`) |
| Clock skew, same pins | within 80 ps | `pix_clk` 74.0 ps SS, 53.3 ps TT, 42.9 ps FF, earliest at the line-buffer macro `u_bank0`; `reg_clk` 2.3 ps SS |
| Port registers from the mean arrival | within 47 ps | passes at SS, TT and FF (sign-off `clocks`) |
| Utilization (routed) | 54% | 53.5% (cells, taps and macros over the core, without fill) |
| Aspect, outline | 3:2 | 200.88 x 133.92 um core, 1.500; die 205.20 x 138.24 um, 28,367 um² |
| Signals on M1 to M7, M8 and M9 power only | | passes (sign-off `routing`, layout check) |
| Static IR drop per rail | within 3% | 1.38% VDD, 1.88% VSS at the lane 1 histogram regfile, fed at the M9 bump pads (sign-off `ir`, estimate: fakeram power is the stated figure) |
| Power in the odd-line window | | 81.1 mW at TT (sign-off `power`, estimate) |
| SLVT share | at most 25% of cells | 1.13% (724 of 63,865 cells) |
| Predictor register fanout | at most 24 sinks | 24 at most, 155 clones of 110 registers (`scripts/check_fanout.tcl`, `runs/clone_record.csv`) |
| Scan | 8 chains, 100 MHz shift | 7 on `pix_clk` (1,000 or 1,001 flops), 1 on `reg_clk` (1,010); shift simulation of all 8 passes (`scripts/scan_shift.py`) |
| No unknown control output after reset | | 0 unknown cycles on the RTL and the final netlist (`scripts/xprop.py`) |
| Cells | about 50,000 | 54,416 synthesized, 63,865 routed with scan, tree, clones, port and hold buffers |
| DRC, LVS | no class of error beyond a stock block's | pass (DRC on sampled windows, LVS by tracing metal to the cells' pins; fakeram cells are black boxes) |

Weak points:

- Skew at SS is 74.0 ps against 80 on the flow's extraction, set by the
  line-buffer macros' clock pins, which are hung on the register tree early.
- No ECO stage is in the flow. One trial of an incremental post-route repair
  failed in detailed routing (`runs/route.rst`); closure rests on the margins
  before routing.
- Four mutants survive (18, 20, 21, 101). Each was shown to change no output:
  20 and 21 by exhaustive bit-level comparison of the affected adder and
  Booth row over all operands, 18 and 101 by reading (a read that rewrites the
  word it fetched, and a shifted-in field pushed out before its first write).
- The RTL four-state check cannot show an unknown valid flag, because Icarus
  takes the else branch of an `if` on an unknown condition. The same check on
  the final netlist can.
- The scan shift check follows the chains as the netlist traces them, so a
  re-stitching that keeps every chain consistent passes by design.
- Every figure that rests on the fakeram views (timing through the macros,
  their power and the drop) is an estimate.

## Test

    .ci/run          # what CI runs: make ci
    make -k signoff  # the whole flow to GDS, the sign-off command and the own checks

`make ci` checks that the committed test cases equal what the generator
writes, runs `signoff` on the RTL (lock, design, bench, mutants, coverage),
runs the four-state reset check on the RTL, runs the flow from synthesis
through placement, runs `signoff --early` on the placed database, and holds
the placed design to the floorplan and scan targets
(`scripts/check_layout.tcl`).

`make -k signoff` builds synthesis, floorplan, power grid, placement, register
cloning, clock tree, global and detailed routing, fill, the final database,
netlist and GDS, runs `signoff run signoff/jorhat_fre.toml`, and then the
project's own checks on the final database: the layout check
(`check-final`), clock insertion and skew at SS, TT and FF (`check-clock`),
predictor fanout (`check-fanout`), the scan shift simulation
(`scan-shift`), the four-state reset check on the RTL and the netlist
(`xprop`, `xprop-gates`), and the hand-off views (`views`: LEF, Liberty at
SS, TT and FF, netlist, SPEF and SDC in `build/jorhat_fre/views/`).

## Tools

The project needs, on the PATH: `signoff` (the project's sign-off tool; only
its SIGNOFF PASS signs the design off), Yosys with `read_slang`, OpenROAD with
OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, which the
flow reads where it lies.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` the project's simulation models of the two kit macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated test cases (by `model/gen_cases.py`) |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | the Tcl flow, one file a stage, and `config.mk` |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface manual, design review, synthesis record |
| `runs/` | run table and records |
