=======================================
Narrow-range base layer, function
=======================================

Release 1.1 clips the base layer to the narrow range of ITU-R BT.2100, luma 64
to 940 and chroma 64 to 960, and everything after it takes the clipped value.
The change is an ECO on the frozen 1.0 sources. ``eco/narrow_range.patch``
holds it, and ``make eco-src`` applies it to a copy of ``rtl/``, ``model/``,
``tb/`` and ``doc/specification.rst`` (with ``doc/physical.rst``, which the
specification includes) in ``build/eco/src``. The 1.0 files are not changed.

RTL change
==========

Every unit after the base layer already reads it from the registers that hold
the clipped value. The line buffer, the luma predictors and the output take
``bl_y_s4`` from ``u_reshape.bl_y``, and the output and, one stage later, the
chroma predictors take ``bl_cb_s4`` and ``bl_cr_s4`` from the ``scaled``
registers of ``fre_chroma_gain``. Only the last stage of these two
modules changes. No register is added or renamed, and no other module
changes.

In ``fre_reshape`` the last stage adds the ramp to the code. The two clip
decisions are formed beside that adder from the stage registers
(``code_s3``, ``slope_s3``, ``fraction_s3``), not by comparing the sum:

- below 64 when code bits 9:6 are clear and code bits 5:0 plus the ramp do
  not carry.
- above 940 when the code plus the ramp plus 83 carries out of 10 bits. The
  83 is added to the product together with the rounding 2 (``ramp_high =
  slope * fraction + 334``), so this carry is a two-operand add like the sum.

A single select then takes 64, 940 or the sum. In ``fre_chroma_gain`` the
stage has no adder, and the decisions are decoded from the bits of
``level_s3`` (below 64 when it is negative or bits 14:6 are clear, 960 or more
when bits 14:10 are not all clear or bits 9:6 are all set).

In run stage-timing the two modules were synthesized alone with the flow's
steps (Yosys with ``read_slang``, ABC at the 650 ps delay target on the SS LVT
and RVT cells) and timed with OpenSTA at SS with an ideal clock, no wires,
28 ps setup uncertainty and a 5% late derate. These are estimates from scripts
in a scratch folder, not from the block flow. The figures are the data arrival
at the ``D`` pins of ``bl_y`` and ``scaled`` and the slack against 941 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - 1.0
     - 1.1
     - Other forms tried (1.1 rule)
   * - ``fre_reshape`` to ``bl_y``
     - 613.8 ps, slack 281.7 ps
     - 631.0 ps, slack 265.4 ps
     - 721.0 ps with compares of the sum (``sum < 64``, ``sum > 940``), and
       687.4 ps with code + ramp + 83 added as three operands
   * - ``fre_chroma_gain`` to ``scaled``
     - 191.1 ps, slack 705.6 ps
     - 275.5 ps, slack 621.7 ps
     -

Both stages keep more than 250 ps of estimated slack, far from the block's
worst path (+22.6 ps in route-6). The block was not synthesized or timed with
the change here.

In run stage-bench a scratch Verilator bench drove both stages with every
code, slope and fraction (262,144 vectors) and with 262,144 chroma vectors
(two in five at unit gain over every code, the others at random gain, offset
and code), and compared ``bl_y`` and ``scaled`` with the rules: 0 mismatches
on the 1.1 RTL, 245,087 on the 1.0 RTL.

Cases
=====

``make eco-cases`` runs the patched generator and writes
``tests/cases/narrow_range``. The ten 1.0 runs are generated again under the
1.1 rules with their 1.0 seeds and shapes. Only ``steep_set`` changed: its
check that the prediction follows Y within 100 now covers the codes that are
not clipped. The new run ``narrow`` (24,188 cycles, 8,741 beats, 127 register
operations) is described in ``tests/cases/narrow_range/README.rst``. The
generator prints::

   narrow       32 of 32 bound levels reached; luma: 42 clip crossings, 269 bits next to a bound, 3 of 3 steep

It stops with an assertion unless the run reaches the levels 63, 64, 940 and
941 before the clip in both luma lanes on even and odd lines, 63, 64, 960 and
961 in Cb and Cr in both chroma lanes on odd lines (even lines carry no
chroma), and the three kinds of steep ramp. The levels are taken from the
model's run, the steep ramps from the tables that the generator expects. With
the lane-1 probes replaced by 2048 in a scratch copy the generator stopped
with::

   AssertionError: ('narrow', 'levels not reached (component, lane, odd line, level)', [('y', 1, 0, 941), ('y', 1, 1, 64), ('y', 1, 1, 941)])

``make check-eco-cases`` (21 s) regenerates the folder and runs ``git diff
--exit-code`` on it. In a scratch clone with one expected word of
``narrow/pix.hex`` changed and committed, it failed with ``1 file changed``.
``make eco-src`` failed on a patch with one context line changed (``Hunk #2
FAILED at 64``) and on one that applied only with an offset (``Hunk #1
succeeded at 152 (offset -3 lines)``).

The 1.1 cases on the 1.0 RTL
============================

``make eco-cases-on-base`` builds the patched bench on ``rtl/`` with Verilator
(``scripts/bench_eco.sh``) and expects the ``narrow`` run to fail::

   narrow on rtl: BENCH FAIL bl y0 in cycle 1150: expected 0000000000000040 got 0000000000000012 (1 mismatches)

With ``ECO_BASE_RTL=build/eco/src/rtl`` the target fails, because the run
passes there (``narrow on build/eco/src/rtl was expected to fail``). The same
binary (the 1.1 bench on the 1.0 RTL) with ``+max_errors=1000000`` reported
18,001 mismatches in 6,209 cycles:

.. list-table::
   :header-rows: 1

   * - Field
     - Cycles with a mismatch
   * - BL Y0, Y1
     - 2,487, 2,498
   * - BL Cb, Cr
     - 2,902, 2,973
   * - EL Y0, Y1
     - 2,065, 2,081
   * - EL Cb, Cr
     - 1,535, 1,460

In 375 of these cycles only chroma EL differs and every BL field and luma EL
is right. Those are the odd-line beats whose own samples are inside the range
and whose even-line neighbours are not, so the difference comes through the
line buffer and the 2x2 average.

Bench, coverage and mutants
===========================

Run narrow-bench is ``make eco-src check-eco-cases bench-eco`` on the
working tree of ``25a8f68`` with the 1.1 files added and not yet committed,
pinned to 4 cores (``taskset -c 0-3``). It took 6 min 4 s. The 1.0 column is
``make check-cases bench`` on the same tree and cores.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (``make bench``)
     - 1.1 (narrow-bench)
   * - Runs
     - 10, all BENCH PASS
     - 11, all BENCH PASS
   * - Latency
     - 18 cycles in every run
     - 18 cycles in every run
   * - Workload throughput
     - 2.000 pixels a cycle
     - 2.000 pixels a cycle
   * - Lines, branches
     - 100%, 100% (418 points, 5 excluded)
     - 100%, 100% (420 points, 5 excluded)
   * - Mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Verdict
     - SIGNOFF PARTIAL, 5 passed
     - SIGNOFF PARTIAL, 5 passed

The draw of the 1.1 run is that of 1.0, number for number and with the same
verdicts (mutant 12 moved from line 38 to line 43 of ``fre_reshape.sv``), and
none of its mutants lies in the changed lines. The survivors are the same
four, in modules that the patch does not change: 18, 20 and 21 of the ``all``
draw and 101 of the ``control`` draw. ``make prove-mutants-eco`` runs the 1.0
proofs (``scripts/mutants/prove.py --root build/eco/src``) on the patched
sources::

   mutant 18   PROVED         36.7 s  line buffer miter (k-induction) + stage-4 stream + chroma input (PDR) + cone
   mutant 20   PROVED          5.1 s  term adder of t7 after its Booth rows, all 2**20 operand pairs (SAT)
   mutant 21   PROVED        138.6 s  stage-9 terms to out_pred, all inputs (SAT)
   mutant 101  PROVED         33.5 s  register equivalence + table word after the first start (induction) + fre_cdf run

``make prove-mutants`` without ``--root`` is unchanged and proved the same
four on the 1.0 sources (133.5 s).

Because the sign-off draw misses the new lines, in run clip-mutants a scratch
copy of the two changed modules was instrumented so that a plusarg inverts, or
holds at 0 or at 1, one bit of one operand or constant of the new expressions.
Of the 348 changes, 50 leave the logic as it was (a constant bit held at its
own value). The ``narrow`` run alone caught 289 of the other 298. The 9 left
change no output:

.. list-table::
   :header-rows: 1

   * - Change
     - Why no output changes
   * - bit 0 of 334 inverted or at 1, slope bit 0 at 1 in ``ramp_high``, code
       bit 0 at 1 in ``high_carry``, ``ramp_high`` bit 2 at 1
     - the upper decision moves at most from above 940 to above 939, and 940
       clips to itself
   * - code bit 0 or ramp bit 0 at 0 in ``low_carry``
     - the lower decision moves at most from below 64 to below 65, and 64
       clips to itself
   * - ``level_s3`` bit 14 at 0 in either chroma decision
     - the level lies between -8,192 and 9,211, so bit 14 is set only when
       the level is negative, which the first decision takes by bit 15

The seven luma changes gave 0 mismatches against the rule over all 262,144
codes, slopes and fractions in the stage bench, and these are all the inputs
of that stage. The two chroma changes rest on the range argument and on the
262,144 chroma vectors.

Not checked
===========

- Block synthesis, timing, gate-level simulation, equivalence and crossings
  were not run on the change (``--only`` left them out). The layout part
  follows in ``signoff/jorhat_fre_eco.toml``.
- The lock check holds a configuration to the locked limits only under the
  name ``jorhat_fre``. ``signoff/jorhat_fre_eco.toml`` includes
  ``signoff/jorhat_fre.limits.toml`` but is named ``jorhat_fre_eco`` after its
  file, so its ``lock`` has the ``files`` item alone. Naming it
  ``jorhat_fre`` would also give it the default folder and the record of
  1.0.
- ``check-eco-cases``, like ``check-cases``, compares with the committed
  files through ``git diff``, so an uncommitted or untracked file in the
  folder is not seen.
- The mutant campaign on the changed lines, the stage benches and the
  module-level timing are scratch runs, not in the tree and not in CI.
  ``prove-mutants-eco`` is not in ``make ci`` either, to keep CI near 20
  minutes. Of the files that the patch changes its proofs read only
  ``fre_reshape.sv``, and there only the table-write text, which the patch
  leaves as it is.
- ``check-eco-cases`` and ``bench-eco`` add about 6 minutes on 4 cores to
  ``make ci`` (about 14 minutes before). CI time with them was not measured.
- ``eco-src`` copies the tracked files as they are in the working tree, so an
  uncommitted edit to ``rtl/``, ``model/`` or ``tb/`` is copied too.
- ``tests/cases/README.rst`` is frozen and does not mention the
  ``narrow_range`` folder.
- ``LANES`` = 1 is not verified, as in 1.0.
