==========================
Release 1.3: layout runs
==========================

Release 1.3 is the 1.2 design in an outline of its own, sized for the 54%
utilization of the requirements. The RTL, the constraints and every flow
setting but the floorplan's are those of 1.2. Every run was on 8 threads.

Outline
=======

Release 1.2 kept the outline of release 1.0, which was sized for 1.0's larger
cells. The small-cell mapping of 1.2 left it at 46.8% placed and 48.1% routed
(rel-20), with the north-east and south-east of the predictor half empty.
The core is now computed from the synthesized netlist with the growth that
rel-18 and rel-20 measured (``doc/physical.rst``, *Outline*):

.. list-table::
   :header-rows: 1

   * - Figure
     - Rel-20 (1.2)
     - Source
   * - Synthesized cells
     - 6,372.9 um²
     - ``flow/floorplan.tcl`` on ``synth.v``
   * - Placed cells, taps and macros
     - 12,593.9 um²
     - ``place.odb``
   * - Routed cells, taps and macros
     - 12,948.9 um² (cells 7,339.2)
     - ``final.odb``; rel-18: cells 7,339.1
   * - Growth, synthesized to routed cells
     - 1.152
     - ``FP_GROWTH``
   * - Placed over routed area
     - 0.9726
     - placed range of the layout check

At 54% and 3:2 this gives a core 127.44 um high (59 steps of 2.16 um) and
191.16 um wide, and a die of 195.48 x 131.76 um, 25,756 um², within the
specification's 25,800 um². The floorplan, pins, bump map and grid are placed
by the same scripts, which find every macro and port by query, so no
coordinate was typed in. The macro columns keep their 12.1 um channels, the
bump map keeps nine ``VDD`` and eight ``VSS`` bumps, and the closest edge pins
stand 1.06 um apart on the west edge (two M4 tracks are 0.096 um).

Trial-21a
=========

The first run of the new outline went from 1.2's synthesized netlist to
global route (``make grt`` in a scratch build of commit ``117121a`` with the
outline settings, 10 min 55 s). Each stage was read before the next was
judged.

.. list-table::
   :header-rows: 1

   * - Stage
     - Trial-21a
     - Rel-20 (1.2 outline)
   * - Placement: utilization, setup on estimates
     - 52.1%, +29.6 ps
     - 46.8%, +7.0 ps
   * - Tree: ``pix_clk`` insertion and skew at SS (flow estimate)
     - 295.9 ps, 67.0 ps
     - 282.9 ps, 58.8 ps
   * - Tree: setup and hold before repair
     - -93.8 ps, -62.3 ps (924 hold endpoints)
     - -53.2 ps, -49.2 ps (794)
   * - Tree: hold buffers inserted
     - 510
     - 426
   * - Global route: overflow
     - 0 (M2 35.2%, M3 29.5%, M4 14.8% of tracks)
     - 0
   * - Global route: setup, hold after repair
     - +9.6 ps, +10.0 ps
     - +10.3 ps, +10.0 ps
   * - Global route: hold buffers in the database
     - 870
     - 761
   * - Global route: cells, taps and macros
     - 13,054 um² (53.6%)
     - 12,948 um² (48.1%)

The placement fills the core evenly, with the densest routing over the
predictors in the east half, and global routing found no overflow on any
layer. The tree is 13 ps longer and 8 ps wider at SS, so more endpoints
needed hold repair at the tree stage, and the hold-buffer count rose by about
110, still below the goal of 900.

Setup after global route was +9.6 ps against the 10 ps margin. The log shows
the cause: repair ended at +10.1 ps on
``g_lane[0].u_chroma_pred/s10_parts[106]``, and the 63 hold buffers placed
after it, with their legalization and incremental routes, took 0.5 ps back::

   final |  0 |  31 |  63 |  1 |  2 |  +0.0% |  10.098 |  0.0 |  0.0 |  0 | g_lane\[0\].u_chroma_pred/s10_parts\[106\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 63 hold buffers.
   worst slack max 9.6

``flow/grt.tcl`` now repairs setup once more after the hold repair when the
estimate lies below the margin. The stage alone, run again on the same tree
database, ended at +10.2 ps setup and +10.0 ps hold, with the same area.

Rel-21
======

One ``make -k signoff SIGNOFF_ARGS=--record`` from a clean clone of commit
``bd30d87``. Every stage database up to global route equalled trial-21a's
byte for byte. Detailed routing ended with no violation in 28 min 23 s, at
21.6 GB. Before the post-route repair, the extraction gave setup +33.9 ps
and hold +2.1 ps, and the repair added 4 hold buffers. Its detailed route
then stopped during pin access::

   [ERROR DRT-1231] Pin u_cdf/u_build.low_count\[14\]$_DFFE_PP_/SE does not have access point
   Error: eco.tcl, 129 DRT-1231

The pin belongs to a flop that the repair did not touch. A hold buffer
legalized beside it changed the flop's neighbourhood, and the router found
no access point that the existing wires left free. ``flow/eco.tcl`` now
catches the error, reads the pins that it names, removes the wires of every
net on their cells and routes again, up to three times. The sign-off and the
checks after the ECO stage did not run (``make -k`` went on with the
four-state check on the RTL alone, which passed).

Rel-21b
-------

The same build went on with that fix in the work tree (``make -k signoff``
without ``--record``, from the route database). The failed route had taken
4 minutes; the second, in the same session after the wires of the flop's five
nets were removed, found an access point for every pin but ended with 59
violations that no later iteration removed (56 metal spacing on M1 and M2,
3 shorts), spread over the die between clock nets (``clknet_0_reg_clk``,
``pix_clk_regs``, ``clknet_0_u_linebuf/pack_clk``) and the ``VDD`` and
``VSS`` rails, none of them near the flop. The repair's +6.6 ps of hold
before the route came out at +5.1 ps after it.

The sign-off of that database failed on two items. ``record`` failed on the
outline and wire length, which ``--record`` renews. ``rtl`` failed as in
rel-16: 80 registers of the RTL (``g_lane[1].u_chroma_pred.phase[12]`` among
them) and the 157 register clones without a partner, and every difference
through them. Every other check passed: setup +33.9 ps, hold +5.09 ps at FF,
62.92 mW, drop 2.32%, the sampled DRC clean.

Trial-21c
---------

``flow/eco.tcl`` now runs each detailed route of the repair in a session of
its own (``flow/eco_route.tcl``). A route that stops on a pin without an
access point removes the wires of every net on that cell, writes the
database and exits, and the next route starts from that database in a fresh
session, at most three times. The hold repair aims at 8 ps
(``ECO_HOLD_MARGIN``), since the route had taken 1.5 ps back in rel-21.

On a copy of rel-21's route database, with the flow files of the release
commit, the first route session stopped on the same pin, and the second
routed clean::

   [ERROR DRT-1231] Pin u_cdf/u_build.low_count\[14\]$_DFFE_PP_/SE does not have access point
   eco: wires of net559 removed for u_cdf/u_build.low_count\[14\]$_DFFE_PP_/SE
   [INFO DRT-0199]   Number of violations = 0.
   eco after: setup 33.8 ps (tns 0.0), hold 5.3 ps (tns 0.0), slew 0, capacitance 0

The repair reached +8.03 ps on the extraction before the route, and the
macro data pin ``g_lane[1].u_reshape/u_half1.u_mem/wd_in[30]`` came out at
+5.3 ps after it. ``rtl`` on the placed database of the same build passed
6 of 6.

Rel-22
======

One ``make -k signoff SIGNOFF_ARGS=--record`` from a clean clone of commit
``5ac5713`` on 8 threads, started at 09:31 and with the sign-off done at
11:13. Every stage database up to the detailed route equalled rel-21's, and
the post-route repair took the path of trial-21c: the first route session
stopped on the same pin, the second routed clean::

   [ERROR DRT-1231] Pin u_cdf/u_build.low_count\[14\]$_DFFE_PP_/SE does not have access point
   [INFO DRT-0199]   Number of violations = 0.
   eco after: setup 33.8 ps (tns 0.0), hold 5.3 ps (tns 0.0), slew 0, capacitance 0

The sign-off::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF OPEN jorhat_fre (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, record

``rtl`` failed as on trial-21c, with the 80 unpartnered RTL registers and the
157 clones, and stands open on its ``tool:`` row. ``equiv`` passed 6 of 6.
``rtl`` on rel-22's own placed database (``signoff run`` with a copy of the
configuration whose ``files.odb`` names ``place.odb``, ``--only rtl``, its own
``--out``): 6 of 6 passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rel-22 (1.3)
     - Rel-20 (1.2)
   * - Setup at SS, hold at FF (sign-off)
     - +33.8 ps, +5.3 ps
     - +30.9 ps, +5.9 ps
   * - Worst hold endpoint
     - ``g_lane[1].u_reshape/u_half1.u_mem/wd_in[30]``
     - 
   * - Power in the odd-line window at TT (estimate)
     - 62.92 mW
     - 62.71 mW
   * - Cell area, hold buffers
     - 7,456.3 um², 878
     - 7,339.2 um², 768
   * - Utilization, routed and placed
     - 53.59%, 52.11%
     - 48.13%, 46.81%
   * - Static drop, ``VDD`` and ``VSS`` (estimate)
     - 2.32% and 2.21%, at the lane 1 histogram regfile
     - 2.46% ``VDD``
   * - ``pix_clk`` insertion and skew at SS
     - 298.9 ps, 71.1 ps
     - 277.5 ps, 61.3 ps
   * - Port registers from the mean arrival
     - 38.1 ps
     - 
   * - Wire length
     - 293,588 um
     - 287,760 um

The drop peaks at the lane 1 histogram regfile in the north-west corner
(16.2 mV on ``VDD`` at (6.34, 112.94) um), as in 1.2, and leaves 0.68 points
of the 3% to the chip. The tree is longer and wider than 1.2's in the
smaller outline: the latest sink is the clock pin of line-buffer bank 1 at
SS, and the skew of 71.1 ps leaves 8.9 ps to the limit. Hold at FF keeps
0.3 ps above the 5 ps goal, on a macro data pin whose fakeram view asks for
50 ps of hold. Own checks: layout 9 of 9 on the final database (53.59%
routed, 878 hold buffers), clock at SS, TT and FF, fanout 0 over 24, scan
shift 8 of 8 against the stitching's order, four-state check 0 unknown on
the RTL and the netlist. The views were written at SS, TT and FF, each corner in a session of its own, and read back (``read_views: PASS``, models bounded by flat timing at every port bit, load and slew). ``make -k signoff`` ended with exit 0 after 2 h 30 min, 22.8 GB at the peak.

Rel-23
======

A second build of ``5ac5713``: one ``make gds`` from a clean clone on 8
threads, started once rel-22's post-route repair had ended, so that no two
detailed routes ran at once (1 h 25 min, 22.6 GB at the peak). Every stage
database from ``synth.v`` to ``final.odb`` and the scan order equal rel-22's
byte for byte, and the final views pass rel-22's digests::

   build digest: 5 of 5 files equal the committed digests

``runs/digests-1.3.txt`` holds them.

The ``rtl`` check and the machine's load
========================================

``rtl`` failed on the final netlists of rel-16, rel-21b, trial-21c and rel-22
and passed on those of rel-18 and rel-20, with the same 157 register clones
(``build/jorhat_fre/clone.csv`` lists the same clones in rel-20 and rel-22,
and ``synth.v`` is the same file in rel-18, rel-20 and rel-22). One reading
was that the check's search for partners of unnamed registers is bounded in
time, so that a machine shared with a build leaves it unfinished. The table
gives each run's ``rtl`` verdict and seconds from its ``report.json``, and
what else ran while the check ran, from the times of the build folders' files
and of the make logs (the check's start is the sign-off folder's first
entry, its end the ``rtl`` folder's last write).

.. list-table::
   :header-rows: 1

   * - Run
     - ``rtl``
     - Seconds
     - Check ran (machine clock)
     - Beside it
   * - rel-16
     - 3 of 6
     - 551.1
     - 23:46 to 23:55
     - rel-17's ``make gds`` from 23:53 (synthesis, floorplan); ``rtl`` runs on
       trial-12a's stage databases (``runs/release_1_2.rst``)
   * - rel-18
     - 6 of 6
     - 741.5
     - 04:06 to 04:18
     - rel-19's detailed route, run again from about 04:14 to 04:43
   * - rel-20
     - 6 of 6
     - 792.6
     - 05:50 to 06:03
     - rel-19's post-route repair, final database and GDS (05:48 to 06:20,
       32 min in its make log), and view and power scratch runs
   * - rel-21b
     - 3 of 6
     - 450.9
     - 08:40 to 08:47
     - no other build folder written; trial-21c started at 08:49
   * - trial-21c (``--only rtl``)
     - 3 of 6
     - 190.1
     - 09:25 to 09:28
     - no other build folder written
   * - rel-22
     - 3 of 6, open on its row
     - 535.0
     - 10:55 to 11:04
     - no other build folder written; rel-23 started at 11:06, after the check
   * - idle run (``--only rtl``, rel-22's build)
     - 3 of 6, open on its row
     - 207
     - 15:02 to 15:06
     - nothing (load average 0.2 at the start)

Within a full sign-off the checks share the run, so their seconds there are
longer than alone. The two passes came with a build beside them and the
failures without one, and the idle run fails with the same points as rel-22:
load does not decide the verdict. ``points.txt`` of the idle run holds 80
registers of the RTL and 161 of the netlist without a partner, 1,144 register
next states, the 14 ``waddr_in`` bits of the two histogram regfiles and the
outputs ``m_el_tlast``, ``m_el_tuser`` and ``m_el_tvalid`` unmatched, and 8
bits of ``u_linebuf.s5_y_avg`` undecided. The RTL registers without a partner
are the chroma predictors' ``phase[10:12]`` and the ``add_pair`` bits that
synthesis merged into them, ``chroma_phase``, ``s11_pair``, the luma
predictors' ``s6_square_pair`` and ``s9_pair``, ``u_cdf.build_clear_addr``,
``u_cdf.u_build.b1_rows``, ``b2_sum`` and ``b9_sum``, and the chroma scalers'
``sum_s2``. The netlist's are 151 of the clones and their originals'
neighbours ``phase[10:12]``, ``out_phase`` and ``out_valid`` of both chroma
predictors.

Where the verdict changes
-------------------------

``signoff run`` with a copy of the configuration whose ``files.odb`` names one
of rel-22's stage databases, ``--only rtl``, each with its own ``--out``:

.. list-table::
   :header-rows: 1

   * - Database of rel-22
     - ``rtl``
   * - ``place.odb``
     - 6 of 6 (session of the release)
   * - ``clone.odb`` (register cloning)
     - 6 of 6, 204 s
   * - ``cts_tree.odb`` (tree built, chains stitched along it, before repair)
     - 3 of 6, the same 80 and 161
   * - ``cts.odb``, ``route.odb``, ``final.odb``
     - 3 of 6 each, the same points

An instance dump of ``clone.odb`` and ``cts_tree.odb`` (every instance's cell
and every pin's net, by an OpenROAD script) gives every logical change that
the tree stage makes: 603 clock buffers and 32 clock inverters added and
8,191 clock pins moved to the tree; the 11 clock gates resized to
``ICGx4_ASAP7_75t_SL``; 7,222 scan-in (``SI``) pins connected again, with 9
scan-path buffers removed and 8 rewired, as the chains are stitched along the
tree; and the two inverters that drove the unloaded nets
``g_lane[i].unused_chroma_valid`` removed. In ``clone.odb``, ``cts_tree.odb``
and ``final.odb`` each of the 157 clones has its original's cell, and its
``D``, clock and scan enable come from the same driver through buffers;
their ``SI`` equal their originals' in ``cts_tree.odb`` and differ for 35
clones in ``clone.odb`` and 41 in ``final.odb`` (the cloning stage's order,
and hold buffers on scan paths).

Databases made from these two by reconnecting ``SI`` pins only (an OpenROAD
script: ``findInst``, ``findITerm SI``, ``disconnect``, ``connect`` to the
other stage's net, ``write_db``), each run as above:

.. list-table::
   :header-rows: 1

   * - Database
     - ``rtl``
   * - ``clone.odb`` with all 7,222 ``SI`` pins as in ``cts_tree.odb``
     - 3 of 6, the same 80 and 161
   * - ``cts_tree.odb`` with all 7,222 ``SI`` pins as in ``clone.odb`` (the
       24 behind a removed buffer on the buffer's input net)
     - 6 of 6
   * - ``clone.odb`` with the ``SI`` of one eighth of the flops (by name) as
       in ``cts_tree.odb``, eight databases
     - 6 of 6 in seven; 3 of 6 with the eighth (from
       ``g_lane[1].u_chroma_pred/s10_parts[126]`` to ``g_lane[1].u_resq_y``)
   * - ``clone.odb`` with the ``SI`` of the 150 unpartnered netlist flops
       moved
     - 3 of 6
   * - the 24 of them in the failing eighth, together
     - 6 of 6
   * - the same 24 in eight groups of 2 to 4
     - 3 of 6 in seven groups, 6 of 6 in one
   * - one flop each: ``SI`` of ``g_lane[1].u_luma_pred/s8_piece[6]_clone1``
       from ``g_lane[1].u_luma_pred/_0077_`` to ``_0079_``;
       ``multiplier[0]_clone1``, ``multiplier[10]_clone1``,
       ``multiplier[11]_clone1`` of the same predictor
     - 3 of 6 each, the same 80 and 161
   * - one flop each: ``s8_piece[7]_clone1``, ``g_lane[1].u_chroma_pred/s7_t4[1]_clone1``
     - 6 of 6 each

The check compares with ``scan_en`` held at 0 (``[[inserted]]``), where an
``SDFHx1`` passes ``D`` and ``SI`` has no effect on any register or output.
Its verdict on this design turns on single ``SI`` connections, in either
direction and not additively, in a lane and unit far from the registers it
then leaves without a partner. That is not a difference of function, and no
clone differs from its original in cell, data, clock or enable: the cause is
in the command's partnering, and the row stays in ``signoff/pending`` with
its reason restated from these runs. ``equiv`` (final against synthesized
netlist, register by register) and ``rtl`` on the placed database stand in,
as before. The chains are stitched along the tree for hold and shift timing
(``flow/scan.tcl``), and are not reordered to suit the check.

Rel-24
======

The release run of 1.3 with the ``rtl`` row as restated above: one
``make -k signoff SIGNOFF_ARGS=--record`` from a clean clone of commit
``7c8b752`` (``5ac5713``'s build inputs; only ``signoff/pending`` differs)
on 8 threads, started at 15:37 with nothing else on the machine from its
start to its end: no other build, trial, sign-off or CI run.

Every stage file from ``synth.v`` to ``final.odb``, ``final.v`` and the scan
order equals rel-22's byte for byte (``sha256sum``). The post-route repair
took rel-22's path: the first route session stopped on the pin without an
access point, the second routed clean::

   [INFO DRT-0199]   Number of violations = 0.
   eco after: setup 33.8 ps (tns 0.0), hold 5.3 ps (tns 0.0), slew 0, capacitance 0

The sign-off::

   PASS  equiv        6 of 6 items passed, 192 s
   PASS  gatesim      22 of 22 items passed, 340 s
   OPEN  rtl          3 of 6 items passed, 493 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       10 of 10 items passed, 312 s
   SIGNOFF OPEN jorhat_fre (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, record

``rtl``'s ``points.txt`` equals rel-22's line for line (the same 80 and 161
registers). ``--record`` renewed ``runs/signoff.csv``, and the file came out equal to
the committed one: setup +33.8 ps at SS, hold +5.3 ps at FF, 62.92 mW in the odd-line
window at TT (estimate), 7,456.3 um² of cells, 53.59% utilization, drop
2.32% (estimate), clock slew 28.8 ps, port skew 38.1 ps. Own checks, all
passed: layout 9 of 9 on the final database (878 hold buffers), clock at SS,
TT and FF (``pix_clk`` 298.9, 232.7, 202.6 ps, skew 71.1, 64.1, 64.5 ps;
``reg_clk`` 148.6 ps and 14.4 ps at SS), fanout 24 at most (0 of 2,831
registers over), scan shift 8 of 8 against the stitching's order, four-state
check 0 unknown cycles on the RTL and the netlist. The views were written at
SS, TT and FF, each corner in a session of its own, and read back
(``read_views: PASS``, models bounded by flat timing at every port bit, load
and slew). ``make -k signoff`` ended with exit 0 after 2 h 32 min, the
machine at 25.0 GB used at the peak. In the clone's root::

   python3 scripts/build_digest.py --check runs/digests-1.3.txt
   build digest: 5 of 5 files equal the committed digests

Not checked
===========

- The ``rtl`` check on the final netlist, whose verdict here follows scan-in
  connections that do not change the function compared; ``equiv`` and
  ``rtl`` on the placed database stand in. Which property of the
  connections moves it was not looked for inside the command.
- Hold at FF keeps 0.3 ps above the 5 ps goal; a block placed in a chip whose
  flat timing reads internal hold a few picoseconds worse would need that
  margin at the chip.
- The congestion map was read as per-layer usage and a heat map without a
  scale; the heat map is not committed.
