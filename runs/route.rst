=============
Routed passes
=============

Two passes took the whole block from synthesis to GDS and through a full
``signoff run signoff/jorhat_fre.toml``. Both used 8 threads, the fixed
flow of their commits and the floorplan sized from the netlist. Figures at
placement, tree and global route come from the flow's own wire estimates.
Sign-off figures come from its own extraction, and paths through the fakeram
macros rest on their typical-only views, so they are estimates.

route-1
=======

The pass ran on the RTL with the predictors' logic in stages 6 to 9 (commit
``f676f16``). Repair on the built tree, with a setup margin of 10 ps and a hold
margin of 5 ps, added 1,707 hold buffers and reached +9.2 ps setup and
+4.7 ps hold. Global routing had no overflow (M2 at 32.7%, M3 at 24.3%) but
read the stage-8 coefficient tree of the chroma predictor 13.7 ps short::

   g_lane[0].u_chroma_pred/s8_sum[7]$_DFF_P_/D   1125.2  1138.9  -13.7 (VIOLATED)

Detailed routing ended clean in 27 minutes with no antenna violation. The
sign-off run passed placement, grid, macros, routing, DRC (on 59 of 294
windows, with the 16 rule classes that stock blocks also break left
unjudged), LVS, equivalence, crossings, gate simulation, power (77.6 mW in the
odd-line window) and drop (1.38% on VDD, 1.88% on VSS). Setup passed with
10.1 ps. It failed on:

- hold in the shift mode, -208.7 ps on 518 endpoints, because the functional
  inputs counted from the clock pin instead of the mean arrival,
- hold in the functional mode at FF, -7.5 ps on 22 input-port paths,
- slew, 53 pins of one 95-load enable net in ``u_shadow`` at 0.39 ns against
  0.32 ns,
- 29 ports that meet logic with no buffer,
- the ``rtl`` comparison, 119 registers whose pairing with the RTL fails.

The stage-8 path was the reason for spreading the predictors over stages 6 to
13, as the specification's pipeline now states.

route-2
=======

The pass ran on the re-pipelined predictors with the register cloning stage
(commit ``cf2c08d``). Placement met setup with 6.1 ps before cloning. Cloning
gave 152 clones to 107 registers, and no predictor register drives more than
24 sinks (the largest drives 24). The tree repair left +10.6 ps setup and
+4.9 ps hold, and global route +10.0 ps and +5.0 ps with no overflow. Detailed
routing ended clean in 29 minutes.

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - route-1
     - route-2
   * - Setup slack
     - +10.1 ps
     - +23.9 ps
   * - Hold, functional, FF
     - -7.5 ps, 22 endpoints
     - -9.3 ps, 38 endpoints
   * - Hold, shift
     - -208.7 ps, 518 endpoints
     - -60.2 ps, 43 endpoints (``scan_in`` to the first flops)
   * - Slew
     - 53 pins over
     - clean; clock slew 60.4 ps at TT on 3 pins (limit 60)
   * - Ports without a buffer
     - 29
     - 40
   * - Power, drop on VDD and VSS
     - 77.6 mW, 1.38%, 1.88%
     - 80.4 mW, 1.49%, 1.64%
   * - Core, utilization
     - 26,902 um², 49.0% placed
     - 27,777 um², 50.1% routed

The shift-mode fix in ``constraints/shift.sdc`` had landed before route-2's
sign-off. The remaining misses led to the changes of commit ``b63f248``: a
buffer on every port, a 20% slew and capacitance margin in every repair, a hold
margin of 20 ps, hold checks on the scan inputs in the flow's constraints,
smaller leaf clusters in the tree, and the outline fixed from route-2's routed
area at 54%.

The project's own checks on route-2's final database passed: clock insertion
201.4 ps at SS and skew 40.8 ps (on the flow's extraction), no predictor
register over 24 sinks, the scan shift through all eight chains (once the
check read the clones beside their chains), and no unknown control output
after reset on the final netlist.

An ECO trial
============

A post-route repair on route-1's database (extraction, repair of slew and
hold, detailed placement, the touched nets' wires removed, incremental global
and detailed routing) touched 4,418 nets. The incremental global route stopped
with GRT-0116 unless congestion was allowed, and the detailed router then rose
to 1.15 million violations in its first pass. The trial was stopped, and no ECO
stage is in the flow. Margins before routing carry the closure instead.

route-3
=======

The pass is one ``make -k signoff`` from a clean checkout of commit
``aac6ec0``, with the changes above, the outline fixed at a 197.64 x 131.76 um
core and register arrays mapped one element at a time in synthesis (which
made the ``rtl`` comparison pair every register). It took about an hour on 8
threads, 24 minutes of it in detailed routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Notes
   * - placement
     - +16.8 ps
     - -2.7 ps
     - 87 input and 119 output port buffers, 51.7% utilization
   * - cloning
     - +1.6 ps
     -
     - 154 clones of 108 registers (``runs/clone_record.csv`` at commit ``66a8fde``)
   * - tree and repair
     - +10.9 ps
     - +19.8 ps
     - 2,859 hold buffers; ``pix_clk`` insertion 285.7 ps, skew 47.5 ps at SS (estimated wires)
   * - global route and repair
     - +9.5 ps
     - +20.0 ps
     - no overflow, M2 at 35.9%, M3 at 28.2%; 306 more hold buffers
   * - sign-off
     - +28.3 ps
     - +0.18 ps
     - every mode and corner, extracted wires

The sign-off command passed 29 checks. Only ``record`` failed, because
``runs/signoff.csv`` had no row yet, which ``--record`` then wrote from the
same build. The project's own checks passed except utilization, 55.2%
against 54%: the port buffers and the larger hold margin added cells after
the outline had been derived from route-2.

route-4
=======

The pass is one ``make -k signoff`` from a clean checkout of commit
``ac81dd4``, with the outline derived again from route-3's routed area at 54%
(core 200.88 x 133.92 um). It routed clean in 23 minutes and needed 1,846 hold
buffers against route-3's 3,165.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3
     - route-4
   * - Setup, hold at sign-off
     - +28.3 ps, +0.18 ps
     - +31.1 ps, +12.2 ps
   * - Utilization
     - 55.2%
     - 53.5%
   * - ``pix_clk`` insertion and skew at SS (own extraction)
     - 211.5 ps, 33.0 ps
     - 213.4 ps, 74.0 ps
   * - Routed cells
     - 63,580
     - 63,865
   * - Power
     - 81.0 mW
     - 81.1 mW

The sign-off command passed 29 checks and failed ``record`` on the core and
die areas, which route-3 had recorded. ``--record`` on the same build then
printed SIGNOFF PASS. Every own check passed. The skew rose because the
line-buffer macro ``u_bank0`` is now clocked 74 ps before the latest register.

Two of route-4's figures were wrong. ``scripts/check_clock.tcl`` ran
``extract_parasitics`` and read the arrivals without reading the parasitics
back, and extraction alone leaves the timing graph without wire
parasitics. On the sign-off's SPEF of the same database, ``pix_clk`` had
281.3 ps of insertion and 91.9 ps of skew at SS (227.1 ps and 83.9 ps at TT,
202.5 ps and 82.8 ps at FF), so route-4 missed the skew limit. The hold
buffer count of 1,846 came from the resizer's log line, which counts only
the buffers after the last move it backed out; the database holds 8,881
(``hold_buffers.rst``). Route-3's 3,165 is wrong in the same way (8,660).

route-5
=======

The pass is one ``make -k signoff`` from a clean clone of commit ``0c59b77``.
It was stopped once placement had finished and continued on commit
``1e5bf5a``, whose only change to the flow's inputs is the hold margin before
routing (the stages up to placement kept their stamps). It ran on 8 threads
in 52 minutes. Its changes against route-4, each from a finding above:

- the macro clock pins hang beside leaves that clock flops, not beside the
  delay buffers that feed a clock gate;
- M8 and M9 pairs every 5 um with 1.8 um straps, and the sign-off fed at the
  bumps (``ir_early.rst``);
- a hold margin of 10 ps before routing, in place of 20 ps;
- the post-route repair stage (``eco.rst``), which found nothing to repair
  (setup +24.6 ps, hold +2.7 ps on its own extraction) and passed the routed
  database on unchanged;
- the bench run ``cropped``.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-4
     - route-5
   * - Setup, hold at sign-off
     - +31.1 ps, +12.2 ps
     - +24.6 ps, +2.7 ps (FF; +7.3 ps at SS)
   * - ``pix_clk`` insertion at SS, TT, FF (sign-off SPEF)
     - 281.3, 227.1, 202.5 ps
     - 282.2, 227.9, 203.3 ps
   * - ``pix_clk`` skew at SS, TT, FF (sign-off SPEF)
     - 91.9, 83.9, 82.8 ps, earliest at ``u_bank0``
     - 48.7, 50.7, 57.2 ps, earliest at registers
   * - Hold buffers
     - 8,881
     - 3,343
   * - Cell area, utilization
     - 8,793 um², 53.5%
     - 8,390 um², 52.0%
   * - Static drop VDD, VSS (fed at the bumps)
     - 4.66%, 4.01%
     - 2.64%, 2.46%, at the lane 1 histogram regfile
   * - Power in the odd-line window
     - 81.1 mW
     - 80.3 mW
   * - Mutants caught (all, control)
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20

The sign-off command passed 28 checks and failed ``record``: the cell area
was 4.6% below route-4's recorded 8,793 um², against a tolerance of 2%.
``lock`` was not applicable, because the clone stood where no locked limits
could be found. ``signoff run ... --record`` on the same build wrote
``signoff.csv`` and printed SIGNOFF PASS. Every own check passed: the layout
check (8 of 8, SLVT 1.25%), the clock check at SS, TT and FF on the
sign-off's SPEF, the fanout check (24 sinks at most), the shift simulation of
all eight chains, and the four-state reset check on the RTL and the netlist.
The views were written by the script of that commit, before the views work
recorded in ``views.rst``.

route-6
=======

The signed-off pass is one ``make -k signoff`` from a clean clone of commit
``66a8fde`` in a work tree beside the locked limits, on 8 threads. Against
route-5 it adds only the post-route hold margin of 5 ps, which the chip's flat
timing needs, and the record of route-5.

The post-route stage found hold at +2.5 ps on its own extraction, below its
margin, and repaired it::

   eco before: setup 22.6 ps (tns 0.0), hold 2.5 ps (tns 0.0), slew 0, capacitance 0
   [INFO RSZ-0046] Found 9 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10 hold buffers.
   eco: 10 cells added, 10 new, resized or moved, 19 nets touched, 0 wires removed
   [INFO DRT-0199]   Number of violations = 0.
   eco after: setup 22.6 ps (tns 0.0), hold 5.6 ps (tns 0.0), slew 0, capacitance 0

The resizer's edits had already left the touched nets without wires, so the
stage removed none itself. Incremental routing of the 19 nets took 20 minutes,
most of it in the detailed router's passes over the whole block.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-5
     - route-6
   * - Setup, hold at sign-off
     - +24.6 ps, +2.7 ps
     - +22.6 ps, +5.9 ps (FF; +7.7 ps at TT, +9.3 ps at SS)
   * - ``pix_clk`` insertion at SS, TT, FF
     - 282.2, 227.9, 203.3 ps
     - 282.6, 228.2, 203.6 ps
   * - ``pix_clk`` skew at SS, TT, FF
     - 48.7, 50.7, 57.2 ps
     - 48.3, 51.4, 58.3 ps
   * - ``reg_clk`` insertion and skew at SS
     - 155.2 ps, 15.1 ps
     - 155.9 ps, 15.7 ps
   * - Port registers from the mean arrival, worst corner
     - 34.3 ps
     - 35.0 ps
   * - Hold buffers
     - 3,343
     - 3,353
   * - Cell area, utilization, placed cells
     - 8,389.5 um², 52.0%, 58,327
     - 8,390.3 um², 52.0%, 58,337
   * - Static drop VDD, VSS
     - 2.64%, 2.46%
     - 2.64%, 2.46%
   * - Power
     - 80.3 mW
     - 80.3 mW

The sign-off command printed SIGNOFF PASS with 30 checks passed, ``record``
against route-5's ``signoff.csv`` and ``lock`` among them. Every own check
passed: the layout check, the clock check at SS, TT and FF, the fanout check,
the shift simulation of all eight chains, the four-state reset check on the
RTL and the netlist, and the views with their read-back (``views.rst``).

Route-5 and route-6 share every input up to the post-route stage, yet their
routed databases differ a little (setup +24.6 ps and +22.6 ps on the flow's
own extraction before the post-route repair). Route-5 was stopped after
placement and continued in the same tree, so whether the difference comes
from that or from the tools at a fixed thread count is not settled.

route-7
=======

The pass is one ``make -k signoff`` from a clean clone of the release commit
``63eb302`` (tag ``v1.0``), on 8 threads, beside the locked limits. Its
sign-off printed SIGNOFF PASS (30 checks, ``record`` against route-5's
``signoff.csv`` and ``lock`` among them), every own check passed, the views
were read back with every object matched, and make exited 0 after 85
minutes. The post-route stage found hold at
+3.0 ps, added 6 hold buffers and left +5.2 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-6
     - route-7
   * - Setup, hold at sign-off
     - +22.6 ps, +5.9 ps
     - +27.8 ps, +5.6 ps
   * - ``pix_clk`` insertion at SS, TT, FF
     - 282.6, 228.2, 203.6 ps
     - 282.3, 228.0, 203.4 ps
   * - ``pix_clk`` skew at SS, TT, FF
     - 48.3, 51.4, 58.3 ps
     - 48.5, 50.9, 57.9 ps
   * - Port registers from the mean arrival
     - 35.0 ps
     - 35.0 ps
   * - Cell area, placed cells
     - 8,390.3 um², 58,337
     - 8,390 um², 58,333
   * - Static drop VDD, VSS; power
     - 2.64%, 2.46%; 80.3 mW
     - 2.64%, 2.46%; 80.3 mW

The two passes repeat within the record's tolerances but not exactly. The
databases of route-5, route-6 and route-7 are equal through placement and
differ from the register cloning stage on: the cloned database holds the same
cells at the same places, but its nets are created in a different order, so
every later tool sees a different order. ``flow/clone.tcl`` destroys the
nets of the old buffer trees in the order of ``lsort -unique`` over their Tcl
handles, which follow memory addresses, and that is the probable cause. It
has not been changed or rerun in this pass.
