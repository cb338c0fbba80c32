====
Runs
====

Every run of the flow that decided something is listed here, with its own
record beside this file. Figures are at the SS corner with 5% OCV and the
specification's uncertainty. Slack before the clock tree is against ideal
clocks with placement-estimated parasitics. Every figure that rests on the
fakeram Liberty, which has a typical view only, is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um²)
     - Utilization
     - Record
   * - place-1
     - before ``956c741`` (table units uncommitted)
     - placement
     - -52.9
     - -300.3
     - -4.7
     - not routed
     - not routed
     - 7,086
     - 50.3%
     - ``place.rst``
   * - place-2
     - ``4c14052``
     - placement
     - -4.2
     - -6.4
     - -4.7
     - not routed
     - not routed
     - 7,598
     - 49.9%
     - ``place.rst``
   * - cts-1
     - ``4c14052`` and the split report of the next commit
     - clock-tree trial
     - -71.3
     - 
     - -58.9
     - not routed
     - not routed
     - 
     - 
     - ``cts_trial.rst``
   * - ir-early-1
     - ``4e10ef0``
     - static drop on the placed database
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``ir_early.rst`` (18.2% on VDD, 15.8% on VSS)
   * - place-3
     - ``e2ee2e0``
     - placement
     - -3.1
     - -18.9
     - -4.8
     - not routed
     - not routed
     - 7,610
     - 49.1%
     - ``place.rst``
   * - place-4
     - ``186a87c``
     - placement (8 threads)
     - -3.4
     - -8.8
     - -4.9
     - not routed
     - not routed
     - 7,574
     - 49.0%
     - ``clone.rst``
   * - route-1
     - ``f676f16``
     - GDS and full sign-off
     - +10.1 (sign-off)
     - 0
     - -208.7 shift, -7.5 func FF (sign-off)
     - 0
     - 0
     - 7,976
     - 49.0% placed
     - ``route.rst``
   * - route-2
     - ``cf2c08d``
     - GDS and full sign-off
     - +23.9 (sign-off)
     - 0
     - -60.2 shift, -9.3 func FF (sign-off)
     - 0
     - 0
     - 8,316
     - 50.1%
     - ``route.rst``
   * - eco-trial-1
     - on route-1's database
     - incremental detailed route, stopped
     - 
     - 
     - 
     - GRT-0116 without -allow_congestion
     - 1.15 million in the first pass
     - 
     - 
     - ``route.rst``
   * - route-3
     - ``aac6ec0``
     - GDS, full sign-off and own checks (``make -k signoff``)
     - +28.3 (sign-off)
     - 0
     - +0.18 (sign-off)
     - 0
     - 0
     - 8,770
     - 55.2%
     - ``route.rst``
   * - route-4
     - ``ac81dd4``
     - GDS, full sign-off and own checks (``make -k signoff``)
     - +31.1 (sign-off)
     - 0
     - +12.2 (sign-off)
     - 0
     - 0
     - 8,793
     - 53.5%
     - ``route.rst``
   * - ir-bump-1
     - route-4's final database with the bumps as ``power.sources``
     - sign-off ``power`` and ``ir`` only
     -
     -
     -
     -
     -
     -
     -
     - ``ir_early.rst``: 4.66% VDD, 4.01% VSS, over the limit
   * - ir-bump-2
     - route-4's database with M8 and M9 rebuilt, pairs every 5 um
     - sign-off ``power`` and ``ir`` only
     -
     -
     -
     -
     -
     -
     -
     - ``ir_early.rst``: 2.64% at most
   * - eco-1
     - route-1's routed database, ``flow/eco.tcl`` of ``7287c4a``
     - post-route repair and incremental route
     - +9.3 (own extraction)
     - 0
     - +0.2 (own extraction, was -37.6)
     - 
     - 0
     - 
     - 
     - ``eco.rst``
   * - views-1
     - route-4's build, views scripts of ``a6d5ee0``
     - views written and read back
     - +31.1 (flat, SS)
     - 0
     - +12.2 (flat, FF)
     -
     -
     -
     -
     - ``views.rst``
   * - route-5
     - ``0c59b77``, continued on ``1e5bf5a`` after placement
     - GDS, full sign-off and own checks (``make -k signoff``)
     - +24.6 (sign-off)
     - 0
     - +2.7 (sign-off)
     - 0
     - 0
     - 8,390
     - 52.0%
     - ``route.rst``
   * - route-6
     - ``66a8fde``
     - GDS, full sign-off (SIGNOFF PASS) and own checks (``make -k signoff``)
     - +22.6 (sign-off)
     - 0
     - +5.9 (sign-off)
     - 0
     - 0
     - 8,390
     - 52.0%
     - ``route.rst``
   * - views-2
     - route-6's build, ``66a8fde``
     - views written and read back in ``make -k signoff``
     - +22.6 (flat, SS)
     - 0
     - +5.9 (flat, FF)
     -
     -
     -
     -
     - ``views.rst``
   * - route-7
     - ``63eb302`` (``v1.0``)
     - GDS, full sign-off (SIGNOFF PASS) and own checks (``make -k signoff``)
     - +27.8 (sign-off)
     - 0
     - +5.6 (sign-off)
     - 0
     - 0
     - 8,390
     - 52.0%
     - ``route.rst``
   * - route-8
     - ``b5cac57`` (1.0.1)
     - GDS, full sign-off (SIGNOFF PASS) and own checks (``make -k signoff`` from a clean clone), byte-identical to a second clean build (rel-B) to the final database
     - +26.2 (sign-off)
     - 0
     - +5.1 (sign-off)
     - 0
     - 0
     - 8,390
     - 52.0%
     - ``repeat.rst``
   * - eco-rtl-1
     - ``b96382e`` (1.1)
     - narrow-range ECO on route-8's database, 1.1 sign-off (all but ``record``, which had no row) and own checks
     - +17.7 (sign-off)
     - 0
     - +3.8 (sign-off)
     - 0
     - 0
     - 8,408
     - 52.1%
     - ``eco_narrow_range.rst``
   * - eco-rtl-2
     - ``3182a1e`` (1.1)
     - eco-rtl-1 with the post-route repair, 1.1 sign-off (SIGNOFF PASS) and own checks (``make -k eco-signoff``)
     - +17.7 (sign-off)
     - 0
     - +5.1 (sign-off)
     - 0
     - 0
     - 8,408
     - 52.1%
     - ``eco_narrow_range.rst``
   * - rel-11
     - ``4c44dd8`` (1.1)
     - one ``make -k signoff`` from a clean clone: 1.0.1 base to GDS, its sign-off (SIGNOFF PASS) and own checks, the ECO, the 1.1 sign-off (SIGNOFF PASS) and own checks; base equal to route-8 and ECO equal to eco-rtl-2 byte for byte
     - +17.7 (sign-off, 1.1); +26.2 (1.0.1)
     - 0
     - +5.1 (sign-off)
     - 0
     - 0
     - 8,408
     - 52.1%
     - ``eco_narrow_range.rst``, ``repeat.rst``
   * - rel-12
     - ``821f425`` (1.1)
     - one ``make -k signoff`` from a clean clone on a machine set up afresh: 1.0.1 base to GDS, its sign-off (SIGNOFF PASS) and own checks, the ECO, the 1.1 sign-off (SIGNOFF PASS) and own checks; base and ECO equal to rel-11 byte for byte
     - +17.7 (sign-off, 1.1); +26.2 (1.0.1)
     - 0
     - +5.1 (sign-off)
     - 0
     - 0
     - 8,408
     - 52.1%
     - ``eco_narrow_range.rst``, ``repeat.rst``
   * - rel-13
     - ``c74e25b`` (1.1)
     - ``make eco`` from a clean clone: the 1.0.1 base to its final database, equal to route-8 in ``final.odb``, DEF, netlist and SPEF; the ECO's detailed route killed for memory beside trial-12a. Its base carries the power record
     - 
     - 
     - 
     - 0
     - 0
     - 8,390 (base)
     - 52.0%
     - ``power.rst``
   * - trial-12a
     - ``53e4862`` (folded sources, scan chains stitched along the tree, hold delay cells; no macro gates)
     - detailed route (0 violations, 30 min); its post-route repair stopped to free memory for rel-14
     - +9.9 (global route)
     - 0
     - +10.0 (global route)
     - 0
     - 0
     - 8,228 (global route)
     - 
     - ``release_1_2.rst``
   * - rel-14
     - ``d72be96`` (1.2, macro clocks gated)
     - one ``make -k signoff SIGNOFF_ARGS=--record`` from a clean clone: SIGNOFF FAIL (``gatesim``, ``rtl``; area goal open); predictor fanout failed (26 sinks)
     - +19.2 (sign-off)
     - 0
     - +5.4 (sign-off)
     - 0
     - 0
     - 8,243
     - 51.5%
     - ``release_1_2.rst``
   * - rel-15
     - ``d72be96``
     - second clean build of rel-14's commit, stopped at detailed route
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release_1_2.rst``
   * - rel-16
     - ``30356a5`` (1.2)
     - one ``make -k signoff SIGNOFF_ARGS=--record`` from a clean clone: SIGNOFF FAIL (``gatesim``, ``rtl``; area goal open, all three in ``signoff/pending``), record renewed, every own check passed
     - +20.7 (sign-off)
     - 0
     - +5.2 (sign-off)
     - 0
     - 0
     - 8,242
     - 51.5%
     - ``release_1_2.rst``, ``power.rst``
   * - rel-17
     - ``30356a5`` (1.2)
     - second ``make gds`` from a clean clone: every stage database, the scan order and the final views equal rel-16's (``digests-1.2.txt`` 5 of 5)
     - +20.7 (as rel-16)
     - 0
     - +5.2
     - 0
     - 0
     - 8,242
     - 51.5%
     - ``release_1_2.rst``
   * - trial-18a
     - ``a71b7a8`` with every small cell allowed in the logic mapping
     - detailed route (0 violations, 29 min)
     - -3.7 (global route)
     - 
     - +10.0 (global route)
     - 0
     - 0
     - 7,387 (global route)
     - 
     - ``release_1_2.rst``, ``doc/synthesis.rst``
   * - trial-18b
     - ``a71b7a8`` with the small cells but ``xp33``, ``xp25``, ``xp2``
     - global route
     - +9.5 (global route)
     - 
     - +10.1 (global route)
     - 0
     - 
     - 7,354 (global route)
     - 
     - ``release_1_2.rst``, ``doc/synthesis.rst``
   * - trial-18c
     - as trial-18b, ``ABC_DELAY`` 600
     - global route
     - +10.1 (global route)
     - 
     - +9.9 (global route)
     - 0
     - 
     - 7,338 (global route)
     - 
     - ``release_1_2.rst``, ``doc/synthesis.rst``
   * - rel-18
     - ``69535c9`` (acknowledge fix, small cells)
     - one ``make -k signoff SIGNOFF_ARGS=--record`` from a clean clone: SIGNOFF FAIL (hold goal 4.91 ps against 5; three layout faults whose clean run failed on placed utilization 46.8%); ``gatesim`` 22 of 22, ``rtl`` 6 of 6
     - +30.9 (sign-off)
     - 0
     - +4.9 (sign-off)
     - 0
     - 0
     - 7,339
     - 48.1%
     - ``release_1_2.rst``
   * - rel-19
     - ``69535c9`` through detailed route, ``aed83e6`` from the post-route repair
     - second build: ``make gds``, clean through detailed route at ``69535c9``, then the post-route repair onward at ``aed83e6``: every stage database, the scan order and the final views equal rel-20's (``digests-1.2.txt`` 5 of 5)
     - 
     - 0
     - 
     - 0
     - 0
     - 
     - 
     - ``release_1_2.rst``
   * - rel-20
     - ``aed83e6`` (1.2; sign-off and own checks at ``e6d15be``)
     - one ``make -k signoff SIGNOFF_ARGS=--record`` from a clean clone: **SIGNOFF PASS**, 29 checks passed, pending list empty, record renewed; every own check passed (layout with 768 hold buffers; placed utilization 46.8% waived)
     - +30.9 ps (sign-off)
     - 0
     - +5.9 ps (sign-off)
     - 0
     - 0
     - 7,339.2
     - 48.1%
     - ``release_1_2.rst``, ``power.rst``
   * - trial-21a
     - ``117121a`` with the 1.3 outline settings
     - global route of the 1.3 outline (195.48 x 131.76 um): no overflow; setup 0.4 ps short of the margin after the hold repair, closed by one more setup repair (run again: +10.2 ps)
     - +9.6 (flow estimate)
     - 0
     - +10.0
     - 0
     - not routed
     - 7,576 (cells and taps)
     - 53.6%
     - ``release_1_3.rst``
   * - rel-21
     - ``bd30d87``
     - one ``make -k signoff SIGNOFF_ARGS=--record`` from a clean clone: detailed route clean in 28 min; the post-route repair's route stopped on DRT-1231 (a pin without an access point)
     - +33.9 (extraction)
     - 0
     - +2.1 (extraction, before repair)
     - 0
     - 0 after route
     - 7,455.8
     - 53.6%
     - ``release_1_3.rst``
   * - rel-21b
     - ``bd30d87`` with a retry in the same session
     - sign-off: FAIL on ``rtl`` (tool, as in rel-16) and ``record``; the repair's second route left 59 spacing violations on clock nets
     - +33.9 (sign-off)
     - 0
     - +5.09 (sign-off)
     - 0
     - 59 (router)
     - 7,455.8
     - 53.6%
     - ``release_1_3.rst``
   * - trial-21c
     - ``f30a3f4`` flow on rel-21's route database
     - post-route repair with its routes in fresh sessions: clean; ``rtl`` 3 of 6 on the final netlist, 6 of 6 on the placed one, ``equiv`` 6 of 6
     - +33.8 (extraction)
     - 0
     - +5.3 (extraction)
     - 0
     - 0
     - 
     - 
     - ``release_1_3.rst``
   * - rel-22
     - ``5ac5713`` (1.3)
     - one ``make -k signoff SIGNOFF_ARGS=--record`` from a clean clone: **SIGNOFF OPEN**, 28 checks passed, ``rtl`` open on its ``tool:`` row (6 of 6 on the placed database, ``equiv`` 6 of 6), record renewed; every own check passed (layout 9 of 9 with 878 hold buffers)
     - +33.8 (sign-off)
     - 0
     - +5.3 (sign-off)
     - 0
     - 0
     - 7,456.3
     - 53.6%
     - ``release_1_3.rst``
   * - rel-23
     - ``5ac5713`` (1.3)
     - second build, one ``make gds`` from a clean clone: every stage database and the scan order equal rel-22's, digests 5 of 5
     - 
     - 
     - 
     - 0
     - 0
     - 7,456.3
     - 53.6%
     - ``release_1_3.rst``
   * - rtl-alone
     - rel-22's build, ``5ac5713``
     - ``signoff run ... --only rtl`` alone on an idle machine: 3 of 6 in 207 s, open on its row, the same points as rel-22; on rel-22's stage databases 6 of 6 at cloning, 3 of 6 from the tree stage on, moved either way by scan-in connections alone
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release_1_3.rst``
   * - rel-24
     - ``7c8b752`` (1.3, ``5ac5713``'s build inputs)
     - release run, one ``make -k signoff SIGNOFF_ARGS=--record`` from a clean clone with nothing else on the machine: **SIGNOFF OPEN**, 28 checks passed, ``rtl`` open on its restated ``tool:`` row; every stage database equal to rel-22's, digests 5 of 5; every own check passed
     - +33.8 (sign-off)
     - 0
     - +5.3 (sign-off)
     - 0
     - 0
     - 7,456.3
     - 53.6%
     - ``release_1_3.rst``
   * - rel-25
     - ``73b8e76`` (1.4), moved on to ``ad2884e`` before its sign-off step with no stage input changed
     - release run, one ``make -k signoff SIGNOFF_ARGS=--record`` from a clean clone: **SIGNOFF OPEN**, 28 checks passed, ``rtl`` open on its ``tool:`` row; layout check failed on 953 hold buffers (goal 900), every other own check passed
     - +27.6 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 0
     - 0
     - 7,440.9
     - 53.5%
     - ``release_1_4.rst``
   * - rtl-25
     - rel-25's build
     - ``signoff run ... --only rtl`` with ``files.odb`` set to a stage database: placed 6 of 6 in 131 s, cloning 3 of 6 in 306 s (80 and 162 registers without a partner, as on the final database)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release_1_4.rst``
