=========================
Jorhat-FRE specification
=========================

Jorhat-FRE is the forward reshaping encoder of the 8K broadcast encoder. It
takes a 12-bit HDR 4:2:0 stream at two pixels per cycle and produces a 10-bit
base layer, which is the forward-reshaped video, and an 8-bit enhancement
layer, which is the quantized difference between the HDR input and the
decoder's prediction of it from the base layer. The block is one flat level,
``jorhat_fre``, built on ASAP7 with nine fakeram macros and closed at
1.0625 GHz at the SS corner (0.63 V, 100 C).

Every width, format and rounding point below is normative. The reference
model in ``model/`` implements exactly these rules, and the RTL is bit-exact
and cycle-exact against it.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``pix_clk``
     - 0.941 ns
     - datapath, histograms, tables, line buffer, shadow registers
   * - ``reg_clk``
     - 4.0 ns
     - register port and staging registers

The two clocks are asynchronous and may have any ratio, each at its period or
slower. Each domain has an active-low reset
(``pix_rst_n``, ``reg_rst_n``) that is asynchronous at the pin and is
synchronized inside the domain by a two-flop synchronizer. Every flop uses a
synchronous reset or none, because no ASAP7 scan flop has an asynchronous
reset. A reset therefore acts only while its clock runs, and must be held low
for at least three cycles of its clock.

In the functional mode ``func`` both clocks run at their periods and
``scan_en`` is 0. In the scan shift mode ``shift`` ``scan_en`` is 1 and both
clocks run at 10 ns. Scan uses eight chains, seven on ``pix_clk`` and one on
``reg_clk``.

Parameters
==========

``LANES`` is the number of luma lanes, 1 or 2. The block is built and signed
off at ``LANES`` = 2, which carries two pixels a cycle. At ``LANES`` = 1 a beat
carries one luma sample and a chroma pair comes on every second beat of an odd
line, so the block carries one pixel a cycle. ``LANES`` = 1 is synthesized to
record its size, and its function is not verified.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Edge
     - Use
   * - ``pix_clk``, ``pix_rst_n``
     - in
     - 
     - south
     - pixel clock and its active-low reset
   * - ``reg_clk``, ``reg_rst_n``
     - in
     - 
     - north
     - register clock and its active-low reset
   * - ``s_hdr_tvalid``, ``s_hdr_tuser``, ``s_hdr_tlast``
     - in
     - ``pix_clk``
     - west
     - HDR beat valid, start of frame, end of line
   * - ``s_hdr_tdata[47:0]``
     - in
     - ``pix_clk``
     - west
     - {Cr, Cb, Y1, Y0}, 12 bits each
   * - ``m_bl_tvalid``, ``m_bl_tuser``, ``m_bl_tlast``
     - out
     - ``pix_clk``
     - east
     - base-layer beat
   * - ``m_bl_tdata[39:0]``
     - out
     - ``pix_clk``
     - east
     - {Cr, Cb, Y1, Y0}, 10 bits each
   * - ``m_el_tvalid``, ``m_el_tuser``, ``m_el_tlast``
     - out
     - ``pix_clk``
     - east
     - enhancement-layer beat
   * - ``m_el_tdata[31:0]``
     - out
     - ``pix_clk``
     - east
     - {Cr, Cb, Y1, Y0}, 8 bits each
   * - ``reg_req``, ``reg_we``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``
     - in
     - ``reg_clk``
     - north
     - register request
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - out
     - ``reg_clk``
     - north
     - register acknowledge and read data
   * - ``scan_en``, ``scan_in[7:0]``
     - in
     - 
     - south
     - scan enable and chain inputs
   * - ``scan_out[7:0]``
     - out
     - 
     - south
     - chain outputs

At ``LANES`` = 1 the luma field of each bus holds one sample (``s_hdr_tdata``
is 36 bits, ``m_bl_tdata`` 30 and ``m_el_tdata`` 24).

The two output streams carry the same beats in the same cycles. ``tuser`` and
``tlast`` are those of the input beat. On even lines the chroma fields of both
outputs are 0. When ``tvalid`` is 0 every other output of that stream is 0.
The outputs have no ``tready``, so the encoders take every beat.

The register port is a request and acknowledge handshake. Firmware raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds them
until it sees ``reg_ack``. ``reg_ack`` is high for exactly one cycle, the
second cycle after the first cycle in which ``reg_req`` is sampled high, and
``reg_rdata`` holds the read data in that cycle and is 0 otherwise. After an
acknowledge the port takes a new request only once it has sampled ``reg_req``
low, so firmware drops ``reg_req`` for at least one cycle between accesses.
No access is acknowledged while the register domain is in reset.

Sample formats
==============

.. list-table::
   :header-rows: 1

   * - Signal
     - Format
   * - HDR luma ``Y``
     - 12-bit unsigned
   * - HDR chroma ``Cb``, ``Cr``
     - 12-bit unsigned, zero at 2048
   * - base-layer luma
     - 10-bit unsigned, 64 to 940
   * - base-layer chroma
     - 10-bit unsigned, 64 to 960, zero at 512
   * - enhancement layer
     - 8-bit unsigned

Below, ``>>`` on a signed value is an arithmetic shift (floor). ``clip(v, lo,
hi)`` limits ``v`` to the range. Every rounding is half up, written as adding
half of the dropped weight and shifting.

Luma reshaping
--------------

The forward table has 1,024 entries, indexed by ``e = Y[11:2]``. Each entry
holds a 10-bit code and a 6-bit slope. The table is stored as 256 words of
64 bits, word ``Y[11:4]``, and entry ``j = Y[3:2]`` of a word lies in bits
``16j+15 .. 16j``, with the code in the low 10 bits and the slope in the high
6 bits. With ``f = Y[1:0]``::

   BL_Y = clip(code + ((slope * f + 2) >> 2), 64, 940)

The base layer is narrow-range video (ITU-R BT.2100), because the base-layer
encoders accept nothing else. The line buffer, the 2x2 average, both
predictors and so the residuals take the clipped base layer, exactly as a
decoder sees it.

Chroma scaling
--------------

For ``C`` in Cb and Cr, with gain ``g`` (16-bit unsigned, 14 fraction bits)
and offset ``o`` (10-bit signed) from ``CB_SCALE`` or ``CR_SCALE``::

   BL_C = clip(512 + o + (((C - 2048) * g + 8192) >> 14), 64, 960)

Luma predictor
--------------

The luma predictor models the decoder's inverse mapping from base-layer luma
``x`` (10-bit) to HDR luma. Seven pivots ``p1 .. p7`` (10-bit) divide the range
into eight pieces. The piece index ``i`` is the number of pivots ``pk`` with
``x >= pk`` (0 to 7), which selects the pieces in order when the pivots
ascend. Each piece has a constant ``a0`` (24-bit signed) and coefficients
``a1`` and ``a2`` (16-bit signed)::

   x2  = (x * x) >> 10
   S   = a0[i] + a1[i] * x + a2[i] * x2
   P_Y = clip((S + 2048) >> 12, 0, 4095)

``x2`` is truncated, because it is resolved to binary at a stage boundary. The
sum ``S`` is formed at full width and rounded once.

Chroma predictor
----------------

The chroma predictor is a cross-color predictor with seven product terms and a
constant. Its inputs are the 2x2-averaged base-layer luma ``y`` and the
base-layer ``cb`` and ``cr`` of the same pair, all 10-bit. The terms are
10-bit unsigned::

   t1 = y
   t2 = cb
   t3 = cr
   t4 = (y * cb) >> 10
   t5 = (y * cr) >> 10
   t6 = (cb * cr) >> 10
   t7 = (t4 * cr) >> 10

Each chroma component ``C`` has its own bank of a constant ``c0`` (24-bit
signed) and seven coefficients ``c1 .. c7`` (16-bit signed)::

   S   = c0 + c1 * t1 + c2 * t2 + ... + c7 * t7
   P_C = clip((S + 2048) >> 12, 0, 4095)

The terms are truncated where they are resolved to binary. The seven
coefficient products and the constant are summed at full width in carry-save
form and rounded once, because a carry-save row cannot be truncated exactly.

Residual quantizer
------------------

For each luma sample and each chroma sample, with the HDR sample ``X``, its
prediction ``P``, and deadzone ``dz`` (12-bit unsigned), slope ``s`` (12-bit
unsigned, 10 fraction bits) and offset ``off`` (8-bit unsigned) from
``RESQ_Y``, ``RESQ_CB`` or ``RESQ_CR``::

   r  = X - P
   d  = r - dz   if r > dz
        r + dz   if r < -dz
        0        otherwise
   q  = (d * s + 512) >> 10
   EL = clip(off + q, 0, 255)

2x2 luma average
----------------

On an even line the line buffer stores, for every beat, the 11-bit sum of the
beat's two base-layer luma samples. On the following odd line, beat ``b`` of
the line gets::

   y = (above + current + 2) >> 2

where ``current`` is the sum of the beat's own two base-layer luma samples and
``above`` is the stored sum of beat ``b`` of the even line just before it. If
that even line had ``b`` beats or fewer, or ``b`` is 3,840 or more, ``above``
is ``current``. Line 0 of a frame is even, so every odd line has an even line
before it in the same frame.

Forward table build
-------------------

Each lane counts its HDR luma samples into 256 bins, bin ``Y[11:4]``, for every
accepted beat of a counted frame. After a counted frame has ended, the CDF
builder reads both lanes' bins in order, clears them, and builds the table
from their sum ``h(b)``. With the cumulative count ``C(b) = h(0) + ... + h(b)``
(``C(-1) = 0``) and the frame's count ``N = C(255)``:

1. If ``N`` is 0, no table is built and the active table stays in use.
2. ``k = floor(log2(N))``, ``Nn = N << (25 - k)`` and
   ``R = floor(2**51 / Nn)``. ``R`` comes from one serial division a frame.
3. For each entry ``e = 4b + j`` (``j`` = 0 to 3), and for ``e`` = 1024 with
   ``A(1024) = 4N``, the quarter-bin cumulative count is
   ``A(e) = 4 * C(b-1) + j * h(b)``.
4. ``F(e) = ((A(e) << (25 - k)) * R) >> 37``, the normalized CDF with 16
   fraction bits (0 to 65,536).
5. With the blend weight ``w`` (0 to 256, taken when the build starts, below)::

      code(e) = (w * F(e) * 1023 + (256 - w) * e * 65536 + 2**23) >> 24

6. ``slope(e) = min(63, code(e+1) - code(e))`` for ``e`` = 0 to 1023. The
   difference is never negative. The slope saturates at 63 so that a steep
   CDF (a bin with a large share of the frame, such as the black bars of a
   letterboxed film) keeps its shape near that bin.

Weight 0 gives ``code(e) = e`` and ``slope(e) = 1``, which is the linear table
written after reset. Weight 256 gives the pure CDF.

Pipeline and latency
====================

Every accepted beat leaves on both outputs exactly ``L`` = 18 cycles after it
is presented: a beat presented in cycle ``c`` (sampled at the rising edge that
ends cycle ``c``) is presented on ``m_bl_*`` and ``m_el_*`` in cycle ``c + 18``.
The latency is the same for every luma and chroma sample and does not depend on
line length, gaps, frame position or register contents. The SoC's timing
generator delays sync and metadata by this constant, so it is fixed.

Stage ``n`` below is the register that holds a beat's data after ``n`` rising
edges. The predictors spread their arithmetic over stages 6 to 13, so that no
stage contains a whole multiplier. Product terms are formed as radix-4 Booth
rows reduced to a carry-save pair and resolved to binary in the next stage.
Carry-save rows cross stage boundaries at full width.

.. list-table::
   :header-rows: 1

   * - Stage
     - Chroma path
     - Luma path
   * - 1
     - input register
     - input register
   * - 2 to 3
     - table address, macro read, entry select
     - same
   * - 4
     - base-layer luma, Cb and Cr
     - base-layer luma
   * - 5
     - 2x2 average, lane select
     - piece index
   * - 6
     - Booth rows of ``t4``, ``t5`` and ``t6``, each reduced to a carry-save pair
     - Booth rows of ``x * x`` reduced to a carry-save pair
   * - 7
     - final add of ``t4``, ``t5`` and ``t6``
     - final add of ``x2``
   * - 8
     - Booth rows of ``t7`` reduced to a carry-save pair
     - Booth rows of ``a1 * x`` and ``a2 * x2`` reduced to four carry-save rows
   * - 9
     - final add of ``t7``, the seven terms held for the pair's two cycles
     - ``a0`` and the rounding half added, reduced to a carry-save pair
   * - 10
     - Booth rows of the seven coefficient products reduced to six carry-save rows
     - final add
   * - 11
     - ``c0`` and the rounding half added, reduced to a carry-save pair
     - clip
   * - 12
     - final add
     - held
   * - 13
     - clip
     - held
   * - 14 to 16
     - residual and quantizer
     - residual and quantizer
   * - 17
     - Cb held one cycle to meet Cr
     - held
   * - 18
     - output register
     - output register

Chroma pair ``k`` of an odd line (the pair of beat ``k``) goes to chroma lane
``k mod LANES``. While the pair's terms are held at stage 9, the lane forms
the coefficient products of Cb with the Cb bank in the first cycle and those
of Cr with the Cr bank in the second, selected by a phase bit that travels
with the rows to stage 13. The base layer is ready at stage 4 and is carried
to the east edge through the same number of stages. The HDR samples are
delayed to the residual stage.

Frames
======

Accepting beats
---------------

A beat is a cycle with ``s_hdr_tvalid`` high. A beat is accepted when the
pixel domain is ready (after its start-up sequence) and either a frame is in
progress or the beat has ``s_hdr_tuser`` high. Every other beat is ignored and
produces no output. A frame begins with an accepted beat that has ``tuser``
high. Lines end with ``tlast``, and line 0 is the first. A line is odd when its
index is odd, and chroma is carried only on odd lines. The frame ends with the
``tlast`` of line ``FRAME_HEIGHT - 1`` (a ``FRAME_HEIGHT`` of 0 means 8,192
lines). Beats after that are ignored until the next start of frame.

A beat with ``tuser`` high during a frame starts a new frame. The frame it cuts
short is truncated. A line may have from 1 to 3,840 beats, and beats and lines
may follow each other with any gaps, none included. There is no backpressure.
Longer lines are accepted. The beat count saturates at
4,095, so the rules above hold for its first 4,095 beats, and the outputs of
later beats of an odd line are not defined.

Histogram frames
----------------

A frame is counted into the histograms when its start of frame finds them
clear. The histograms are clear after the start-up sequence, after a build and
after a clearing pass. A start of frame that finds a frame being counted (an
early start), a finished count waiting for its build, a build or a clearing
pass starts a frame that is not counted. An early start also discards the
truncated frame's counts: a clearing pass of 128 cycles runs at once, and a
start of frame presented 130 or more cycles after the early start finds the
histograms clear (one at 129 is not counted). A frame that is not counted
builds nothing.

The build for a counted frame that has ended starts 20 cycles after the frame's
last beat, when that beat has left the pipeline, and takes the blend weight
from the shadow registers as they stand 21 cycles after that beat: a copy made
20 cycles after the last beat is used, and one made 21 or more cycles after it
applies to the next build. The new table is complete 1,280 cycles after
the frame's last beat. The minimum vertical blanking is therefore 1,280
cycles.

Table halves
------------

Each lane has two table halves. The reshaper reads the active half, and a build
writes the same table into the idle half of both lanes. The halves swap at the
first start of frame presented 1,280 or more cycles after the last beat of the
frame that built the table. A start of frame that comes earlier swaps nothing
and sets the sticky status bit ``SWAP_SKIPPED``. The table then swaps at the
next start of frame.

Coefficients and commits
========================

Firmware writes staging registers on ``reg_clk`` and then writes ``COMMIT``,
which is acknowledged at once. The commit is a four-phase request and
acknowledge between the domains. The register side raises its request only
after it has seen the synchronized acknowledge low, and it takes the
acknowledge only once it has seen ``pix_rst_n`` high for three ``reg_clk``
cycles, through a synchronizer of its own and one more register. Until
``pix_clk`` has run two edges with ``pix_rst_n`` low, the pixel domain acts on
its power-up state, which may raise the acknowledge for a cycle or two; the
acknowledge of a real copy comes after the start-up sequence. The pixel domain copies
every staging register into its shadow register in one cycle, at the first
cycle in which the synchronized request is high, the start-up sequence is
done, the pipeline is empty (19 cycles or more after the last accepted beat)
and either no frame is in progress or a start of frame is accepted. It then
raises its acknowledge. The copy is used from the next start of frame on, and
a start of frame accepted in the cycle of the copy uses the new set.

``BUSY`` stays set from the ``COMMIT`` write until the register side has seen
the acknowledge fall. A staging write or a ``COMMIT`` while ``BUSY`` is set is
acknowledged and discarded, and sets the sticky bit ``DISCARDED``. A commit
made during active video lands after the frame's last beat has left the
pipeline, or at a start of frame that finds it empty. A commit made with no
video lands at once.

Resets
======

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``pix_rst_n`` low
     - Within three ``pix_clk`` cycles every ``m_*`` output is 0. Beats in
       the pipeline are lost. The histogram and table state, the shadow
       registers, the pixel-domain status bits and the pixel side of the commit
       handshake return to their reset values.
   * - ``pix_rst_n`` high
     - The start-up sequence clears both histograms and writes the linear
       table into every table half. It takes at most 300 cycles, during which
       every beat is ignored. A start of frame is accepted after it.
       ``PIX_DEFAULTS`` is set until the next copy, and a commit that is
       still requested is served once the sequence is done.
   * - ``reg_rst_n`` low
     - ``reg_ack`` stays low and requests are not taken. The commit request,
       ``BUSY`` and ``DISCARDED`` clear. The staging registers keep their
       contents, and the pixel domain runs on as before.
   * - ``reg_rst_n`` high
     - A request held through the reset is served, with ``reg_ack`` at most
       five cycles after the synchronized release.

The staging registers have no reset. They are undefined at power-up until
written, so that a reset of the register domain alone never changes data that
the pixel domain may be copying. A commit withdrawn by a register reset is
either copied whole or not at all. Firmware commits again whenever
``PIX_DEFAULTS`` is set, which also covers a pixel clock that starts after the
first commit.

Register map
============

The register port has word addresses. Unused bits read 0. Unmapped addresses
read 0 and ignore writes, and every access is acknowledged. A read of a staging
register returns the staging value.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset (shadow)
   * - 0x00
     - ``CTRL``
     - 0 ``COMMIT`` (write 1; reads 0)
     - 
   * - 0x01
     - ``STATUS``
     - 0 ``BUSY``, 1 ``PIX_DEFAULTS``, 2 ``DISCARDED`` (write 1 to clear),
       3 ``SWAP_SKIPPED``, 4 ``FRAME_DROPPED``
     - 
   * - 0x02
     - ``INFO``
     - 7:0 latency (18), 11:8 ``LANES``
     - 
   * - 0x04
     - ``FRAME_HEIGHT``
     - 12:0 lines per frame
     - 4320
   * - 0x05
     - ``BLEND_WEIGHT``
     - 8:0 weight ``w``, values above 256 act as 256
     - 0
   * - 0x06, 0x07
     - ``CB_SCALE``, ``CR_SCALE``
     - 15:0 gain ``g``, 25:16 offset ``o`` (signed)
     - 4096, 0
   * - 0x08 to 0x0E
     - ``PIVOT1`` to ``PIVOT7``
     - 9:0 pivot
     - 128 k
   * - 0x10 to 0x17
     - ``LUMA_A0_0`` to ``LUMA_A0_7``
     - 23:0 ``a0`` (signed)
     - 0
   * - 0x18 to 0x1F
     - ``LUMA_A1_0`` to ``LUMA_A1_7``
     - 15:0 ``a1`` (signed)
     - 16384
   * - 0x20 to 0x27
     - ``LUMA_A2_0`` to ``LUMA_A2_7``
     - 15:0 ``a2`` (signed)
     - 0
   * - 0x28
     - ``CB_C0``
     - 23:0 ``c0`` (signed)
     - 0
   * - 0x29 to 0x2F
     - ``CB_C1`` to ``CB_C7``
     - 15:0 ``ck`` (signed)
     - 16384 for ``CB_C2``, else 0
   * - 0x30
     - ``CR_C0``
     - 23:0 ``c0`` (signed)
     - 0
   * - 0x31 to 0x37
     - ``CR_C1`` to ``CR_C7``
     - 15:0 ``ck`` (signed)
     - 16384 for ``CR_C3``, else 0
   * - 0x38 to 0x3A
     - ``RESQ_Y``, ``RESQ_CB``, ``RESQ_CR``
     - 11:0 deadzone, 23:12 slope, 31:24 offset
     - 0, 256, 128

``SWAP_SKIPPED`` and ``FRAME_DROPPED`` are set in the pixel domain, cleared by
a copy, and read through synchronizers. ``FRAME_DROPPED`` is set by a start of
frame that starts a frame that is not counted. ``PIX_DEFAULTS`` is set by a
pixel reset and cleared by a copy.

Releases
========

Releases 1.0 and 1.0.1 have a full-range base layer::

   BL_Y = min(1023, code + ((slope * f + 2) >> 2))
   BL_C = clip(512 + o + (((C - 2048) * g + 8192) >> 14), 0, 1023)

Release 1.1 introduced the narrow-range base layer as an ECO on the final
database of 1.0.1. From the commit that folds the narrow-range change into the
sources on, ``rtl/`` implements the rules given above. The sample widths, the
register map, the latency of 18 cycles and the throughput do not differ
between releases.

.. include:: physical.rst
