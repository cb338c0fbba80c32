====================
Jorhat-FRE interface
====================

``jorhat_fre`` receives a 12-bit HDR 4:2:0 stream on ``pix_clk`` and sends
the base layer and the enhancement layer on two output streams, beat for beat
and a fixed number of cycles later. Firmware programs it through a
request and acknowledge register port on ``reg_clk``. This manual describes
what is seen at the ports and registers, cycle by cycle, for integration,
firmware and verification. Formats and arithmetic are those of the Jorhat-FRE
specification, which stays the normative source. Section titles in italics
below refer to it.

Ports
=====

Widths are given for ``LANES`` = 2, the configuration that is built and
signed off. The ports, registers and timing are the same in releases 1.0,
1.0.1 and 1.1, and ``rtl/`` keeps them. The base-layer samples on
``m_bl_tdata`` are narrow range, luma 64 to 940 and chroma 64 to 960, as of
release 1.1 and in ``rtl/`` since the commit that folds the narrow-range change
into the sources. In releases 1.0 and 1.0.1 they are full range, 0 to 1023.
The enhancement layer is computed from the base layer as it is sent.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``pix_clk``
     - in
     - 1
     -
     - south, middle
     - pixel clock, 0.941 ns
   * - ``pix_rst_n``
     - in
     - 1
     -
     - south, middle
     - pixel-domain reset, active low; synchronized in both domains
   * - ``reg_clk``
     - in
     - 1
     -
     - north
     - register clock, 4.0 ns
   * - ``reg_rst_n``
     - in
     - 1
     -
     - north
     - register-domain reset, active low
   * - ``s_hdr_tvalid``
     - in
     - 1
     - ``pix_clk``
     - west
     - input beat valid
   * - ``s_hdr_tuser``
     - in
     - 1
     - ``pix_clk``
     - west
     - start of frame
   * - ``s_hdr_tlast``
     - in
     - 1
     - ``pix_clk``
     - west
     - end of line
   * - ``s_hdr_tdata``
     - in
     - 48
     - ``pix_clk``
     - west
     - HDR samples
   * - ``m_bl_tvalid``, ``m_bl_tuser``, ``m_bl_tlast``
     - out
     - 1 each
     - ``pix_clk``
     - east
     - base-layer beat valid, start of frame, end of line
   * - ``m_bl_tdata``
     - out
     - 40
     - ``pix_clk``
     - east
     - base-layer samples
   * - ``m_el_tvalid``, ``m_el_tuser``, ``m_el_tlast``
     - out
     - 1 each
     - ``pix_clk``
     - east
     - enhancement-layer beat valid, start of frame, end of line
   * - ``m_el_tdata``
     - out
     - 32
     - ``pix_clk``
     - east
     - enhancement-layer samples
   * - ``reg_req``, ``reg_we``
     - in
     - 1 each
     - ``reg_clk``
     - north
     - access request, write enable
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - north
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - north
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - north
     - acknowledge, one cycle
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - north
     - read data, valid with ``reg_ack``
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     -
     - south
     - scan chain inputs and outputs

The two clocks are asynchronous to each other. Each reset is asynchronous at
the pin and is synchronized inside its domain by two flops, and each flop
behind it has a synchronous reset. A reset therefore acts only while its
clock runs, and it must be held low for at least three cycles of that clock.

Sample fields
-------------

.. list-table::
   :header-rows: 1

   * - Field
     - ``s_hdr_tdata``
     - ``m_bl_tdata``
     - ``m_el_tdata``
   * - ``Y0`` (left pixel)
     - 11:0
     - 9:0
     - 7:0
   * - ``Y1`` (right pixel)
     - 23:12
     - 19:10
     - 15:8
   * - ``Cb``
     - 35:24
     - 29:20
     - 23:16
   * - ``Cr``
     - 47:36
     - 39:30
     - 31:24

At ``LANES`` = 1 the single luma sample takes the low field and the chroma
fields move down by one luma width (``s_hdr_tdata`` is 36 bits, ``m_bl_tdata``
30 and ``m_el_tdata`` 24). Sample formats are given in *Sample formats*.

Port timing
-----------

Port delays count from the mean clock arrival at the block's registers, since
the upstream scaler and the encoders balance their trees to the same insertion
delay. The ``pix_clk`` tree has at most 350 ps of insertion delay and at most
80 ps of skew. Inputs are modeled as driven by a ``BUFx4_ASAP7_75t_R`` and
outputs as loaded with 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Delay outside the block (min, max)
   * - ``s_hdr_*``
     - func
     - input 0, 380 ps
   * - ``m_bl_*``, ``m_el_*``
     - func
     - output 0, 470 ps
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - func
     - input 0, 1.8 ns
   * - ``reg_ack``, ``reg_rdata``
     - func
     - output 0, 2.0 ns
   * - ``scan_in``, ``scan_out``
     - shift
     - 0, 2.5 ns against the chain's clock

``scan_en`` is held constant in each mode and is not timed. It must settle
before the clocks start in the new mode.

Video streams
=============

Cycle ``c`` of ``pix_clk`` is the period that ends with the rising edge at
which the inputs presented in it are sampled.

Input beats
-----------

A beat is a cycle with ``s_hdr_tvalid`` high. It is accepted when the pixel
domain has finished its start-up sequence and either a frame is in progress or
the beat has ``s_hdr_tuser`` high. Any other beat is ignored and produces no
output. When ``s_hdr_tvalid`` is low the other input fields are ignored. There
is no ``tready``, and beats and lines may follow each other with any gaps,
none included.

A frame begins with an accepted beat that has ``s_hdr_tuser`` high, and it ends
with the ``s_hdr_tlast`` of line ``FRAME_HEIGHT - 1`` (a ``FRAME_HEIGHT`` of 0
means 8,192 lines). Line 0 is the first line and is even. A line has from 1 to
3,840 beats. On odd lines each beat carries one Cb and Cr pair for its two
pixels, and on even lines the chroma fields of ``s_hdr_tdata`` are ignored.
Beats that follow the end of a frame are ignored until the next start of frame.
``FRAME_HEIGHT`` must match the source, because a frame with fewer lines stays
in progress until the next start of frame truncates it.

At ``LANES`` = 1 a beat carries one pixel, and on odd lines the chroma pair
comes on the even-numbered beats of the line (0, 2, 4 and so on) and is
ignored on the others. This configuration is synthesized to record its size
and is not verified.

Output beats
------------

Each accepted beat presented in cycle ``c`` is presented on both ``m_bl_*``
and ``m_el_*`` in cycle ``c + 18``, whatever the line length, gaps, frame
position or register contents. The latency is also readable in ``INFO``. The
two outputs carry the same beats in the same cycles, and their ``tuser`` and
``tlast`` are those of the input beat. The block adds no ``tlast`` to a line
cut short by an early start of frame.

On even lines the chroma fields of both outputs are 0. In a cycle with
``tvalid`` low, all other signals of that stream are 0. The outputs have no
``tready``, so the receivers must take each beat.

The luma, chroma, predictor, quantizer and 2x2 average rules that give the
output values are in *Luma reshaping*, *Chroma scaling*, *Luma predictor*,
*Chroma predictor*, *Residual quantizer* and *2x2 luma average*.

Vertical blanking and tables
----------------------------

The forward table for a frame comes from the histogram of an earlier frame, as
described in *Forward table build*, *Histogram frames* and *Table halves*. Seen
from the ports, a counted frame whose last beat is presented in cycle ``c`` has
its table in use from the first start of frame presented in cycle ``c + 1280``
or later. That start of frame swaps the table halves, and all beats of the
frame it starts, the swapping beat included, use the new table. A start of
frame presented earlier keeps the old table, sets ``SWAP_SKIPPED`` and starts a
frame that is not counted (``FRAME_DROPPED``). The new table is then taken by
the next start of frame. A vertical blanking of at least 1,280 cycles therefore
gives a table built from the previous frame. The first frame after the start-up
sequence uses the linear table.

Register port
=============

Protocol
--------

Cycles below are ``reg_clk`` cycles, and cycle ``n`` is the first cycle in
which ``reg_req`` is sampled high after the port has sampled it low.

.. list-table::
   :header-rows: 1

   * - Cycle
     - ``reg_req`` (firmware)
     - ``reg_ack``
     - ``reg_rdata``
   * - ``n``
     - 1, with ``reg_we``, ``reg_addr``, ``reg_wdata``
     - 0
     - 0
   * - ``n + 1``
     - 1, held
     - 0
     - 0
   * - ``n + 2``
     - 1, held
     - 1
     - read data, or 0 for a write
   * - ``n + 3``
     - 0
     - 0
     - 0
   * - ``n + 4``
     - 1 for the next access
     - 0
     - 0

Firmware holds ``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable
until it has seen ``reg_ack``. ``reg_ack`` is high for one cycle, and
``reg_rdata`` is 0 in all other cycles. A write has taken effect at the
end of its acknowledge cycle, so the next access sees it. After an
acknowledge the port takes a new request only once it has sampled ``reg_req``
low, so firmware drops ``reg_req`` for at least one cycle and the port serves
at most one access in four cycles. Dropping ``reg_req`` before the
acknowledge is outside the protocol, except while ``reg_rst_n`` is low:
firmware may then drop ``reg_req``, the access is lost, and a write may or may
not have taken effect.

All addresses are acknowledged with the same timing, whatever the pixel domain
is doing, and no access is acknowledged while the register domain is in
reset.

Register map
============

Addresses are word addresses. Unused bits read 0 and signed fields read back
in their field width without sign extension. Unmapped addresses (0x03, 0x0F and
0x3B to 0xFF) read 0 and ignore writes. Registers from 0x04 upwards are
staging registers. A read returns the staging value as written, and the
datapath uses the shadow copy that the last commit made of it. The last column
gives the shadow value after a pixel reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Shadow after reset
   * - 0x00
     - ``CTRL``
     - write
     - 0 ``COMMIT`` (write 1 to commit, reads 0)
     -
   * - 0x01
     - ``STATUS``
     - read, bit 2 write 1 to clear
     - 0 ``BUSY``, 1 ``PIX_DEFAULTS``, 2 ``DISCARDED``, 3 ``SWAP_SKIPPED``,
       4 ``FRAME_DROPPED``
     -
   * - 0x02
     - ``INFO``
     - read
     - 7:0 latency, 11:8 ``LANES`` (reads 0x212 at ``LANES`` = 2)
     -
   * - 0x04
     - ``FRAME_HEIGHT``
     - read, write
     - 12:0 lines per frame
     - 4320
   * - 0x05
     - ``BLEND_WEIGHT``
     - read, write
     - 8:0 weight ``w``
     - 0
   * - 0x06
     - ``CB_SCALE``
     - read, write
     - 15:0 gain, 25:16 offset (signed)
     - gain 4096, offset 0
   * - 0x07
     - ``CR_SCALE``
     - read, write
     - 15:0 gain, 25:16 offset (signed)
     - gain 4096, offset 0
   * - 0x07 + k, k = 1 to 7
     - ``PIVOTk``
     - read, write
     - 9:0 pivot
     - 128 k
   * - 0x10 + i, i = 0 to 7
     - ``LUMA_A0_i``
     - read, write
     - 23:0 ``a0`` (signed)
     - 0
   * - 0x18 + i
     - ``LUMA_A1_i``
     - read, write
     - 15:0 ``a1`` (signed)
     - 16384
   * - 0x20 + i
     - ``LUMA_A2_i``
     - read, write
     - 15:0 ``a2`` (signed)
     - 0
   * - 0x28
     - ``CB_C0``
     - read, write
     - 23:0 ``c0`` (signed)
     - 0
   * - 0x28 + k, k = 1 to 7
     - ``CB_Ck``
     - read, write
     - 15:0 ``ck`` (signed)
     - 16384 for ``CB_C2``, else 0
   * - 0x30
     - ``CR_C0``
     - read, write
     - 23:0 ``c0`` (signed)
     - 0
   * - 0x30 + k, k = 1 to 7
     - ``CR_Ck``
     - read, write
     - 15:0 ``ck`` (signed)
     - 16384 for ``CR_C3``, else 0
   * - 0x38, 0x39, 0x3A
     - ``RESQ_Y``, ``RESQ_CB``, ``RESQ_CR``
     - read, write
     - 11:0 deadzone, 23:12 slope, 31:24 offset
     - deadzone 0, slope 256, offset 128

The staging registers have no reset. They are undefined from power-up until
written, and a read of one that was not yet written returns an undefined value.
A ``BLEND_WEIGHT`` above 256 reads back as written and acts as 256. Writes to
``INFO``, to bits of ``STATUS`` other than ``DISCARDED``, and of 0 to
``CTRL`` have no effect, and none of them sets ``DISCARDED``.

Status bits
-----------

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set by
     - Cleared by
   * - 0
     - ``BUSY``
     - an accepted ``COMMIT``
     - the end of the commit handshake, a register reset
   * - 1
     - ``PIX_DEFAULTS``
     - a pixel reset
     - a shadow copy
   * - 2
     - ``DISCARDED``
     - a staging write or ``COMMIT`` while ``BUSY`` is set
     - writing 1, a register reset
   * - 3
     - ``SWAP_SKIPPED``
     - a start of frame less than 1,280 cycles after the last beat of a
       frame that builds a table
     - a shadow copy, a pixel reset
   * - 4
     - ``FRAME_DROPPED``
     - a start of frame that starts a frame that is not counted
     - a shadow copy, a pixel reset

Bits 1, 3 and 4 belong to the pixel domain and are read through two-flop
synchronizers, one per bit. A change of one of them shows in
``STATUS`` within three ``reg_clk`` cycles, which is less than one access, so
the read that follows the one that saw ``BUSY`` clear shows all changes made
before the handshake ended. These bits are undefined until the pixel domain
has been reset with its clock running. When a start of frame that sets bit 3
or 4 is accepted in the cycle of a copy, the bit is set.

Commits
=======

Firmware changes the coefficients by filling the staging registers and then
committing them, which copies all staging registers into the shadow registers
in one ``pix_clk`` cycle. The steps are:

1. Read ``STATUS`` and wait for ``BUSY`` to be 0.
2. Write the staging registers that change. Before the first commit after
   power-up all staging registers must be written, because a commit copies
   them all.
3. Write 1 to ``CTRL``. The access is acknowledged at once and sets ``BUSY``.
4. Poll ``STATUS`` until ``BUSY`` is 0. The copy has then been made and the
   handshake has ended.
5. Read ``STATUS`` once more. If ``PIX_DEFAULTS`` reads 1, the pixel domain
   has been reset, and firmware writes 1 to ``CTRL`` again. If ``DISCARDED``
   reads 1, a write was made while ``BUSY`` was set and was lost. Firmware
   clears the bit, repeats the lost writes and commits again.

The copy is made in the first ``pix_clk`` cycle in which the synchronized
request is high, the start-up sequence is done, the last accepted beat was
presented 19 or more cycles earlier, and either no frame is in progress or a
start of frame is accepted. The new set is used from the next start of frame
on, and a start of frame accepted in the cycle of the copy uses it. With no
video the copy is made within 4 ``pix_clk`` cycles after the ``COMMIT``
acknowledge cycle. A commit made during active video lands 19 cycles after the
frame's last beat, or at a start of frame that comes 19 or more cycles after
the last accepted beat, whatever the frame height. ``BUSY`` stays set after the
copy for the return half of the four-phase handshake, and clears within 8
``reg_clk`` cycles and 4 ``pix_clk`` cycles after the copy.

The register side raises its request only after it has seen the synchronized
acknowledge low. ``BUSY`` therefore stays set while the pixel clock is stopped
or the pixel domain is in reset, and the commit lands once the start-up
sequence is done.

Start-up
========

After power-up both clocks must run and both resets must be held low for at
least three cycles of the domain's clock. Once ``reg_rst_n`` rises the register
port serves a request within the bound given in the register reset table below.
Once ``pix_rst_n`` rises the pixel domain clears both histograms and writes the
linear table into all four table halves. Beats are ignored during this
sequence, which ends within 300 ``pix_clk`` cycles of the rising edge of
``pix_rst_n``, so the first start of frame must come at or after that point to
be sure of being accepted. The outputs stay at 0 until the first accepted beat
reaches them.

``STATUS`` then reads 0x02 (``PIX_DEFAULTS`` set) and the shadow registers hold
the values in the register map. Firmware writes all staging registers and
commits as described above before the video starts. The first frame is counted
and uses the linear table, and the table built from it is used from the next
frame that starts 1,280 or more cycles after its last beat.

Resets
======

Each domain can be reset alone, and no port accepts a transfer while the
logic behind it is in reset. Beats are ignored from the moment the pixel reset
takes effect until the start-up sequence is done, and requests are not
acknowledged from the moment the register reset takes effect until its
synchronized release.

Pixel reset
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - While ``pix_rst_n`` is low
     - After ``pix_rst_n`` rises
   * - ``s_hdr_*``
     - ignored
     - ignored for up to 300 cycles, then a start of frame is accepted
   * - ``m_bl_*``, ``m_el_*``
     - 0 within three cycles of ``pix_rst_n`` falling
     - 0 until 18 cycles after the first accepted beat
   * - ``reg_*``
     - served as usual, ``PIX_DEFAULTS`` reads 1, ``SWAP_SKIPPED`` and
       ``FRAME_DROPPED`` read 0, a commit stays pending
     - served as usual, a pending commit lands once the start-up sequence
       is done

Beats in the pipeline when the reset takes effect are lost. In each of the
first three cycles after ``pix_rst_n`` falls, each stream presents either the
beat that was due or all zeros. The histograms, the tables, a build in
progress, a table waiting to swap, the shadow registers and the pixel side of
the commit handshake all return to their reset values.

Register reset
--------------

.. list-table::
   :header-rows: 1

   * - Ports
     - While ``reg_rst_n`` is low
     - After ``reg_rst_n`` rises
   * - ``reg_req`` and request fields
     - not taken; firmware may drop ``reg_req``, and the access is then lost
     - a request held through the reset is served, and so is one first
       sampled in the cycle that first samples ``reg_rst_n`` high or in the
       next
   * - ``reg_ack``, ``reg_rdata``
     - 0
     - ``reg_ack`` at most five cycles after the synchronized release, so
       within eight cycles of ``reg_rst_n`` rising
   * - ``s_hdr_*``, ``m_bl_*``, ``m_el_*``
     - unaffected, the video runs on its shadow registers
     - unaffected

The reset clears ``BUSY``, ``DISCARDED`` and the commit request. The staging
registers keep their contents, so a commit withdrawn by the reset is copied
whole or not at all. Firmware cannot tell which, and writes 1 to ``CTRL``
again after a register reset that may have met a pending commit.

Scan
====

In the functional mode ``scan_en`` must be 0, ``scan_in`` is ignored and
``scan_out`` carries no meaning. In the shift mode ``scan_en`` is 1 and both
clocks run at 10 ns. Chains 0 to 6 are on ``pix_clk`` and chain 7 is on
``reg_clk``.

Concurrent requests
===================

The table lists the places where requests can meet on one address or
resource, and the outcome. Rows marked internal have no effect at the ports
beyond the exact results given by the specification.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Staging write while ``BUSY`` is set
     - Acknowledged, discarded and recorded in ``DISCARDED``. The staging
       register keeps its value, and the commit in flight copies the set
       written before ``COMMIT``.
   * - ``COMMIT`` while ``BUSY`` is set
     - Acknowledged, discarded and recorded in ``DISCARDED``. The pending
       commit goes on and its handshake ends once.
   * - Commit during a table build
     - With the last beat of the frame in cycle ``c``, the build uses the
       shadow weight as it stands in cycle ``c + 21``. A commit pending when
       the frame ends lands in cycle ``c + 19``, so the build uses its weight,
       and so does a copy in cycle ``c + 20``. A copy in cycle ``c + 21`` or
       later applies to the next build.
   * - Start of frame during a build or a clearing pass
     - Accepted. Its frame is not counted and sets ``FRAME_DROPPED``. The
       build or clearing pass finishes. A start of frame during a build also
       sets ``SWAP_SKIPPED``, and the table waits for the next start of
       frame.
   * - Start of frame around a swap
     - With the last beat of the building frame in cycle ``c``, a start of
       frame presented in cycle ``c + 1280`` swaps the halves and one
       presented in cycle ``c + 1279`` sets ``SWAP_SKIPPED`` instead. The
       beat that swaps uses the new table. A build gives one swap, and a
       start of frame with no table waiting changes nothing.
   * - Early start of frame
     - Starts a new frame and truncates the current one, whose accepted beats
       leave normally. If the truncated frame was being counted, its counts are
       discarded by a clearing pass of 128 cycles, nothing is built from it,
       and the new frame is not counted (``FRAME_DROPPED``). A start of frame
       presented 130 or more cycles after the early start finds the
       histograms clear, and one at 129 is not counted. A pending commit is
       copied in the cycle of the early start if the last accepted beat was
       presented 19 or more cycles before it, and the new frame uses the new
       set; otherwise it waits, as during any frame.
   * - Start of frame in the cycle of a shadow copy
     - The copy is made and the new frame uses the new set.
   * - ``STATUS`` read while the pixel domain is in reset
     - Acknowledged on time. ``PIX_DEFAULTS`` reads 1 and ``SWAP_SKIPPED`` and
       ``FRAME_DROPPED`` read 0 once the change has crossed, and ``BUSY`` keeps
       the register side's value.
   * - Pixel-domain event while the register domain is in reset
     - No read is acknowledged. The pixel domain records its status bits as
       usual, and the first read after the reset shows them.
   * - Register reset during a pending commit
     - Copied whole or not at all, as described under the register reset.
   * - Pixel reset right after a copy
     - The shadow registers return to their reset values and ``PIX_DEFAULTS``
       is set. After a pixel reset that takes effect before ``BUSY`` clears,
       either the copy is repeated after the start-up sequence and
       ``PIX_DEFAULTS`` clears, or the handshake ends with ``PIX_DEFAULTS``
       set, ``BUSY`` clearing when the reset drops the acknowledge, and
       firmware commits again.
   * - Access in progress when the register reset takes effect
     - Not acknowledged. A write may or may not have taken effect, and the
       request held through the reset is served once after the release.
   * - Commit while the pixel domain is in reset or its clock is stopped
     - ``BUSY`` stays set and the copy is made once the start-up sequence is
       done.
   * - Start of frame during the start-up sequence
     - Ignored, together with the beats that follow it, until a start of frame
       after the sequence.
   * - Line-buffer word read and written near the same cycle (internal)
     - A write has priority. Reads are issued early enough to lose two slots,
       which covers a completed word followed at once by the flush of the
       leftover sums at the end of an even line. A word that has not reached
       the macro is taken from the packing registers. The 2x2 average is exact
       for every line length and every gap between lines, zero included.
   * - Equal bins back to back in a histogram (internal)
     - Counted exactly through the equal-bin forwarding compare, which covers
       the writes in flight. Alternating bins of one word are counted the
       same way.
