m3: make signoff from a clean checkout, port buffers at global route and the worker-edge scan
=============================================================================================

``make signoff`` in a fresh clone with an empty ``build/`` and an empty
HOME, started at ``b605547`` at 21:21. The clone was moved to ``7acdb2f`` at
21:51 during the clock tree stage, before the route stage began, and to
``e8cba8a`` (22:46) and ``21806d0`` (23:41) while the detailed route ran,
before the repair stage began. The later commits changed only the route
stage's port buffering (a legalizer pass ahead of it, since inserting a
buffer stopped with a division by zero without one), the repair stage and
the documents; the inputs of the stages up to the clock tree were those of
``b605547``, and each stage ran the scripts of the commit that the clone
held when the stage began. So the run is not one clean checkout at one
commit from start to end; its stages match ``21806d0``.

Up to the clock tree the run gave the figures of runs c5 and m2, to the last
digit (``6_cts.txt``).

Global route
------------

The stage buffered 21 input ports ahead of global routing (29.1 um of
legalization in all, 1.9 um at most), and global route ended without
overflow. The first repair found 137 slew violations at the 20% margin
(201 buffers in 127 nets, 18 cells resized), 2 setup endpoints, and 1,478
hold endpoints, for which it inserted 2,082 hold buffers without sticking
on any endpoint. After legalization (6,256 um in all, 13.2 um at most) and
the incremental route of the changed nets, the estimate read::

    worst slack max -7.17
    worst slack min 5.80

against -72.5 ps of setup in run m2 at the same point. The second repair
mended the one setup endpoint (+37.0 ps on the estimate, 1 cell resized and
2 buffers) and 7 hold endpoints with 7 buffers, and the second legalization
moved 221 um in all (``7_route.txt``):

.. list-table::
   :header-rows: 1

   * - Figure, global route estimate
     - m2
     - m3
   * - setup slack, SS
     - -72.5 ps
     - +37.0 ps
   * - hold slack, FF
     - +4.6 ps
     - +8.0 ps
   * - pins over the slew limit
     - 2
     - 0
   * - ``core_clk`` latency at SS, min, mean, max
     - 312.0, 350.2, 429.8 ps
     - 320.9, 352.8, 474.5 ps
   * - port registers, worst offset from the mean, SS
     - 29.2 ps
     - 39.5 ps (``scan_in[0]`` at ``u_expand.mc_data[9]``)
   * - hold buffers
     - 4,499
     - 5,142
   * - instances
     - 57,158
     - 57,805

Detailed route
--------------

The detailed route took 134 minutes at 12 threads (26,034, 4,886 and 3,906
violations after its first three iterations) and ended without marker; the
stage took 11,291 s in all::

    [INFO DRT-0199]   Number of violations = 0.
    stage 7_route written in 11291 s

Routed and extracted, before repair (``7_eco.txt``), against run m2 at the
same point:

.. list-table::
   :header-rows: 1

   * - Figure
     - m2
     - m3
   * - setup slack, SS
     - -122.2 ps (TNS -2,357)
     - +10.2 ps
   * - hold slack, FF
     - -14.0 ps (TNS -455)
     - -10.2 ps (TNS -90)
   * - hold slack, SS
     - +20.8 ps
     - +18.8 ps
   * - pins over the slew limit
     - 20
     - 6

So the setup loss of m2 came from the global-route stage, as traced there:
with the drivers sized after legalization the routed block meets setup
before any repair.

First repair pass
-----------------

The pass found 13 nets over the slew limit at its 10% margin (9 buffers), 2
setup endpoints below its 12 ps margin (1 buffer) and 441 hold endpoints
below 8 ps (453 hold buffers). Legalization moved only those 463 cells
(495 um in all, 14.6 um at most) and no other. It routed again 923 changed
nets and 120 kept nets that meet a pin on a worker's edge, 18 of them clock
nets. On the estimate::

    setup_wns_slow_ps 18.7
    hold_wns_fast_ps 8.0
    max_slew_violations 0

Its detailed route ran without a stop (no DRT-1231) and ended without
marker after 86 minutes (2,316, 930 and 895 violations after the first
three iterations); the stage took 5,848 s::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 15:04:10, elapsed time = 01:26:14, memory = 23404.42 (MB), peak = 27716.96 (MB)

Second repair pass
------------------

On the extraction of the first pass's route, one setup endpoint missed
(``7_eco2.txt``)::

    setup_wns_slow_ps -7.0
    hold_wns_slow_ps 22.5
    hold_wns_fast_ps 4.2
    max_slew_violations 0

Setup fell by 25.7 ps against the first pass's estimate (+18.7 ps): the
rerouted nets on that path came out longer than estimated. Hold at FF met
the limit and missed the flow target of 5 ps by 0.8 ps. The pass of
``ce56fdc`` would have routed the whole block again (about 90 minutes), and
it was stopped while its router read the pins. Its threshold-voltage swap
found nothing at first, because the flavours' masters differ in their
implant obstructions (``c829959`` compares them without those layers); the
next try swapped 21 cells, 6 of them on the worst paths of other path
groups (five hold buffers of ``scan_in[7]`` and the port buffer of
``axi_rst_n``), and took hold at FF to
+1.4 ps, so its sign-off run was stopped too (``0dbdd56`` reads only the
paths below the target). The pass of ``0dbdd56`` swapped 15 cells of the
failing path to SLVT, with no change of place, and routed nothing::

    15 cells swapped to SLVT, worst slacks then 14.041212693145196 345.477370315325 22.45920125524591 4.179989704416129 ps: repair 0
    nothing to route again

The swapped cells: ``place4936``, ``wire9338``, ``wire9337``, ``_57286_``
to ``_57289_``, ``place3416``, ``wire11501``, ``place3411``, ``_59380_`` to
``_59383_`` and ``place2887``. The make runs of the second pass were
started with ``make -o build/pnr/7_eco.odb -o build/pnr/7_eco.spef signoff``,
which keeps the first pass's outputs, because the later commits change the
repair stage's second pass alone (the swap runs only when the stage reads
``7_eco``).

Its sign-off run (stopped once the cause was found) passed slack,
electrical, corners and every check read before them, and failed two::

    FAIL  parasitics   0 of 3 items passed, 346 s
            fail SS: 34 of 54479 loaded nets have no or partial parasitics (unrouted or open?): _12985_, _13050_, _13066_, _13083_, _13116_ and 29 more
    FAIL  lvs          6 of 7 items passed, 407 s
            fail opens: 34 of 54491 nets open: net4127 (place4127/Y on M1 at 77.418 86.706 um does not reach _57217_/A), net9337 (...)

Read from the three databases, the ten nets named there kept their wires
from ``7_route.odb`` to ``7_eco.odb`` unchanged and had none in
``7_eco2.odb``; each of them has a pin on a swapped cell. ``replace_cell``,
which the swap called, takes the wires off the cell's nets, while the pass
held the swapped cells as unchanged and so routed nothing. ``60d244f``
swaps the master in the database (``swapMaster``) instead. Its sign-off run
found the same 34 nets open: the pass keeps the incremental global route
open from its start, and a master swap inside that window marks the cell's
nets for a new global route, which takes their detailed wires off. With
``f9cc9bd`` the pass closes the incremental route before the swap and opens
it again after it.

Sign-off
--------

The repair pass of ``f9cc9bd`` swapped the same 15 cells, kept every wire
(the ten nets above checked in ``7_eco2.odb``), and routed nothing. On its
own extraction the final block read (``8_final.txt``)::

    latency_core_clk_slow_ps min 290.1 mean 329.8 max 438.6 registers 11679
    port_window_core_clk_slow_ps 39.8 at free0_id[1]
    setup_wns_slow_ps 14.0
    hold_wns_slow_ps 22.5
    hold_wns_fast_ps 4.2
    max_slew_violations 0
    slvt_pct 8.13
    router_markers 0

The sign-off command, started at 04:10, passed every check that had ended
when this record was written (04:38)::

    PASS  parasitics   3 of 3 items passed, 443 s
    PASS  electrical   13 of 13 items passed, 444 s
    PASS  corners      11 of 11 items passed, 453 s
    PASS  slack        36 of 36 items passed, 455 s
    PASS  lvs          7 of 7 items passed, 504 s
    PASS  rtl          7 of 7 items passed, 635 s
    PASS  power        4 of 4 items passed, 906 s
    PASS  gatesim      22 of 22 items passed, 1001 s
    PASS  routing      5 of 5 items passed, 1121 s
    PASS  drc          3 of 3 items passed, 1133 s
    PASS  ir           2 of 2 items passed, 1162 s
    PASS  goals        4 of 4 items passed, 0 s

and size, structure, placement, coverage, design, bench, crossings, grid,
equiv, mutants, macros, exceptions, clocks, constrained and sdc before
them (lock, frozen, rebuilt, antenna and levels not applicable). Its faults
check was running; it plants a changed arc in ``build/handoff/efu_ss.lib``,
which ``make signoff`` does not build, so it may fail on that file. The
record step and the project's own checks (cell list, floorplan, scan flush,
four-state) had not run. The session ended before the verdict, so no
SIGNOFF line and no ``runs/signoff.csv`` of m3 exist, and the block is not
signed off.

Sign-off step again at ``36bf0ce``
----------------------------------

The faults check of that run was still running, because the clean copy of
its model fault ran ``make check-models``, whose prerequisites led make back
through the Liberty models and ``final.odb`` to ``7_eco.odb``. That database
was older than the repair script of ``f9cc9bd``, so the copy started the
first repair pass again (its log shows the pass's repair and router)::

    worst slacks (setup SS, FF, hold SS, FF) 10.16997601311104 346.91655242789733 18.80209884194197 -10.200618168713135 ps, 6 slew misses: repair 1

``36bf0ce`` makes ``make signoff`` build the hand-off views ahead of the
sign-off command, lets the model and abstract checks build nothing (a
missing file fails them), names every file of the model check in the
fault's ``needs`` and adds both checks to the own checks. On the final
database of m3, ``make handoff`` built every view in 16 minutes::

    ABSTRACT CHECK PASS
    MODEL CHECK PASS: every port within 3.0 ps at SS
    MODEL CHECK PASS: every port within 3.0 ps at TT
    MODEL CHECK PASS: every port within 3.0 ps at FF

The clone was then moved to ``36bf0ce``, which changes nothing that the
stages read, and the sign-off step was run again on the same database with
``make -o build/pnr/7_eco.odb -o build/pnr/7_eco.spef signoff``. The
sign-off command ran for 31 minutes and the own checks for 12 more::

    PASS  faults       5 of 5 items passed, 480 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS efu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The lock check is not applicable in a clone that has no locked limits beside
it; run in the project's own checkout, ``signoff run --only lock`` passed.
The own checks that followed passed::

    PASS: SLVT share 8.13% of 53957 standard cells (limit 28%)
    114 passed, 0 failed            (floorplan at placement)
    113 passed, 0 failed            (floorplan after routing)
    SCAN FLUSH PASS
    FOUR-STATE PASS
    ABSTRACT CHECK PASS
    MODEL CHECK PASS               (SS, TT and FF)
    OWN CHECKS PASS

Sign-off's figures of this database (``runs/signoff.csv`` was written by
this step):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS, TT, FF (``func``)
     - +14.0, +235.8, +318.1 ps
   * - hold slack, SS, TT, FF
     - +22.5, +12.5, +4.2 ps
   * - setup slack in ``shift``, SS
     - +4,387.9 ps
   * - worst slew, SS
     - 303.4 ps at ``u_expand.g_row[6].qid_q[13]`` D (limit 320)
   * - clock-pin slew, TT
     - 57.6 ps at ``u_lane1.steer_word[90]`` (limit 60)
   * - port registers from the mean, SS, ``core_clk``
     - 39.8 ps (limit 58.8)
   * - static IR drop, VDD and VSS
     - 2.10% and 2.36% (limit 3%)
   * - power at SS on ``workload``, of which macros
     - 108.8 mW, 98.6 mW
   * - die area, utilization
     - 28,413.5 um2, 56.2%

So the database of m3 is signed off, but not by one ``make signoff`` from a
clean checkout at one commit: its clone was moved forward during the run,
and its sign-off step ran at a later commit than its stages. Two of the
flow's own targets are missed with the limits met: hold at FF (+4.2 ps
against 5 ps) and clock-pin slew after routing (57.6 ps at TT against the
54 ps that the tree holds on its estimate).

Probe of the missed flow targets
--------------------------------

``make probe-targets`` (``scripts/probe_targets.tcl``, both corners, the
block's own extraction) read the two missed targets on the final database.
Only two register paths lie under 5 ps of hold at FF::

    hold_below_target 4.18 u_expand.walk_data[21]$_DFF_P_/QN -> u_expand.g_row[0].data_q[21]$_DFF_P_/D
    hold_below_target 4.23 u_lane0.issue_entry[75]$_DFF_P_/QN -> u_expand.g_row[2].header_q[20]$_DFF_P_/SI

The first is held by clock skew: the capturing register sits behind the
gated clock of its row and is clocked 71 ps after the launching register
(279.9 against 208.9 ps), while its data takes two gates and 18 ps of wire.

Fifty of the 11,874 clock pins read more than 54 ps of slew at SS (63.0 ps
at worst). They hang on eight leaf nets, six of them in lane 1::

    clock_net_over clknet_3_5__leaf_u_lane1.steer_clk pins_over 19
    clock_net_over clknet_3_0_0_u_lane1.g_stage[10].entry_clk pins_over 11
    clock_net_over clknet_3_2_0_u_lane1.g_stage[3].entry_clk pins_over 6
    clock_net_over clknet_3_0_0_u_lane1.g_stage[7].entry_clk pins_over 6
    clock_net_over clknet_3_2_0_u_lane1.g_stage[2].entry_clk pins_over 5
    clock_net_over clknet_3_0_0_u_lane1.g_stage[5].entry_clk pins_over 1
    clock_net_over clknet_2_3_0_u_expand.g_row[0].row_clk pins_over 1
    clock_net_over clknet_2_3_0_u_expand.g_row[6].row_clk pins_over 1

The tree splits nets above 54 ps on its estimate, which takes clock wires on
M5, so these leaf nets came out slower on the routed wires. Neither the
wires nor the layers of those nets were read, so the cause in lane 1 is not
traced further.

Not done in this run: the release.
