=====================
Repeatable build, 1.0.1
=====================

Route-5, route-6 and route-7 were identical through placement and parted at
register cloning: the same cells in the same places, but nets created in a
different order. ``flow/clone.tcl`` destroyed the old buffer trees' nets in
``lsort -unique`` order of their Tcl handles. A handle's string is a memory
address, which differs from run to run, and the ids that ``dbNet_destroy``
frees are taken by the nets that the stage creates next. The nets are now
destroyed in the order of their names.

The first form of the fix, commit ``25a8f68``, reused the loop variable that
holds the register's name, after which the clones were named after a net.
Its run (rel-0, a clean clone of that commit) printed SIGNOFF FAIL on
``parasitics``, ``power``, ``ir`` and ``faults``, and the scan shift check
found 5,157 flops on no chain::

   scan shift: 8 chains, 3 passed, 5 failed, 5157 scan flops on no chain
   scan order: error: forks after y_s[9][17]$_DFF_P_: net _0303_ reaches g_lane[1].u_luma_pred/s5_x[1]$_DFF_P_, g_lane[1].u_luma_pred/s5_x[1]_clone1

Commit ``0a3cdf5`` renamed the variable.

Two builds
==========

Route-8 is one ``make -k signoff`` from a clean clone of commit ``b5cac57``
in ``/work/relA``, and rel-B a second clean clone of the same commit in
another folder, both on the pinned 8 threads and run at the same time. The
stage databases are equal byte for byte (SHA-256, first 16 digits):

.. list-table::
   :header-rows: 1

   * - File
     - Route-8
     - Rel-B
   * - ``synth.v``
     - ``10da2837db0ecfff``
     - equal
   * - ``floorplan.odb``
     - ``bec2df6b1ab7fd6a``
     - equal
   * - ``pdn.odb``
     - ``1ebd3b50d51af34b``
     - equal
   * - ``place.odb``
     - ``3018632e48cb72ab``
     - equal
   * - ``clone.odb``
     - ``08cf42a0d3d7a5d5``
     - equal
   * - ``cts_tree.odb``
     - ``c5146bdc7e30a326``
     - equal
   * - ``cts.odb``
     - ``23462385ff26169f``
     - equal
   * - ``grt.odb``
     - ``6d77cbc829b824f4``
     - equal

Rel-B's first detailed routing was stopped by the kernel's out-of-memory
killer, when it ran beside the ECO's sign-off and views on the same 47 GB
machine, at 23 GB of its own. Its second run of ``make gds`` continued from
global routing and equals route-8 to the end:

.. list-table::
   :header-rows: 1

   * - File
     - Route-8
     - Rel-B
   * - ``route.odb``
     - ``a0f0229602a55d02``
     - equal
   * - ``eco.odb`` (8 hold buffers in both)
     - ``81fe6c27ef18eaba``
     - equal
   * - ``final.odb``, ``final.def``, ``final.v``
     - ``92e1e8cd3dc313a1``, ``a5290999193de4ea``, ``857a1a1e3cf03167``
     - equal byte for byte
   * - ``final.gds``, ``final.spef``
     - digests below
     - equal but for the dates of writing

Digests of the final views
==========================

``runs/digests-1.0.1.txt`` keeps route-8's digests of the final database,
DEF, netlist, GDS and SPEF. ``scripts/build_digest.py`` hashes the GDS with
the dates of its library and structure headers zeroed, and the SPEF without
its ``*DATE`` line, since both carry the time of writing. A GDS streamed again
from route-8's DEF differed from route-8's at byte 18 and gave the same
digest. The check passes on route-8's and rel-B's builds and fails on all five
files of route-6's::

   build digest: 5 of 5 files equal the committed digests
   build digest: 0 of 5 files equal the committed digests

A rebuild is checked from the project root with
``python3 scripts/build_digest.py --check runs/digests-1.0.1.txt``.

Route-8
=======

Route-8 printed SIGNOFF PASS (30 checks, ``record`` and ``lock`` among them),
every own check passed and make exited 0 after 92 minutes. It repeats route-6
within the record's tolerances:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Route-6
     - Route-8
   * - Setup worst slack, SS
     - +22.6 ps
     - +26.2 ps
   * - Hold worst slack, FF
     - +5.9 ps
     - +5.1 ps
   * - ``pix_clk`` insertion, skew at SS (``check_clock``)
     - 282.6 ps, 48.3 ps
     - 282.6 ps, 48.4 ps
   * - Post-route repair
     - 10 hold buffers
     - 8 hold buffers, hold +2.8 to +5.1 ps
   * - Placed cells, utilization
     - 58,337, 52.0%
     - 58,335, 52.0%
   * - Drop, power
     - 2.64%, 80.3 mW
     - 2.64%, 80.3 mW

Its views were written again at commit ``ffa8482`` with the bounded models and
read back::

   read_views: PASS, every view read back at SS, TT and FF with every object matched, models bounded by flat timing at every port bit

Third build: rel-11
===================

Rel-11 is one ``make -k signoff`` from a clean clone of commit ``4c44dd8``,
whose base flow inputs equal ``b5cac57``'s, on 8 threads, beside the locked
limits and with nothing else running. It built the base and the 1.1 ECO in
one run (``runs/eco_narrow_range.rst``). Every stage database of the base is
equal to route-8's (SHA-256, first 16 digits): ``synth.v``
``10da2837db0ecfff``, ``floorplan.odb`` ``bec2df6b1ab7fd6a``, ``pdn.odb``
``1ebd3b50d51af34b``, ``place.odb`` ``3018632e48cb72ab``, ``clone.odb``
``08cf42a0d3d7a5d5``, ``cts_tree.odb`` ``c5146bdc7e30a326``, ``cts.odb``
``23462385ff26169f``, ``grt.odb`` ``6d77cbc829b824f4``, ``route.odb``
``a0f0229602a55d02``, ``eco.odb`` ``81fe6c27ef18eaba``, ``final.odb``
``92e1e8cd3dc313a1``. The committed digests of the final views pass::

   PASS build/jorhat_fre/final.odb
   PASS build/jorhat_fre/final.def
   PASS build/jorhat_fre/final.v
   PASS build/jorhat_fre/final.gds
   PASS build/jorhat_fre/final.spef
   build digest: 5 of 5 files equal the committed digests

Its base sign-off printed::

   SIGNOFF PASS jorhat_fre: 30 passed; not applicable: frozen, antenna, rebuilt, levels

and every own check of the base passed with route-8's figures (layout check
8 of 8, ``pix_clk`` insertion 282.6 / 228.2 / 203.6 ps and skew 48.4 / 51.8 /
58.7 ps at SS / TT / FF, fanout 24 at most, scan shift 8 of 8 chains, no
unknown control output on the RTL or the netlist, views read back).

Fourth build: rel-12, on a new machine
======================================

Rel-12 is one ``make -k signoff`` from a clean clone of commit ``821f425``
(flow inputs equal to ``4c44dd8``'s) on 8 threads, beside the locked limits,
on a machine set up afresh: none of the earlier builds' files were on it.
CI (``.ci/run``) ran beside it for its first 19 minutes. Every stage
database of the base equals route-8's and rel-11's, from ``synth.v``
``10da2837db0ecfff`` to ``final.odb`` ``92e1e8cd3dc313a1`` (the same eleven
digests as above), and the committed digests of the final views pass::

   build digest: 5 of 5 files equal the committed digests

The base sign-off printed ``SIGNOFF PASS jorhat_fre: 30 passed; not
applicable: frozen, antenna, rebuilt, levels``, and every own check passed
with route-8's figures (layout 8 of 8, 729 of 58,335 cells SLVT, ``pix_clk``
insertion 282.6 / 228.2 / 203.6 ps and skew 48.4 / 51.8 / 58.7 ps at SS / TT
/ FF, scan shift 8 of 8 chains, views read back).
