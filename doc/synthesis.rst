==========
Synthesis
==========

Synthesis maps the RTL in ``rtl/`` to ASAP7 cells with Yosys (``read_slang``)
and writes ``build/jorhat_fre/synth.v``, which the floorplan reads. The macro
models in ``rtl/models/`` are not read: the nine macros stay black boxes, timed
by their Liberty. ``make synth`` runs it at ``LANES`` = 2, ``make synth-lanes1``
at ``LANES`` = 1 (into ``build/jorhat_fre/lanes1/``), and ``make synth-timing``
times the netlist. Each writes its report beside the netlist
(``synth_stat.txt``, ``synth_timing.txt``).

Mapping
=======

.. list-table::
   :header-rows: 1

   * - Item
     - Setting
   * - Hierarchy
     - Every unit instantiated by ``jorhat_fre`` is kept as a module, so equal
       registers of the two lanes are never merged. Helper modules inside a
       unit (Booth rows, carry-save trees, gain multipliers) are flattened
       into it.
   * - Arithmetic
     - Generic gates. No adder cells (``FAx1``, ``HAxp5``) are mapped.
   * - Logic
     - ABC, mapped for a delay of 600 ps (``ABC_DELAY`` in ``flow/config.mk``)
       with LVT and RVT cells of the SS corner, the kit's small cells
       (``xp5``, ``xp67``, ``xp75``, ``x1p5``) among them and ``xp33``,
       ``xp25`` and ``xp2`` barred. A stage has about 750 ps of logic after
       clock-to-output, setup, uncertainty and OCV, and 150 ps are left for
       wires, since the small cells slow down more with the wire load than
       ABC's estimate. Releases up to 1.2's rel-16 barred every small cell
       and mapped for 650 ps (*Small cells* below).
   * - Flops
     - ``DFFHQNx1`` LVT. ``DFFHQx4`` is not used because it has no scan twin.
       Register names follow the RTL (``rename -wire`` before mapping) so that
       equivalence checking can pair them. Register arrays are mapped to flops
       one element at a time before ``synth``, because its memory passes widen
       the words of a delay line and name the flops after the wide word.
   * - Clock gates
     - The ``ICGx1`` cells instantiated by ``fre_icg`` are kept as they are.
   * - Constants
     - One ``TIEHI``/``TIELO`` pair a unit. Feedthroughs get a ``BUFx2``.

Area and cell count
===================

The figures below come from ``make synth`` and ``make synth-lanes1`` on
revision ``186a87c`` with the predictors of the working tree, which spread
their arithmetic over stages 6 to 13. The unit figures are for ``LANES`` = 2.
Cells exclude the macros. Area is Liberty area in um².

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells each
     - Area each
     - Flops each
   * - ``fre_cdf``
     - 1
     - 10,802
     - 1,386
     - 1,502
   * - ``fre_chroma_pred``
     - 2
     - 7,947
     - 1,054
     - 614
   * - ``fre_regs``
     - 1
     - 5,241
     - 654
     - 1,040
   * - ``fre_shadow``
     - 1
     - 3,011
     - 417
     - 966
   * - ``fre_luma_pred``
     - 2
     - 2,823
     - 380
     - 303
   * - ``fre_chroma_scale``
     - 1
     - 2,363
     - 290
     - 160
   * - ``fre_linebuf``
     - 1
     - 1,607
     - 207
     - 282
   * - ``jorhat_fre`` (delay lines, lane routing)
     - 1
     - 1,516
     - 238
     - 659
   * - ``fre_output``
     - 1
     - 1,424
     - 238
     - 684
   * - ``fre_hist``
     - 2
     - 999 and 1,000
     - 133 and 134
     - 221
   * - ``fre_resq``
     - 4
     - 899
     - 121
     - 74
   * - ``fre_input``
     - 1
     - 455
     - 61
     - 109
   * - ``fre_reshape``
     - 2
     - 357
     - 40
     - 33
   * - ``fre_rst_sync``
     - 2
     - 4
     - 1
     - 2

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Cell area (um²)
     - Flops
     - Macros
     - Macro area (um²)
   * - 2
     - 54,276
     - 7,192
     - 8,044
     - 9
     - 5,366
   * - 1
     - 38,867
     - 5,120
     - 6,274
     - 6
     - 3,715

On the unchanged revision, where each predictor did its arithmetic in the
first stages and held the result to stage 13, ``make synth`` gave 53,137 cells
and 7,062 flops at ``LANES`` = 2, with 7,531 cells and 261 flops in each
chroma predictor and 2,686 cells and 165 flops in each luma predictor. The
new stages add 353 flops to each chroma predictor and 138 to each luma
predictor, mostly carry-save rows.

About 18% of the cells are inverters behind the ``QN`` outputs of the flops
and ``BUFx2`` cells on feedthroughs and fanout. Placement sizes the
design from the cell area with a growth of 25% for scan, the clock tree,
repair and hold buffers.

Two choices were measured on earlier RTL. Against full hierarchy, flattening
the helpers into their units removed a fifth of the cells. Mapping for 650 ps
instead of the 941 ps period cleared the cross-unit chroma paths for 0.8% of
area. The worst path in the second pair was a load-limited one, which repair
fixes, so it did not move.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Cell area (um²)
     - Worst slack (ps)
     - Total negative slack (ns)
   * - full hierarchy, 941 ps
     - 64,550
     - 8,429
     - -727
     - -125.3
   * - units kept, 941 ps
     - 52,678
     - 6,659
     - -649
     - -84.9
   * - units kept, 941 ps (later RTL)
     - 49,850
     - 6,362
     - -695
     - -71.7
   * - units kept, 650 ps (later RTL)
     - 49,850
     - 6,410
     - -695
     - -49.4

The first two rows used simple stand-ins for the luma predictor and the
residual quantizer, which were not written yet.

Small cells
===========

The platform bars every ``*xp*`` and ``*x1p*`` cell, and so did synthesis up
to run rel-16. Its logic then held 4,669 um2 of 8,242 um2 of placed cells,
and a quarter of the logic was ``XNOR2x2`` (0.160 um2 each), where the kit's
``XNOR2xp5`` (0.087 um2) has the same function. Release 1.2 maps the logic
with the small cells as well, which was the third attempt at the 8,100 um2
cell area goal. Trials on the 1.2 sources of commit ``a71b7a8`` (before the
acknowledge fix of design review R4-1, three flops fewer), each from
synthesis to global route on 8 threads (setup on the global-route estimate, where the flow's
repair aims at +10 ps):

.. list-table::
   :header-rows: 1

   * - Logic mapping
     - Synthesized standard cells (um²)
     - Setup at the tree stage / global route (ps)
     - Cell area at global route (um²)
   * - every small cell barred, 650 ps (rel-16)
     - 7,211
     - +10.8 / +10.2
     - 8,242
   * - every small cell allowed, 650 ps
     - 6,270
     - -5.9 / -3.7
     - 7,387
   * - ``xp33``, ``xp25``, ``xp2`` barred, 650 ps
     - 6,371
     - +11.4 / +9.5
     - 7,354
   * - ``xp33``, ``xp25``, ``xp2`` barred, 600 ps (the flow)
     - 6,377
     - +12.2 / +10.1
     - 7,338

With every small cell allowed the worst paths were chains of ``xp33`` cells
(``O2A1O1Ixp33``, ``NAND2xp33``, ``OAI21xp33``) with slews up to 246 ps,
which repair cannot size up because those functions have no stronger cell
outside the barred set. That trial was routed to check the small cells' pin
access: 0 violations after the sixth detailed-routing iteration, in 29
minutes. The flow's repair keeps every small cell barred, so that it sizes and
buffers with the ordinary cells; the hold delay cells stay freed for hold
repair alone.

Timing of the netlist
=====================

The netlist is timed with OpenSTA at the SS corner with
``constraints/func.sdc``, ideal clocks and no wires, so only logic depth and
pin loads count. The macros' inputs carry their real pin capacitance, and a
gate that drives many of them shows here as a slow stage although repair will
buffer it.

In the run above no endpoint fails:

.. code-block:: text

   worst setup slack 33 ps
   total negative setup slack 0 ps

The worst path starts at ``out_phase`` of the lane-1 chroma predictor, which
selects the Cb or Cr settings and sample of the chroma quantizer at the top
level, and ends in that quantizer's ``double`` register. It did not move with
the predictors. The worst endpoints inside the predictors were taken with
OpenSTA from the same netlist and constraints, and from the netlist of the
unchanged revision. Both lanes give the same chroma figures, and the luma
figures are for lane 0.

.. list-table::
   :header-rows: 1

   * - Unit
     - Unchanged predictors
     - Predictors over stages 6 to 13
   * - ``fre_chroma_pred``, worst
     - 62 ps, stage-6 term products (``s6_t5``)
     - 154 ps, stage-10 coefficient rows (``s10_parts``)
   * - ``fre_chroma_pred``, coefficient sum
     - 84 ps, one stage (``s8_sum``)
     - 154, 408 and 290 ps over stages 10, 11 and 12
   * - ``fre_luma_pred``, worst
     - 155 ps, stage-5 piece index (``s5_piece``)
     - 168 ps, the same path
   * - ``fre_luma_pred``, product sum
     - 156 ps, one stage (``s7_sum``)
     - 208 and 376 ps over stages 8 and 9

At revision ``aa935a4``, 50 endpoints fail, all in the histogram:

.. code-block:: text

   worst setup slack -118 ps
   total negative setup slack -2801 ps

   from unit                        to unit                             count   worst ps
   g_lane[0].u_hist                 g_lane[0].u_hist                       25       -118
   g_lane[1].u_hist                 g_lane[1].u_hist                       25       -118

The failing path runs from the stage-3 bin register (``bin_s3``) through the
equal-bin compare, into the 32-bit increment and onto ``wdata_in`` of the
regfile. The increment is mapped as a ripple of ten ``OR4x1`` stages (about
51 ps each):

.. code-block:: text

        65    65 v g_lane[0].u_hist/bin_s3[3]$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_L)
        59   193 v g_lane[0].u_hist/_1087_/Y (OR4x1_ASAP7_75t_L)
        ...
        51   785 v g_lane[0].u_hist/_1364_/Y (OR4x1_ASAP7_75t_L)
        35   981 v g_lane[0].u_hist/_1896_/Y (BUFx2_ASAP7_75t_L)
             981 v g_lane[0].u_hist/u_ram.u_mem/wdata_in[63] (fakeregfile_128x64)
             863   data required time
            -118   slack (VIOLATED)

Two changes would each remove it: compute both the incremented and the
forwarded count ahead of the compare and let the compare only select, or form
the carry of the increment as a lookahead over 4-bit groups.

An earlier state of the same units also showed the CDF builder's write mask
into the regfiles (one gate driving 32 mask pins, 160 fF), the histogram read
into the builder's accumulation (-239 ps) and the builder's cumulative sum
(-119 ps). None of these fails at revision ``aa935a4``.

Not covered
===========

Hold, the FF corner, wires and the scan flops are not part of this report.
Placement with estimated wires reports them (``make place``). ``LANES`` = 1
was synthesized to record its size and was not timed.
