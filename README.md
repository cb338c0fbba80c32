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

The routed block of release 1.1, run eco-rtl-2, whose final database rel-11
rebuilt byte for byte (205.20 x 138.24 um die): histogram regfiles on the west
edge, the table pairs of lane 0 (south) and lane 1 (north), the three
line-buffer macros at the middle, the predictors in the east half.

## Status

Release 1.1, the narrow-range base layer, is signed off as an ECO on the
database of release 1.0.1. Release 1.0.1 is the 1.0 layout from a flow that
now repeats byte for byte to the final database, with hand-off timing models
that are never optimistic. Releases are described in `doc/release.rst`, and
the RTL of 1.0 and 1.0.1 is frozen at commit `3d55a31`; 1.1 is `rtl/` with
`eco/narrow_range.patch`.

- Release 1.0.1: run route-8 is one `make -k signoff` from a clean clone of
  commit `b5cac57` on 8 threads (the count pinned in `flow/config.mk`), in a
  work tree beside the locked limits. `signoff run signoff/jorhat_fre.toml`
  printed SIGNOFF PASS (30 checks, `record` and `lock` among them), every own
  check passed and make exited 0 after 92 minutes. A second clean build of the
  same commit (rel-B) and the base of rel-11 below gave byte-identical
  databases from synthesis to the final database, DEF and netlist, and GDS
  and SPEF equal but for their dates (`runs/repeat.rst`,
  `runs/digests-1.0.1.txt`). Route-8's views were written again with the
  bounded models of commit `ffa8482` and read back with every port bit within
  flat timing.
- Release 1.1: run rel-11 is one `make -k signoff` from a clean clone of
  commit `4c44dd8` on 8 threads, beside the locked limits: the 1.0.1 base,
  byte-identical to route-8 and printing SIGNOFF PASS, then the ECO, for
  which `signoff run signoff/jorhat_fre_eco.toml` printed SIGNOFF PASS (30
  checks, `frozen`, `equiv`, `goals`, `record` and `lock` among them). Every
  own check of both final databases passed: layout, clock, fanout, scan shift,
  four-state check on the netlist, views and their read-back. Make exited 0
  after 150 minutes. The ECO's databases, DEF and netlist equal those of
  eco-rtl-2 (`make -k eco-signoff` at `3182a1e` on route-8's database) byte
  for byte, and GDS and SPEF but for their dates (`runs/eco_narrow_range.rst`,
  `runs/digests-1.1.txt`).
- Rebuild on a new machine: run rel-12, one `make -k signoff` from a clean
  clone of commit `821f425` (flow inputs equal to `4c44dd8`'s) on a machine
  set up afresh, gave the same base and ECO byte for byte (both digest lists
  pass), SIGNOFF PASS for 1.0.1 and 1.1, and every own check passing; make
  exited 0 after 177 minutes, with CI beside it for 19 of them.

`signoff/pending` has no rows, so it is not in the tree. The table gives
release 1.1 (rel-11 at commit `4c44dd8`, equal to eco-rtl-2) beside 1.0.1
(route-8 at commit `b5cac57`, equal to rel-11's base); every figure comes
from those runs.

| Target (specification) | Limit | 1.1 (rel-11) | 1.0.1 (route-8) |
|---|---|---|---|
| `pix_clk` setup at SS, 5% OCV, 28 ps uncertainty | 0.941 ns | +17.7 ps worst slack over both modes and every corner (sign-off), at `g_lane[0].u_reshape/bl_y[1]` | +26.2 ps |
| `reg_clk` | 4.0 ns | met (sign-off) | met |
| Hold at SS, TT and FF, both modes | >= 0 | +5.1 ps at FF, +8.2 ps at TT, +10.0 ps at SS (sign-off) | +5.1, +7.9, +9.7 ps |
| Throughput | 2 pixels a cycle | 2.000 (bench `workload`) | 2.000 |
| Fixed latency | at most 20 cycles | 18 in every cycle of every bench run, the narrow-range run included | 18 |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100% with three written exclusions; 27 of 30 and 19 of 20 | the same |
| Clock insertion delay, every register and macro clock pin | at most 350 ps | `pix_clk` 284.1 ps SS, 229.7 ps TT, 205.0 ps FF; `reg_clk` 154.6 ps SS | 282.6, 228.2, 203.6 ps; 154.5 ps |
| Clock skew, same pins | within 80 ps | `pix_clk` 48.1 ps SS, 53.1 ps TT, 60.0 ps FF; `reg_clk` 14.5 ps SS (`scripts/check_clock.tcl` on the sign-off's SPEF) | 48.4, 51.8, 58.7 ps; 14.4 ps |
| Port registers from the mean arrival | within 47 ps | 35.4 ps at most (sign-off `clocks`) | 35.0 ps |
| Utilization (routed) | 54% | 52.1% (cells, taps and macros over the core, without fill) | 52.0% |
| Outline | 3:2, die at most 28,367 um² | 200.88 x 133.92 um core; die 205.20 x 138.24 um, 28,367 um² (sign-off `goals`) | the same |
| Signals on M1 to M7, M8 and M9 power only | | signals on M2 to M7 (sign-off `routing`, layout check) | the same |
| Static IR drop per rail, fed at the bumps | within 3% | 2.64% VDD (sign-off `ir`, estimate) | 2.64% |
| Power in the odd-line window | | 80.2 mW at TT (sign-off `power`, estimate) | 80.3 mW |
| SLVT share | at most 25% of cells | 1.25% (730 of 58,499 cells) | 1.25% (729 of 58,335) |
| Predictor register fanout | at most 24 sinks | 24 at most (`scripts/check_fanout.tcl`) | the same |
| Scan | 8 chains, 100 MHz shift | 7 on `pix_clk` (1,000 or 1,001 flops), 1 on `reg_clk` (1,010); shift simulation of all 8 passes (`scripts/scan_shift.py`) | the same |
| No unknown control output after reset | | 0 unknown cycles on the final netlist (`scripts/xprop.py`) | 0 on the RTL and the netlist |
| Cells | about 50,000 | 54,523 synthesized, 58,499 placed | 54,416 and 58,335 |
| ECO (1.1 goals, set from the patch's cones) | | 236 cells added (at most 281), 72 removed (at most 105), 0 moved, 0 resized, 474 nets rerouted (at most 495) | |
| DRC, LVS | no class of error beyond a stock block's | pass (DRC on a sample of windows, LVS by tracing metal to the cells' pins; fakeram cells are black boxes) | pass |

Open and weak points:

- Every figure that rests on the fakeram views (timing through the macros,
  their clock pins, their power and the drop) is an estimate.
- The drop uses 2.64% of the 3% allowed, so 0.36% is left for the chip's own
  grid, package and bumps, and only at the bump positions of
  `doc/integration.rst`.
- The hand-off models are bounded by flat timing at the constraint's 5 fF
  port load and an ideal input slew. At other loads the arcs follow the
  nominal slope, and the input checks are scalars (`runs/views.rst`).
- The ECO copies a whole new cone for each changed endpoint with synthesis
  sizes, so the lane 0 base-layer luma path lost 83 ps and is the block's
  worst setup path at +17.7 ps.
- The RTL four-state check cannot show an unknown valid flag, because Icarus
  takes the else branch of an `if` on an unknown condition. The same check on
  the final netlist can.
- The scan shift check follows the chains as the netlist traces them, so a
  re-stitching that keeps every chain consistent passes by design.
- DRC covers a sample of windows, and the GDS has no macro layout.

## Build and test

    .ci/run              # what CI runs: make ci
    make -k signoff      # 1.0.1 to GDS, its sign-off and own checks, then the 1.1 ECO, its sign-off and own checks
    make eco             # the 1.1 ECO on the 1.0.1 final database (build/eco/jorhat_fre)
    make -k eco-signoff  # the 1.1 sign-off, own checks, views and read-back
    make views           # hand-off views of the signed-off build (after make signoff)
    make read-views      # the views read back as an integrator would

`make ci` checks that the committed test cases equal what the generator
writes, runs `signoff` on the RTL (lock, design, bench, mutants, coverage),
proves the surviving mutants equivalent (`scripts/mutants/prove.py`), runs the
four-state reset check on the RTL, runs the flow from synthesis through
placement, runs `signoff --early` on the placed database, holds the placed
design to the floorplan and scan targets (`scripts/check_layout.tcl`), and
compares the bump sources of the sign-off with those the grid script writes.
For release 1.1 it applies `eco/narrow_range.patch` to a copy of the sources
(`make eco-src`), checks that the committed 1.1 cases in
`tests/cases/narrow_range/` equal what the patched generator writes, and runs
`signoff` on the patched RTL (lock, design, bench, mutants, coverage).

`make -k signoff` builds synthesis, floorplan, power grid, placement, register
cloning, clock tree, global and detailed routing, the post-route repair
(`flow/eco.tcl`), fill, the final database, netlist and GDS, runs
`signoff run signoff/jorhat_fre.toml`, and then the project's own checks on
the final database: the layout check (`check-final`), clock insertion and skew
at SS, TT and FF on the sign-off's parasitics (`check-clock`), predictor
fanout (`check-fanout`), the scan shift simulation (`scan-shift`), the
four-state reset check on the RTL and the netlist (`xprop`, `xprop-gates`),
and the hand-off views and their read-back (`views`, `read-views`). The views
are written to `build/jorhat_fre/views/`: GDS, LEF, a late and an early
Liberty model at SS, TT and FF, the logic and power netlists, SPEF for each
corner, SDC for `func` and `shift`, and the scan chain order. It then runs
`make eco` and `make eco-signoff`: the ECO of release 1.1 on the final
database (`flow/eco_cones.py`, `flow/eco_rtl.tcl`, the post-route repair,
fill and GDS), `signoff run signoff/jorhat_fre_eco.toml`, the same own checks
on the ECO's final database, and the 1.1 views in
`build/eco/jorhat_fre/views/`, which are the 1.1 hand-off. The base takes
about 90 minutes on 8 threads and 23 GB, and the ECO with its sign-off about
50 minutes more.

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
| `eco/` | release 1.1: `narrow_range.patch` (RTL, model, case generator, bench and specification) and the 1.1 `design.json` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated test cases (by `model/gen_cases.py`); `narrow_range/` the 1.1 cases, by the patched generator |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | the Tcl flow, one file a stage, and `config.mk` |
| `signoff/` | sign-off configurations of 1.0.1 and 1.1 (with its `[frozen]` table), and the specification's limits |
| `doc/` | specification with the physical design chapter, interface manual, integration notes, release notes, design review, synthesis record |
| `runs/` | run table and records, the sign-off record `signoff.csv` |
| `scripts/` | own checks, the hold buffer census, the views read-back, the mutant proofs |
