================
Register cloning
================

clone-1 ran ``flow/clone.tcl`` on a copy of the placed database that
``make place`` wrote at commit ``186a87c`` (``BUILD_DIR=build/clone``,
``openroad -threads 4``). The stage took 2 min 4 s of wall time. It held
every predictor register to 24 sinks, counted through buffers and inverters.
The predictor registers are the 1,692 registers inside ``g_lane[*].u_chroma_pred``
and ``g_lane[*].u_luma_pred`` and those that drive the predictors' inputs
through buffers and inverters only. ``scripts/check_fanout.tcl`` counts them
the same way, and it found 65 of them over the limit on the placed database.

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Sinks before
     - Clones
   * - ``g_lane[*].u_chroma_pred/bank_select``
     - 2
     - 331
     - 26
   * - ``g_lane[*].u_chroma_pred/out_phase``
     - 2
     - 89
     - 6
   * - ``g_lane[*].u_chroma_pred/phase[8]``
     - 2
     - 60
     - 4
   * - ``g_lane[*].u_chroma_pred/s6_t4[1]``, ``product[2,3,6].one[5]``
     - 8
     - 26 to 30
     - 8
   * - ``g_lane[*].u_luma_pred/s6_piece[0:7]``
     - 16
     - 57
     - 32
   * - ``g_lane[*].u_luma_pred/s5_x[0,1,3,9]``, ``multiplier[19]``
     - 10
     - 27 to 35
     - 10
   * - ``g_lane[*].u_reshape/bl_y[9]``
     - 2
     - 27
     - 2
   * - ``bl_cb_s5[0:9]``, ``bl_cr_s5[0:9]``
     - 20
     - 35 to 87
     - 34
   * - ``u_linebuf/s5_y_avg[0,1,9]``
     - 3
     - 75 to 99
     - 10

No coefficient shadow register is over the limit. The largest in ``u_shadow``
drives 9 sinks. The reset synchronizer's last stage
(``u_pix_rst/rst_n_sync``, 1,082 sinks) reaches the predictors' reset input
and is left alone, because a copy of a synchronizer stage can resolve a
metastable first stage differently from the original. Both the stage and the
check skip synchronizer stages and print them.

For each register, the buffer and inverter trees on its output are removed, and
the sinks are split by recursive bisection into clusters of at most 24. The original register
keeps the cluster that holds its scan successor, so the chains are unchanged.
A clone of the same cell is placed at the centroid of each other cluster.
Sinks that were inverted get an inverter next to their register. Every clone
copies all the inputs of its original, scan input and enable included, so it
captures D while ``scan_en`` is low and shifts the same bit as the original
while it is high. The copied scan inputs load the scan predecessors. Two
registers (``g_lane[0].u_chroma_pred/out_phase`` and
``g_lane[1].u_chroma_pred/bank_select``) went over 24 again this way and
were split again in a second round. A one-off comparison of the two
databases, which followed every connection through buffers and inverters and
read each clone as its original, found the same sources with the same
polarity on every pin. The only differences were the inputs of two cells that
``repair_timing`` swapped.

With a single ``repair_timing`` before legalization the stage ended at
-2.8 ps, on the data input of ``g_lane[1].u_luma_pred/multiplier[19]_clone1``.
The clones' data inputs lengthen the nets that feed them. The stage now
repairs setup once more on the legal placement, and that pass fixed the two
paths that were left, with 2 buffers::

   clone: ss before, worst slack -3.4 ps, tns -8.8 ps
   clone: round 1, 65 registers over 24, 1 synchronizer stages left alone
   clone: round 2, 2 registers over 24, 1 synchronizer stages left alone
   clone: round 3, 0 registers over 24, 1 synchronizer stages left alone
   clone: 65 registers, 132 clones, 213 inverters added, 403 buffers and inverters removed
   [INFO RSZ-0094] Found 244 endpoints with setup violations.
   [INFO RSZ-0094] Found 2 endpoints with setup violations.
   clone: ss after, worst slack 0.7 ps, tns 0.0 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed (``place.odb``)
     - Cloned (``clone.odb``)
   * - Predictor registers over 24 sinks
     - 65
     - 0
   * - Largest predictor register fanout
     - 331
     - 24
   * - Worst slack through the 65 registers' outputs (ps)
     - -3.4
     - 0.7
   * - Setup WNS at SS (ps)
     - -3.4
     - 0.7
   * - Setup TNS at SS (ps)
     - -8.8
     - 0.0
   * - Hold WNS, not repaired (ps)
     - -4.9
     - -4.9
   * - Cells (taps and macros aside)
     - 54,343
     - 54,353
   * - Cell area (um²)
     - 7,574
     - 7,606
   * - Scan flops
     - 7,062
     - 7,194

Slack is against ideal clocks with placement-estimated parasitics. The
design-wide figures include the macro paths, which rest on the fakeram
typical-only Liberty, so they are estimates. ``build/clone/clone.csv`` holds each
register's sink count and its worst slack through its outputs before and after
cloning, and a row for each clone with its sinks. The worst slack through the
outputs went down for 42 of the 65 registers and stays positive, with the lowest at
0.7 ps (``u_linebuf/s5_y_avg``).

The fanout check fails on the placed database and passes on the cloned one::

   fanout: largest 331 sinks at g_lane[0].u_chroma_pred/bank_select$_SDFF_PP0_
   fanout: 1692 registers checked, 65 over 24
   fanout: largest 24 sinks at g_lane[0].u_chroma_pred/bank_select_clone4$_SDFF_PP0_
   fanout: 1824 registers checked, 0 over 24

The check also fails on ``tests/faults/merge_clones.tcl``, which merges the
13 clones of ``g_lane[0].u_chroma_pred/bank_select`` back into it
(``over: 331 sinks``). It fails on a database with no predictor registers as well.

``scripts/check_layout.tcl`` fails its ``chains`` item on ``clone.odb``.
It reads each clone as a fork of the chain after its original's scan
predecessor, and as a flop on no chain. The other seven items pass. Not checked in this run:
equivalence and the other logic checks, hold, the shift-mode timing of the
copied scan inputs, and a scan shift simulation with the clones.
