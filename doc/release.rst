=============
Release notes
=============

Release 1.0
===========

Release 1.0 of ``jorhat_fre`` is the commit that carries these notes, tagged
``v1.0``. It was signed off by run route-6: one ``make -k signoff`` from a
clean clone of commit ``66a8fde``, on 8 threads, in which
``signoff run signoff/jorhat_fre.toml`` printed SIGNOFF PASS (30 checks,
``record`` and ``lock`` among them) and every own check passed.
``signoff run signoff/jorhat_fre.toml --release`` on the same build also
printed SIGNOFF PASS. The commits from ``66a8fde`` to the release change
documents, run records and the mutant proofs, and no input of the flow's
stages. The records of the run are in ``runs/route.rst`` and
``runs/signoff.csv``.

The RTL of releases 1.0 and 1.0.1 is frozen at commit ``3d55a31``. The
functional behaviour, the latency of 18 ``pix_clk`` cycles and the register
map are those of the specification and the interface manual of the release
commit.

Views
-----

``make views`` builds the views from the final database of the signed-off run
into ``build/jorhat_fre/views/``, and ``make read-views`` reads them back. The
views are rebuilt from the repository and are not part of it. The
integration notes give the use of each.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - Layout
     - ``jorhat_fre.gds``
   * - Abstract
     - ``jorhat_fre.lef``
   * - Timing models
     - ``jorhat_fre_ss.lib``, ``jorhat_fre_tt.lib``, ``jorhat_fre_ff.lib``
   * - Netlists
     - ``jorhat_fre.v`` (logic), ``jorhat_fre_pg.v`` (with supplies and every cell)
   * - Parasitics
     - ``jorhat_fre_ss.spef``, ``jorhat_fre_tt.spef``, ``jorhat_fre_ff.spef``
   * - Constraints
     - ``jorhat_fre_func.sdc``, ``jorhat_fre_shift.sdc``
   * - Scan order
     - ``jorhat_fre_scan.txt``

Measured figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Route-6
   * - Setup worst slack, both modes, SS to FF
     - at least 0
     - +22.6 ps (estimate where a path touches a macro)
   * - Hold worst slack
     - at least 0
     - +5.9 ps at FF
   * - ``pix_clk`` insertion at SS, TT, FF
     - at most 350 ps
     - 282.6, 228.2, 203.6 ps
   * - ``pix_clk`` skew at SS, TT, FF
     - within 80 ps
     - 48.3, 51.4, 58.3 ps
   * - ``reg_clk`` insertion, skew at SS
     - at most 350 ps, within 80 ps
     - 155.9 ps, 15.7 ps
   * - Port registers from the mean clock arrival
     - within 47 ps
     - 35.0 ps at most
   * - Static drop, VDD and VSS, fed at the bumps
     - within 3% each
     - 2.64%, 2.46% (estimate)
   * - Power in the odd-line window at TT
     -
     - 80.3 mW (estimate)
   * - Die
     - at most 28,367 um²
     - 205.20 x 138.24 um, 28,367 um²
   * - Utilization
     - 54%
     - 52.0%
   * - Latency
     - at most 20 cycles
     - 18 cycles
   * - Cells
     - about 50,000
     - 54,416 synthesized, 58,337 placed

Known limits and estimates
--------------------------

- The nine macros are the kit's fakeram views: a typical-only Liberty, an
  abstract and no layout. Every path through a macro, the macros' clock pin
  arrivals, the power and the static drop rest on them and are estimates.
  The GDS holds the macros as empty cells.
- The kit has one RC rule set, so the three SPEF files come from one
  extraction and only the cell libraries differ between corners.
- DRC ran the sign-off's deck on a sample of the die's windows, and LVS traced
  the GDS's metal and vias to the cells' pins, since the kit has no LVS deck.
- The timing models leave out the 5% OCV and the clock uncertainty of the
  block's constraints, and their early clock-to-output is up to 48 ps later
  than the flat figure, so hold at the chip's outputs read from the models is
  optimistic by that much (``runs/views.rst``). Flat timing with the netlist
  and SPEF has no such gap.
- The drop figure holds for the bump positions of the integration notes. The
  block uses 2.64% (VDD) and 2.46% (VSS) of the 3% allowed, and the chip's grid keeps the rest.
- Four mutants survive the benches (18, 20, 21 and 101). Each is proved to
  change no output by ``scripts/mutants/prove.py`` (``runs/mutants.rst``),
  under the assumptions stated there.
- The four-state reset check on the RTL cannot show an unknown valid flag,
  because Icarus takes the else branch of an ``if`` on an unknown condition.
  The same check on the final netlist can, and passes.
- The scan shift check follows the chains as the netlist traces them.
- A clean rebuild repeats the figures within the sign-off record's tolerances,
  not bit for bit: the register cloning stage creates its nets in a different
  order in each run (route-7 on this commit gave setup +27.8 ps and hold
  +5.6 ps, against route-6's +22.6 ps and +5.9 ps).

The timing-model limit and the rebuild limit above are removed in 1.0.1.

Release 1.0.1
=============

Release 1.0.1 has the layout of 1.0 from a repeatable flow and hand-off
timing models that are never optimistic. Its function, register map, latency
and limits are those of 1.0. Its flow and views scripts are those of commit ``ffa8482``, which is the
release's identifier (tags do not reach the landed repository). The base
flow's inputs there equal those of commit ``b5cac57``, which route-8 built.

- The register cloning stage destroys the old trees' nets in the order of
  their names instead of their Tcl handles. Two clean builds of commit
  ``b5cac57`` (route-8 and rel-B) gave byte-identical databases from
  synthesis to the final database, DEF and netlist, and GDS and SPEF equal
  but for their dates (``runs/repeat.rst``).
  ``runs/digests-1.0.1.txt`` holds route-8's digests of the final database,
  DEF, netlist, GDS and SPEF, and
  ``python3 scripts/build_digest.py --check runs/digests-1.0.1.txt`` compares
  a rebuild with them.
- Each corner has a late model (``jorhat_fre_ss.lib`` and so on) and an early
  model (``jorhat_fre_ss_early.lib``). Their clock-to-output arcs equal the
  flat late and early arrivals with OCV, and their input setup and hold checks
  the flat requirements with OCV and without clock uncertainty, at every port
  bit and edge. The read-back holds every bit to flat timing
  (``runs/views.rst``). A chip reads the late model with ``-max`` and the
  early one with ``-min``, and adds its own uncertainty.

Route-8, one ``make -k signoff`` from a clean clone of ``b5cac57`` on 8
threads beside the locked limits, printed SIGNOFF PASS (30 checks, ``record``
and ``lock`` among them), every own check passed, and make exited 0 after
92 minutes. Its views were written again with the bounded models of commit
``ffa8482`` and read back with every port bit within flat timing. Figures of
route-8: setup +26.2 ps at SS, hold +5.1 ps at FF, ``pix_clk`` skew 48.4 ps at SS,
drop 2.64%, 80.3 mW, 58,335 placed cells, utilization 52.0%.
Rel-11, a clean clone of commit ``4c44dd8`` built by one ``make -k signoff``,
rebuilt 1.0.1 byte for byte in every stage database and passed the committed
digests (``runs/repeat.rst``); its sign-off printed SIGNOFF PASS, and its
views, written and read back in the same run, passed.

Release 1.1
===========

Release 1.1 clips the base layer to narrow range, luma 64 to 940 and chroma
64 to 960, as the specification gives. It is the ``rtl/`` of its commit with
``eco/narrow_range.patch``, built as an ECO on the final database of 1.0.1
(``runs/eco_narrow_range.rst``). Commit ``4c44dd8`` is the release's
identifier: run rel-11 built and signed it off from a clean clone of that
commit. Its sources, patch and flow equal those of commit ``3182a1e``, where
eco-rtl-2 ran; the commits between add the sign-off record's 1.1 rows, run
records and documents.
Ports, pins, outline, clock tree and every start cell's place are those of
1.0.1, which the sign-off's ``[frozen]`` table checks.

Rel-11 is one ``make -k signoff`` from a clean clone of ``4c44dd8`` on 8
threads, beside the locked limits. It built the 1.0.1 base, byte-identical to
route-8, and its sign-off printed SIGNOFF PASS (30 checks); then the ECO, and
``signoff run signoff/jorhat_fre_eco.toml`` printed SIGNOFF PASS (30 checks,
``frozen``, ``equiv``, ``rtl``, ``goals``, ``record`` and ``lock`` among
them). Every own check of both final databases passed, the views read-back
too, and make exited 0 after 150 minutes. The ECO's databases, netlist and
DEF equal those of eco-rtl-2 (``make -k eco-signoff`` at ``3182a1e`` on
route-8's database) byte for byte, and GDS and SPEF but for their dates, so
the figures below are both runs'. ``runs/digests-1.1.txt`` holds the digests
of the 1.1 final views, and
``python3 scripts/build_digest.py --check runs/digests-1.1.txt`` compares a
rebuild with them. Rel-12, one ``make -k signoff`` from a clean clone of
``821f425`` (sources, patch and flow equal to ``4c44dd8``'s) on a machine set
up afresh, rebuilt base and ECO byte for byte, passed both digest lists, and
printed SIGNOFF PASS for 1.0.1 and for 1.1 with every own check passing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or goal
     - Rel-11 (equal to eco-rtl-2)
   * - Setup worst slack, both modes, SS to FF
     - at least 0
     - +17.7 ps (estimate where a path touches a macro)
   * - Hold worst slack
     - at least 0
     - +5.1 ps at FF
   * - ``pix_clk`` insertion and skew at SS, TT, FF
     - at most 350 ps, within 80 ps
     - 284.1, 229.7, 205.0 ps; 48.1, 53.1, 60.0 ps
   * - Static drop, VDD, fed at the bumps
     - within 3%
     - 2.64% (estimate)
   * - Power in the odd-line window at TT
     -
     - 80.2 mW (estimate)
   * - Cells added, removed
     - at most 281, at most 105
     - 236, 72
   * - Start cells moved, resized
     - none
     - none
   * - Nets rerouted
     - at most 495
     - 474

At commit ``4c44dd8`` the 1.1 views are written from the ECO's final
database into ``build/eco/jorhat_fre/views/`` by ``make eco-views`` and read
back by ``make eco-read-views``, with the same files as 1.0.1. Mean clock arrivals
for balancing at the chip are 234.8, 179.8 and 152.3 ps for ``pix_clk`` at
SS, TT and FF.

Limits of 1.1, beside those of 1.0 that remain:

- The new cones carry synthesis sizes. The lane 0 base-layer luma path is
  the block's worst setup path, at +17.7 ps.

Release 1.4
===========

Release 1.4 is the design of 1.3 with two mends of the pixel-domain control,
in 1.3's outline and with 1.3's flow. A shadow copy is also made at an
accepted start of frame that finds the pipeline empty, so a commit after a
pixel reset alone lands when the source's frames are shorter than the reset
``FRAME_HEIGHT``; and a start of frame that sets ``SWAP_SKIPPED`` or
``FRAME_DROPPED`` in the cycle of a copy keeps the bit at 1 throughout. The
views carry the build's register clone record, ``jorhat_fre_clones.csv``,
which ``make read-views`` checks against the logic netlist, and
``runs/clone_record.csv`` is the release run's record.

Run rel-25 built it from a clean clone of commit ``73b8e76`` with one
``make -k signoff SIGNOFF_ARGS=--record`` on 8 threads, moved on to
``ad2884e`` before the sign-off step with no stage input changed
(``runs/release_1_4.rst``). The sign-off ended in **SIGNOFF OPEN**: 28
checks passed and ``rtl`` open on its ``tool:`` row (``signoff/pending``), so
1.4 is not signed off by the command's own verdict, and release 1.2 stays the
last release signed off by SIGNOFF PASS. Every limit of the specification is
met. The layout check fails on the 1.2 goal of at most 900 hold buffers (953).
Against 1.3 it has setup +27.6 ps (33.8), hold +7.9 ps at FF (5.3), 62.61 mW
(62.92, estimates), 7,440.9 um² of cells (7,456.3), 53.53% routed, and
``pix_clk`` skew 65.0 ps at SS (71.1). Mean clock arrivals for balancing at
the chip are 227.3, 173.7 and 146.7 ps for ``pix_clk`` and 133.7, 101.3 and
84.5 ps for ``reg_clk`` at SS, TT and FF. The outline, pins and bumps are
those of 1.3.

Release 1.3
===========

Release 1.3 is the design of 1.2 in an outline of its own: core 191.16 x
127.44 um in a 195.48 x 131.76 um die (25,756 um²), sized for the 54%
utilization of the requirements from 1.2's measured growth. The RTL is that
of 1.2. The flow changes in the floorplan (the core computed from the
synthesized netlist), one more setup repair at global route, the post-route
repair's routes in sessions of their own with hold aimed at 8 ps, and the
hand-off models, which are bounded over port loads of 1 to 20 fF and slews of
0 to 50 ps. Run rel-22 built it from a clean clone of commit ``5ac5713``
with one ``make -k signoff SIGNOFF_ARGS=--record`` on 8 threads, and its
sign-off and own checks ran in the same run (``runs/release_1_3.rst``).
``runs/digests-1.3.txt`` holds its final views' digests. Rel-23, a second clean build of the same commit by one ``make gds``, equalled it in every stage database and passed the list, 5 of 5.

The sign-off run of rel-22 ended in **SIGNOFF OPEN**: 28 checks passed and ``rtl`` open on its ``tool:`` row (``signoff/pending``; ``equiv`` and ``rtl`` on the placed database stand in), so 1.3 is not signed off by the command's own verdict. Every own check passed.
The release run, rel-24, repeated it with nothing else on the machine: one
``make -k signoff SIGNOFF_ARGS=--record`` from a clean clone of ``7c8b752``,
whose build inputs are ``5ac5713``'s and whose ``rtl`` row is restated, gave
the same stage databases, digests 5 of 5, the same record and the same
verdict, **SIGNOFF OPEN** with 28 checks passed. The ``rtl`` check's outcome
on this design does not depend on the machine's load: alone it fails in
207 s, and its verdict follows the flops' scan-in connections, which do not
change the function it compares with ``scan_en`` at 0 (``runs/release_1_3.rst``,
*The rtl check and the machine's load*). Sign-off runs are still made with
the machine to themselves, so that their times compare. Release 1.2 stays the
last release signed off by ``SIGNOFF PASS``. Against 1.2
it has 53.59% routed against 48.1% routed, a die of 25,756 against 28,367 um²,
62.92 mW against 62.71 mW in the odd-line window at TT (estimates),
878, 89.3 um2 (867 ``HB4xp67``, 11 ``BUFx2``) hold buffers against 768, 7,456.3 um² of cells against 7,339.2, setup
+33.8 ps and hold +5.3 ps. Mean clock arrivals for balancing at the chip are
227.3, 173.7 and 146.7 ps for ``pix_clk`` and 131.1, 99.4 and 82.9 ps for ``reg_clk`` at SS, TT and
FF. The outline, the pins and the bumps are new (``doc/integration.rst``).

Rebuilding released layouts
===========================

A released layout is rebuilt from a clean clone of its commit by one
``make -k signoff`` on the 8 threads that ``flow/config.mk`` pins, and the
result is compared with the committed digests of its final database, DEF,
netlist, GDS and SPEF. The paths in a digest list start at the project root,
so the check runs in the root of the clone. Commit ``b5cac57``
holds neither ``scripts/build_digest.py`` nor a digest list, and ``4c44dd8``
lacks ``runs/digests-1.1.txt``, so both are taken from a checkout of the
current sources (``SRC`` below).

.. list-table::
   :header-rows: 1

   * - Release
     - Clean clone of
     - Built by ``make -k signoff``
     - Check in the clone's root
   * - 1.0.1
     - ``b5cac57``, or a later commit before the fold whose base flow inputs
       equal it
     - the 1.0.1 base in ``build/jorhat_fre/``
     - ``python3 SRC/scripts/build_digest.py --check SRC/runs/digests-1.0.1.txt``
   * - 1.1
     - ``4c44dd8``
     - the 1.0.1 base in ``build/jorhat_fre/``, then the ECO in
       ``build/eco/jorhat_fre/``
     - ``python3 SRC/scripts/build_digest.py --check SRC/runs/digests-1.1.txt``,
       and the 1.0.1 list for the base

Release 1.2 is rebuilt from a clean clone of ``e6d15be``, whose flow inputs
equal those of ``aed83e6`` that rel-20 built, by one ``make -k signoff``.
The digest list came later, so the check is
``python3 SRC/scripts/build_digest.py --check SRC/runs/digests-1.2.txt`` in
the clone's root, and rel-19 passed it (5 of 5). Release 1.2 was signed off
under the limits of its own commit, with the die at most 28,367 um². Its
``signoff/jorhat_fre.limits.toml`` is not the locked one of later releases
(the die at most 25,800 um²), so a sign-off run in that clone today fails its
``lock`` item, as ``signoff lock`` there shows, and its layout check waives the
utilization of 48.1% by the setting of that commit.

Release 1.3 is rebuilt from a clean clone of ``5ac5713`` by one
``make -k signoff``, and checked with
``python3 SRC/scripts/build_digest.py --check SRC/runs/digests-1.3.txt`` in
the clone's root, since the list came after that commit.

Release 1.4 is rebuilt from a clean clone of ``73b8e76`` or a later commit
with the same stage inputs by one ``make -k signoff``, and checked with
``python3 SRC/scripts/build_digest.py --check SRC/runs/digests-1.4.txt`` in
the clone's root. The list was written from rel-25, and no second build of
1.4 has been compared with it yet.

Between ``b5cac57`` and the last commit before the fold, the RTL, the
constraints, ``flow/config.mk`` and the stage scripts are equal, and only the
views, ECO and digest scripts change. The bounded timing models of 1.0.1 are
written by the views scripts of ``ffa8482`` and later, so a clone of
``b5cac57`` gives the 1.0.1 final database with views of the earlier models.
Route-8 wrote ``runs/digests-1.0.1.txt``, and rel-B (at ``b5cac57``), rel-11
(at ``4c44dd8``) and rel-12 (at ``821f425``) passed it (``runs/repeat.rst``).
Rel-12, whose sources, patch and flow equal those of ``4c44dd8``, also passed
``runs/digests-1.1.txt``.

On the main line after the commit that folds the narrow-range change into the
sources, ``eco/narrow_range.patch``, the 1.1 ``design.json`` in ``eco/``, the
1.1 sign-off configuration ``signoff/jorhat_fre_eco.toml`` and its
``[frozen]`` table are removed. Release 1.1 can therefore be rebuilt only from
its commit. ``make -k signoff`` on the main line builds the folded sources in
``build/jorhat_fre/``, a different design from 1.0.1, so neither digest list
applies to it. The ECO targets (``make eco-src``, ``make eco``,
``make eco-signoff``) stay for the next ECO and take the patch as
``ECO_PATCH=FILE`` on the make command line.

Release 1.2
===========

Release 1.2 is a full layout of the folded sources, with the narrow-range base
layer of the specification, and is not an ECO. Its RTL is frozen at commit
``53fcf3b``, which folds the narrow-range change into the sources, with the
macro clock gates of commit ``d72be96`` and the commit acknowledge fix of
commit ``5745b12`` (design review R4-1; each commit names its reason). Run
rel-20 built it from a clean clone of commit ``aed83e6`` with one
``make -k signoff SIGNOFF_ARGS=--record`` on 8 threads; its sign-off and own
checks ran at commit ``e6d15be``, which changes only the layout check and its
setting (``runs/release_1_2.rst``). ``runs/digests-1.2.txt`` holds its final
views' digests.

Release 1.2 is **signed off**: the sign-off run of rel-20 ended in SIGNOFF PASS, 29 checks passed and none pending, and every own check passed. Against 1.1 it has 62.71 mW against 80.24 mW in the odd-line
window at TT (estimates), 768 hold buffers against 3,353, 7,339.2 um2 of
cells against 8,408, setup +30.9 ps and hold +5.9 ps. Mean clock arrivals
for balancing at the chip, from the sign-off's clock figures, are 222.4, 169.8 and 143.4 ps
for ``pix_clk`` and 132.6, 100.6 and 84.0 ps for ``reg_clk`` at SS, TT and FF. The
requirement's 54% utilization is not met in the frozen outline (48.1%
routed); the layout check waives it with that reason (``README.md``, *Open
and weak points*).
