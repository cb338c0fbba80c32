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

The routed block of release 1.3, run rel-22 (195.48 x 131.76 um die):
histogram regfiles on the west edge, the table pairs of lane 0 (south) and
lane 1 (north), the line-buffer banks in the middle (bank 1 north, banks 0 and
2 south), the predictors in the east half. `scripts/layout_picture.tcl` draws
it from the final database.

## Status

Release 1.3 is the design of release 1.2 in an outline of its own, sized for
the 54% utilization of the requirements: core 191.16 x 127.44 um in a
195.48 x 131.76 um die (25,756 um2, at most 25,800). The RTL, the constraints
and the flow settings but the floorplan's are those of 1.2. Its release run
is rel-24: one `make -k signoff SIGNOFF_ARGS=--record` from a clean clone of
commit `7c8b752` (the build inputs of `5ac5713`) on 8 threads, with nothing
else on the machine from start to end. It gave **SIGNOFF OPEN**: 28 checks
passed, and `rtl` is open on its `tool:` row in `signoff/pending` (below), so
release 1.3 is not signed off by the sign-off command's own verdict; release
1.2 (rel-20) is the last signed-off release. Every stage database of rel-24
equals that of rel-22 (`5ac5713`), `scripts/build_digest.py --check
runs/digests-1.3.txt` gave 5 of 5, the record came out equal to
`runs/signoff.csv`, and every own check passed. The figures below are
rel-22's, which rel-24 repeated.

- The floorplan computes the core from the synthesized netlist with the
  growth that release 1.2 measured from synthesized to routed cells (1.152),
  at 54% and 3:2, with the height on its 2.16 um step
  (`doc/physical.rst`, *Outline*). Macros, pins, the clock entry, the scan
  ports, the bump map and the grid are placed by query in the scripts for
  the new outline. The first run to global route had no overflow, and setup
  0.4 ps short of the 10 ps margin, which a setup repair after the hold
  repair now closes (`runs/release_1_3.rst`).
- The layout check holds the routed database to 52.5% to 54.0% and the
  placed one to 51.0% to 52.5%, with no waiver, and adjacent edge pins to
  two tracks of their layer. On release 1.2's final database it fails
  (48.13% routed).
- The post-route repair runs each detailed route in a session of its own: in
  rel-21 the router stopped on a pin without an access point (DRT-1231), and
  a second route in that session left 59 spacing violations. The hold repair
  now aims at 8 ps.
- The hand-off timing models are bounded by flat timing at 1, 5 and 20 fF on
  every output and at 0 and 50 ps of slew at every input, clocks included
  (`doc/integration.rst`, `runs/views.rst`).
- Rel-23, a second build (`make gds`) of `5ac5713` alone from a clean clone on 8 threads (1 h 25 min, 22.6 GB at the peak), after rel-22's post-route repair: every stage database from `synth.v` to `final.odb` and the scan order equal rel-22's byte for byte, and `scripts/build_digest.py --check runs/digests-1.3.txt` gave 5 of 5.
- CI (`.ci/run`) on a clean clone of `01694b0` under `env -i` with an empty
  HOME: passed in 13.8 minutes.

| Target (specification, and the 1.2 goals) | Limit | 1.3 (rel-22, `5ac5713`) | 1.2 (rel-20, `aed83e6`) |
|---|---|---|---|
| `pix_clk` setup at SS, 5% OCV, 28 ps uncertainty | 0.941 ns; goal +10 ps | +33.8 ps (sign-off) | +30.9 ps |
| `reg_clk` | 4.0 ns | met (sign-off) | met |
| Hold, both modes, every corner | >= 0; goal +5 ps at FF | +5.3 ps (sign-off) | +5.9 ps |
| Throughput, latency | 2 pixels a cycle, at most 20 cycles | 2.000, 18 (bench) | the same |
| Coverage, mutants | 90%; 85% and 70% of mutants | 100% with three written exclusions; bars passed, five survivors, each with a proof (`scripts/mutants/prove.py`) | the same |
| Clock insertion, every register and macro clock pin | at most 350 ps | `pix_clk` 298.9 ps SS, 232.7 TT, 202.6 FF; `reg_clk` 148.6 ps SS | 277.5, 216.6, 187.2; 148.8 |
| Clock skew, same pins | within 80 ps | `pix_clk` 71.1 ps SS, 64.1 TT, 64.5 FF; `reg_clk` 14.4 ps SS (`scripts/check_clock.tcl`) | 61.3, 53.1, 50.0; 14.4 |
| Power in the odd-line window, TT | goal at most 70 mW | 62.92 mW (sign-off `power`, estimate) | 62.71 mW |
| Cell area | goal at most 8,100 um2 | 7,456.3 um2 | 7,339.2 um2 |
| Hold buffers | goal at most 900 | 878, 89.3 um2 (867 `HB4xp67`, 11 `BUFx2`) | 768 |
| Utilization | 54% | 53.59% routed, 52.11% placed | 48.1% routed, 46.8% placed (waived) |
| Outline | 3:2, die at most 25,800 um2 (1.2: 28,367) | 195.48 x 131.76 um, 25,756 um2 | 205.20 x 138.24 um, 28,367 um2 |
| Static IR drop per rail | within 3% | 2.32% on `VDD` and 2.21% on `VSS` (sign-off `ir`, estimate) | 2.46% |
| SLVT share | at most 25% of cells | 1.15% (661 of 57,234) | 1.18% (672 of 56,769) |
| Predictor register fanout | at most 24 sinks | 24 at most, 0 of 2,831 registers over (`scripts/check_fanout.tcl`) | the same |
| Scan | 8 chains, 100 MHz shift | 7 on `pix_clk`, 1 on `reg_clk` (1,013 flops); all 8 shift and follow the stitching's order | the same |
| No unknown control output after reset | | 0 unknown cycles, RTL and netlist | the same |
| Gate-level simulation, RTL equivalence | | `gatesim` 22 of 22, `equiv` 6 of 6, `rtl` open (tool row; 6 of 6 on the placed database) | `gatesim` 22 of 22, `rtl` 6 of 6, `equiv` 6 of 6 |
| Hand-off models | never optimistic | bounded at 3 loads and 2 slews, read back at SS, TT and FF | bounded at 5 fF and an ideal edge |
| Cells | about 50,000 | 55,200 synthesized, 57,234 placed (no taps or fill) | 55,200, 56,769 |

Open and weak points:

- **`rtl`** stands in `signoff/pending` as a `tool:` row. Its verdict on
  this design follows the flops' scan-in connections, which its comparison
  with `scan_en` at 0 leaves out of the function: rel-22's register cloning
  database passes and fails once the `SI` pin of one clone alone is moved to
  the net that the tree stage's stitching gives it, and the tree stage's
  database passes once its `SI` pins alone are put back. Alone on an idle
  machine, the check fails rel-22's final database in 207 s with the same 80
  RTL and 161 netlist registers without a partner; of the earlier runs, the
  two that passed had a build beside them and three of the four that failed
  had none, so load is not the cause (`runs/release_1_3.rst`, *The rtl check and the machine's
  load*). Standing in: `equiv` (final against synthesized netlist, register
  by register) passes, and `rtl` on the placed database of the same build
  passes.
- Hold at FF is +5.3 ps against the 5 ps goal. Its worst endpoint is a macro
  data pin, whose fakeram view asks for 50 ps of hold.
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
routing needs 23 GB: run one detailed route at a time on a 47 GB machine.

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
