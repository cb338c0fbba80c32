Physical design
===============

``jorhat_fre`` is laid out as one flat block on ASAP7. The floorplan follows
the data, which enters on the west edge and leaves on the east edge. The
histogram regfiles and the table macros sit in the west third beside the input
stage, the reshapers and the CDF builder. The line-buffer macros sit at the
middle beside the 2x2 averager, and the predictors, quantizers and output
stage fill the east half, which holds no macro. Every size below is set in
``flow/config.mk``, and the scripts in ``flow/`` find macros and ports by
query and place them from these sizes.

Outline
-------

The core is a 3:2 rectangle sized for 54% utilization, counted as standard
cells, taps and macros over the core area on the routed database, without fill
or decap. ``flow/floorplan.tcl`` sizes it from the synthesized netlist: the
cell area grown by ``FP_GROWTH``, the macros and an estimate of the taps, at
``FP_UTILIZATION`` and ``FP_ASPECT``. The growth is that of release 1.2 from
the synthesized cells to the routed ones, which takes in scan, the clock tree,
repair and hold buffers.

.. list-table::
   :header-rows: 1

   * - Step
     - Value
   * - Synthesized cells (release 1.2, small-cell mapping)
     - 6,372.9 um²
   * - Routed cells, rel-20 (rel-18: 7,339.1 um²)
     - 7,339.2 um², a growth of 1.152
   * - Macros, nine
     - 5,477.5 um²
   * - Taps, estimated from the rows
     - about 130 um²
   * - Core area at 54%
     - 23,979 um²
   * - Core height at 3:2, the square root of 23,979 / 1.5
     - 126.44 um
   * - Core height rounded up to a step of 2.16 um
     - 127.44 um
   * - Core width, 1.5 times the height
     - 191.16 um (24,361 um²)
   * - Die, with a margin of 2.16 um on each side
     - 195.48 x 131.76 um (25,756 um²)

The height steps by 2.16 um, the least common multiple of the 0.27 um row
height and the 0.048 um M4 pitch, so that a macro flush with the north or south
core edge keeps its M4 pins on tracks. The width steps by two sites (0.108 um),
which keeps the middle of the core on the site grid. The margin is the smallest
that keeps the core origin on both grids, and it holds the edge pins outside
the rows. The rounding leaves 1.6% of the core area before the next height
step, so a netlist that grows by more than that moves the outline. The die
area is a limit of the specification (at most 25,800 um²).

The layout check holds the routed database between 52.5% and 54.0%
(``UTILIZATION_MIN``, ``FP_UTILIZATION``), and the placed database between
51.0% and 52.5%. The placed range is the routed one scaled by rel-20's growth
from placement to routing, from 12,593.9 to 12,948.9 um² of cells, taps and
macros. The check takes a database without signal wires as placed, so it is
run on the placed and the final database only.

Release 1.2 was laid out in the outline of release 1.0, 200.88 x 133.92 um of
core in a 205.20 x 138.24 um die, which was sized for 1.0's larger cells and
held 1.2 at 48.1% routed.

Macros
------

Each macro is flush with the north or south core edge and is fixed before
placement. The kit puts every pin of both macros on the west edge in R0, so MY
turns the pins east. Corners are in die coordinates.

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Lower left, lane 0 and lane 1 (um)
     - Orientation
     - Pins face
   * - ``g_lane[0|1].u_hist/u_ram``
     - ``fakeregfile_128x64``
     - (2.16, 2.16), (2.16, 96.00)
     - MY
     - east
   * - ``g_lane[0|1].u_reshape/u_half0``
     - ``fakeram_256x64``
     - (22.63, 2.16), (22.63, 87.60)
     - MY
     - east
   * - ``g_lane[0|1].u_reshape/u_half1``
     - ``fakeram_256x64``
     - (51.46, 2.16), (51.46, 87.60)
     - R0
     - west
   * - ``u_linebuf/u_bank0``, ``u_bank1``
     - ``fakeram_256x64``
     - (75.01, 2.16), (75.01, 87.60)
     - MY
     - east
   * - ``u_linebuf/u_bank2``
     - ``fakeram_256x64``
     - (103.79, 2.16)
     - R0
     - west

Lane 0 takes the south edge and lane 1 the north edge, so the two lanes' paths
do not cross. The histogram regfiles sit in the west corners with the HDR input
pins between them, and their pins face the histogram logic and the CDF builder.
The two halves of a table face each other across one channel, in which the
reshaper reads the active half and the CDF builder writes the idle one. Bank 0
and bank 2 of the line buffer face each other across one channel at the
middle of the south edge, where ``pix_clk`` enters, and bank 1 sits over bank 0
on the north edge with its pins turned to the predictors. The banks are placed
beside the 2x2 averager so that an odd line's read reaches the predictors
within a cycle. The even line's writes are carried to them by pipeline
registers.

Each macro keeps a pin channel of 12 um (``FP_CHANNEL``, 12.10 um on the site
grid) on its pin side. A channel between two facing ``fakeram_256x64`` carries
278 signal pins, which turn onto the vertical layers and leave by the open end
of the channel. At 12 um it holds 333 M3 and 250 M5 tracks, 437 after the 25%
that global routing holds back, so each pin has more than 1.5 tracks. A soft
placement blockage covers the half of each channel next to the macro, to keep
global placement out of the pin escape. Repair and tree buffers can still be
legalized there. The other sides keep a halo of 2 um (``FP_HALO``), where taps,
end caps and the M1 and M2 rails stop. The floorplan stops with an error if the
middle column comes closer to the table column than two halos.

Pins
----

Signal pins lie on the die edge, on M4 on the west and east edges and on M5 on
the north and south edges. Each group is spread evenly over its span in bit
order, from south to north or from west to east, and each pin drives or is
driven by a buffer placed next to it.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Layer
     - Span (um)
   * - HDR input
     - ``s_hdr_tvalid``, ``s_hdr_tuser``, ``s_hdr_tlast``, ``s_hdr_tdata[47:0]``
     - west
     - M4
     - y 37.76 to 94.00, between the regfiles' halos
   * - Base and enhancement layers
     - ``m_bl_*``, then ``m_el_*``
     - east
     - M4
     - y 4.16 to 127.60
   * - Register port
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr``,
       ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - north
     - M5
     - x 103.79 to 191.32, east of the line-buffer channel
   * - Pixel clock and reset
     - ``pix_clk``, ``pix_rst_n``
     - south
     - M5
     - within 1 um of x 97.74, the middle of the die
   * - Scan
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - M5
     - x 132.60 to 191.32, east of bank 2's channel

Neighbouring pins on one edge must stand at least two tracks of their layer
apart (0.096 um on M4 and M5), which the layout check holds. On this outline
the closest pins stand 1.06 um apart on the west edge, 1.54 um on the east,
1.10 um on the north and 1.01 um on the south, where ``pix_clk`` and
``pix_rst_n`` sit side by side. Between the north and south macro rows of a
column the core keeps 43.4 um for the logic of the lanes and the line-buffer
channel's mouth.

Power grid
----------

The grid runs from the M1 and M2 rails to M9, and M8 and M9 carry power only.
M7 is the layer that joins M6 to M8, since both run horizontally. The straps
from M5 upwards run over the macros, and the macro grid joins the macros' M4
supply pins to the M5 straps above them. The rails stop at the macro halos.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
   * - M1, M2
     - horizontal
     - 0.018
     - rails on every row
   * - M5
     - vertical
     - 0.12
     - 5.4
   * - M6
     - horizontal
     - 0.288
     - 5.4
   * - M7
     - vertical
     - 0.544
     - 10.8, with the rails alternating every 5.4
   * - M8
     - horizontal
     - 1.8
     - 5
   * - M9
     - vertical
     - 1.8
     - 5, VSS 2.5 um after VDD

The grid is fed from the SoC's bumps, with a bump of each rail every 50 um in x
and y (``BUMP_PITCH``) and a pad 16 um wide (``BUMP_PAD``). The VSS bumps are
offset from the VDD bumps by half a pitch in both directions, and the bump
array is centred on the core. The VDD straps of M9 are centred at the core's
centre line, rounded to the 0.08 um M9 track grid, and at every 5 um from it,
and the bump columns stand 1.25 um (a quarter of the pair pitch) east of a VDD
strap. A pad of either rail then covers three straps of its own rail and two
or three of the other. The drop analysis feeds each bump only on its own
rail, as points every 1.6 um along the centre of each of its three straps,
over the 16 um of the pad. ``flow/pdn.tcl`` takes the points from the drawn
straps and writes them for the sign-off (``signoff/jorhat_fre.sources.toml``).
On this outline the VDD bumps lie at x 49.01, 99.01 and 149.01 um and
y 15.88, 65.88 and 115.88 um, and the VSS bumps at x 24.01, 74.01, 124.01 and
174.01 um and y 40.88 and 90.88 um. Nine VDD bumps and eight VSS bumps lie
wholly inside the core, as in the outline of release 1.2, and the nearest VDD
bump stands 38.5 um east of the east edge of each corner regfile.

The M8 and M9 pairs repeat every 5 um with 1.8 um straps, close to the widest
the layers allow (2 um). With pairs every 10 um and 1.6 um straps, the drop
fed at the bumps reached 4.7% in the west corners, where the nearest bump of
a rail can be 45 um away. The current from the west macros spreads on M8 and
M9, so the two top layers are the ones made denser. The pad must connect only
to the straps of its own rail.

The static drop must stay within 3% of the supply on each rail. The activity
comes from a window inside an odd line of the bench run ``workload``, where
both chroma predictors run, because an 8K odd line lasts far longer than
on-die decoupling can average. Each single-port macro is taken to draw 1.8 mW
and each two-port macro 2.5 mW. The west corners hold a regfile and a table
pair each, 6.1 mW of macros. The grid is the same there as over the rest of
the core, and its density is set by those corners.

Clock tree
----------

``pix_clk`` clocks the datapath, the nine macros and the nineteen clock gates.
It enters at the middle of the south edge, 66 um from the die centre, where a
west-edge entry would be 98 um away. The tree is built by the tree builder
from the pin rather than as a hand-built trunk, which leaves the gated
branches unbalanced. ``reg_clk`` enters on the north edge at the west end of
the register port pins and has a small separate tree over the register port,
the staging registers and their synchronizers. The tree uses SLVT buffers (``BUFx4``, ``BUFx8``,
``BUFx12f`` and ``BUFx16f``, with a ``BUFx16f`` at the root). Leaf clusters
hold at most 16 sinks within 40 um, smaller than the builder's choice,
which left three register clock pins at 60.4 ps of slew against 60 ps at TT in
run route-2. Clock nets are routed on M4 to M7, and before routing their wires
are estimated with the RC of M5.

The nineteen clock gates are ``ICGx1`` cells instantiated by the RTL
(``fre_icg``). Eight gate registers: the shadow-register load, the CDF
builder, the line-buffer packing and read, and in each chroma predictor the
pipeline and the term registers held for a pair's two cycles. The chroma
predictors idle on even lines. Eleven gate the macros' clock pins, one for
each pin, with the macro's own enable (``ce`` of each ``fakeram_256x64``,
``ren`` for the read clock and ``wen`` for the write clock of each regfile):
a macro does nothing at an edge where its enable is low, and its view
charges the clock pin at every edge.
The builder makes a subtree below each gate, with the gate's clock pin as a
sink of the tree above. The ``ICG`` cells are dont-use in the flow, so repair
neither resizes the gates nor adds others. Each gate's
``SE`` pin is on ``scan_en``, so every gated branch clocks during shift.

The builder would put the macros on a separate tree, clocked well before
the registers. The clock pins of their eleven gates are therefore taken off
before the tree is built. Each gate is then hung on the register tree where
a buffer of the nearest leaf's cell would stand: driven from the net of the
nearest leaf buffer that clocks flops, placed at the macro's clock pin and
swapped to ``ICGx4`` in SLVT, so that the macro sees about the latency of the
registers around it. A macro clock pin without a gate would be hung through
such a buffer.
Leaves that feed a clock gate's clock pin do not count, since they sit a gate
and a subtree earlier than the registers. The tree is written to
the database and repaired and timed in a fresh session, because OpenSTA
crashes when the constraints are read again in the session that edited the
tree.

Insertion delay must stay at or below 350 ps and skew within 80 ps at each
corner, counted over every register and macro clock pin from the clock port.
The port delays count from the mean clock arrival at the registers, and the
skew limit does not bound how far a port register lies from that mean, so the
registers on port paths must also lie within 47 ps (5% of the period) of it.

Scan
----

Each flop is swapped for its ``SDFH`` scan twin of the same drive and
threshold voltage before placement. There are eight chains, so that no chain
crosses a clock domain. The chains are stitched twice.

After global placement, chains 0 to 6 take the ``pix_clk`` flops, split into
seven bands of equal count from west to east, and chain 7 takes the
``reg_clk`` flops. Each band is walked in columns 5 um wide, up and down in
turn, starting from the south edge where the scan ports are. This order gives
placement the load of a chain.

Once the clock tree is built, the chains are stitched again along the tree
(``flow/scan.tcl``, ``scan_order_by_tree``), so that neighbours in a chain
share a leaf: a scan hop between two leaves carries the skew between them,
and hold repair put a buffer on most such hops. Each clock's tree is walked
depth first from its port. At each net the walk takes the flops on the net as
one group and each subtree below a buffer or clock gate as another, and visits
them nearest first from where it stands; the flops of a group follow each
other nearest first. The ``pix_clk`` sequence is cut into chains 0 to 6 of
equal count, and the ``reg_clk`` sequence is chain 7. The scan ports stay
where they are; buffers that fed only the old hops are removed. The
stitching writes the order to ``scan_order.txt`` in the build folder, which
is the order that ``scripts/scan_shift.py`` holds each traced chain to, and
the scan order view of the hand-off (``flow/scan_order.py`` traces the final
netlist and fails on any difference).

Each flop passes its inverted output (``QN``) to the next scan input. No chain
may end on the first stage of a synchronizer, because that flop samples an
asynchronous input, and such a flop is moved one place up the chain. The scan
outputs are tied low in the RTL and the stitching takes them over. The chains
shift at 100 MHz in the mode ``shift`` (``constraints/shift.sdc``), with both
clocks at 10 ns, ``scan_en`` held at 1 and 2.5 ns of input and output delay at
the scan ports against the mean arrival of each chain's clock. In the mode
``func`` a pixel cycle bounds the scan ports.

A register clone is on no chain. It copies every input of its original,
scan input and enable included, so it captures the same data in ``func`` and
shifts the same bit as its original beside the chain in ``shift``.

Register cloning
----------------

No predictor register may drive more than 24 sinks, counted through buffers and
inverters. The predictor registers are those inside ``g_lane[*].u_chroma_pred``
and ``g_lane[*].u_luma_pred`` and those that drive the predictors' inputs
through buffers and inverters. The chroma bank select, the luma piece index
and the averaged samples each reach tens to hundreds of multiplier inputs
across the east half, which one register cannot drive within a cycle.

The stage runs after placement (``flow/clone.tcl``). For each register over
the limit it removes the buffer and inverter trees on the output, splits the
sinks by recursive bisection into clusters of at most 24, and places a clone
of the same cell at the centroid of each cluster but the one that holds the
original's scan successor, so that the chains do not change. It repeats until
no register is over the limit, because the clones' inputs load the registers
that drive them. Synchronizer stages are never cloned, because a copy of a
last stage could resolve a metastable first stage differently from the
original. Setup is repaired once more on the legal placement. Each clone is
recorded with its sinks and each original with its slack before and after, at
SS on placement-estimated wires with ideal clocks. The views hand over the
record of their own build (``jorhat_fre_clones.csv``), and ``make read-views``
checks it against their netlist; ``runs/clone_record.csv`` holds the record of
run rel-25, the release run of 1.4.

Timing budgets
--------------

A stage has 941 ps. Taking away 28 ps of setup uncertainty, about 65 ps of
clock-to-output and 25 ps of setup of the scan flop at SS, and 5% OCV on the
data path and on the clock paths that launch and capture do not share, leaves
about 750 ps of logic. Synthesis maps the logic for 600 ps (``ABC_DELAY``),
which keeps 150 ps for wires and the buffers that repair adds; the kit's
small cells, which synthesis uses since release 1.2, lose more to wire load
than ABC's estimate (``doc/synthesis.rst``, *Small cells*).

.. list-table::
   :header-rows: 1

   * - Corner
     - Supply, temperature
     - Use
   * - SS
     - 0.63 V, 100 C
     - setup and hold in sign-off, repair in the flow, clock figures
   * - TT
     - 0.70 V, 25 C
     - hold in sign-off, power, clock figures
   * - FF
     - 0.77 V, 0 C
     - setup and hold in sign-off, repair in the flow, clock figures

Sign-off times both modes. The kit has one RC rule set, so the flow's
extraction is the same at every corner.

.. list-table::
   :header-rows: 1

   * - Margin
     - Value
     - Reason
   * - Clock uncertainty
     - 28 ps setup, 8 ps hold
     - the specification's figures, both clocks and both modes
   * - On-chip variation
     - 5%, early 0.95 and late 1.05 on cell and net delay
     - the specification's figure
   * - Derate of the macros
     - 10%, early 0.90 and late 1.10 on cell delay; their setup and hold
       requirements are those of the typical view, an estimate
     - the fakeram macros have a typical view only, so they carry twice the
       margin
   * - Setup margin of repair
     - 10 ps (``SETUP_MARGIN``)
     - for the wires that routing adds
   * - Hold margin of repair
     - 10 ps (``HOLD_MARGIN``)
     - the extracted wires cost port paths 13 ps at FF against the flow's
       estimate in run route-1
   * - Hold margin of the post-route repair
     - 8 ps (``ECO_HOLD_MARGIN``)
     - the routes of its new buffers took 1.5 ps back in rel-21, and the
       goal is +5 ps
   * - Slew and capacitance margin of repair
     - 20% (``SLEW_MARGIN``)
     - run route-1 left 53 pins of one 95-load net 22% over the slew limit
   * - Tracks held back in global routing
     - 25% (``GRT_ADJUSTMENT``)
     - room for the detailed router on M2 to M7

Budgets against measured figures
--------------------------------

The measured figures come from run rel-22 (``make -k signoff`` from a clean
clone of commit ``5ac5713``, records in ``runs/release_1_3.rst``). Timing
figures come from the sign-off's extraction, and the clock figures from
``scripts/check_clock.tcl`` on the sign-off's parasitics of each corner.
A figure marked as an estimate rests on the typical-only fakeram views,
through the macros' timing, their stated power or their clock pin load.

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Rel-22
     - Source
   * - Utilization, routed
     - 52.5% to 54%
     - 53.59%
     - layout check
   * - Die area
     - at most 25,800 um²
     - 25,756 um²
     - sign-off record
   * - Setup, worst slack, both modes
     - at least 0, goal +10 ps
     - +33.8 ps, estimate
     - sign-off
   * - Hold, worst slack at SS, TT and FF, both modes
     - at least 0, goal +5 ps
     - +5.3 ps at FF, estimate
     - sign-off
   * - ``pix_clk`` insertion at SS, TT, FF
     - at most 350 ps
     - 298.9, 232.7, 202.6 ps, estimate
     - clock check
   * - ``pix_clk`` skew at SS, TT, FF
     - within 80 ps
     - 71.1, 64.1, 64.5 ps, estimate
     - clock check
   * - ``reg_clk`` insertion and skew at SS
     - 350 ps, 80 ps
     - 148.6 ps and 14.4 ps, estimate
     - clock check
   * - Port registers from the mean arrival
     - within 47 ps
     - 38.1 ps at most
     - sign-off ``clocks``
   * - Static drop, worst rail
     - within 3% each
     - 2.32% on ``VDD`` and 2.21% on ``VSS``, fed at the bumps, estimate
     - sign-off ``ir``
   * - Power in the odd-line window at TT
     - goal at most 70 mW
     - 62.92 mW, estimate
     - sign-off ``power``
   * - Predictor register fanout
     - at most 24 sinks
     - 24 at most, 0 of 2,831 registers over
     - fanout check
   * - Scan chains
     - 8 chains, 7 on ``pix_clk`` and 1 on ``reg_clk``
     - 1,000 or 1,001 flops on each ``pix_clk`` chain, 1,013 on ``reg_clk``,
       shift simulation of all eight passes
     - ``scripts/scan_shift.py``
   * - SLVT share
     - at most 25% of cells
     - 1.15% (661 of 57,234)
     - layout check
   * - Hold buffers
     - goal at most 900
     - 878, 89.3 um2 (867 ``HB4xp67``, 11 ``BUFx2``)
     - layout check
   * - Routing layers
     - signals on M1 to M7, M8 and M9 power only
     - passes
     - sign-off ``routing``, layout check
