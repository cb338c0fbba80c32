==============
Power record
==============

Where the power of the odd-line window goes, before release 1.2 changes
anything, what the 1.2 changes were given from it, and what they gained in
run rel-16 (section *Release 1.2 against 1.0.1*).
Every figure here rests on the fakeram views' power and on the per-macro
power that the locked limits add, so all of them are estimates.

The database
============

Run rel-13 rebuilt release 1.1 from a clean clone of commit ``c74e25b``
with ``make eco`` on 8 threads. Its 1.0.1 base (``build/jorhat_fre/``)
equals route-8's: ``scripts/build_digest.py --check runs/digests-1.0.1.txt``
passed for ``final.odb``, ``final.def``, ``final.v`` and ``final.spef``
(``make eco`` does not stream the base's GDS, so that line failed for want
of the file). The ECO's detailed route was then killed by the kernel for
memory: it needs 26 GB, and a 1.2 layout run was routing beside it. So the
breakdown below is of the **1.0.1 final database**, not of 1.1's. 1.1
differs from it by the ECO's 236 added and 72 removed cells, and its
sign-off power was 80.24 mW against 80.30 mW (``runs/signoff.csv``).

Commands, from the root of the rel-13 clone::

   signoff run signoff/jorhat_fre.toml --only power --out build/signoff/power101
   DB=build/signoff/power101/layout/final.odb OUT=.../groups101.txt \
     openroad -exit -no_init scripts/power_groups.tcl
   python3 scripts/power_breakdown.py build/signoff/power101 .../groups101.txt
   DB=build/jorhat_fre/final.odb openroad -exit -no_init -threads 4 scripts/hold_census.tcl
   scripts/gate_rates.sh rtl 4919.08 5034.82

The sign-off's power run printed ``power_mw=80.31``, with the activity of
the workload run on the final netlist from 4,919.08 to 5,034.82 ns (the
bench's odd-line window) at TT, on its own extraction. Its
``power/instances.tsv`` gives each instance's internal, switching and
leakage power; ``scripts/power_groups.tcl`` sorts the database's cells into
groups and units, and ``scripts/power_breakdown.py`` adds them up. It stops
if a row of the power file has no group or a cell with a function has no
power row (seen: with five lines taken out of the groups file it stopped
with ``5 instances of the power file have no group``).

Groups: ``clock`` is every buffer, inverter and clock gate reached from
``pix_clk`` and ``reg_clk`` down to the register and macro clock pins;
``register`` the flops; ``hold`` the ``hold<N>`` buffers of hold repair;
``logic`` every other cell with a function (logic, repair and port buffers,
ties); ``macro`` the nine macros. The instance table sums to 62.71 mW. The
remaining 17.60 mW of the 80.31 is the per-macro power that the locked
limits add to the macros' own (1.8 mW for each of the seven
``fakeram_256x64``, 2.5 mW for each of the two ``fakeregfile_128x64``),
which the instance table does not hold.

By group
========

::

   group        cells internal switching  leakage    total  share of 62.71 mW
   clock          675    4.742     2.744    0.042    7.529  12.0%
   register      8167    8.513     1.334    0.022    9.869  15.7%
   logic        46142    5.787     6.205    0.012   12.004  19.1%
   hold          3351    0.438     0.212    0.000    0.650   1.0%
   macro            9   31.451     0.048    1.160   32.659  52.1%
   all                  50.931    10.543    1.236   62.710
   macro, per-macro power of the limits                17.600
   sign-off figure                                     80.310

- The macros take 50.26 mW, 63% of the figure. 31.45 mW of it is the
  fakeram views' clock pin energy: 1.345 pJ at each rising and each falling
  edge, whatever ``ce_in``, ``ren_in`` or ``wen_in`` are. That is 2.86 mW
  for each of the eleven macro clock pins at 1.0625 GHz.
- The clock tree's own cells take 7.53 mW. Their switching power holds the
  clock pin load of the registers they drive; the registers' own clock pin
  energy is in the register group's internal power. An OpenSTA session on
  the same database, the sign-off's TT parasitics and ``func.sdc``, with
  every data pin's activity set to 0 and the clocks running
  (``set_power_activity -global -activity 0.0 -duty 0.0``), gave the
  registers 7.99 mW of internal power, all of it clock pin energy, with
  every gate taken as open. Weighted by the gates' output toggles in the
  window (below) and with the ``reg_clk`` registers at their own rate, that
  is 5.1 mW of the registers' 9.87 mW, an estimate that takes each flop's
  clock pin energy as the mean. The clock network, register clock pins
  included, is then about 12.6 mW, 16% of the figure.
- The standard cells leak 0.076 mW in all at TT. The macros' leakage is
  1.16 mW.
- The 3,351 hold buffers take 0.65 mW, and 244 um2 of the 8,390 um2 of cells.

By unit
=======

The unit is the first level of a cell's name; the flow's own buffers take
the unit of the first named cell they drive, and the clock tree is a unit of
its own. The last five columns split the total by group (clock, registers,
logic, hold, macro), in mW::

   unit                         cells internal switching  leakage    total   clock   regs  logic   hold  macro
   u_linebuf                     2149    8.884     0.198    0.388    9.469    0.00   0.21   0.28   0.01   8.97
   (clock tree)                   675    4.742     2.744    0.042    7.529    7.53   0.00   0.00   0.00   0.00
   g_lane[1].u_hist              1192    6.075     0.068    0.130    6.272    0.00   0.34   0.07   0.02   5.85
   g_lane[0].u_hist              1114    6.066     0.062    0.130    6.257    0.00   0.34   0.07   0.00   5.85
   g_lane[0].u_reshape            442    5.814     0.118    0.258    6.190    0.00   0.07   0.12   0.00   6.00
   g_lane[1].u_reshape            525    5.819     0.111    0.258    6.189    0.00   0.07   0.12   0.01   5.99
   g_lane[0].u_chroma_pred       8230    2.887     2.016    0.004    4.907    0.00   1.44   3.38   0.09   0.00
   g_lane[1].u_chroma_pred       8156    2.855     2.002    0.004    4.861    0.00   1.42   3.37   0.07   0.00
   u_output                      2216    1.482     0.335    0.002    1.819    0.00   1.42   0.20   0.21   0.00
   g_lane[0].u_luma_pred         2881    1.096     0.654    0.001    1.751    0.00   0.72   1.02   0.01   0.00
   g_lane[1].u_luma_pred         2943    1.092     0.643    0.001    1.736    0.00   0.71   1.01   0.02   0.00
   (top)                        99037    1.429     0.189    0.002    1.621    0.00   1.54   0.08   0.00   0.00
   u_chroma_scale                2452    0.668     0.407    0.001    1.076    0.00   0.34   0.72   0.01   0.00
   g_lane[0].u_resq_c            1080    0.338     0.229    0.000    0.567    0.00   0.17   0.39   0.01   0.00
   g_lane[1].u_resq_c            1017    0.327     0.211    0.000    0.539    0.00   0.17   0.37   0.00   0.00
   g_lane[0].u_resq_y             945    0.299     0.165    0.000    0.465    0.00   0.15   0.31   0.00   0.00
   g_lane[1].u_resq_y             919    0.289     0.153    0.000    0.442    0.00   0.15   0.29   0.00   0.00
   u_input                        767    0.246     0.103    0.000    0.350    0.00   0.20   0.09   0.07   0.00
   u_regs                        5106    0.317     0.000    0.003    0.320    0.00   0.32   0.00   0.00   0.00
   u_shadow                      3793    0.077     0.074    0.003    0.154    0.00   0.01   0.06   0.08   0.00
   u_cdf                        10847    0.104     0.020    0.007    0.130    0.00   0.09   0.01   0.03   0.00
   (ports)                        152    0.021     0.041    0.000    0.062    0.00   0.00   0.06   0.00   0.00
   u_pix_rst                       12    0.004     0.000    0.000    0.004    0.00   0.00   0.00   0.00   0.00
   u_reg_rst                        6    0.001     0.000    0.000    0.001    0.00   0.00   0.00   0.00   0.00

The line buffer, both histograms and both reshape units are almost all
macro clock power. The two chroma predictors are the largest units in logic
and registers, since both run on odd lines.

Clock gates
===========

Eight clock gates from the RTL: the flops below each (through buffers), the
share of the window in which its enable (``ENA``) is high and its output's
toggles, both from the sign-off's activity of the final netlist::

   clock gate                                   flops macro pins enable high gclk toggles/ns
   g_lane[0].u_chroma_pred/u_icg.u_cell           532          0       1.000           2.125
   g_lane[0].u_chroma_pred/u_icg_terms.u_cell      84          0       0.496           1.063
   g_lane[1].u_chroma_pred/u_icg.u_cell           532          0       1.000           2.125
   g_lane[1].u_chroma_pred/u_icg_terms.u_cell      83          0       0.504           1.063
   u_cdf/u_icg.u_cell                            1445          0       0.000           0.000
   u_linebuf/u_icg_pack.u_cell                    110          0       0.000           0.000
   u_linebuf/u_icg_read.u_cell                    110          0       0.398           0.855
   u_shadow/u_icg.u_cell                          960          0       0.000           0.000
   flops behind a gate: 3856 of 8167 (47.2%)

The gates whose enable is low in the window (CDF builder, shadow load,
line-buffer packing) already stop 2,515 flops. The chroma pipelines run in
every cycle of an odd line. There is no measured case for gating more
registers: the flops not behind a gate are the pipeline stages of the
datapath, which load in every cycle of a line, and the register port's
``reg_clk`` domain, whose registers take 0.32 mW.

The macros' enables are not clock gates in 1.0.1 and 1.1, so the sign-off's
activity does not give their rates at a gate pin. ``scripts/gate_rates.sh``
builds the bench with Verilator, with ``scripts/gate_rates.sv`` as a second
top that counts, at each rising ``pix_clk`` edge in the window, the gate
enables and the macro wrappers' enables (122 edges). It gave the same
counts for the 1.1 sources (``rtl/`` of ``c74e25b`` with the narrow-range
patch) and for the folded sources::

   u_linebuf.u_bank0 ce                 25 of 122   0.205
   u_linebuf.u_bank1 ce                  0          0.000
   u_linebuf.u_bank2 ce                  0          0.000
   g_lane[0].u_reshape.u_half0 ce        0          0.000
   g_lane[0].u_reshape.u_half1 ce      122          1.000
   g_lane[1].u_reshape.u_half0 ce        0          0.000
   g_lane[1].u_reshape.u_half1 ce      122          1.000
   g_lane[0].u_hist.u_ram ren|wen      122          1.000
   g_lane[1].u_hist.u_ram ren|wen      122          1.000

Its counts for the eight gates agree with the sign-off's activity (for
example ``u_linebuf.u_icg_read`` 49 of 122, 0.402, against 0.398).
The script fails when the workload run does not pass or the window holds no
cycle (seen: ``scripts/gate_rates.sh rtl 100 100`` stopped with ``no cycle
in the window``).

Hold census
===========

``scripts/hold_census.tcl`` on the same final database, at FF on extracted
wires, with ``scan_en`` free as the flow's repair leaves it (79 s)::

   hold buffers: 3351 in 2238 chains; classified 3351, unclassified 0
   by kind of path                                buffers   share  chains
     scan: shift, register to SI                     2280   68.0%    1412
     functional: to a macro data pin                  543   16.2%     425
     functional: to D                                 369   11.0%     303
     input port: s_hdr_*                              144    4.3%      90
     scan: scan_in* port to SI                         14    0.4%       7
     input port: reg_*                                  1    0.0%       1
   skew over these buffers: min -4.9, median 29.3, 90% 51.4, max 75.0 ps
   tree skew (both late arrivals, without derates): median 8.7, 90% 28.7, max 50.0 ps

Of the 2,280 scan-hop buffers, none sits on a hop that would miss hold at
zero skew, and 1,516 sit on hops that would miss hold with their skew. The
largest scan units are ``u_output`` (603), ``(top)`` (416), ``u_cdf``
(214) and ``u_shadow`` (183).

What the record gives each 1.2 change
=====================================

The 1.2 goals in ``signoff/jorhat_fre.toml`` were written from this record
before the first full layout run of the folded sources.

- **Macro clock gating**, 13.7 mW. Each of the eleven macro clock pins costs
  2.86 mW whether the macro is used or not, and in the window the idle
  table half of each lane and banks 1 and 2 of the line buffer are never
  enabled, bank 0 in 20.5% of the cycles: 4.8 pins' worth. The histogram
  ports are used in every cycle. The saving comes from the fakeram views'
  clock pin energy; a compiled memory that gates its own clock inside on
  its enable would gain less, so this figure is an estimate of the views.
- **Clock-aware scan order and hold delay cells**, at most the hold
  buffers' 0.65 mW and most of their 244 um2: two in three sit on scan hops
  whose skew, not their own delay, makes them miss.
- **Threshold voltage swap**: nothing to give. The standard cells leak
  0.076 mW at TT (0.1% of the figure).
- **Downsizing**: ``repair_timing -recover_power 100 -setup_margin 30`` on
  the 1.0.1 flow's global-route database resized 1,915 cells for 0.1% of
  cell area, and its worst setup slack went from +10.1 to +5.2 ps on the
  global-route estimate, below the 10 ps that the flow keeps for routing.
  It is not in the flow.
- **Clock tree**: 7.53 mW, 9.4% of the figure. No change beyond the gates'
  placement; the tree's buffer choice and clusters stay those of 1.0.1.
- **Register clock gating**: no case (above).

Release 1.2 against 1.0.1
=========================

Run rel-16 (``make -k signoff SIGNOFF_ARGS=--record`` from a clean clone of
``30356a5``, ``runs/release_1_2.rst``) gave ``power_mw=65.89`` in the same
window, against 80.31 for 1.0.1 and 80.24 for 1.1. The same two scripts on
its sign-off folder, in mW::

   group        1.0.1 cells   1.0.1 total    1.2 cells   1.2 total   change
   clock                675         7.529          626       7.311   -0.218
   register            8167         9.869         8165       9.887   +0.018
   logic              46142        12.004        46354      12.044   +0.040
   hold                3351         0.650          847       0.099   -0.551
   macro                  9        32.659            9      18.949  -13.710
   all (instance table)            62.710                    48.290  -14.420
   per-macro power of the limits   17.600                    17.600
   sign-off figure                 80.310                    65.890  -14.420

Internal power fell from 50.93 to 36.71 mW, switching power from 10.54 to
10.34 mW; leakage stayed at 1.23 mW. By unit, the line buffer fell from 9.47
to 1.47 mW and each reshape unit from 6.19 to 3.34 mW; the histograms, whose
ports are used in every cycle of the window, stayed at 6.26 mW each.

What each change gained:

- Macro clock gating: 13.71 mW, against 13.7 estimated. The gates' own
  enables in the window, from the sign-off's activity: line-buffer banks 0, 1
  and 2 at 0.203, 0 and 0, the idle table halves at 0, the histogram ports
  and the table halves in use at 1. The eleven gates are in the clock group.
- Clock-aware scan order and hold delay cells: hold buffers from 3,351 to
  847 and from 0.650 to 0.099 mW; their area from 244 to 86 um2.
- The clock tree itself: 0.22 mW less with 49 fewer cells; the macro clock
  buffers became the gates.

Clock gates of 1.2: 19 gates, 3,855 of 8,165 flops (47.2%) behind the eight
register gates, and the eleven macro pins behind their own::

   clock gate                                   flops macro pins enable high gclk toggles/ns
   g_lane[0].u_chroma_pred/u_icg.u_cell           532          0       1.000           2.125
   g_lane[0].u_chroma_pred/u_icg_terms.u_cell      83          0       0.496           1.063
   g_lane[0].u_hist/u_ram.u_icg_read.u_cell         0          1       1.000           2.125
   g_lane[0].u_hist/u_ram.u_icg_write.u_cell        0          1       1.000           2.125
   g_lane[0].u_reshape/u_half0.u_icg.u_cell         0          1       0.000           0.000
   g_lane[0].u_reshape/u_half1.u_icg.u_cell         0          1       1.000           2.125
   g_lane[1].u_chroma_pred/u_icg.u_cell           532          0       1.000           2.125
   g_lane[1].u_chroma_pred/u_icg_terms.u_cell      83          0       0.504           1.063
   g_lane[1].u_hist/u_ram.u_icg_read.u_cell         0          1       1.000           2.125
   g_lane[1].u_hist/u_ram.u_icg_write.u_cell        0          1       1.000           2.125
   g_lane[1].u_reshape/u_half0.u_icg.u_cell         0          1       0.000           0.000
   g_lane[1].u_reshape/u_half1.u_icg.u_cell         0          1       1.000           2.125
   u_cdf/u_icg.u_cell                            1445          0       0.000           0.000
   u_linebuf/u_bank0.u_icg.u_cell                   0          1       0.203           0.432
   u_linebuf/u_bank1.u_icg.u_cell                   0          1       0.000           0.000
   u_linebuf/u_bank2.u_icg.u_cell                   0          1       0.000           0.000
   u_linebuf/u_icg_pack.u_cell                    110          0       0.000           0.000
   u_linebuf/u_icg_read.u_cell                    110          0       0.398           0.855
   u_shadow/u_icg.u_cell                          960          0       0.000           0.000
   flops behind a gate: 3855 of 8165 (47.2%)

Goals: power 65.89 mW against at most 70 is met; cell
area 8,242.4 um2 against at most 8,100 is not, and stands in
``signoff/pending`` with its cause; hold buffers 847 against at most 900 are
met (``scripts/check_layout.tcl``).

Not checked: the register clock pin share was estimated for 1.0.1 only; the
figures rest on one workload window and on the fakeram views.

Hold census after
=================

``scripts/hold_census.tcl`` on rel-16's final database, as above::

   hold buffers: 847 in 822 chains; classified 847, unclassified 0
   worst hold path at FF on extracted wires: 5.2 ps, y_s[4][4] to y_s[5][4]
   by kind of path, in detail                     buffers   share  chains
     functional: to a macro data pin                  392   46.3%     368
     functional: to D                                 294   34.7%     294
     scan: shift, register to SI                       94   11.1%      94
     input port: s_hdr_*                               63    7.4%      63
     scan: scan_in* port to SI                          4    0.5%       3

Against 1.0.1 (3,351): scan-hop buffers fell from 2,280 to 94, functional
buffers to macro data pins from 543 to 392 and to ``D`` from 369 to 294
(each delay cell giving what several ``BUFx2`` gave), and the input port
buffers from 144 to 63.

Release 1.2, run rel-20
=======================

Run rel-20 (``make -k signoff SIGNOFF_ARGS=--record`` from a clean clone of
``aed83e6``, ``runs/release_1_2.rst``) has the acknowledge fix of design
review R4-1 and the logic mapped with the kit's small cells
(``doc/synthesis.rst``, *Small cells*). Its sign-off gave ``power_mw=62.71``
in the same window. The same two scripts on its sign-off folder, in mW,
against rel-16::

   group        rel-16 cells  rel-16 total  rel-20 cells  rel-20 total   change
   clock                626        7.311          627         7.122   -0.189
   register            8165        9.887         8172         9.908   +0.021
   logic              46354       12.044        47202         9.061   -2.983
   hold                 847        0.099          768         0.072   -0.027
   macro                  9       18.949            9        18.943   -0.006
   all (instance table)           48.290                     45.105   -3.185
   per-macro power of the limits  17.600                     17.600
   sign-off figure                65.890                     62.705   -3.185

Internal power 33.90 mW, switching 9.96 mW, leakage 1.24 mW. The small
cells took 2.98 mW off the logic, three quarters of it switching power
(smaller input pins), with 848 more logic cells. By unit (rel-20)::

   unit                         cells internal switching  leakage    total   clock   regs  logic   hold  macro
   (clock tree)                   627    4.446     2.635    0.041    7.122    7.12   0.00   0.00   0.00   0.00
   g_lane[1].u_hist              1209    6.060     0.069    0.130    6.259    0.00   0.34   0.07   0.01   5.85
   g_lane[0].u_hist              1107    6.055     0.063    0.130    6.248    0.00   0.34   0.06   0.00   5.85
   g_lane[0].u_chroma_pred       8302    2.104     1.951    0.004    4.059    0.00   1.49   2.56   0.01   0.00
   g_lane[1].u_chroma_pred       8211    2.087     1.962    0.004    4.053    0.00   1.47   2.57   0.01   0.00
   g_lane[1].u_reshape            671    2.951     0.119    0.258    3.329    0.00   0.07   0.12   0.00   3.13
   g_lane[0].u_reshape            538    2.949     0.114    0.258    3.320    0.00   0.07   0.11   0.00   3.14
   (top)                        98290    1.429     0.207    0.002    1.638    0.00   1.55   0.09   0.00   0.00
   u_output                      1581    1.317     0.290    0.002    1.609    0.00   1.42   0.18   0.01   0.00
   u_linebuf                     1951    0.846     0.178    0.388    1.413    0.00   0.21   0.23   0.00   0.98
   g_lane[0].u_luma_pred         3047    0.828     0.580    0.001    1.409    0.00   0.69   0.71   0.01   0.00
   g_lane[1].u_luma_pred         2930    0.834     0.566    0.002    1.401    0.00   0.69   0.71   0.00   0.00
   u_chroma_scale                2437    0.476     0.358    0.001    0.835    0.00   0.33   0.50   0.00   0.00
   g_lane[0].u_resq_c            1147    0.243     0.227    0.000    0.471    0.00   0.16   0.31   0.00   0.00
   g_lane[1].u_resq_c            1045    0.234     0.199    0.000    0.434    0.00   0.17   0.27   0.00   0.00
   g_lane[0].u_resq_y             997    0.209     0.171    0.000    0.380    0.00   0.15   0.23   0.00   0.00
   g_lane[1].u_resq_y             943    0.201     0.144    0.000    0.346    0.00   0.15   0.20   0.00   0.00
   u_regs                        5114    0.318     0.000    0.003    0.321    0.00   0.32   0.00   0.00   0.00
   u_input                        563    0.209     0.087    0.000    0.296    0.00   0.20   0.09   0.01   0.00
   u_cdf                        10437    0.080     0.005    0.007    0.092    0.00   0.08   0.01   0.00   0.00
   (ports)                        157    0.018     0.037    0.000    0.055    0.00   0.00   0.06   0.00   0.00
   u_shadow                      3039    0.009     0.002    0.003    0.013    0.00   0.01   0.00   0.00   0.00
   u_pix_rst                        3    0.003     0.000    0.000    0.003    0.00   0.00   0.00   0.00   0.00
   u_reg_rst                        4    0.001     0.000    0.000    0.001    0.00   0.00   0.00   0.00   0.00

The clock gates and their enable rates are those of rel-16 (19 gates, 3,859
of 8,172 flops behind the eight register gates, 47.2%).

Hold census of rel-20's final database (``scripts/hold_census.tcl``, FF,
extracted wires)::

   hold buffers: 768 in 750 chains; classified 768, unclassified 0
   worst hold path at FF on extracted wires: 5.5 ps, s_hdr_tdata[28] to u_input/s1_cb[4]
   by kind of path, in detail                     buffers   share  chains
     functional: to a macro data pin                  415   54.0%     397
     functional: to D                                 236   30.7%     236
     scan: shift, register to SI                       78   10.2%      78
     input port: s_hdr_*                               38    4.9%      38
     scan: scan_in* port to SI                          1    0.1%       1

Against 1.0.1 (3,351) and rel-16 (847): 768 hold buffers, 78.3 um2. The
goals: power 62.71 mW against at most 70, cell area 7,339 um2 against at most
8,100, and 768 hold buffers against at most 900 are met.

Not checked: the figures rest on one workload window and on the fakeram
views; the register clock pin share was estimated for 1.0.1 only.
