==========================
Release 1.2: layout runs
==========================

Release 1.2 lays out the folded sources (the narrow-range change of 1.1 in
``rtl/``, commit ``53fcf3b``) in full, with the changes that the power record
(``power.rst``) gave a share of the saving. Every run was on 8 threads.

Clock-aware scan order and hold delay cells
============================================

``flow/scan.tcl`` stitches the chains again once the clock tree is built
(``doc/physical.rst``, *Scan*), and hold repair may use the kit's hold delay
cells ``HB1xp67`` to ``HB4xp67`` in RVT (``repair_hold`` in
``flow/setup.tcl``). Both were first judged at the tree stage, on run
rel-13's cloned database of the 1.0 sources (a scratch run of
``flow/cts.tcl`` and ``flow/cts_repair.tcl`` with 6 threads):

.. list-table::
   :header-rows: 1

   * - Tree stage on the 1.0 cloned database
     - Hops on one clock net
     - Hold endpoints below the 10 ps margin before repair
     - Hold cells inserted
     - Cell and macro area after repair
   * - 1.0.1 flow (rel-13)
     - (placement order)
     - 2,135
     - 3,107 ``BUFx2``
     - 13,976 um2
   * - chains along the tree, ``BUFx2``
     - 7,482 of 8,004
     - 791
     - 1,151 ``BUFx2``
     - 13,828 um2
   * - chains along the tree, delay cells freed
     - 7,482 of 8,004
     - 791
     - 668 ``HB4xp67``, 7 ``BUFx2``
     - 

Before repair, the endpoints below the margin at FF were 599 scan inputs,
153 ``D`` pins and 264 macro pins with the placement order, and 8, 139 and
259 with the order along the tree: the order removes the scan hops, and the
rest are functional paths and macro data pins, whose fakeram views ask for
50 ps of hold.

Trial-12a
=========

Commit ``53e4862`` in the work tree: the folded sources without macro clock
gates, chains along the tree and delay cells. Tree stage: 7,480 of 8,004 hops
on one clock net, 846 hold endpoints before repair, 657 hold cells (652
``HB4xp67``). Global route: no overflow (M2 33.7%, M3 27.0%), 72 more hold
cells, setup +9.9 ps and hold +10.0 ps on the global-route estimate, 8,228
um2 of cells (5,178 logic, 2,976 registers, 74 hold). Detailed route: 0
violations in 30 minutes, 23.1 GB at the peak. Its post-route repair was
stopped to free memory for rel-14, since two detailed routes do not fit in
the machine's 47 GB (rel-13's ECO route was killed by the kernel at 25.9 GB
beside trial-12a's route).

Rel-14
======

One ``make -k signoff SIGNOFF_ARGS=--record`` from a clean clone of commit
``d72be96``: trial-12a's flow with the macros' clocks gated by their enables
(eleven ``fre_icg`` in the macro wrappers, hung at the tree stage in place of
the macro clock buffers as ``ICGx4`` in SLVT), and the 1.2 goals in
``signoff/jorhat_fre.toml``.

- Tree stage: 7,484 of 8,004 hops on one clock net, 901 hold endpoints
  before repair, 795 hold cells; the gates' latency at the macro pins costs
  about 140 cells against trial-12a. Global route: no overflow, 53 more,
  setup +10.2 ps and hold +10.0 ps. Detailed route: 29 minutes, 23.3 GB at
  the peak. Post-route repair: setup +19.2 ps and hold +4.7 ps on its
  extraction, one hold buffer, hold +5.7 ps.
- Sign-off (``signoff run signoff/jorhat_fre.toml --record``): SIGNOFF FAIL,
  26 checks passed, ``gatesim`` and ``rtl`` failed, ``goals`` open
  (``cell_area_um2`` on the pending list), ``record`` renewed. Figures:
  power 65.89 mW (goal at most 70), cell area 8,243.4 um2 (goal at most
  8,100), setup +19.2 ps, hold +5.4 ps, 54,519 synthesized cells. ``faults``
  passed 10 of 10, the new ``scan_order_swapped`` and ``hold_buffer_count``
  among them.
- ``gatesim``: 21 of 22; the synthesized netlist's ``late_clock`` run from
  random start ``seed2`` read ``STATUS`` = 2 (``PIX_DEFAULTS``) where 0 was
  expected at pixel cycle 400 (op 60, 1,589.3 ns).
- ``rtl``: 3 of 6; 80 registers of the RTL and 157 of the final netlist (the
  register clones) without a partner, and the outputs ``m_el_tlast``,
  ``m_el_tuser``, ``m_el_tvalid``, 1,329 register next states and the
  histograms' ``waddr_in`` differing through them. The unpartnered RTL
  registers include ``u_cdf.build_clear_addr``, parts of ``u_cdf.u_build``
  and of both predictors.
- Own checks: layout 9 of 9 (849 hold buffers, at most 900; SLVT 705 of
  56,003 cells, 1.26%), clock at SS, TT and FF (``pix_clk`` insertion 283.2,
  223.6, 195.3 ps, skew 67.1, 58.2, 55.4 ps; ``reg_clk`` 154.1 ps and
  13.5 ps at SS), scan shift 8 of 8 against the stitching's order, four-state
  check on the RTL and the netlist 0 unknown cycles. **Predictor fanout
  failed**: ``bl_cr_s5[8]`` drove 26 sinks, ``u_linebuf/s5_y_avg[1]`` and
  ``bl_cb_s5[5]`` 25, against 24. The new order put a register with clones
  behind each of them, and a clone takes its original's scan input, so the
  predecessor drove the clones' scan inputs too. Register cloning had
  counted only the successor it saw before the tree.

Run 1.0.1's final database (rel-13's base) passed ``rtl`` and ``gatesim``
under the same sign-off version (``signoff run ... --only rtl,gatesim``,
20 of 20 and 6 of 6).

The fanout fix: ``scan_fanout_order`` in ``flow/scan.tcl`` lets a flop with
clones follow only a flop with room for their scan inputs, and otherwise
moves it behind the next flop that has (commit ``30356a5``). On rel-14's
cloned database the tree stage then moved 7 flops, and
``scripts/check_fanout.tcl`` found none over 24 on the tree (it had found
the same three on rel-14's tree database before).

Rel-15, a second clean build of ``d72be96`` to compare with rel-14, was
stopped at detailed route once the fanout failure was known.

Where ``rtl`` and ``gatesim`` fail
==================================

``signoff run`` with a copy of the configuration whose ``files.odb`` names an
earlier stage's database, ``--only rtl`` (or ``rtl,gatesim``), each in its own
``--out``:

.. list-table::
   :header-rows: 1

   * - Database
     - ``rtl``
     - ``gatesim``
   * - 1.0.1 final (rel-13's base, ``c74e25b``)
     - 6 of 6
     - 20 of 20
   * - trial-12a (ungated, ``53e4862``): floorplan (the synthesized netlist)
     - 6 of 6
     - 
   * - trial-12a: placement
     - 6 of 6
     - 
   * - trial-12a: register cloning, tree before repair, tree after repair
     - 3 of 6 each, the same 80 and 157 unpartnered registers
     - 
   * - trial-12a: detailed route
     - 3 of 6
     - 22 of 22
   * - rel-16 (gated, ``30356a5``): placement
     - 6 of 6
     - 
   * - rel-14 and rel-16 final
     - 3 of 6
     - 21 of 22, the same ``late_clock`` start

So ``rtl`` fails from the register cloning stage on, on the ungated sources as
on the gated ones, and passes before it. ``flow/clone.tcl`` is the 1.0.1
stage, and 1.0.1's final database, clones and all, passes. The check names
RTL registers of lane 1's chroma predictor, of ``u_cdf`` and of the
predictors' stage registers as having no partner, while each is in the
netlist under its own name, and lists the 157 clones as unpartnered. The
check's own matching was not examined further. ``equiv`` (final against
synthesized netlist, register by register) passes in every run, and ``rtl``
passes on the synthesized and placed netlists of the same sources, which is
what stands in for it (``signoff/pending``, a ``tool:`` row).

``gatesim`` fails only with the gated macro wrappers, in one random start of
one run on the synthesized netlist: ``STATUS`` reads ``PIX_DEFAULTS`` at
pixel cycle 400, as if the commit of that run had not been copied after the
pixel reset. The random start draws every flop, latch and memory, so adding
the eleven gates' latches changes the start that ``seed2`` gives; whether the
gates cause the miss or only expose a start state that the commit handshake
does not recover from (design review DR-2) was not found.

Rel-16
======

One ``make -k signoff SIGNOFF_ARGS=--record`` from a clean clone of commit
``30356a5`` (rel-14's flow with the fanout fix), 8 threads, 45 minutes to the
GDS.

- Tree stage: the order moved 7 flops with clones for their predecessors'
  fanout. Post-route repair left setup and hold above their margins.
- Sign-off: SIGNOFF FAIL, 26 checks passed; ``gatesim`` 21 of 22 and ``rtl``
  3 of 6 as in rel-14; ``goals`` open on ``cell_area_um2`` only; ``record``
  renewed (``runs/signoff.csv``); ``faults`` 10 of 10. Figures: power 65.89
  mW, cell area 8,242.4 um2, setup +20.7 ps (SS), hold +5.2 ps (FF), drop
  2.46% (``VDD``), 54,519 synthesized cells, clock slew 33.0 ps.
- Own checks, all passed: layout 9 of 9 (847 hold buffers, 86.2 um2; SLVT 705
  of 55,992 cells); clock at SS, TT and FF, ``pix_clk`` insertion 280.5,
  220.9, 192.8 ps and skew 64.9, 56.0, 53.2 ps, ``reg_clk`` 154.1 ps and
  13.2 ps at SS; fanout 24 at most (0 of 2,827 registers over); scan shift 8
  of 8 against the stitching's order; four-state check 0 unknown cycles on
  the RTL and the netlist; views written, the scan order view held to the
  stitching's file.
- ``runs/digests-1.2.txt`` holds its final database, DEF, netlist, GDS and
  SPEF digests, and ``scripts/build_digest.py --check`` on its own build gave
  5 of 5.


The sign-off again, with the pending list
==========================================

``signoff run signoff/jorhat_fre.toml --out build/signoff/open16`` in rel-16's
clone, with ``signoff/pending`` of commit ``784aa5a`` copied in (the three
rows for ``goals:cell_area_um2``, ``gatesim:synth/test=late_clock`` and
``rtl``), on rel-16's build: SIGNOFF OPEN, 27 checks passed, ``gatesim``,
``rtl`` and ``goals`` open, ``frozen``, ``antenna``, ``rebuilt`` and
``levels`` not applicable, ``record`` 20 of 20 against the ``runs/signoff.csv``
that rel-16 renewed.

Rel-17
======

A second ``make gds`` from a clean clone of ``30356a5``, on 8 threads, started
beside rel-16's own checks and CI with one detailed route at a time; 50
minutes, 23.9 GB at the peak. Every stage file equals rel-16's byte for byte
(``sha256sum``)::

   synth.v floorplan.odb pdn.odb place.odb clone.odb cts_tree.odb cts.odb
   grt.odb route.odb eco.odb scan_order.txt

and in the rel-17 clone ``python3 scripts/build_digest.py --check
runs/digests-1.2.txt`` printed ``5 of 5 files equal the committed digests``
(final database, DEF, netlist, GDS and SPEF, the last two without their
dates). The post-route repair of both found nothing to repair, so
``eco.odb`` equals ``route.odb``.

The ``gatesim`` miss traced
===========================

A copy of the ``gatesim`` bench that sign-off built for rel-16's synthesized
netlist, with a ``$display`` on each change of 21 flops of the reset
synchronizers, the commit handshake and the start-up sequence (a scratch
build, not in the repository), repeated the ``late_clock`` run from random
start 2 (the command of its ``run.test=late_clock.seed2.log.cmd``). The
power-up state drawn for the pixel domain had ``u_pix_rst.rst_n_sync`` at 1
(the reset released), ``u_shadow.req_sync`` at 1, ``commit_ack`` at 0 and
``u_cdf.ready`` at 1. The register side wrote ``COMMIT`` at 937 ns and raised
its request at 941 ns, with ``pix_clk`` still stopped. At the first
``pix_clk`` edge (1,200 ns), before ``pix_rst_n``, which was low, had
crossed the synchronizer, the shadow copy ran on that state:
``pix_defaults`` fell and ``commit_ack`` rose for one cycle. The next edge
applied the reset (``PIX_DEFAULTS`` set again, ``commit_ack`` cleared), but
the register side had sampled the pulse (``ack_sync`` high at 1,205 ns),
dropped its request and returned to idle at 1,213 ns. The start-up sequence
ended at 1,452 ns with no request left, so ``STATUS`` read 0x02 at op 60.

The gates only changed which state ``seed2`` draws. Repeating the same bench
binary from random starts 1 to 300: rel-16's synthesized netlist failed
``late_clock`` from 6 (2, 49, 123, 207, 224, 263), and passed ``pix_reset``,
``reg_reset`` and ``regs`` from 200 of 200 each. The fix (design review R4-1,
commit ``5745b12``) lets the register side take the acknowledge only once it
has seen ``pix_rst_n`` released through a synchronizer of its own and one
more register. The bench that sign-off built for that commit's synthesized
netlist (``signoff run ... --only gatesim,crossings`` on a scratch build of
its synthesis; the final-netlist half and ``crossings`` stopped there for want
of a final database) passed its 11 synthesized-netlist runs, and from random
starts 1 to 2,000 of ``late_clock`` it failed none; ``pix_reset``,
``reg_reset`` and ``regs`` passed from 200 of 200 each, and the seven other
runs from 30 of 30 each. The RTL bench,
coverage and mutants passed on it with the same five survivors.
