==============
Hand-off views
==============

views-1 wrote the hand-off views of the route-4 build (commit ``ac81dd4``)
with ``flow/views.tcl`` and read them back with ``scripts/read_views.sh``, as
an integrator would. Both ran on a copy of that build and of the parasitics
that its sign-off run extracted, with the scripts committed with this record,
on 4 threads. Timing through the fakeram macros rests on their typical-only
views, so every slack below is an estimate.

Views
=====

``flow/views.tcl`` writes the views into ``views/`` of the build. Run without
``CORNER``, it writes every view but the timing models, and it stops when the
sign-off parasitics are missing or older than ``final.odb``. Run with
``CORNER=ss``, ``tt`` or ``ff``, it writes the timing model of that corner
alone.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Source
   * - Layout
     - ``jorhat_fre.gds``
     - copy of ``final.gds``
   * - Abstract
     - ``jorhat_fre.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, 205.2 x 138.24 um, 225 signal pins, VDD and VSS
   * - Timing model
     - ``jorhat_fre_ss.lib``, ``jorhat_fre_tt.lib``, ``jorhat_fre_ff.lib``
     - ``write_timing_model`` of the functional mode, one session a corner
   * - Netlist
     - ``jorhat_fre.v``, ``jorhat_fre_pg.v``
     - the logic netlist without fill, decap and tap cells, and the netlist with power pins and every cell
   * - Parasitics
     - ``jorhat_fre_ss.spef``, ``jorhat_fre_tt.spef``, ``jorhat_fre_ff.spef``
     - copies of the sign-off command's ``SS.spef``, ``TT.spef`` and ``FF.spef``
   * - Constraints
     - ``jorhat_fre_func.sdc``, ``jorhat_fre_shift.sdc``
     - ``write_sdc`` after each mode is read on the logic netlist, with extracted wires and propagated clocks
   * - Scan order
     - ``jorhat_fre_scan.txt``
     - ``flow/scan_order.py`` on the logic netlist

The kit has one RC rule file, and the three sign-off SPEF files of route-4
are identical byte for byte. The parasitics are therefore one extraction
corner, and only the cell libraries differ between corners.

The scan order holds 8 chains and 8,012 flops. Chains 0 to 6 shift on
``pix_clk`` with 1,000 or 1,001 flops each, and chain 7 on ``reg_clk`` with
1,010. Each chain is traced from ``scan_in`` to ``scan_out`` with the trace of
``scripts/scan_shift.py``. The 155 register clones are listed after their
originals, because a clone takes its original's scan input and shifts the
same bit beside the chain.

Fixes to the earlier views
==========================

A first read of the route-4 views that the earlier script had written
(OpenSTA with the SS cells, the netlist, the sign-off SS SPEF and the SDC)
failed on three objects, and the models carried the driving cell::

   Warning 198: jorhat_fre.v line 158789, module TAPCELL_ASAP7_75t_R not found. Creating black box for PHY_EDGE_ROW_0_2_Left_1310.
   Warning 366: jorhat_fre.sdc line 507, port 'VDD' not found.
   Warning 366: jorhat_fre.sdc line 508, port 'VSS' not found.

The netlist held 22 fill, decap and tap cell types that have no timing view.
The logic netlist now leaves out every cell without a signal pin.

The SDC named VDD and VSS in ``set_load``, because ``get_ports *`` on the
database also returns the power ports. The Liberty models had VDD and VSS as
signal inputs, which the LEF has as power pins. Constraints and models are now
read on the logic netlist, which has no power ports.

The models were written after ``set_drive 0 [all_inputs]``, to take the
driving cell of the constraints out of their arcs. The SS model was written
three ways to test this, and the first two files were identical:

.. list-table::
   :header-rows: 1

   * - SS model, ``s_hdr_tdata[0]``
     - Setup rise, fall (ps)
     - Hold rise, fall (ps)
   * - with ``set_driving_cell``
     - -49.0, -42.2
     - 82.7, 82.4
   * - with ``set_driving_cell`` and ``set_drive 0``
     - -49.0, -42.2
     - 82.7, 82.4
   * - without ``set_driving_cell``
     - -33.9, -24.9
     - 65.2, 62.8

``set_drive 0`` leaves the driving cell in place. The models are now written
from a copy of ``constraints/func.sdc`` without the ``set_driving_cell`` line,
and the script stops unless it removes exactly one line.

Read-back
=========

``scripts/read_views.sh`` runs four sessions for each corner and then a
verdict. The ``abstract`` session (OpenROAD) reads the kit's technology and
cell LEFs, the block's LEF and the corner's model around a top level that puts
every port of the netlist view on a top port. It links, matches every Liberty
port bit to a LEF pin by name and direction, matches each bus width, requires
a shape on every pin and a net on every block pin, and places the block in a
die 80 um larger than it. The ``flat`` sessions (OpenSTA) read the corner's
cell libraries, the logic netlist and the corner's SPEF, then the func SDC,
the shift SDC, or the func SDC without its driving cells. The verdict fails
on any warning or error in a log other than the kit's own STA-1212, on any
object that the sessions found unmatched, and on a session that did not end.

Every session passed, and no object was unmatched. The model's 225 port bits
(8 buses and 17 scalars) met the LEF's 225 signal pins, and every block pin
was on a net. Each flat session reported 122 drivers without parasitics, and
none of them drives a load. Of these, 77 are outputs on no net, such as the
dummy clock loads (``clkload*``), and 45 are alone on their net, such as
unused macro read bits (``u_linebuf/u_bank1.u_mem/rd_out[63]``).

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Setup TNS (ps)
   * - SS, func
     - +31.1
     - +17.9
     - 0.0
   * - TT, func
     - +195.9
     - +16.1
     - 0.0
   * - FF, func
     - +271.8
     - +12.2
     - 0.0
   * - SS, shift
     - +7,172.4
     - +36.0
     - 0.0
   * - TT, shift
     - +7,255.2
     - +23.6
     - 0.0
   * - FF, shift
     - +7,292.3
     - +12.2
     - 0.0

The setup slack at SS and the hold slack at FF equal the route-4 sign-off
figures.

Port timing of the model
========================

The verdict compares the model with the flat timing on four ports. An input's
setup is how long before the capture edge at the clock port its data must
arrive, and its hold how long after the launch edge it must stay. An output's
late and early figures are its arrival after the launch edge. The model is
read in a top level with propagated clocks, undriven inputs and the 5 fF port
load of the constraints. The flat figures come from the func constraints
without the driving cells, once as written (flat) and once without on-chip
variation and clock uncertainty (nominal)::

   corner port             figure    model     flat  nominal   - flat - nominal
   ss     s_hdr_tdata[0]   setup     -24.9     18.8    -24.9    -43.7      0.0
   ss     s_hdr_tdata[0]   hold       65.2     88.6     65.2    -23.4      0.0
   ss     m_bl_tdata[0]    late      361.8    364.9    347.6     -3.1     14.2
   ss     m_bl_tdata[0]    early     354.4    306.0    322.2     48.4     32.2
   ss     reg_addr[0]      setup     835.1    914.1    835.1    -79.0      0.0
   ss     reg_addr[0]      hold     -106.4    -81.7   -106.4    -24.7      0.0
   ss     reg_rdata[0]     late      237.2    234.4    223.2      2.8     14.0
   ss     reg_rdata[0]     early     233.1    198.3    208.7     34.8     24.4
   tt     s_hdr_tdata[0]   setup     -44.7     -5.1    -44.7    -39.6      0.0
   tt     s_hdr_tdata[0]   hold       70.7     90.7     70.7    -20.0      0.0
   tt     m_bl_tdata[0]    late      276.9    281.0    267.6     -4.1      9.3
   tt     m_bl_tdata[0]    early     275.2    238.2    250.7     37.0     24.5
   tt     reg_addr[0]      setup     566.6    630.8    566.6    -64.2      0.0
   tt     reg_addr[0]      hold      -63.8    -43.2    -63.8    -20.6      0.0
   tt     reg_rdata[0]     late      174.8    173.9    165.7      0.9      9.1
   tt     reg_rdata[0]     early     174.0    149.1    157.0     24.9     17.0
   ff     s_hdr_tdata[0]   setup     -54.1    -16.6    -54.1    -37.5      0.0
   ff     s_hdr_tdata[0]   hold       79.0     96.9     79.0    -17.9      0.0
   ff     m_bl_tdata[0]    late      233.5    238.6    227.2     -5.1      6.3
   ff     m_bl_tdata[0]    early     233.0    202.2    212.9     30.8     20.1
   ff     reg_addr[0]      setup     417.0    472.8    417.0    -55.8      0.0
   ff     reg_addr[0]      hold      -33.7    -15.4    -33.7    -18.3      0.0
   ff     reg_rdata[0]     late      140.7    141.2    134.5     -0.5      6.2
   ff     reg_rdata[0]     early     140.5    120.7    127.1     19.8     13.4

The input constraints of the model equal the nominal flat figures at every
corner. The model leaves out the 5% on-chip variation and the clock
uncertainty, so it asks 37.5 to 79.0 ps less setup and 17.9 to 24.7 ps less
hold than the block's own constraints. The late clock-to-output figures are
within 5.1 ps of the flat ones. The model has a single clock-to-output table
for each arc, so its early figure is close to its late one and 19.8 to 48.4 ps
later than the flat early arrival. A top level must add the uncertainty and a
variation margin at the block's inputs, and a hold margin on paths from the
block's outputs of at least the early differences above (48.4 ps at SS).

The top level must propagate its clocks. With ideal clocks OpenSTA shifts
every figure by the model's clock tree arcs (``pix_clk`` 136.1 ps earliest
and 228.1 ps latest at SS). The first read used ideal clocks and gave a setup
of 111.2 ps for ``s_hdr_tdata[0]`` and a late figure of 133.7 ps for
``m_bl_tdata[0]`` at SS.

Bad inputs
==========

Each check was run once on one damaged input, with the other views linked in
unchanged. The read-back exited 1 in each of the first three cases.

.. list-table::
   :header-rows: 1

   * - Damaged input
     - Result
   * - LEF with pin ``reg_we`` renamed ``reg_wr``
     - FAIL. The three abstract sessions each report ORD-2001, ORD-2002, the unmatched Liberty port and LEF pin, and an open block pin.
   * - func SDC with one ``set_load`` on a port ``reg_wr``
     - FAIL. The func and bare sessions of every corner report ``Warning 366: port 'reg_wr' not found``.
   * - SS SPEF with the name of net ``_0000_`` changed
     - FAIL. The three SS flat sessions report 48 warnings 1650 (net not found) and the driver ``_1629_/Y`` with no parasitics.
   * - logic netlist with the scan input of one flop cut
     - ``flow/scan_order.py`` exits 1: chain 2 is broken after ``u_input/s1_beat[0]$_DFFE_PP_`` (442 flops).
   * - build without sign-off parasitics
     - ``flow/views.tcl`` exits 1 before reading the database.

Run times
=========

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - ``flow/views.tcl`` without ``CORNER``, with both constraint sessions and the scan order
     - 92 s
   * - ``flow/views.tcl`` with ``CORNER`` ss, tt and ff
     - 28 s, 29 s and 30 s, 1.1 GB peak each
   * - ``scripts/read_views.sh``
     - 205 s, of which each abstract session took under 1 s and each flat session 21 to 24 s

The steps were run directly, not through ``make views``::

   BUILD_DIR=<copy of route-4> THREADS=4 openroad -exit -no_init -threads 4 flow/views.tcl
   BUILD_DIR=<copy of route-4> THREADS=4 CORNER=ss openroad -exit -no_init -threads 4 flow/views.tcl
   BUILD_DIR=<copy of route-4> scripts/read_views.sh

Not checked
===========

- The GDS view is a copy. It was not streamed in or compared with the LEF, and
  the fakeram macros are empty cells in it.
- The power netlist was not read back, and no LVS was run on the views.
- The scan order was not simulated. It uses the trace of
  ``scripts/scan_shift.py``, whose shift simulation passed on route-4.
- The models cover the functional mode only. Their input constraints are
  scalars, so they do not follow the slew of the top level's drivers. Four
  ports were compared, not every port.
- The LEF was checked for pin names, directions, bus widths and shapes only.
  No top-level route reached the pins, and no DRC was run on the abstract.
- The parasitics are one extraction corner for SS, TT and FF.

views-2 on route-6
==================

``make -k signoff`` of route-6 (commit ``66a8fde``) wrote the views with these
scripts and read them back with ``make read-views`` on 8 threads, in 4 minutes.
Every view was read at SS, TT and FF with no unmatched or unknown object::

   read_views: PASS, every view read back at SS, TT and FF with every object matched

Flat timing of the views equals the sign-off's figures (estimates):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``func`` setup, hold (ps)
     - ``shift`` setup, hold (ps)
   * - SS
     - +22.6, +9.3
     - +7,170.7, +30.5
   * - TT
     - +198.5, +7.7
     - +7,252.6, +15.9
   * - FF
     - +272.9, +5.9
     - +7,289.0, +6.8

The models against flat timing, in ps (flat with the ``func`` constraints less
the driving cells; nominal is flat without OCV and uncertainty)::

   corner port             figure    model     flat  nominal
   ss     s_hdr_tdata[0]   setup     -52.6    -10.2    -52.6
   ss     s_hdr_tdata[0]   hold       89.9    112.7     89.9
   ss     m_bl_tdata[0]    late      363.6    366.8    349.4
   ss     m_bl_tdata[0]    early     356.2    308.3    324.5
   ff     s_hdr_tdata[0]   setup     -66.4    -29.5    -66.4
   ff     s_hdr_tdata[0]   hold       91.6    108.9     91.6
   ff     m_bl_tdata[0]    late      234.4    239.5    228.1
   ff     m_bl_tdata[0]    early     234.0    203.4    214.2
   ff     reg_rdata[0]     early     140.8    121.2    127.6

As on route-4, the models' input constraints equal the nominal flat figures,
and their early clock-to-output lies up to 47.9 ps after the flat figure.

views-3: early models
=====================

Each corner now has a second model, ``jorhat_fre_<corner>_early.lib``, which a
top level reads as the min library of that corner. The model that
``write_timing_model`` writes has one clock-to-output table per arc. OpenSTA
fills it from the late arrival of the clocked output paths, with the derates
of the constraints set aside, so the model's early figure at an output is its
late figure. Hold at the chip's inputs that the block's outputs feed was
therefore optimistic by up to 60.4 ps at SS. The installed version (OpenSTA
3.1.0 in OpenROAD 26Q2) has no option for a min model, because
``write_timing_model`` takes only ``-scene``, ``-library_name`` and
``-cell_name``.

Method
------

The corner session of ``flow/views.tcl`` continues after
``write_timing_model``, which puts the derates and port loads back when it
ends. For every output bit it takes the earliest rise and fall arrival at the
port (the pin properties ``arrival_min_rise`` and ``arrival_min_fall``) and the
port load, and writes them to ``views_early_<corner>.txt`` in the build. These
are the flat figures of the func constraints without the driving cell, with
the OCV derates, propagated clocks and the sign-off SPEF.

``flow/early_model.py`` then copies the model under the library name
``jorhat_fre_<corner>_early``. It adds one constant to every value of each
clocked output arc's ``cell_rise`` and ``cell_fall`` table. The constant is
chosen so that the table, read at the load the top level presents (the 5 fF
port load plus the model pin's own capacitance, 5.16 fF on
``m_bl_tdata[0]``), equals the flat arrival less 0.001 ps. The 0.001 ps keeps
the rounding of the written values from placing an arc after the flat
figure. Transition tables, clock tree arcs and input checks are copied
unchanged. The script stops when a clocked arc has no arrival, when an
arrival has no arc, when a table is not a single load axis, and when the model
has a delay arc that is neither clocked nor a clock tree arc, such as an
input-to-output arc, which it would not cover.

The shifts ran from -60.4 ps (``m_el_tuser`` rise) to -34.6 ps
(``reg_rdata[0]`` fall) at SS, from -45.0 to -24.6 ps at TT and from -36.7 to
-19.2 ps at FF, over 238 arcs of 119 output bits at each corner.

A top level reads both models of a corner::

   read_liberty -max jorhat_fre_ss.lib
   read_liberty -min jorhat_fre_ss_early.lib

Both OpenROAD (the read-back's abstract session) and OpenSTA 3.1.0 read the
pair without a warning and gave the same arrivals. The arrival properties
crash OpenSTA when they are read before any timing update, so the scripts
call ``sta::find_timing`` first.

Read-back
---------

The abstract session reads the model with ``-max`` and the early model with
``-min``, and checks that the early model has the same port bits and
directions. The abstract session and the flat session without driving cells
each list the early and late arrival of every output bit for each edge. The
verdict fails when an early model arrival lies after the flat one at any bit
and edge. It prints the model's late arrivals that lie before the flat ones
without failing, because the model is written without the derates.

Results
-------

The early figure of an output is the earlier of its rise and fall arrivals.
Before is the single model of views-2, whose tables served both the early
and the late analysis. After is the pair of models. Nominal is the flat
netlist without OCV and uncertainty.

.. list-table::
   :header-rows: 1

   * - Corner
     - Port
     - Model early, before (ps)
     - Model early, after (ps)
     - Flat early (ps)
     - Nominal early (ps)
   * - SS
     - ``m_bl_tdata[0]``
     - 356.2
     - 308.3
     - 308.3
     - 324.5
   * - SS
     - ``reg_rdata[0]``
     - 234.5
     - 199.9
     - 199.9
     - 210.4
   * - SS
     - ``m_el_tuser``
     - 474.0
     - 416.7
     - 416.7
     - not measured
   * - TT
     - ``m_bl_tdata[0]``
     - 276.4
     - 239.7
     - 239.7
     - 252.3
   * - TT
     - ``reg_rdata[0]``
     - 174.6
     - 149.9
     - 149.9
     - 157.8
   * - FF
     - ``m_bl_tdata[0]``
     - 234.0
     - 203.4
     - 203.4
     - 214.2
   * - FF
     - ``reg_rdata[0]``
     - 140.8
     - 121.2
     - 121.2
     - 127.6

Over all 119 output bits and both edges, the model early arrival against the
flat one:

.. list-table::
   :header-rows: 1

   * - Corner
     - Before, largest (ps)
     - Before, smallest (ps)
     - After, largest (ps)
   * - SS
     - +60.4 (``m_el_tuser`` rise)
     - +34.6 (``reg_rdata[0]`` fall)
     - -0.001, no edge later
   * - TT
     - +45.0 (``m_el_tuser`` rise)
     - +24.6 (``reg_rdata[0]`` fall)
     - -0.001, no edge later
   * - FF
     - +36.7 (``m_el_tuser`` rise)
     - +19.2 (``reg_rdata[0]`` fall)
     - -0.001, no edge later

The before figures are the late model's arrivals of this run, which the
single model gives to both analyses. Where views-2 measured the same ports,
they agree with it. The views-2 check of four ports gave at most 47.9 ps,
because it did not see ``m_el_tuser``.

The verdict of the read-back::

   corner  bits  early, latest model - flat               late, earliest model - flat
   ss       119  -0.001 (m_bl_tdata[12] rise), 0 later    -21.1 (scan_out[2] fall), 182 earlier
   tt       119  -0.001 (scan_out[2] fall), 0 later       -17.2 (scan_out[2] fall), 212 earlier
   ff       119  -0.001 (scan_out[2] fall), 0 later       -15.2 (scan_out[2] fall), 238 earlier

   read_views: PASS, every view read back at SS, TT and FF with every object matched, early models no later than flat

The late model is not safe for setup either. Its arrival lies before the flat
late arrival at 182, 212 and 238 of the 238 edges at SS, TT and FF, by up to
21.1, 17.2 and 15.2 ps on ``scan_out[2]``, and by up to 11.1, 9.3 and 8.5 ps
on the functional outputs (``m_el_tuser`` fall). The model leaves out the 5%
late derate, which is about 23 ps on a path of 460 ps. The four ports of
views-1 and views-2 showed at most 5.1 ps, because there the model lies 6.2
to 14.2 ps after the nominal flat figure, which offsets most of the derate.
Read at the model pin's own load (0.16 fF) instead of 5.16 fF, the SS table of
``m_bl_tdata[0]`` gives the nominal flat figure with the 5 fF load (349.4 ps),
so ``write_timing_model`` appears to count the port load twice. This was not
investigated further, and the late model was left as written.

The input checks of the early model are those of the model, the nominal
figures. They ask 17.3 to 24.8 ps less hold than the flat figures with OCV and
the 8 ps uncertainty (``s_hdr_tdata[0]`` and ``reg_addr[0]`` in the port
table), so they are optimistic for the min analysis as well.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Damaged input
     - Result
   * - SS early model written from the arrivals plus 5 ps, and the FF early
       model removed, in one read-back
     - FAIL, exit 1. At SS all 238 edges are later than flat, each by
       4.999 ps, and the first ten are listed. ``abstract_ff`` exits 1 on
       ``cannot read file``, and the verdict reports 119 outputs at FF with
       one source only. TT passes.
   * - arrivals of SS without ``reg_ack``
     - ``flow/early_model.py`` exits 1 with ``no flat early arrival for
       reg_ack, which has a clocked arc from reg_clk``.
   * - arrivals of SS with an extra port ``reg_we``
     - ``flow/early_model.py`` exits 1 with ``no clocked arc for 1 ports with
       arrivals, first reg_we``.
   * - SS model with every ``rising_edge`` arc made ``combinational``
     - ``flow/early_model.py`` exits 1 with ``m_bl_tlast has a combinational
       delay arc, which the early model does not cover``.

Run
---

The views were written and read back on a copy of route-6's build and its
sign-off parasitics, with the scripts of the working tree on commit
``25a8f68``, on 4 threads. The steps were the commands of the ``views``
recipe, run directly, because the copy's stamps predate a change to
``flow/clone.tcl`` and ``make views`` would have rerun the layout from the
cloning stage::

   BUILD_DIR=<copy of route-6> THREADS=4 openroad -exit -no_init -threads 4 flow/views.tcl
   BUILD_DIR=<copy of route-6> THREADS=4 CORNER=ss openroad -exit -no_init -threads 4 flow/views.tcl
   (the same with CORNER=tt and CORNER=ff)
   BUILD_DIR=<copy of route-6> THREADS=4 scripts/read_views.sh

The views took 116 s, the corners 37, 36 and 39 s, and the read-back 223 s.
The three late models are identical byte for byte to those of route-6's own
``make -k signoff``. The func and shift SDC differ from them only in the
order of the two derate lines of ``fakeregfile_128x64``.

Not checked
-----------

- The early tables equal the flat arrival at the 5 fF port load only. At
  other loads they follow the slope of the late model, and no other load was
  compared.
- The transition tables are those of the late model. They were not compared
  with the flat early slews.
- The input hold arcs are nominal and optimistic, as above, and the late
  arcs lie up to 21.1 ps before flat timing. Neither was changed.
- The arrival properties give the earliest arrival over all clocks. Every
  output has arcs from one clock (85 from ``pix_clk``, 34 from ``reg_clk``),
  so this is exact here. An output with arcs from two clocks would get the
  earlier figure on both.
- The models cover the functional mode only. The figures rest on the
  typical-only fakeram views and are estimates.
- ``make views`` itself was not run, and the pair of models was read only by
  OpenROAD 26Q2 and OpenSTA 3.1.0.

views-4: bounded models
=======================

After views-3 the early model was safe for hold at the chip's inputs, but the
rest of the hand-off timing was optimistic. The late model's clock-to-output
arcs lay before the flat late arrival, and the setup and hold checks of both
models were the nominal figures without OCV. Both models are now bounded by
the flat timing of the block at every port bit and edge, with the block's
OCV derates and without clock uncertainty.

Method
------

The corner session of ``flow/views.tcl`` writes the model of
``write_timing_model`` to ``views_model_<corner>.lib`` in the build. With the
derates and port loads back in place and the clock uncertainty set to 0, it
then writes ``views_bounds_<corner>.txt`` with two kinds of line. For every
output bit it records the early and late arrival of each edge at the port
and the port load. For every data input bit it records the setup and hold
requirement of each data edge against each capture clock. The requirement
is relative to the arrival of the clock at the block's clock port:

.. list-table::
   :header-rows: 1

   * - Check
     - Requirement, the largest over every endpoint the input reaches
   * - Setup
     - late data delay from the input port, less the early capture clock arrival, plus the library setup time
   * - Hold
     - late capture clock arrival, less the early data delay from the input port, plus the library hold time

The paths are found with ``find_timing_paths -rise_from`` or ``-fall_from``
the port, with the four worst paths at every endpoint. ``write_timing_model``
uses the same definition for the checks it writes, but without the derates.
An input that reaches an output port, or an endpoint without a
capture clock, stops the script, because neither model has arcs for it.

``flow/model_bounds.py`` replaces ``flow/early_model.py``. It writes both
models of the corner from the one model of ``write_timing_model``:

.. list-table::
   :header-rows: 1

   * - Arc
     - ``jorhat_fre_<corner>.lib`` (late)
     - ``jorhat_fre_<corner>_early.lib`` (early)
   * - Clocked output, ``cell_rise`` and ``cell_fall``
     - table moved to the flat late arrival plus 0.001 ps at the port load
     - table moved to the flat early arrival less 0.001 ps at the port load
   * - Setup and hold, ``rise_constraint`` and ``fall_constraint``
     - flat requirement plus 0.001 ps
     - flat requirement plus 0.001 ps
   * - Transitions and clock tree arcs
     - as written
     - as written

The port load is the 5 fF of the constraints plus the model pin's own
capacitance. The 0.001 ps keeps the rounding of the written values from
placing a figure on the optimistic side. The script stops when a model arc
has no flat figure, when a flat figure has no model arc, when an edge is
present on one side only, when a check is not a scalar or an output table
not a single load axis, and when the model has a delay arc that is neither
clocked nor a clock tree arc.

The flat requirements leave out the 28 ps setup and 8 ps hold uncertainty of
the func constraints. A chip that times a path into the block applies its own
uncertainty to the whole path at the model's check. With the block's
uncertainty in the model as well, the same clock would carry two
uncertainties. No case was found in which the flat figure has to include it.

The arcs moved by these amounts, in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Late clocked outputs
     - Setup checks
     - Hold checks
   * - SS
     - -2.7 (``reg_rdata[0]`` rise) to +21.1 (``scan_out[2]`` fall)
     - +6.2 (``reg_rst_n`` rise) to +58.2 (``reg_addr[5]`` fall)
     - +8.4 (``reg_wdata[19]`` rise) to +20.7 (``s_hdr_tdata[46]`` fall)
   * - TT
     - -0.8 to +17.2
     - +4.9 to +41.9
     - +6.5 to +15.3
   * - FF
     - +0.2 to +15.2
     - +4.3 to +32.6
     - +5.4 to +12.8

Every corner has 238 clocked output arcs on 119 output bits, 206 setup edges
on 103 input bits and 202 hold edges on 101 input bits. ``scan_en`` has no
check, because the func constraints hold it with case analysis, and the
resets ``pix_rst_n`` and ``reg_rst_n`` have no hold check. The early arcs are
those of views-3, and the early models differ from views-3 only in their
checks and comment.

Read-back
---------

The abstract session reads the late model with ``-max`` and the early model
with ``-min``, as a chip does. After the four-port table it launches every
data input from both clocks at 0 ps, with the two clocks asynchronous, and
takes each input bit's setup and hold requirement by the definition above.
Without the asynchronous groups OpenSTA times the paths from one clock to the
other over many cycles (``STA-1010``, no common period) and the figures are
meaningless. The flat session without driving cells takes the same figures
from the netlist with the uncertainty set to 0.

OpenSTA takes the setup checks from the max library and the hold checks from
the min library, so the hold checks of the late model and the setup checks
of the early model are not timed in the abstract session. The session
therefore also compares the check groups of the two model files as text and
fails unless every pin, clock, check type, edge and value is the same.

The verdict fails at a bit and edge where the late model's arrival lies
before the flat late arrival, the early model's after the flat early arrival,
or a model check below the flat requirement. It fails as well when a figure
is present on one side only, when a check is against a different clock, and
when an input other than ``scan_en`` and the two resets has no check.

Results
-------

Before is the pair of views-3 models, read back with the new verdict. After
is the pair of this run. Each figure is the model less flat, the lowest over
every bit and edge for late, setup and hold, and the highest for early:

.. list-table::
   :header-rows: 1

   * - Corner
     - Late (ps)
     - Early (ps)
     - Setup (ps)
     - Hold (ps)
   * - SS before
     - -21.104 (``scan_out[2]`` fall), 182 of 238 edges
     - -0.001
     - -58.186 (``reg_addr[5]`` fall), 206 of 206 edges
     - -20.671 (``s_hdr_tdata[46]`` fall), 202 of 202 edges
   * - SS after
     - +0.001
     - -0.001
     - +0.001
     - +0.001
   * - TT before
     - -17.210 (``scan_out[2]`` fall), 212 of 238 edges
     - -0.001
     - -41.868 (``reg_addr[5]`` rise), 206 of 206 edges
     - -15.326 (``s_hdr_tdata[46]`` fall), 202 of 202 edges
   * - TT after
     - +0.001
     - -0.001
     - +0.001
     - +0.001
   * - FF before
     - -15.187 (``scan_out[2]`` fall), 238 of 238 edges
     - -0.001
     - -32.568 (``reg_addr[5]`` rise), 206 of 206 edges
     - -12.764 (``s_hdr_tvalid`` fall), 202 of 202 edges
   * - FF after
     - +0.001
     - -0.001
     - +0.001
     - +0.001

The edge counts are the optimistic edges. After, every difference of every
bit and edge lies within 0.0005 ps of +0.001 ps (late, setup, hold) or
-0.001 ps (early), so at the port load the models add nothing to the flat
timing beyond the 0.001 ps. The verdict of the final run::

   corner  bits  early, latest model - flat               late, earliest model - flat
   ss       119  -0.001 (m_bl_tdata[12] rise), 0 later    0.001 (m_bl_tuser fall), 0 earlier
   tt       119  -0.001 (scan_out[2] fall), 0 later       0.001 (m_bl_tdata[10] fall), 0 earlier
   ff       119  -0.001 (scan_out[2] fall), 0 later       0.001 (m_bl_tdata[26] fall), 0 earlier

   corner  bits  setup, lowest model - flat               hold, lowest model - flat
   ss       104  0.001 (reg_addr[6] rise), 0 below        0.001 (reg_addr[3] rise), 0 below
   tt       104  0.001 (reg_wdata[7] fall), 0 below       0.001 (reg_req fall), 0 below
   ff       104  0.001 (reg_wdata[10] fall), 0 below      0.001 (reg_wdata[17] rise), 0 below

   read_views: PASS, every view read back at SS, TT and FF with every object matched, models bounded by flat timing at every port bit

The four-port table measures the same ports in another way, from the worst
slack between the port and its clock with the uncertainty of the func
constraints. There the model's setup now lies 28.0 ps and its hold 8.0 ps
below the flat figure at every corner, which is the uncertainty left
out, and its late and early arrivals equal the flat ones to 0.1 ps.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Damaged input
     - Result
   * - In one read-back, every clocked arc of the SS late model moved 5 ps
       earlier, the hold check of ``s_hdr_tdata[0]`` in the TT early model
       and the setup check of ``reg_addr[5]`` in the FF late model each
       lowered by 1 ps
     - FAIL, exit 1. At SS all 238 late edges lie 4.999 ps before flat. At
       TT both hold edges of ``s_hdr_tdata[0]``, and at FF both setup edges of
       ``reg_addr[5]``, lie 0.999 ps below the flat requirement.
   * - In one read-back, the setup check of ``reg_we`` removed from the TT
       late model, every hold check of the SS late model and every setup
       check of the FF early model lowered by 5 ps
     - FAIL, exit 1, at TT only, before the text comparison of the two
       models was added. The TT abstract session reports ``STA-1111``
       (the early model's setup group of ``reg_we`` is not in the late
       model), and the verdict reports the setup of ``reg_we`` missing from
       the model. SS and FF passed, because the lowered checks were the
       copies that OpenSTA does not time.
   * - The same inputs, after the text comparison was added
     - FAIL, exit 1, at every corner. Each abstract session reports that the
       input checks of the two models differ, at SS from the hold of
       ``reg_req`` (5.17871 and 10.17871 ps) and at FF from the setup of
       ``pix_rst_n``. TT fails as before as well.
   * - bounds of SS without the setup line of ``reg_we``
     - ``flow/model_bounds.py`` exits 1 with ``no flat setup_rising rise
       requirement for reg_we from reg_clk``.
   * - bounds of SS with a setup line for a port ``reg_wr``
     - exits 1 with ``no model check for 2 flat requirements, first reg_wr
       setup_rising reg_clk fall``.
   * - bounds of SS without the fall edge of the hold of ``s_hdr_tdata[0]``
     - exits 1 with ``no flat hold_rising fall requirement for
       s_hdr_tdata[0] from pix_clk``.
   * - bounds of SS without the line of ``reg_ack``
     - exits 1 with ``no flat arrival for reg_ack, which has a clocked arc
       from reg_clk``.
   * - bounds of SS with the setup of ``reg_we`` against ``pix_clk``
     - exits 1 with ``no flat setup_rising rise requirement for reg_we from
       reg_clk``.
   * - SS model with every ``rising_edge`` arc made ``combinational``
     - exits 1 with ``m_bl_tlast has a combinational delay arc, which the
       models do not cover``.
   * - SS model with the setup of ``pix_rst_n`` as a table
     - exits 1 with ``pix_rst_n setup_rising rise from pix_clk is a table,
       not a scalar``.

Run
---

The views were written and read back on the copy of route-6's build and its
sign-off parasitics that views-3 used, with the scripts of the working tree
on commit ``b96382e``, on 4 threads. As in views-3, the commands of the
``views`` recipe were run directly, because ``make views`` would have rerun
the layout on the copy::

   BUILD_DIR=<copy of route-6> THREADS=4 openroad -exit -no_init -threads 4 flow/views.tcl
   BUILD_DIR=<copy of route-6> THREADS=4 CORNER=ss openroad -exit -no_init -threads 4 flow/views.tcl
   (the same with CORNER=tt and CORNER=ff)
   BUILD_DIR=<copy of route-6> THREADS=4 scripts/read_views.sh

The before figures come from the new ``scripts/read_views.sh``, before the
text comparison of the two models was added, on the views-3 views of the
same copy. The models that ``write_timing_model`` wrote
in this run are identical byte for byte to the views-3 models.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Peak memory
   * - ``flow/views.tcl`` without ``CORNER``
     - 108 s
     - 1.8 GB
   * - ``flow/views.tcl`` with ``CORNER`` ss, tt and ff
     - 84 s, 84 s and 86 s (37 to 39 s in views-3)
     - 2.3 to 2.5 GB
   * - ``scripts/read_views.sh``
     - 326 s, of which each flat session without driving cells took 59 to
       64 s (62 to 73 s in the final run, whose sessions took 335 s in all)
     -

The corner sessions and the flat sessions take longer than in views-3
because of the 416 path searches for the input checks.

Not checked
-----------

- The bounds hold at the 5 fF port load and with the ideal input slew of
  the undriven flat ports. At other loads the clocked tables follow the slope
  of the nominal model, which leaves out the late derate on the added delay
  (5% of the 220 ps that 92 fF adds to ``m_bl_tdata[0]`` at SS is 11 ps). The
  checks are scalars and do not follow the slew of the chip's drivers.
- The transition tables and the clock tree arcs are the nominal figures of
  ``write_timing_model``. The clock tree arcs matter only to a chip with ideal
  clocks, which must not be used with these models.
- The hold checks of the late model and the setup checks of the early model
  are compared with the other model as text, but they are not timed.
- The verdict's flat figures use the same definition as ``flow/views.tcl``,
  though in another timer session from the written constraints. A wrong
  definition would pass both. The four-port table is the only measurement by
  another method.
- Whether a chip's ``set_timing_derate -cell_delay`` is applied again to the
  model's arcs was not tried. It would make the figures more pessimistic,
  not less.
- No input here has checks against two clocks. The scripts keep such checks
  apart by clock, but this was not exercised. The error of ``flow/views.tcl``
  for an input that reaches an output port or an unclocked endpoint was not
  exercised either.
- The models cover the functional mode only. The figures rest on the
  typical-only fakeram views and are estimates.
- ``make views`` and ``make read-views`` themselves were not run.
