=================================
Narrow-range ECO, release 1.1
=================================

Release 1.1 clips the base layer to narrow range (luma 64 to 940, chroma 64
to 960). It is made as an ECO on the final database of release 1.0.1, which
``make`` still rebuilds from the frozen ``rtl/``. ``make eco`` applies
``eco/narrow_range.patch`` to a copy of the sources in ``build/eco/src``,
synthesizes the copy with ``flow/synth.tcl`` into ``build/eco/synth``, and
builds the layout in ``build/eco/jorhat_fre``. The function of the patch is
recorded in ``runs/narrow_range_function.rst``.

Method
======

``flow/eco_cones.py`` compares the 1.0 and 1.1 synthesized netlists unit by
unit. An endpoint is an input pin of a register, clock gate, macro or unit,
or a unit output. Its cone is the logic back to registers, macros, units and
ports. Where the two cones differ in structure, the tool proves them equal
with Yosys (``equiv_make``, ``equiv_simple``) on the gates' Liberty
functions, with registers and ports cut to inputs. An endpoint that is not
proved equal counts as changed, so an undecided proof can only make the ECO
larger. Synthesis of the patched RTL restructured 812 cones, among them 610
in ``u_cdf``, whose RTL did not change: ABC's result for one unit depends on
the names that earlier units used up. All of these were proved equal.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cones differing in structure
     - Proved equal
     - Changed
   * - ``u_cdf``
     - 610
     - 610
     - 0
   * - ``g_lane[0].u_chroma_pred``, ``g_lane[1].u_chroma_pred``
     - 1, 1
     - 1, 1
     - 0
   * - ``u_chroma_scale``
     - 148
     - 134
     - 14 (``bl_cb[6:0]``, ``bl_cr[6:0]``)
   * - ``g_lane[0].u_reshape``, ``g_lane[1].u_reshape``
     - 26, 26
     - 19, 19
     - 7, 7 (``bl_y[6:0]``)

Bits 7 to 9 of each base-layer register keep their cones, because the old
and the new clip agree on them for every input. The 28 new cones hold 234
cells and read 68 leaves, all of them register outputs. 70 synthesized cells
lie only in the old cones.

``flow/eco_rtl.tcl`` then works on the 1.0.1 ``final.odb``:

1. removes the fill, and starts incremental global routing;
2. creates the 234 cells, connects their leaves to the nets of the named
   registers' ``QN`` pins, and moves each changed ``D`` pin onto its new cone;
3. sweeps the dead logic: a net that drives nothing is destroyed with its
   driver, back to the first net that still has a load;
4. places each new cell at the centre of its connected cells, repairs the new
   logic alone on placement estimates (every start cell and every net between
   start cells is held by ``dont_touch``), legalizes with every start cell
   locked, and removes the wires of every net whose pins changed;
5. routes incrementally, repairs antennas, and writes ``patched.odb``.

``flow/eco.tcl``, the 1.0 post-route repair, then runs on the patched
database with the 1.0 margins (0 ps setup, 5 ps hold), and ``flow/final.tcl``
and ``flow/gds.sh`` fill it and write the final database, DEF, netlist and
GDS. The sign-off configuration ``signoff/jorhat_fre_eco.toml`` holds the
same locked limits, the 1.1 design and bench, the patched netlist as
``files.synth``, a ``[frozen]`` table against the 1.0.1 final database, and
the ECO's own targets as goals. Its ``except`` list is the 72 removed start
cells, written by ``flow/eco_frozen.py`` from the ECO's cell report
(``signoff/jorhat_fre_eco.frozen.toml``); ``make check-eco-frozen`` fails
when the report of a build no longer matches it.

The goals were set from the cones before the first layout run: cells added
at most 281 (the 234 cells of the new cones and a fifth more for repair),
cells removed at most 105 (the 70 old-cone cells and half again for the
layout's buffers on them), no start cell moved or resized, and at most 495
nets rerouted (the new cones' 234 outputs, 68 leaves and 28 endpoints, and
half again for neighbours that the router moves).

Runs
====

Both runs worked on the final database of route-8 (``runs/repeat.rst``) in
its work tree, on 8 threads. Eco-rtl-1 was ``make eco`` at commit
``b96382e`` (23 minutes, of which 20 in detailed routing) and then
``make -k eco-signoff``. Its sign-off passed every check but ``record``, for
which no 1.1 row existed yet, and every own check passed, the views read-back
too. Its hold at FF was +3.8 ps, on the lane 1 table write data
(``g_lane[1].u_reshape/u_half1.u_mem/wd_in[29]``), a start net that the
router moved beside the new wires. That is above zero but below the 5 ps that
the base keeps for the chip's flat timing, so commit ``3182a1e`` runs the 1.0
post-route repair on the patched database. Eco-rtl-2 is
``make -k eco-signoff`` at that commit, with eco-rtl-1's patched database
renamed to ``patched.odb`` and its stamp written anew, because the script
differs from eco-rtl-1's only in the name of the file that it writes. The
repair added two hold buffers and rerouted their four nets.

Placement of the new cones::

   eco: 234 cells added, 72 removed, 28 endpoints moved
   Total cells:                     234
   max displacement            2.8 u
   eco: 332 nets touched, 98 wires removed

The changed endpoints at SS before routing, on placement estimates, before
and after repair of the new cells (``patched.log``; the repair swapped one
cell to a faster threshold voltage)::

   g_lane[0].u_reshape/bl_y[0]$_SDFF_PP1_/D (SDFHx1_ASAP7_75t_L) 1122.4 1119.5    2.9 (MET)
   g_lane[0].u_reshape/bl_y[1]$_SDFF_PP1_/D (SDFHx1_ASAP7_75t_L) 1123.6 1111.8   11.8 (MET)
   ...
   g_lane[0].u_reshape/bl_y[1]$_SDFF_PP1_/D (SDFHx1_ASAP7_75t_L) 1123.6 1112.3   11.2 (MET)
   g_lane[0].u_reshape/bl_y[0]$_SDFF_PP1_/D (SDFHx1_ASAP7_75t_L) 1126.2 1086.4   39.8 (MET)

Detailed routing of the touched nets went from 406 violations after the first
pass to 0, and ``check_antennas`` found none. Slack of the changed endpoints
on the sign-off's SS parasitics, 1.0.1 (route-8) against 1.1 (eco-rtl-1;
eco-rtl-2 changed no path to them):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - 1.0.1 worst slack (ps)
     - 1.1 worst slack (ps)
   * - ``g_lane[0].u_reshape/bl_y[6:0]``
     - +100.5
     - +17.7 (``bl_y[1]``)
   * - ``g_lane[1].u_reshape/bl_y[6:0]``
     - +144.2
     - +44.9
   * - ``u_chroma_scale/bl_cb[6:0]``, ``bl_cr[6:0]``
     - +606.1
     - +462.2

The clip takes 83 ps in lane 0, against the 17 ps that the patch's
stand-alone synthesis gave, because the new cones carry synthesis sizes where
the old ones had been sized through placement and routing, and the ECO's
repair stops at its 10 ps margin. The reshaper's last stage keeps 17.7 ps, so
it was not rebalanced. It is now the block's worst setup path.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - 1.0.1 (route-8)
     - 1.1 (eco-rtl-1)
     - 1.1 (eco-rtl-2)
     - Goal
   * - Setup worst slack, SS
     - +26.2 ps
     - +17.7 ps
     - +17.7 ps
     - at least 0
   * - Hold worst slack, FF
     - +5.1 ps
     - +3.8 ps
     - +5.1 ps
     - at least 0
   * - Cells added
     -
     - 234
     - 236
     - at most 281
   * - Cells removed
     -
     - 72
     - 72
     - at most 105
   * - Cells resized, moved
     -
     - 0, 0
     - 0, 0
     - 0, 0
   * - Nets rerouted
     -
     - 470
     - 474
     - at most 495
   * - Placed cells
     - 58,335
     - 58,497
     - 58,499
     -
   * - Utilization
     - 52.0%
     - 52.1%
     - 52.1%
     - at most 54%
   * - Power, odd-line window, TT (estimate)
     - 80.3 mW
     - 80.2 mW
     - 80.2 mW
     -
   * - Static drop (estimate)
     - 2.64%
     - 2.64%
     - 2.64%
     - within 3%
   * - DRC, router, antenna violations
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0

Eco-rtl-2's sign-off printed::

   SIGNOFF PASS jorhat_fre_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with ``frozen`` (ports, pins, pin order, outline, clock tree and placement,
each with 0 changes, and ``placement: frozen.except allows 72 changes``),
``equiv`` against the patched synthesis (8,208 registers' next states and 111
outputs proved), ``rtl`` against the patched RTL,
``goals``, ``lock`` and ``record`` among the passes. The bench ran the 1.1
cases, the narrow run among them, on the RTL, the patched synthesis and the
final netlist. Coverage was 100% of lines and branches, and 27 of 30 and 19
of 20 mutants were caught, as in 1.0.

Clean build: rel-11
===================

Rel-11 is one ``make -k signoff`` from a clean clone of commit ``4c44dd8``
on 8 threads, beside the locked limits and with nothing else running: the
1.0.1 base to GDS, its sign-off and own checks and views, then ``make eco``
and ``make eco-signoff``. Make exited 0 after 150 minutes, about 85 of them for the
base. The base equals route-8 byte for byte (``runs/repeat.rst``), and the
ECO's stage databases and final views equal eco-rtl-2's byte for byte, GDS
and SPEF but for their dates:

.. list-table::
   :header-rows: 1

   * - File (``build/eco/jorhat_fre/``)
     - Rel-11 (SHA-256, first 16 digits)
     - Eco-rtl-2
   * - ``patched.odb``
     - ``950460b310b5c1d2``
     - equal
   * - ``eco.odb``
     - ``fdc87d2d7d9d5111``
     - equal
   * - ``final.odb``, ``final.def``, ``final.v``
     - ``7ef543a242f808f9``, ``829c9b8ec37a36c1``, ``98f9371141292ebe``
     - equal
   * - ``final.gds``, ``final.spef`` (dates masked)
     - ``0aa1505ce7cf2276``, ``61d33105c6864ef5``
     - equal

``runs/digests-1.1.txt`` keeps these digests in full;
``python3 scripts/build_digest.py --check runs/digests-1.1.txt`` passes on
rel-11's and eco-rtl-2's builds and fails on a build without the ECO
(``0 of 5 files equal``, the files being absent). So eco-rtl-1's patched
database, which eco-rtl-2 reused, is the one that the committed script
writes, and every figure above holds for rel-11. Its 1.1 sign-off printed::

   eco frozen: 72 removed start cells listed, 234 cells added
   PASS  frozen       7 of 7 items passed, 126 s
           note: placement: frozen.except allows 72 changes
   SIGNOFF PASS jorhat_fre_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

and every own check of the ECO's final database passed: the layout check
(8 of 8, 730 of 58,499 cells SLVT), ``pix_clk`` insertion 284.1 ps and skew
48.1 ps at SS, fanout, scan shift of 8 chains, no unknown control output on
the netlist, and the 1.1 views read back with every port bit within flat
timing.

Rel-12, one ``make -k signoff`` from a clean clone of ``821f425`` on a
machine set up afresh (``runs/repeat.rst``), built the same ECO again:
``patched.odb`` ``950460b310b5c1d2`` and ``eco.odb`` ``fdc87d2d7d9d5111``, and
``python3 scripts/build_digest.py --check runs/digests-1.1.txt`` gave
``5 of 5 files equal the committed digests``. Its 1.1 sign-off printed
``SIGNOFF PASS jorhat_fre_eco: 30 passed; not applicable: antenna, rebuilt,
levels, faults``; the layout check (8 of 8, 730 of 58,499 cells SLVT), the
fanout check (24 sinks at most, 0 of 2,829 registers over), scan shift (8 of
8 chains), the netlist four-state check (7 control outputs, 0 unknown
cycles) and the read-back of the 1.1 views passed. Make exited 0 after 177
minutes, CI having run beside it for 19 of them.

Not checked
===========

- ``flow/eco_cones.py`` copies a whole new cone for each changed endpoint. It
  does not look for old gates that the new cone could share, so bits 0 to 6
  get the full new adder and compare logic.
- The cone tool handles cones whose leaves are registers, ports or tie cells,
  and stops on a changed unit output or a bus pin inside a cone. Neither
  occurs in this patch.
- The new cells were placed by the centre of their neighbours and legalized;
  no timing-driven placement ran on them.
