m12: the RTL mends from a clean checkout
========================================

Three defects at the ports needed RTL changes, and the block was laid out
again with them. Run m12 is ``make signoff`` from a clean checkout at
``c4144a6``, with an empty ``build/`` and HOME and the locked limits beside
the clone, started at 11:18. It also carries the leaf clones of runs m8 to
m10, which had not been through the repair passes.

The defects
-----------

Multicasts were taken at one per four cycles, and multicasts of fan-out 0 at
one per two. A parked multicast was held from its directory read through the
capture, the count-set push and a wait for the set register to empty until
its walk started, four cycles after it was taken, and a unicast or vector
behind it was decoded only once the walk had ended. Expansion now passes the
taken words through a queue of three entries in order. A multicast reads its
directory entry as it is taken, leaves when no walk row is due in the next
cycle and starts its walk as it leaves, and a unicast or vector writes its
row one cycle after it leaves. The first walked row carries the count set.
A decode still skips the queue when nothing older waits, so an uncontended
unicast still takes 8 cycles.

An AXI reset alone during a slow ``COUNT`` read made the next access take
the dropped read's acknowledge: a read returned the wrong register and a
write was answered OKAY without taking effect. The register access now
marks a unit request that an AXI reset cuts, lets it finish without an
acknowledge, and starts no access while the AXI reset is seen.

An AXI reset alone between the edge that raised ``awready`` and ``wready``
and the handshake edge wrote whatever a reset master showed on the bus. The
slave now takes a transaction only at an edge at which its valids and ready
are both high.

Bench runs of the new cases (``multicast_rate``, and ``reset_axi`` for the
AXI resets), before and after the changes:

.. list-table::
   :header-rows: 1

   * - Case
     - Before
     - After
   * - back-to-back multicasts to a group of 1, 2 and 4 queues
     - 0.250 per cycle
     - 1.000 per cycle
   * - the same to an invalid group and to a group of count 0
     - 0.500 per cycle
     - 1.000 per cycle
   * - one-queue multicasts mixed with unicasts (``multicast_mix_rate``)
     - 0.337 per cycle
     - 1.000 per cycle
   * - back-to-back one-queue multicasts at an idle block, on lane 0
     - 4 cycles apart
     - 1 cycle apart
   * - ``COUNT`` read cut by an AXI reset, then a read of ``DIRECTORY 300``
     - answered with ``DIRECTORY 71``
     - answered with ``DIRECTORY 300``
   * - the same, then a write of ``DIRECTORY 300``
     - answered OKAY, not written
     - written
   * - AXI reset before the write handshake edge, ``DIRECTORY 301``
     - 7e000000 written
     - keeps a2070003

The rates before the changes were read with the run's limit of eight
failures raised, so that it went on to the end. A fan-out-0 multicast now
frees its payload 11 cycles after the edge that took it, one cycle later
than before, because it leaves the queue once its directory entry is
captured. The reserved kind still takes 8.

Synthesis
---------

The queue adds 768 flops of held words and their multiplexers. Against the
netlist of releases 1.0 and 1.1 (``synth_stat.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - m4 (``36bf0ce``)
     - m12
   * - synthesized cells
     - 45,657
     - 48,468
   * - flops
     - 11,772
     - 12,528
   * - instances at detailed placement
     - 49,870 (run p2)
     - 52,302
   * - utilization at detailed placement
     - not recorded
     - 52.4%

A synthesis of ``4e1d2c3``, whose RTL differs from ``c4144a6`` in one
comment of ``efu_expand.v`` with its line numbers kept, gave the same
``efu.v`` and ``efu.sdc`` byte for byte.

Tree and global route
---------------------

The stages up to the tree took 6 min (floorplan, grid, placement, scan and
detailed placement), and the tree stage 716 s::

    split 10 clock nets with 44 buffers
    slow leaves, round 1: 19 drivers cloned
    slow leaves, round 2: 4 drivers cloned
    slow leaves, round 3: 2 drivers cloned
    balanced with 13 root pads: core_clk 335.6 ps, axi_clk 338.6 ps

``6_cts.txt`` on the placement estimate: ``core_clk`` 299.9 to 377.0 ps
(spread 77.1 ps), port registers within 13.7 ps of the mean, setup WNS
+47.1 ps at SS and hold WNS -4.5 ps at FF. On the stage's closing global
route the spread was 77.8 ps, with 10 register clock pins over 54 ps (worst
60.6 ps).

The route stage's first global route left no overflow. It cloned 13 more
drivers and then read on the global route (``7_route.txt``)::

    clock_pin_slew_ps worst 49.9 over_54 0 of 12544
    latency_core_clk_slow_ps min 308.7 mean 355.3 max 449.7 registers 12435
    port_window_core_clk_slow_ps 43.8 at ev_data[85]
    setup_wns_slow_ps 34.6
    hold_wns_fast_ps 8.0
    hold_buffers 5320
    cells 55691

The hold repair of the stage added 2,205 buffers. Its worst endpoints were
scan paths into the walk registers (``u_expand.walk_header[*]/SI``, -49.7 ps
before the repair), whose clock gate's branch was the latest. The spread of 141.0 ps
is wider than run m10's 116.1 ps. A probe session outside the repository
repeated the route stage up to its clones on a copy of ``6_cts.odb`` and
listed the latest register clock pins on the global route's parasitics at
SS. They are the walk registers (``u_expand.walk_data[*]``,
``walk_header[*]``), at 449.7 ps both before and after the stage's 13
clones, so the clones are not the cause. Their clock path at SS, late
arrival::

     32.80   91.04 ^ clkbuf_1_0_0_core_clk/Y (BUFx12_ASAP7_75t_SL)
    101.27  192.30 ^ clkbuf_leaf_26_core_clk/Y (BUFx8_ASAP7_75t_SL)
     57.27  249.58 ^ clock_pad_1285965/Y (BUFx4_ASAP7_75t_SL)
     23.07  272.65 ^ clock_pad_1295966/Y (BUFx4_ASAP7_75t_SL)
     24.32  296.97 ^ clock_pad_3846221/Y (BUFx4_ASAP7_75t_SL)
     22.41  319.37 ^ u_expand.u_walk_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
     30.39  349.76 ^ clkbuf_0_u_expand.u_walk_gate.gated_clk/Y (BUFx12_ASAP7_75t_SL)
     52.62  402.38 ^ clkbuf_1_0_0_u_expand.u_walk_gate.gated_clk/Y (BUFx12_ASAP7_75t_SL)
     28.83  431.21 ^ clkbuf_3_3_0_u_expand.u_walk_gate.gated_clk/Y (BUFx12_ASAP7_75t_SL)
     45.54  476.75 ^ clock_split_75784/Y (BUFx4_ASAP7_75t_SL)
      1.83  478.58 ^ u_expand.walk_data[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The walk gate's 102 registers hang on a tree of three levels with a split
below it, behind three balance pads that the tree stage set on its
placement estimate, and the leaf above the pads takes 101 ps on the global
route.
The tree stage's closing global route read this clock's latest pin at
389.6 ps; why the route stage's global route reads 60 ps more on the same
branch is not read.

Detailed route
--------------

Run m12 first ran at ``c4144a6`` with no cap on the router's iterations:
it reported 21,209, 5,653 and 4,488 violations after its first three
iterations, near run m4's 26,034, 4,886 and 3,906, and then 189, 177, 108,
91, 84, 27 and 4 in later ones. From the thirteenth iteration one marker
stayed (metal spacing on M3), through iteration 53, about seven minutes a
full iteration, when the work stopped. That route was lost with it. The
flow then stopped the router at its 20th iteration in the route stage and
in each repair pass (``PNR_ROUTE_END_ITER``, ``266e448``).

The run went on in the same clone, brought to ``16a4486`` (the cap; the
RTL differs from ``c4144a6`` in one comment, and its synthesis gives the
same netlist, so ``efu_expand.v`` kept a date older than ``efu.v`` and
synthesis was not run again). Make started again at the route stage from
the saved ``6_cts.odb``. Its global route and repair read the same
figures as above. The detailed router (12 threads) reported 30,302, 6,367
and 5,114 violations after its first three iterations, then 535 down to 4
by its twelfth, and kept one marker from its thirteenth to its last. The stage took 9,567 s.
Its report (``7_route_drc.rpt``) places the marker::

    violation type: Metal Spacing
        srcs: net:u_lane0.g_stage\[2\].entry_clk net:VDD
        bbox = (93.2940, 16.9930) - (93.3270, 17.0270) on Layer M3

The net is the gated clock of stage 2 of lane 0, from its clock gate to
the first buffer of its subtree, about 1.5 um long, and carries the tree's
non-default rule ``CTS_NDR_66`` (M3: width 18 nm, spacing 36 nm). The
other shape is the M3 landing of the VDD via stack under the M5 strap at
x = 93.31 to 93.43 um, on the row edge at y = 17.01 um. The two lie 33 nm
apart: over the layer's spacing of 18 nm, under the rule's 36 nm.

Repair passes
-------------

The first repair pass (``7_eco``, 4,805 s) read the route's extraction at
setup -6.9 ps at SS and hold -11.2 ps at FF with 42 slew misses, and
repaired on its estimate to setup +21.7 ps and hold +8.0 ps at FF: 14
buffers for slew, 12 cells swapped to a faster flavour and one buffer for
setup, and 229 hold buffers. It routed 628 nets again, among them the
marker's net and 120 nets with a pin on a worker's edge. The router
reported 3,071, 1,006, 911, 42, 16 and 15 violations after its first six
iterations and then kept the same marker to its last.

The pass stage then takes the non-default rule off a net whose marker
with a supply wire the route kept (``0e58b63``, ``flow/scripts/eco.tcl``);
the stage report names each net released. The clone was brought to
``0e58b63`` while the first pass was still routing, so the first pass ran
with the script of ``16a4486`` and the second with that of ``0e58b63``. A
build from a clean checkout at ``0e58b63`` would take the rule off in the
first pass already, since the route stage leaves the same marker; that
build has not been run.

The second pass (``7_eco2``, 2,879 s) read the first pass's extraction at
setup +21.9 ps at SS and hold +7.4 ps at FF (scan enable free) with no
slew miss, so it repaired nothing. It took the rule off the one net and
routed it again with the 80 nets that meet a pin on a worker's edge; the
router reported 909, 507, 486, 16, 13 and 13 violations after its first
six iterations and none after its seventh. The hold stage found no register path
under the hold target at FF and swapped nothing.

Final block and sign-off
------------------------

The final block (``8_final.txt``, own extraction) has 55,935 cells, 5,549
of them hold buffers, 7.56% SLVT and no router marker::

    latency_core_clk_slow_ps min 288.1 mean 328.9 max 412.1 registers 12435
    port_window_core_clk_slow_ps 47.7 at scan_out[0]
    setup_wns_slow_ps 22.4
    hold_wns_slow_ps 23.0
    hold_wns_fast_ps 7.1

Make then wrote the GDS and the hand-off views and ran ``signoff run
signoff/efu.toml --record``::

    FAIL  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 29338 (at most 28500)
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL efu (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, record

Every other check passed: setup +22.4 ps at SS, hold +23.0, +14.5 and
+7.1 ps at SS, TT and FF, clock-pin slew 50.0 ps at TT (limit 60), port
skew 47.7 ps at SS (limit 58.8), routing and drc with no marker, IR drop
1.99% on VDD and 2.11% on VSS, power 109.2 mW at SS (98.6 of it the
macros' estimate), and every bench run, among them ``multicast_rate``.
A second ``signoff run`` on the same block with its own ``--out``, started
to read the figures early, also failed ``record``, because without
``--record`` it compared them with release 1.1's.

The floorplan sized the core from the netlist at 52% starting utilization,
and the mends' queue made the netlist larger, so the die came out at
258.71 x 113.40 um, 29,338 um2, over the outline of 28,500 um2 that the
limits fix. The final utilization was 55.8%. The figures that the run wrote
to ``runs/signoff.csv`` in its clone were not committed, so the record
still holds release 1.1's.

``efu_routed_m12.png`` is the final block, drawn by ``make image-routed``
from its database and GDS in the run's clone.

.. image:: efu_routed_m12.png

Fix
---

The floorplan now holds the die to the outline (``8009c2c``,
``PNR_DIE_AREA_MAX``). For the head's netlist it gives::

    core width 256.554 um held to 249.156 um by the die area of 28500 um2
    starting utilization 53.54%
    die 251.316 x 113.400 um, core 249.156 x 111.240 um, aspect 2.22

A run of the stages through detailed placement and the floorplan check in
a scratch build, on m12's netlist, passed all 114 checks of the floorplan,
with 53.93% utilization at detailed placement against the plan's 52% +- 2.
Nothing after detailed placement has run in that outline.

Stage times
-----------

The tree stage took 716 s, the route stage 9,567 s (2 h 39 min, most of
it in the detailed route), the first repair pass 4,805 s, the second
2,879 s, the hold stage 99 s and the final views 120 s, at 4 threads and
12 in the detailed router. The sign-off command took 15 min 50 s with a
second sign-off run beside it.

Not run or not read
-------------------

Run m11, ``make signoff`` at ``d1ad6d0`` started ahead of the RTL changes,
was stopped in its route stage so that m12 could take the router's lock; it
is not recorded further. Not run: a build at ``0e58b63`` or later from a
clean checkout, the layout in the held outline past detailed placement,
and the release bars. Not read: why the walk gate's branch reads 60 ps
later on the route stage's global route than on the tree stage's.
