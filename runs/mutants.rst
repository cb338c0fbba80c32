=================
Surviving mutants
=================

The sign-off run of release 2 (``build-release2``, ``mutants/mutants.csv``)
left four mutants that no bench run catches. ``scripts/mutants/prove.py``
applies each one by a text patch to a copy of the RTL in a scratch folder
(``rtl/`` is not touched) and proves that it changes no output of
``jorhat_fre``. The patches reproduce the tool's change: its ``mutated.v``
shows each mutant as one gate (``_08445_``, ``_08447_``, ``_08448_``,
``_08537_``) and the patched copies change the same gate input and nothing else.

Command, from the repository root on the RTL of ``85f24ac`` (Yosys 0.69 with
``read_slang``, SBY with yosys-smtbmc and yices, yosys-abc)::

   scripts/mutants/prove.py -v        # work files in build/mutants

::

   mutant 18   PROVED         30.0 s  line buffer miter (k-induction) + stage-4 stream + chroma input (PDR) + cone
   mutant 20   PROVED          3.6 s  term adder of t7 after its Booth rows, all 2**20 operand pairs (SAT)
   mutant 21   PROVED        130.1 s  stage-9 terms to out_pred, all inputs (SAT)
   mutant 101  PROVED         36.1 s  register equivalence + table word after the first start (induction) + fre_cdf run
   all proved in 200.0 s (logs in build/mutants)

The run took 3 min 20 s of wall time, one mutant at a time; ``-j 4`` runs
the four at once and took 2 min 9 s, the time of mutant 21. The driver
prints ``PROVED`` only when every step of a mutant proves, ``FAILED`` on a
counterexample and ``NOT PROVED`` when a proof ends undecided or runs past
15 minutes; it exits with 1 unless all four are ``PROVED``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Proof
     - Result
   * - 18
     - ``u_linebuf.u_bank2.u_mem.we_in`` stuck at 1 in ``ce_in && we_in``
     - miter of ``fre_linebuf`` with its macro models, k-induction (depth 4)
       with invariants; premises proved on ``fre_input`` and the stage
       registers, and on ``fre_chroma_pred`` (PDR)
     - PROVED, 30.0 s
   * - 20
     - ``term_add[3].group_propagate[2][9]`` inverted in ``group_propagate[3][9]``
     - SAT on the miter from the stage-7 operands through the Booth rows to
       ``term_product[3]``, all 2**20 operand pairs
     - PROVED, 3.6 s
   * - 21
     - ``product[7].padded[5]`` stuck at 0 in ``neg[2]``
     - SAT on the miter from the stage-9 terms to ``out_pred``, all terms,
       coefficients and constants
     - PROVED, 130.1 s
   * - 101
     - ``stage_entry[12] != 11'd0`` stuck at 1 in the load of ``table_wdata``
     - equivalence of all other registers (``equiv_induct``), then temporal
       induction (length 17) on the merged builder; ``fre_cdf`` premise by
       k-induction
     - PROVED, 36.1 s

Mutant 18: the stated argument is wrong
=======================================

The argument was that the mutated macro rewrites the word it fetched. It does
not: on a read of bank 2 the macro stores ``wd_in``, which is ``write_data =
{9'd0, pack[4:0]}``, the packing registers that still hold the end of the last
even line. The word is then different from the original's until the next even
line writes it. No output changes, for another reason: an odd line reads each
word once, and the next odd line uses only words that the even line between
them has written again (``above_valid`` stops at the end of that even line).

The line buffer's own output does change. A scratch simulation of the two line
buffers on random lines of up to 4,200 beats with pauses
(not committed) found ``y_avg_s5``
different in six of nine runs, in up to 6,935 valid even-line beats and 157
pause cycles per run, and in none of the 155,690 valid odd-line beats: after
an odd line that read past the end of the even line above it, ``word_above``
holds a rewritten word, which even-line beats and pauses average in. Only the chroma
predictors read ``y_avg_s5``, and only with ``valid_s[5] && pair_s5``, that is
on valid odd-line beats. So the proof is made at the outputs through four
steps:

1. ``m18_env.sv``: ``fre_input`` with the stage registers of
   ``jorhat_fre.sv`` (copied by the driver) gives stage 4 a stream in which
   beat indices count from 0, a line keeps its parity, and an odd line starts
   only right after the end of an even line (k-induction, 0.5 s).
2. ``m18_linebuf.sv``: the original and the mutated ``fre_linebuf``, with the
   clock gates taken as enables and each fakeram model reduced to the word at
   one free, held address (other reads return a value shared by both copies;
   read addresses do not depend on read data, so a difference would show at the
   address it came from). Under the stream of step 1 and after a reset in
   which the copies' control registers agree (their memories and data
   registers may differ), ``y_avg_s5`` is equal in every cycle the predictors
   take it. The invariants state where a rewritten word can be: past the end
   of the even line above, or already read by the current odd line
   (k-induction, depth 4, 6.4 s).
3. ``m18_chroma.sv``: two unchanged ``fre_chroma_pred`` whose ``in_y`` agree
   whenever ``in_valid`` is set keep the same stage-9 terms, valid, phase and
   bank-select registers (PDR, 22.5 s). ``scan_en`` is held at 0 here; with it
   set the term registers load in every cycle.
4. ``m18_cone.ys``: with ``s9_term`` cut, ``out_pred`` depends only on the
   coefficients, constants, ``in_valid``, ``scan_en`` and ``rst``.

The driver also checks the premises in the RTL text: the line buffer's port
map, the predictors' ``in_valid`` and ``in_y``, ``pair_s4`` and that
``y_avg_s5`` has no other reader.

Mutants 20 and 21
=================

20: on an arbitrary carry-save pair the mutated adder differs (a carry out of
bits 1:0 that bits 5:2 propagate and bits 9:6 do not); the pair of the Booth
rows of ``Cr * t4`` has its second row 0 in bits 2:0 and 4, so that carry is
never there, and every use of ``group_propagate[3][9]`` meets it. The proof
covers every pair that ``s8_t7_pair`` is loaded with; the register's power-up
value could reach ``s9_term[7]`` only at a term-clock edge before any load,
which needs ``scan_en`` or the valid bits before reset.

21: for a digit of -0 the mutated row is the one's complement of +0 with the +1
correction bit set one row up. ``s10_parts`` differs bit by bit (a SAT check
of the parts alone finds a model) but not in sum, and ``out_pred`` four
stages later is equal for every input (SAT, 391,558 variables).

Mutant 101
==========

The argument holds. The first part proves all 24,897 matched signals of the
original and mutated builder equal with ``table_wdata`` left unmatched; the
second, on the merged builder with both ``table_wdata`` registers and the
computed code left free, that every table write after the builder's first
start carries the same word (induction closes at length 17). Before the first
start the claim is false: from an arbitrary state the stage pipeline can hold
an entry 0 next to an entry 4, and the same SAT run without the condition
finds that trace. ``m101_cdf.sv``
proves that ``fre_cdf`` sends a builder write to the table only while ``run``
is set, and that ``run`` is set only after a builder clock edge with ``start``
(the builder has no reset; ``run`` has one). ``fre_reshape`` stores
``table_wdata`` only under ``table_wen`` (premise checked by the driver).

Scope
=====

Each proof starts from a pixel reset (steps 1 to 3 of mutant 18 and the
``fre_cdf`` part of 101) or from any state (20, 21 and the builder of 101),
with the two copies in the same state except where stated; the tool's own
start of zeros without a reset is not run separately. Outputs before the first
reset are not judged, as in sign-off. Nothing was left undecided.

A failing input
===============

``--break N`` (or ``MUTANTS_BREAK=N``) replaces mutant N by a change at the
same place that does alter an output. The driver then fails::

   scripts/mutants/prove.py --break 18 --break 20 --break 21 --break 101

   mutant 18   NOT PROVED      8.0 s  bank 2 never stores a word (we_in stuck at 0 in 'ce_in && we_in') [--break]
   mutant 20   FAILED          5.2 s  term_add[3].group_propagate[2][9] inverted in group_generate[3][9] (line 188) [--break]
   mutant 21   FAILED          9.1 s  product[7].padded[5] stuck at 0 in one[2] (line 276) [--break]
   mutant 101  NOT PROVED     60.0 s  'stage_entry[12] != 11'd0' changed to '!= 11'd3' in the load of table_wdata [--break]
   not all proved in 82.4 s (logs in build/mutants)

with exit status 1 (the break runs write to ``m<N>-break`` folders). 20 and
21 give counterexamples; for 18 and 101 the
difference needs a line of more than 2,560 beats or a sweep of about 150
builder cycles, longer than the bounded part reaches, and the induction does
not close.

Mutant 19 (release 1.2)
=======================

With the macro clocks gated (commit ``d72be96``), the sign-off's mutant draw
on the folded sources left a fifth survivor: ``rtl/fre_icg.sv:8``,
``g_lane[1].u_hist.u_ram.u_icg_read.en`` stuck at 1 at pin ``ENA`` of the
register file's read clock gate. The bars still pass (``make bench`` on that
commit: ``mutants 2 of 2 items passed``), and the sign-off did not try the
survivor for differences that no output uses, because the design is too
large. A gate stuck open clocks the read port at every edge; the port loads
its word only when ``ren_in`` is set, and ``ren_in`` is the gate's own
enable, so the read word is the same at every step.

``scripts/mutants/prove.py --only 19`` applies the mutation to the wrapper
(both lanes), checks that the model's only register on ``rclk`` is the read
word loaded on ``ren_in``, and writes a miter of the two read words, each on
``clk`` with the load condition that the latch-based gate passes (its enable
or ``scan_en``, as ``icg_model.sv`` states). The memory and write port are
the same text in both copies and see the same inputs, so the word both copies
read is a free input. ``sat -tempinduct`` proves the two words equal from a
start of zeros (0.1 s). With ``--break 19`` (the enable stuck at 0, so the
read port never loads) the proof fails, as it must.
