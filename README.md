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

The routed block of release 1.4, run rel-25 (195.48 x 131.76 um die):
histogram regfiles on the west edge, the table pairs of lane 0 (south) and
lane 1 (north), the line-buffer banks in the middle (bank 1 north, banks 0 and
2 south), the predictors in the east half. `scripts/layout_picture.tcl` draws
it from the final database.

## Status

Release 1.4 is the design of release 1.3 with two mends of the pixel-domain
control, laid out anew in 1.3's outline with 1.3's flow:

- A shadow copy is also made at an accepted start of frame that finds the
  pipeline empty, so a commit after a pixel reset alone lands even when the
  source's frames are shorter than the reset `FRAME_HEIGHT` of 4,320.
- A start of frame that sets `SWAP_SKIPPED` or `FRAME_DROPPED` in the cycle
  of a copy now keeps the bit at 1 throughout; before, it read 0 for two
  `pix_clk` cycles.
- The views hand over the build's own register clone record
  (`jorhat_fre_clones.csv`, checked against the views' netlist by
  `make read-views`), and `runs/clone_record.csv` is that of the release run.

The bench has a case for each mend (the last part of run `pix_reset`, and run
`copy_status`); both fail on the RTL of `7f44aa2` and pass on the mended RTL
(`tests/cases/README.rst`). The specification and the interface manual state
the new copy rule.

The release run is rel-25: one `make -k signoff SIGNOFF_ARGS=--record` from a
clean clone of commit `73b8e76` on 8 threads, moved on to `ad2884e` before
its sign-off step with no input of a layout stage changed
(`runs/release_1_4.rst`). It gave **SIGNOFF OPEN**: 28 checks passed, and
`rtl` is open on its `tool:` row in `signoff/pending` (below), so release 1.4
is not signed off by the sign-off command's own verdict; release 1.2 (rel-20)
is the last release signed off by SIGNOFF PASS. Every limit of the
specification is met. One own check fails: the layout check counts 953 hold
buffers against the 1.2 goal of at most 900 (below, and as a project row
in `signoff/pending`).

- Rel-25 ran from 23:54 to 04:33 on 8 threads (4 h 39 min, 26.3 GB at the
  peak; `make` exit 2 from the layout check alone): place to global route 28
  min, detailed route 52 min, post-route repair 71 min (its first route
  stopped on a pin without an access point, DRT-1231, and the flow routed
  again in a session of its own), sign-off 28 min, own checks 10 min, views
  48 min and their read-back 37 min. The global route had no overflow.
- The sign-off record (`runs/signoff.csv`) is rel-25's, and
  `runs/digests-1.4.txt` holds its final views' digests; no second build of
  1.4 has been compared with it.
- Scripts of the 1.1 ECO flow (`make eco`, `flow/eco_rtl.tcl`,
  `flow/eco_cones.py`, `flow/eco_frozen.py`) stay in the tree, outside the
  build and CI; they ran at commit `4c44dd8` (`doc/release.rst`). Release 1.4
  is a new layout and needs none of them.
- CI (`.ci/run`) on a clean clone of `3b26fd3` under `env -i` with an empty
  HOME: passed in 28.5 minutes, with rel-25's views being written beside it.

| Target (specification, and the 1.2 goals) | Limit | 1.4 (rel-25, `73b8e76`) | 1.3 (rel-22, `5ac5713`) |
|---|---|---|---|
| `pix_clk` setup at SS, 5% OCV, 28 ps uncertainty | 0.941 ns; goal +10 ps | +27.6 ps (sign-off) | +33.8 ps |
| `reg_clk` | 4.0 ns | met (sign-off) | met |
| Hold, both modes, every corner | >= 0; goal +5 ps at FF | +7.9 ps at FF (sign-off) | +5.3 ps |
| Throughput, latency | 2 pixels a cycle, at most 20 cycles | 2.000, 18 (bench) | the same |
| Coverage, mutants | 90%; 85% and 70% of mutants | 100% of lines, 99.3% of branches, with three written exclusions; 86.7% and 95% of mutants, five survivors, each with a proof (`scripts/mutants/prove.py`) | the same bars passed |
| Clock insertion, every register and macro clock pin | at most 350 ps | `pix_clk` 295.3 ps SS, 230.3 TT, 198.8 FF; `reg_clk` 154.2 ps SS | 298.9, 232.7, 202.6; 148.6 |
| Clock skew, same pins | within 80 ps | `pix_clk` 65.0 ps SS, 59.2 TT, 58.4 FF; `reg_clk` 16.7 ps SS (`scripts/check_clock.tcl`) | 71.1, 64.1, 64.5; 14.4 |
| Power in the odd-line window, TT | goal at most 70 mW | 62.61 mW (sign-off `power`, estimate) | 62.92 mW |
| Cell area | goal at most 8,100 um2 | 7,440.9 um2 | 7,456.3 um2 |
| Hold buffers | goal at most 900 | **953**, 96.7 um2 (878 tree, 67 global route, 8 post-route repair): goal missed | 878 |
| Utilization | 54% | 53.53% routed | 53.59% routed, 52.11% placed |
| Outline | 3:2, die at most 25,800 um2 | 195.48 x 131.76 um, 25,756 um2 | the same |
| Static IR drop per rail | within 3% | 2.32% (sign-off `ir`, estimate) | 2.32% on `VDD`, 2.21% on `VSS` |
| SLVT share | at most 25% of cells | 1.21% (691 of 57,026) | 1.15% (661 of 57,234) |
| Predictor register fanout | at most 24 sinks | 24 at most, 0 of 2,832 registers over (`scripts/check_fanout.tcl`) | 0 of 2,831 |
| Register clones | record handed over | 158 clones of 114 registers, in the views and `runs/clone_record.csv` | 157; record of 1.0 only |
| Scan | 8 chains, 100 MHz shift | 7 on `pix_clk`, 1 on `reg_clk` (1,013 flops); all 8 shift and follow the stitching's order, 158 clones beside their originals | the same |
| No unknown control output after reset | | 0 unknown cycles, RTL and netlist | 0 unknown cycles, RTL and netlist |
| Gate-level simulation, RTL equivalence | | `gatesim` 24 of 24, `equiv` 6 of 6, `rtl` open (tool row; 6 of 6 on the placed database) | `gatesim` 22 of 22, the rest the same |
| Hand-off models | never optimistic | bounded at 3 loads and 2 slews, within 0.001 ps of flat timing at every point; read back at SS, TT and FF with the clone record (`read-views` PASS) | bounded at 3 loads and 2 slews, read back at SS, TT and FF |
| Cells | about 50,000 | 55,211 synthesized, 57,026 placed (no taps or fill) | 55,200, 57,234 |

Open and weak points:

- **Hold buffers**: 953 against the 1.2 goal of at most 900, so the layout
  check (`check-final`) fails on rel-25's final database and `make -k
  signoff` ends with that miss. The tree stage's hold repair inserted 878
  (rel-22's whole final count), global route's repair 67 more at 69
  endpoints, and the post-route repair 8. Hold at FF ended at +7.9 ps, 2.9 ps
  over the 5 ps goal, so buffers beyond what hold needs remain; the cause of
  the 75 after the tree stage was not traced, and no removal was tried. The
  953 (934 `HB4xp67`, 18 `BUFx2`, 1 `BUFx4`) take 96.7 um2, 1.3% of the
  cell area, and cell area and power are below rel-22's.
- **`rtl`** stands in `signoff/pending` as a `tool:` row. On rel-25's final
  database it fails 3 of 6 with 80 RTL and 162 netlist registers without a
  partner, as on rel-22. Its verdict on this design follows the flops'
  scan-in connections, which its comparison with `scan_en` at 0 leaves out
  of the function: rel-22's register cloning database passes and fails once
  the `SI` pin of one clone alone is moved to the net that the tree stage's
  stitching gives it, and the tree stage's database passes once its `SI`
  pins alone are put back. Alone on an idle machine the check fails rel-22's
  final database in 207 s, so load is not the cause (`runs/release_1_3.rst`,
  *The rtl check and the machine's load*). On rel-25, unlike rel-22, the
  cloning stage's database fails as well (3 of 6, the same 80 and 162).
  Standing in: `equiv` (final against synthesized netlist, register by
  register) passes, and `rtl` on rel-25's placed database passes 6 of 6.
- The hand-off models lie up to 1.1 ps before flat timing between their
  load and slew points, and are not bounded outside them
  (`doc/integration.rst`).
- The power saving rests on the fakeram views, which charge a macro's clock
  pin at every edge whatever its enables; a compiled memory would save less.
  Every figure through or of the fakeram views is an estimate.
- The acknowledge fix relies on `pix_rst_n` being low whenever `pix_clk`
  starts, as the start-up order requires; no RTL run reaches the power-up
  state that it guards against, only the gate-level runs from random starts.
- The RTL four-state check cannot show an unknown valid flag under Icarus;
  the netlist check can.
- DRC covers a sample of windows, the GDS has no macro layout, and LVS
  traces metal to the cells' pins with the fakeram cells as black boxes.

## Build and test

    .ci/run              # what CI runs: make ci
    make -k signoff      # to GDS, the sign-off and the own checks, views and read-back
    make views           # hand-off views of the signed-off build (after make signoff)
    make read-views      # the views read back as an integrator would
    make eco ECO_PATCH=eco/NAME.patch   # an ECO on the final database (build/eco/jorhat_fre)

`make ci` checks that the committed test cases equal what the generator
writes, runs `signoff` on the RTL (lock, design, bench, mutants, coverage),
proves the surviving mutants equivalent (`scripts/mutants/prove.py`), runs the
four-state reset check on the RTL, runs the flow from synthesis through
placement, runs `signoff --early` on the placed database, holds the placed
design to the floorplan and scan targets (`scripts/check_layout.tcl`), and
compares the bump sources of the sign-off with those the grid script writes.

`make -k signoff` builds synthesis, floorplan, power grid, placement, register
cloning, clock tree with the scan chains stitched along it, global and
detailed routing, the post-route repair (`flow/eco.tcl`), fill, the final
database, netlist and GDS, runs `signoff run signoff/jorhat_fre.toml`, and
then the project's own checks on the final database: the layout check with
the hold-buffer count (`check-final`), clock insertion and skew at SS, TT and
FF on the sign-off's parasitics (`check-clock`), predictor fanout
(`check-fanout`), the scan shift simulation against the stitching's order
(`scan-shift`), the four-state reset check on the RTL and the netlist
(`xprop`, `xprop-gates`), and the hand-off views and their read-back
(`views`, `read-views`). The views are written to `build/jorhat_fre/views/`:
GDS, LEF, a late and an early Liberty model at SS, TT and FF, the logic and
power netlists, SPEF for each corner, SDC for `func` and `shift`, the
scan chain order and the register clone record of the build. It took 2 h 30 min on 8 threads in rel-22, views and read-back included, and detailed
routing needs 23 GB (rel-25: 4 h 39 min with a post-route repair that routed twice): run one detailed route at a time on a 47 GB machine.

## Tools

The project needs, on the PATH: `signoff` (the project's sign-off tool; only
its SIGNOFF PASS signs the design off), Yosys with `read_slang`, OpenROAD with
OpenSTA, Verilator, Icarus Verilog, KLayout, SymbiYosys with Yices and Python 3, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, which the
flow reads where it lies (`.ci/run` takes `/opt/orfs/flow` where `FLOW_HOME`
is not set, and stops if the platform is not there).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` the project's simulation models of the two kit macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated test cases (by `model/gen_cases.py`), twelve runs under the narrow-range rules |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | the Tcl flow, one file a stage, and `config.mk` |
| `signoff/` | the sign-off configuration with the 1.2 goals, the specification's limits, the bump sources and the pending list |
| `doc/` | specification with the physical design chapter, interface manual, integration notes, release notes, design review, synthesis record |
| `runs/` | run table and records, the sign-off record `signoff.csv` |
| `scripts/` | own checks, the hold buffer census, the power breakdown and gate rates, the views read-back, the mutant proofs, the layout picture |
