==========================
Release 1.4: layout run
==========================

Release 1.4 is the design of 1.3 with two mends of the pixel-domain control,
laid out anew in the outline of 1.3 with the flow of 1.3, and a hand-off that
carries the build's own register clone record. Every run was on 8 threads.

Changes
=======

- A shadow copy may now also be made in the cycle of an accepted start of
  frame that finds the pipeline empty (19 or more cycles after the last
  accepted beat), not only with no frame in progress (``rtl/fre_input.sv``,
  ``rtl/fre_shadow.sv``). Before, a frame opened at the reset
  ``FRAME_HEIGHT`` of 4,320 after a pixel reset alone was never closed by a
  source with shorter frames, so the commit after the reset never landed.
- A copy made in the cycle of an accepted start of frame clears
  ``SWAP_SKIPPED`` and ``FRAME_DROPPED`` two cycles late, in the cycle in
  which that start of frame's set arrives from ``fre_cdf``, and the set wins.
  Before, both bits read 0 for two ``pix_clk`` cycles around such a copy. A
  copy with no start of frame in its cycle clears them at once, as before.
- The bench has the two cases: the last part of run ``pix_reset`` and the run
  ``copy_status`` (``tests/cases/README.rst``). On the RTL of ``7f44aa2``
  both fail (``pix_reset``: a beat on the reset set at cycle 25,446;
  ``copy_status``: 0x01 read where 0x19 is expected), and on the mended RTL
  both pass. The other cases are unchanged, and coverage, mutants (the same
  five survivors) and their proofs passed.
- ``make views`` copies the cloning stage's record into the views as
  ``jorhat_fre_clones.csv``, and ``make read-views`` checks every register
  and clone in it against the views' logic netlist
  (``scripts/check_clone_record.py``). ``runs/clone_record.csv`` is rel-25's
  record.

Rel-25
======

One ``make -k signoff SIGNOFF_ARGS=--record`` from a clean clone of commit
``73b8e76`` on 8 threads, started at 23:54. Before the sign-off step the
clone was moved on to ``ad2884e`` (``git pull --ff-only``), which changes
the bench cases, the sign-off configuration, the clone record check and
documents, and no input of a layout stage: ``git diff 73b8e76 ad2884e`` is
empty for ``rtl/``, ``flow/``, ``constraints/`` and the ``Makefile``, and no
stage ran again. Nothing else ran on the machine but the RTL checks of the
new cases (coverage, mutants and their proofs, to 00:35), the layout picture
(02:32, before the sign-off) and, from 03:02, the two ``rtl`` runs on the
placed and cloning databases below.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - Synthesis
     - 23:56
     - 55,211 cells (1.3: 55,200); the floorplan's outline and bump sources
       equal 1.3's
   * - Placement
     - 00:10
     - setup +11.3 ps, hold +1.4 ps on placement estimates (the same after cloning)
   * - Register cloning
     - 00:14
     - 114 registers, 158 clones (1.3: 157)
   * - Tree
     - 00:19
     - 878 hold buffers; setup -3.4 ps, hold +10.0 ps before global route
   * - Global route
     - 00:24
     - no overflow (M2 35.5%, M3 29.2%, M4 14.2% of tracks); setup +10.7
       ps, hold +10.0 ps; 67 hold buffers added
   * - Detailed route
     - 01:16
     - 0 violations, 52 min
   * - Post-route repair
     - 02:28
     - before: setup +27.7 ps, hold -6.1 ps; 8 cells added. Its first
       route stopped on a pin without an access point (DRT-1231,
       ``u_linebuf/word_above[27]/SE``); the flow removed the pin's nets'
       wires and routed again in a session of its own, which ended with 0
       violations. After: setup +27.6 ps, hold +7.9 ps
   * - Final, GDS
     - 02:32
     - 53.53% routed

The sign-off (``signoff run signoff/jorhat_fre.toml --record``)::

   SIGNOFF OPEN jorhat_fre (not signed off): 28 passed; open: rtl;
   not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Rel-25 (1.4)
     - Rel-22 (1.3)
   * - Setup at SS, ``func``
     - +27.6 ps
     - +33.8 ps
   * - Hold at FF, both modes (SS, TT)
     - +7.9 ps (+30.7, +17.8)
     - +5.3 ps
   * - Power in the odd-line window at TT (estimate)
     - 62.61 mW
     - 62.92 mW
   * - Cell area
     - 7,440.9 um²
     - 7,456.3 um²
   * - Utilization routed
     - 53.53%
     - 53.59%
   * - Static IR drop (estimate)
     - 2.32% (16.2 mV)
     - 2.32%
   * - Wire length
     - 290,885 um
     - 293,588 um
   * - SLVT cells
     - 691 of 57,026 (1.21%)
     - 661 of 57,234 (1.15%)
   * - Hold buffers
     - 953 (878 tree, 67 global route, 8 post-route repair)
     - 878

``rtl`` is open on its ``tool:`` row (``signoff/pending``): 3 of 6 in 939 s,
80 registers of the RTL and 162 of the netlist without a partner, and every
difference through them, as on rel-22. On the same build, ``signoff run``
with ``files.odb`` set to the placed database (``--only rtl``, a
configuration copy in the scratch clone) passed 6 of 6 in 131 s, and with
it set to the cloning stage's database failed 3 of 6 in 306 s with the same
80 and 162 registers without a partner. On rel-22 the cloning database had
passed. ``equiv`` passed 6 of 6 in the sign-off run.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Rel-25
   * - Layout (``check-final``)
     - **FAIL**: 953 hold buffers against the goal of at most 900; the eight
       other items passed (53.53% routed, aspect 1.500, macros, pins, 8
       chains with 158 clones beside their originals, SLVT 1.21%, routing
       layers)
   * - Clock (``check-clock``)
     - ``pix_clk`` insertion 295.3, 230.3, 198.8 ps and skew 65.0, 59.2,
       58.4 ps at SS, TT, FF; ``reg_clk`` 154.2 ps and 16.7 ps at SS: pass
   * - Fanout (``check-fanout``)
     - 2,832 registers, at most 24 sinks, 0 over: pass
   * - Scan shift (``scan-shift``)
     - 8 chains of 1,000 to 1,013 flops shift and follow
       ``build/jorhat_fre/scan_order.txt``; 158 clones beside their
       originals: pass
   * - Four-state reset (``xprop``, ``xprop-gates``)
     - 7 control outputs and 3 data outputs, 0 unknown cycles on the RTL and
       on the final netlist: pass
   * - Digests
     - ``runs/digests-1.4.txt`` written from rel-25's final database, DEF,
       netlist, GDS and SPEF; the check on the same build gives 5 of 5. No
       second build was made.
   * - Views and read-back (``views``, ``read-views``)
     - written one corner a session and read back: every session passed
       with every object matched, models within 0.001 ps of flat timing at
       every output bit, load and slew and every input check, and the clone
       record (114 registers, 158 clones) matched to the logic netlist:
       ``read_views: PASS``

The run ended at 04:33 (4 h 39 min, 26.3 GB at the peak) with ``make`` exit
2, from the layout check alone (``make -k``). It ran longer than rel-22's
2 h 30 min: the detailed route took 52 min, and the post-route repair routed
twice (71 min). CI (``.ci/run``, ``env -i``, empty HOME) on a clean clone of
``3b26fd3`` passed in 28.5 min while the views were written.
