=============
Design review
=============

The plan was reviewed before design work by reading it against the
requirements three times, once for ordinary operation, once for limits, errors
and mode changes, and once for the budgets. The reviewers had no part in the
design and worked concrete cases through the plan step by step, reporting only
faults they could show. Findings DR-1 to DR-10 come from the first reading and
R2-1 to R2-5 from a second reading of the corrected plan. Findings R3-1 to
R3-7 come from a reading of the macro clock gating of release 1.2 (commit
``d72be96``) by a reviewer who had no part in the change and saw only the
specification, the change and the two macro models; the reviewer worked the
enable timing, shift mode, a reset alone and mode changes mid-frame through
the RTL by reasoning, without simulation. Finding R4-1 comes from a failing
gate-level run of release 1.2 (run rel-16), traced on the synthesized netlist.
A run marked planned does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Firmware commits a set before the video starts and then writes another
       staging register. That write had no acknowledge until a start of
       frame, which may never come, and in running video it would wait up to a
       frame (about 4.2 million ``reg_clk`` cycles).
     - high
     - ``COMMIT`` is acknowledged at once. ``BUSY`` is readable until the
       handshake ends, and a staging write or ``COMMIT`` while it is set is
       acknowledged, discarded and recorded in ``DISCARDED``. The pixel domain
       serves a commit at the first point between frames, including idle time
       after start-up.
     - Bench run ``regs``: commit with no video, staging write while
       busy, commit during video.
   * - DR-2
     - The pixel clock starts after the first commit, and the acknowledge
       flop, which has a synchronous reset and no clock yet, powers up at 1.
       The register side reports the commit done while the pixel domain comes
       up on default coefficients. A pixel reset within three cycles of a copy
       gives the same false report in most cases.
     - high
     - The register side raises a request only after it has seen the
       synchronized acknowledge low. ``PIX_DEFAULTS`` is set by a pixel reset,
       cleared by a copy and readable on ``reg_clk``, and firmware commits
       again while it is set.
     - Bench runs ``late_clock`` and ``pix_reset``.
   * - DR-3
     - ``reg_rst_n`` is asserted while a commit is pending. The staging
       registers reset while the pixel side still sees the request for two
       cycles, and a start of frame in that window copies a mix of old, new
       and reset values. Sign-off does not judge data stability on this
       crossing.
     - medium
     - The staging registers have no reset and are undefined until written.
       The register reset clears only the port and the handshake.
     - Bench run ``reg_reset``: reset aligned with a start of frame
       during a pending commit, next frame checked for one whole set.
   * - DR-4
     - With back-to-back lines of 8 pixels the last word of the even line
       reaches the line-buffer macro after the odd line has read it, so the
       chroma prediction uses the line two above. On lines up to 1,280 beats
       the flush of the last word also collides with an early read.
     - medium
     - Writes have priority, reads are issued early enough to lose a slot
       (two slots since R2-3), and a word that has not been written yet is
       taken from the packing registers.
     - Bench run ``short_lines``: back-to-back cropped frames 8 and
       1,920 pixels wide, bit-exact.
   * - DR-5
     - At ``LANES`` = 1 a beat would still bring two luma samples and a chroma
       pair in every cycle, which one lane cannot take with no ``tready``.
     - low
     - A beat carries ``LANES`` luma samples, and at one lane a chroma pair
       comes on every second beat of an odd line, which misses the
       throughput target. The block is built at ``LANES`` = 2, and the first
       synthesis records the size at both values.
     - Throughput figure of bench run ``workload`` and synthesis at
       ``LANES`` 1 and 2 (``doc/synthesis.rst``).
   * - DR-6
     - A timing fix that uses one of the spare stages moves the latency from
       18 to 19 cycles. The outputs then land one cycle behind the SoC's
       delayed sync while the block's tests still pass.
     - low
     - One latency of 18 cycles is published, the testbench checks each
       sample against it, and it is fixed at RTL freeze.
     - Latency check and latency figure of every bench run.
   * - DR-7
     - A hand-built trunk leaves each gated branch unbalanced, at about 84 ps
       of skew on ASAP7 against the 80 ps limit. A chroma predictor behind one
       gate adds 26 to 49 ps of insertion, and the 97 um run from a west-edge
       clock pin leaves no margin under 350 ps.
     - high
     - ``pix_clk`` enters at the middle of the south edge. The tree is built
       from the pin with clock wires on M5, clock buffers and gates may be
       SLVT, and a gate serving spread registers is cloned by placed cluster.
       The tree also holds registers on port paths within 47 ps of the mean
       arrival at each corner, which the skew limit does not bound.
     - Clock-tree trial on the first placement (``flow/cts.tcl``), the
       insertion and skew check of each routed pass at SS, TT and FF
       (``scripts/check_clock.tcl``) and the sign-off ``clocks`` check of
       the port registers. The trial gave 284 ps of insertion, 66 ps of skew
       and port registers within 15 ps of the mean at SS (run cts-1). Run
       route-6 gave 282.6 ps of insertion and 48.3 ps of skew on
       ``pix_clk`` at SS (58.3 ps at FF) on the sign-off's parasitics, and
       port registers within 35.0 ps of the mean (estimates). No clock gate
       is cloned: the tree builder balances the gated subtrees, and the
       skew limit is met without it.
   * - DR-8
     - Fed from bumps at a 50 um pitch, the grid drops about 2.4 to 2.9% at
       the average density, and each west corner holds 6.1 mW of macros in
       about 62 x 42 um. Without M7 straps, M6 and M8 (both horizontal) join
       only through stacked vias.
     - medium
     - M7 vertical straps are added, with wider M8 and M9 straps over the
       west clusters. Each bump is modeled as points across its pad on its
       rail's M9 straps, the M9 pitch is chosen so that each bump lands on
       its rail, and bump pitch and pad size are stated as integration
       assumptions. The drop is first run on the floorplan database.
     - Sign-off IR on each routed pass, fed at the bumps
       (``signoff/jorhat_fre.sources.toml``). The early run missed the 3%
       limit (18.2% on VDD, run ir-early-1) because of its vectorless
       activity estimate, and is no longer in the flow. Fed at the bumps, the
       grid of route-4 dropped 4.66%, so M8 and M9 pairs now repeat every
       5 um over the whole core, not only the west clusters
       (``runs/ir_early.rst``). Run route-6 gave 2.64% on VDD and 2.46% on
       VSS (estimates).
   * - DR-9
     - 7,000 um² of cells plus the macros at 54% gives a core of 186 x 124
       um, not the 194 x 129 um drawn, and routing growth of 15 to 35% moves
       utilization to 55 to 59%.
     - low
     - The derivation states the growth, the first trial uses about 198 x 132
       um, and the outline is derived again from the first full pass with two
       points kept for cloning and ECO cells.
     - The layout check of every placement and of each routed pass
       (``scripts/check_layout.tcl``). Run route-3, on the outline derived
       from route-2, routed at 55.2%. The outline derived again from route-3
       (200.88 x 133.92 um core) routed at 53.5% in route-4 and 52.0% in
       route-6, with fewer hold buffers (``runs/route.rst``). Release 1.2's
       smaller cells left that outline at 48.1%; release 1.3 computes the core
       from the synthesized netlist with 1.2's growth of 1.152 (191.16 x
       127.44 um core), and the layout check holds the routed database to
       52.5% to 54% (``runs/release_1_3.rst``).
   * - DR-10
     - Truncating each coefficient product while all seven are summed in
       carry-save form loses the carry out of the dropped bits, one LSB per
       product.
     - low
     - Values are truncated only where they are resolved to binary at a stage
       boundary. The products and the constant are summed at full width and
       rounded once.
     - Bench runs ``extremes`` and ``workload``, bit-exact against
       the model with random and extreme coefficients.
   * - R2-1
     - Firmware commits a new blend weight in vertical blanking while a table
       is being built. Entries written after the copy use the new weight, so
       the code can step down where the weight changes and the slope there
       is negative.
     - medium
     - The build latches the weight when it starts, 20 cycles after the last
       beat and after any pending copy. A later commit applies to the next
       build.
     - Bench run ``frames``.
   * - R2-2
     - An early start of frame cuts a counted frame short and leaves its
       partial histogram undefined, so the next build can mix the counts of
       two frames.
     - medium
     - A frame whose start finds the histograms not clear is not counted. An
       early start discards the truncated frame's counts with a clearing pass
       of 128 cycles, and no build follows it. A start of frame during a build
       is not counted and the build finishes.
     - Bench run ``frames``.
   * - R2-3
     - On an even line of 5n+1 beats the word completed by the second-last
       beat and the flush of the last sum are written in consecutive slots.
       With no gap before the odd line, a read that has only one spare slot
       is pushed past the cycle in which its data is needed.
     - medium
     - Reads are issued early enough to lose two slots.
     - Bench run ``short_lines``: lines of 5n+1 beats with gaps of
       0 to 6 cycles.
   * - R2-4
     - In a letterboxed picture the black bars put a quarter or more of the
       frame into one bin. At full weight the code then rises by more than 63
       per entry there, and the 6-bit slope wraps.
     - high
     - The slope saturates at 63 before it is written.
     - Bench run ``extremes``: letterboxed frames with 25% of the
       samples in one bin.
   * - R2-5
     - IR drop from frame-average activity counts even lines, on which the
       chroma predictors are gated off, and so misses the full chroma load of
       odd lines.
     - medium
     - Power and IR activity comes from a window inside odd lines with both
       chroma predictors busy, in sign-off and in the early floorplan
       estimate.
     - Odd-line window of bench run ``workload`` (``power.from_ns`` and
       ``power.to_ns`` in ``signoff/jorhat_fre.toml``). Sign-off power and IR
       of run route-6 use that window (80.3 mW at TT, 2.64% on VDD and 2.46%
       on VSS fed at the bumps, estimates). The early drop run is no longer
       in the flow.
   * - R3-1
     - The tree stage takes the macros' clock pins off before the tree is
       built and hangs each on the register tree through a new buffer. Behind
       a gate that bypasses the gate, or leaves its output undriven.
     - high
     - The tree stage takes off the gate's clock pin instead, and hangs the
       gate where the buffer stood, as ``ICGx4`` in SLVT at the macro pin
       (``flow/cts.tcl``); ``doc/physical.rst`` says so.
     - Release 1.2 run rel-14: ``scripts/check_clock.tcl`` at SS, TT and FF
       (every register and macro clock pin reached from the port), sign-off
       ``clocks``.
   * - R3-2
     - A gate in front of each macro clock pin moves the pin's arrival,
       which bears on skew, on hold at the macro data pins (50 ps of hold in
       the views) and on setup from the macro outputs.
     - medium
     - The gate stands where the macro's clock buffer stood, driven from the
       same net, and the flow's hold repair sees the macro pins.
     - Run rel-14: sign-off ``slack`` in both modes at every corner, skew by
       ``scripts/check_clock.tcl``, hold buffers counted by the layout check.
   * - R3-3
     - The gates' enables (``ce``, ``ren``, ``wen``) and test enables are new
       clock-gating checks; a miss gives a runt or lost edge on a macro clock.
     - high
     - None in the RTL; they are timed.
     - Run rel-14: sign-off ``slack`` (gating checks) in ``func`` and
       ``shift``.
   * - R3-4
     - ``scan_en`` gains paths to the eleven gates' ``SE`` pins, some far from
       the scan port.
     - low
     - Sign-off holds ``scan_en`` by case analysis in each mode; the flow
       leaves it free so that repair buffers its net.
     - Run rel-14: sign-off ``sdc``, ``electrical`` and ``slack``.
   * - R3-5
     - An ``ICGx1`` that repair may not resize drives a macro clock pin of
       25 fF, against the 60 ps clock pin slew limit at TT.
     - medium
     - The tree stage swaps each macro gate to ``ICGx4`` in SLVT.
     - Run rel-14: sign-off ``clocks`` (clock pin slew).
   * - R3-6
     - The RTL must give a gate and its macro the same enable at every edge:
       an enable from a latch or straight from an input would differ.
     - medium
     - Each gate takes the wrapper's own enable net, the one that also
       drives the macro's enable pin; the enables come from registers of the
       pixel domain (``valid``, ``read_half``, ``table_wen``, the line
       buffer's word registers, the histogram's stage registers).
     - All eleven bench runs pass on the gated RTL (tables, frames, resets and
       short lines among them), and the mutant proof of survivor 19 shows a
       read gate stuck open changes no output (``scripts/mutants/prove.py``).
   * - R3-7
     - With the register file's read and write clocks on two gates, a read
       and a write of one address at the same edge would depend on the skew
       between the gates in silicon.
     - low
     - None: the histogram forwards the word written at the same edge and
       the edge before (``take_recent``, ``take_older`` in
       ``rtl/fre_hist.sv``), so it does not use the macro's read of a word
       being written. This was read in the RTL, not proved.
     - Bench runs ``workload`` and ``extremes`` (repeated bins); no test
       models skew between the two gates.
   * - R4-1
     - A second case of DR-2. The pixel clock starts after the first commit
       with ``pix_rst_n`` low. Every pixel-domain flop, the reset synchronizer
       included, powers up undefined, and the reset acts only once it has
       crossed the synchronizer, two ``pix_clk`` edges later. From a power-up
       state with the synchronizer released, the synchronized request high,
       the acknowledge low and the start-up done, the first edge copies and
       raises the acknowledge for one cycle. The register side samples it,
       ends the handshake, and the reset then sets ``PIX_DEFAULTS``: ``BUSY``
       reads 0 with the pixel domain on its defaults. Sign-off's gate-level
       run ``late_clock`` from random start 2 on rel-16's synthesized netlist
       read ``STATUS`` 0x02 for 0x00 at pixel cycle 400; the same bench on
       that netlist failed from 6 of 300 random starts.
     - high
     - The register domain synchronizes ``pix_rst_n`` itself
       (``u_regs.u_pix_rst``, a ``fre_rst_sync``) and takes the acknowledge
       only one cycle after that synchronizer shows the release
       (``pix_up`` in ``rtl/fre_regs.sv``). The spurious acknowledge can only
       come while ``pix_rst_n`` is low; a real one comes after the start-up
       sequence, 256 or more ``pix_clk`` cycles after the release. The
       specification and the crossing list say so.
     - Bench run ``late_clock`` on the synthesized netlist of the change from
       random starts 1 to 2,000: all passed (``runs/release_1_2.rst``);
       sign-off ``gatesim`` of runs rel-18 and rel-20, 22 of 22, and
       ``crossings`` with the new synchronizer. No RTL run of the bench has
       reached that power-up state.
