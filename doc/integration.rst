=================
Integration notes
=================

``jorhat_fre`` is delivered as one hard instance of 195.48 x 131.76 um on
ASAP7, with a core of 191.16 x 127.44 um set 2.16 um inside the die edge. It
holds nine fakeram macros and runs on two asynchronous clocks, ``pix_clk`` at
0.941 ns and ``reg_clk`` at 4.0 ns. The floorplan, pin plan, power grid and
clock tree are described and their sizes derived in the Jorhat-FRE
specification, section *Physical design*. The ports, the register map and the
start-up order are in the Jorhat-FRE interface manual.

The measured figures at the end come from run rel-22 (commit ``5ac5713``),
the sign-off of release 1.3. A figure marked as an estimate rests on the fakeram
views, which have a typical Liberty only, an abstract and no layout.

Release 1.1
===========

Release 1.1 narrows the base layer to luma 64 to 940 and chroma 64 to 960. It
was laid out as an ECO on the final database of release 1.0.1, so the outline,
pins, pin order, power grid, clock tree and the place of every 1.0.1 cell are
unchanged, and the integration below holds for it. Run eco-rtl-2
(``runs/eco_narrow_range.rst``) signed it off with setup +17.7 ps at SS and
hold +5.1 ps at FF. Its mean clock arrivals, to which the chip balances its
tree, are 234.8, 179.8 and 152.3 ps for ``pix_clk`` at SS, TT and FF, within
1.0 ps of route-6's, and its drop is 2.64% (an estimate), as before.
Release 1.1 is rebuilt from its commit, ``4c44dd8``, as given in the release
notes, section *Rebuilding released layouts*. ``make -k signoff`` there
writes its views into ``build/eco/jorhat_fre/views/`` with the same files and
names as 1.0.1's.

From release 1.2 on, the narrow-range design is laid out in full from
``rtl/``, and its views are written into ``build/jorhat_fre/views/``. Release
1.2 keeps the outline, pins, pin order and power grid of 1.0.1, and changes
for the chip in four ways. Its mean clock arrivals at the registers, from
the sign-off of run rel-20, are 222.4, 169.8 and 143.4 ps for ``pix_clk`` and
132.6, 100.6 and 84.0 ps for ``reg_clk`` at SS, TT and FF, about 12 ps earlier
on ``pix_clk`` than 1.1's, so a chip balanced to 1.1 balances again. Its scan
chains keep their ports and clocks, but their order follows the clock tree,
and the ``reg_clk`` chain holds 1,013 flops (three more: the register
domain's synchronizer of ``pix_rst_n`` and the register behind it): the
chip's test program takes the order from the view ``jorhat_fre_scan.txt`` of
the 1.2 views. ``pix_rst_n`` must be low whenever ``pix_clk`` starts (below).
Its power in the odd-line window is 62.71 mW at TT and its drop 2.46% on
``VDD`` (estimates). Release 1.2 is signed off (``doc/release.rst``), in the 205.20 x 138.24 um outline of 1.0.1.

Release 1.3 has the function, ports, pin order, clocks and scan chains of
1.2 in a smaller outline, 195.48 x 131.76 um, sized for 54% utilization.
The chip must place it again: the abstract, the pin centres and the bump
positions below are new, and the chip's grid must meet the new bumps. Its
mean clock arrivals at the registers, from the sign-off of run rel-22, are
227.3, 173.7 and 146.7 ps for ``pix_clk`` and 131.1, 99.4 and 82.9 ps for ``reg_clk`` at SS, TT and
FF. Its power in the odd-line window is 62.92 mW at TT and its drop 2.32% on ``VDD`` and 2.21% on ``VSS``
(estimates). The hand-off models are bounded over a range of port loads and
slews (below). Release 1.3 replaces 1.2 as the hand-off (``doc/release.rst``).

Views
=====

``make views`` writes the views from the final database into
``build/jorhat_fre/views/``. It copies the parasitics of the sign-off run on
the same build and stops if they are missing or older than the database. The
views are built from the repository and are not committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use
   * - Layout
     - ``jorhat_fre.gds``
     - chip layout. The nine macros are empty cells, because the kit has no
       layout for them.
   * - Abstract
     - ``jorhat_fre.lef``
     - placement and routing of the chip
   * - Timing models
     - ``jorhat_fre_ss.lib``, ``jorhat_fre_tt.lib``, ``jorhat_fre_ff.lib``
     - chip timing with the block as one cell, max library of each corner
   * - Early timing models
     - ``jorhat_fre_ss_early.lib``, ``jorhat_fre_tt_early.lib``, ``jorhat_fre_ff_early.lib``
     - min library of each corner, for hold at the chip
   * - Logic netlist
     - ``jorhat_fre.v``
     - gate simulation, equivalence and flat timing. Fill, decap and tap cells
       are left out.
   * - Power netlist
     - ``jorhat_fre_pg.v``
     - LVS, with every cell and its supply connections
   * - Parasitics
     - ``jorhat_fre_ss.spef``, ``jorhat_fre_tt.spef``, ``jorhat_fre_ff.spef``
     - flat timing with the logic netlist
   * - Constraints
     - ``jorhat_fre_func.sdc``, ``jorhat_fre_shift.sdc``
     - flat timing of each mode and the port budgets
   * - Scan order
     - ``jorhat_fre_scan.txt``
     - test patterns
   * - Clone record
     - ``jorhat_fre_clones.csv``
     - the registers that the cloning stage of the build split, each with its
       sinks before and after and its slack before and after (SS,
       placement-estimated wires, ideal clocks), and each clone with its
       original and its sinks; ``make read-views`` checks every name against
       the logic netlist

Each timing model is written with the cell libraries of its corner alone, from
the logic netlist and that corner's parasitics, and without the driving cell
of the constraints, so the chip's timing adds the driver of each input. The
kit has one RC rule set, so the three parasitics files come from one
extraction and only the cell libraries differ between corners.

Both models of a corner are written from the one model of
``write_timing_model``, whose arcs are nominal, and are then moved to the
block's flat timing with its OCV derates. Each clocked output arc becomes a
table over the slew at the clock port and the load on the output, and each
setup and hold check a table over the slews at the data port and at the
clock port. The points of the tables span the chip's side of the ports:

.. list-table::
   :header-rows: 1

   * - Axis
     - Points
     - Reason
   * - Load on each output
     - 1, 5 and 20 fF
     - one ``BUFx4_ASAP7_75t_R`` input (0.51 fF) on a short wire, the
       5 fF of the port budgets, and four times that for a long chip wire
   * - Slew at each input, clocks included
     - 0 and 50 ps
     - an ideal edge, and the 49 ps that ``BUFx4_ASAP7_75t_R``, the driver
       of the port budgets, gives at SS into the model pin and 5 fF of wire

The slews are measured from 10% to 90% of the supply, as in the kit's
libraries. The table adds the model pin's own capacitance (up to 0.19 fF)
to the chip's load. At every point the late model's clock-to-output entries
give each output bit's flat late arrival plus 0.001 ps, and the early
model's its flat early arrival less 0.001 ps, for each edge. Both models
carry the same input checks. Each setup and hold entry is the flat
requirement of that input bit and edge against the arrival of the clock at
the block's clock port, plus 0.001 ps. A top level reads the late model as
the max library and the early model as the min library of a corner, in
OpenSTA and OpenROAD as follows::

   read_liberty -max jorhat_fre_ss.lib
   read_liberty -min jorhat_fre_ss_early.lib

OpenSTA then takes the setup checks from the late model and the hold checks
from the early model. The models leave out the clock uncertainty of the
block's constraints, because the chip applies its own uncertainty to every
path through the block. The chip must propagate its clocks, because with
ideal clocks OpenSTA shifts every figure by the models' clock tree arcs,
which are nominal.

Between the points the timer interpolates linearly, and outside them it
extrapolates from the two nearest points. The flat arrival grows a little
less than linearly with the load and with the clock slew, so between the
points the late arcs can lie slightly before flat timing. At SS this was up
to 0.5 ps at loads of 2 to 12.5 fF and 1.1 ps at a clock slew of 25 ps, and
the early arcs stayed before flat timing (run views-5). A chip that times
the block's outputs between the points must therefore allow 1.1 ps of setup
margin on them. Outside the points the models are not bounded. At 30 fF the
late arcs lay up to 1.2 ps before and the early arcs up to 0.5 ps after flat
timing, and at 0.5 fF the early arcs up to 0.1 ps after it. A load outside
1 to 20 fF or a slew above 50 ps therefore needs its own margin.

Read back with both models, no arrival and no check of any port bit was
optimistic against flat timing at any of the points, at SS, TT or FF (run
views-5 on rel-20). The models that rel-20 wrote first were bounded at 5 fF
and an ideal edge only. At SS with a 50 ps slew, their late arcs lay up to
11.1 ps before flat timing, their setup checks up to 18.7 ps and their hold
checks up to 8.3 ps below it.

Every path and arc through a macro is an estimate at every corner, because
each corner reads the macros' one typical Liberty. The clock arrival at the
macros' clock pins, the power and the static drop are estimates as well.

Pins and routing
================

Signal pins lie on the die edge, on M4 on the west and east edges and on M5 on
the north and south edges, with the edges given in the interface manual,
section *Ports*. Each port has a buffer next to its pin, so an input
presents one buffer input and an output is driven by one buffer. The pin
centres in the 1.3 outline are given below in die coordinates, with each bus
in bit order between its first and last bit at an even pitch. The abstract
holds the exact shapes.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge, layer
     - First pin (um)
     - Last pin (um)
   * - ``s_hdr_tvalid``, ``s_hdr_tuser``, ``s_hdr_tlast``, ``s_hdr_tdata[0:47]``
     - west, M4
     - (0.10, 38.27)
     - (0.10, 93.42)
   * - ``m_bl_tvalid``, ``m_bl_tuser``, ``m_bl_tlast``, ``m_bl_tdata[0:39]``
     - east, M4
     - (195.38, 4.91)
     - (195.38, 71.39)
   * - ``m_el_tvalid``, ``m_el_tuser``, ``m_el_tlast``, ``m_el_tdata[0:31]``
     - east, M4
     - (195.38, 72.97)
     - (195.38, 126.78)
   * - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr[0:7]``,
       ``reg_wdata[0:31]``, ``reg_ack``, ``reg_rdata[0:31]``
     - north, M5
     - (104.32, 131.66)
     - (190.72, 131.66)
   * - ``pix_clk``, ``pix_rst_n``
     - south, M5
     - (97.21, 0.10)
     - (98.22, 0.10)
   * - ``scan_en``, ``scan_in[0:7]``, ``scan_out[0:7]``
     - south, M5
     - (134.32, 0.10)
     - (189.56, 0.10)

Signals are routed on M2 to M7 and clocks on M4 to M7. M8 and M9 carry the
supplies only, and the ``VDD`` and ``VSS`` pins of the abstract are the M9
straps. The abstract is written with ``write_abstract_lef
-bloat_occupied_layers``, which covers each layer that holds shapes of the
block with one obstruction over the whole block, so no chip wire crosses it.

Clocks and port timing
======================

The scaler and the encoders balance their trees to the block's clock arrival.
The block's insertion delay is at most 350 ps at every corner and its skew
within 80 ps, counted from the clock port to every register and macro clock
pin. The measured arrivals of route-6 are in the table at the end.

The port delays of the interface manual, section *Port timing*, count from the
mean clock arrival at the block's registers. In ``jorhat_fre_func.sdc`` they
refer to the register clock pin whose arrival lies nearest that mean at each
corner. The registers on port paths lie within 47 ps of the mean. The budgets
assume a ``BUFx4_ASAP7_75t_R`` driving each input and 5 fF on each output, and
a heavier load or a weaker driver takes time from the chip's side of the
budget.

The resets are asynchronous at the pins. The constraints bound the way from
each reset pin to its synchronizer by one cycle of the domain's clock and set
no hold relation on it. ``pix_rst_n`` enters two synchronizers, one in each
domain: the register domain's holds off the commit acknowledge until it has
seen the pixel reset released, so the pin must be low whenever ``pix_clk``
starts, as the start-up order below requires.

Latency
=======

Each accepted beat leaves on both output streams 18 ``pix_clk`` cycles after it
is presented, as given in the interface manual, section *Output beats*. The
latency does not depend on the video or the registers, reads back in ``INFO``
and is fixed from RTL freeze on, so the chip's timing generator delays sync and
metadata by 18 cycles.

Start-up and reset
==================

The chip's reset controller must release clocks and resets in the order of
the interface manual, sections *Start-up* and *Resets*. Each domain can be
reset alone, as given in *Pixel reset* and *Register reset*.

Power and supply
================

Power is measured at TT in a window inside an odd line of the bench run
``workload``, where both chroma predictors run. The macros are counted at 1.8 mW for
each single-port macro and 2.5 mW for each two-port macro.

The drop figure assumes bumps of each rail every 50 um in x and y with pads
16 um wide, at the positions below (die coordinates). The VSS array is offset
from the VDD array by half a pitch. The M8 and M9 straps of each rail repeat
every 5 um and are 1.8 um wide, and each pad covers three M9 straps of its own
rail. The analysis feeds each bump only on those three straps, as points every
1.6 um along their centre lines over the 16 um of the pad, and treats it as an
ideal source there.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump columns, x (um)
     - Bump rows, y (um)
     - Bumps
   * - ``VDD``
     - 49.01, 99.01, 149.01
     - 15.88, 65.88, 115.88
     - 9
   * - ``VSS``
     - 24.01, 74.01, 124.01, 174.01
     - 40.88, 90.88
     - 8

A 16 um pad at any position covers at least two whole straps of each rail, so
a bump array placed elsewhere still connects, but the drop figure holds only
for these positions. A pad must connect to the straps of its rail alone,
because it also lies over straps of the other rail.

The specification limits the static drop to 3% of the supply on each rail.
The drops of the block and of the chip's grid, package and bumps add, so the
chip keeps the part of the 3% that the block does not use.

Scan
====

The scan ports (``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``) are on the
south edge. Chains 0 to 6 shift on ``pix_clk`` and chain 7 on ``reg_clk``, at
100 MHz in the mode ``shift`` with both clocks at 10 ns. ``scan_en`` is held
constant in each mode and is not timed, so it must be settled before the
clocks start in the new mode. Each clock gate passes its clock while
``scan_en`` is 1.

``jorhat_fre_scan.txt`` lists each chain with its clock, its length and its
count of inversions, then its flops in shift order from ``scan_in[n]`` to
``scan_out[n]``. Each flop passes its inverted output (``QN``) to the next
scan input, so every flop inverts the bit it passes on. A register clone is on
no chain. It takes its original's scan input, shifts the same bit beside the
chain and is listed after its original. ``scripts/scan_shift.py`` shifts a
pattern through each chain of a netlist.

Measured figures
================

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget
     - Rel-22
   * - ``pix_clk`` insertion at SS, TT, FF
     - at most 350 ps
     - 298.9, 232.7, 202.6 ps, estimate
   * - ``pix_clk`` skew at SS, TT, FF
     - within 80 ps
     - 71.1, 64.1, 64.5 ps, estimate
   * - ``reg_clk`` insertion and skew at SS
     - 350 ps, 80 ps
     - 148.6 ps and 14.4 ps, estimate
   * - Mean clock arrival at the registers, the reference of the port budgets
     -
     - ``pix_clk`` 227.3, 173.7 and 146.7 ps and ``reg_clk`` 131.1, 99.4 and 82.9 ps at SS, TT, FF
   * - Port registers from the mean arrival
     - within 47 ps
     - 38.1 ps at most
   * - Power in the odd-line window at TT
     - no limit
     - 62.92 mW, estimate
   * - Static drop, worst rail
     - within 3% each
     - 2.32% on ``VDD`` and 2.21% on ``VSS``, estimate
   * - Drop left to the chip
     - 3% less the block's
     - 0.68% on ``VDD`` and 0.79% on ``VSS``, estimate
   * - Scan chain lengths
     -
     - 1,000 or 1,001 flops on each ``pix_clk`` chain, 1,013 on ``reg_clk``
   * - Shift time of one load at 100 MHz
     -
     - 10.1 us, set by the 1,013 flops of chain 7
