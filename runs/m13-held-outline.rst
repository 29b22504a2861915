m13: the mended block in the held outline
=========================================

``make signoff`` from a clean checkout at ``a678cc4``, with an empty
``build/`` and HOME and the locked limits beside the clone, started at
21:41. It is the first run with the die held to the outline of 28,500 um2
(``8009c2c``) and with the repair passes' release of a non-default rule
(``0e58b63``).

The floorplan gave a die of 251.32 x 113.40 um at 53.54% starting
utilization, and detailed placement 52,232 instances at 53.93%, as in the
scratch run of m12's record. The tree stage (``6_cts.txt``, placement
estimate)::

    split 8 clock nets with 27 buffers
    slow leaves, round 1: 15 drivers cloned
    balanced with 11 root pads: core_clk 307.4 ps, axi_clk 299.6 ps
    latency_core_clk_slow_ps min 275.3 mean 308.0 max 339.5 registers 12435
    port_window_core_clk_slow_ps 15.6 at lane1_data[111]
    setup_wns_slow_ps 53.7
    hold_wns_fast_ps 5.0
    hold_buffers 3140

The route stage's first global route left no overflow (``global route
overflow 0``). The first session's work stopped at 22:10 in the route
stage's repair.

Route stage
-----------

In the next session make started again in the same clone, brought to
``6de056e`` (records and documents only after ``a678cc4``), from the saved
``6_cts.odb``, at 22:43. The route stage took 10,951 s. Its global route
cloned 9 drivers of slow leaves and read (``7_route.txt``)::

    clock_pin_slew_ps worst 49.2 over_54 0 of 12544
    latency_core_clk_slow_ps min 285.6 mean 323.8 max 413.1 registers 12435
    port_window_core_clk_slow_ps 42.4 at ev_data[229]
    setup_wns_slow_ps 15.5
    hold_wns_fast_ps 8.0
    hold_buffers 4586
    cells 54739

The latest clock pins are again the walk registers, at 413.1 ps, as in run
m12. The detailed router (12 threads) reported 29,808, 6,209 and 5,259
violations after its first three iterations and kept one marker from its
twelfth to its twentieth, the same kind as run m12's::

    violation type: Metal Spacing
        srcs: net:clknet_0_u_lane0.g_stage\[6\].entry_clk net:VDD
        bbox = (87.9200, 16.9680) - (88.0240, 16.9980) on Layer M4

Repair passes
-------------

The first repair pass (``7_eco``, 4,193 s) read the route's extraction at
setup -19.7 ps at SS and hold +0.4 ps at FF with 34 slew misses. It
inserted 8 buffers in 18 nets for slew, swapped 6 cells to a faster
flavour and inserted 155 hold buffers, and read on its estimate setup
+13.5 ps at SS, hold +8.0 ps at FF and 23 slew misses. It took the rule
``CTS_NDR_62`` off the marker's net (``released_rules 1``), routed 477
nets again with 131 edge nets, and ended with no marker (the router
reported 2,506, 831, 784, 45, 15, 11, 11 and 0 violations).

The second pass (``7_eco2``) read the first pass's extraction at setup
+7.7 ps at SS, hold +23.5 ps at SS and +6.6 ps at FF, and 23 slew misses,
so it repaired. Its ``repair_design`` found 11 slew violations and
inserted no buffer and resized no cell; the estimate after it still had 23
slew misses, with setup +15.0 ps at SS. Its router reported 987, 428, 395
and then 9 violations; it was stopped in its fifth iteration at 03:55,
since the hold stage would have stopped on the slew misses in any case.

Slew misses that the repair leaves
----------------------------------

A probe session outside the repository read ``7_eco.odb`` with its SPEF at
both corners. The 23 pins over 320 ps lie on three nets, each driven by a
placement buffer (SS, late)::

    net4687  BUFx3_ASAP7_75t_L,  1 load (wire9413/A)  out  168.4  load 391.9 ps
    net3596  BUFx10_ASAP7_75t_L, 33 loads (*/A2)       out   62.9  worst 368.2 ps
    net4118  BUFx5_ASAP7_75t_L,  26 loads (*/B1)       out  138.4  worst 327.3 ps

The driver's own output is fast; the slew is made by the routed wire.
``net4687`` has 35.8 fF of wire between a driver at (69, 75) and its load
at (132, 39). In the same session the drivers were swapped on the
extracted wires: as ``BUFx16f_ASAP7_75t_L`` the worst loads still read
326.0, 359.8 and 285.9 ps, so sizing the driver does not clear the first
two nets. ``repair_design`` in the repair pass runs on a database whose
wires come from the SPEF and warns ``EST-0027 no estimated parasitics.
Using wire load models``. It found 11 violations and inserted nothing,
which fits a repair that judges each wire by its own estimate, shorter
than the routed wire, rather than by the extraction; its source was not
read to confirm this.

The hold stage stops with an error while any slew miss remains
(``flow/scripts/hold_swap.tcl``), so this build cannot reach sign-off
without a further mend: each such net needs a buffer along its route or a
new route, judged on the extracted wires.

The repair passes now add such a buffer (``flow/scripts/slew_mend.tcl``,
called from ``flow/scripts/eco.tcl`` after ``repair_design``): each net
with a load that the timer reports over its limit on the extraction, at SS
or FF, gets a ``BUFx12f_ASAP7_75t_R`` halfway between its driver and the
centre of those loads, driving them. In the probe session on
``7_eco.odb`` it read the same 23 pins, buffered the three nets::

    net4687  1 load    391.9 ps  buffer at (100.39, 57.24) um
    net3596  16 loads  368.2 ps  buffer at (88.81, 20.10) um
    net4118  6 loads   327.3 ps  buffer at (95.75, 11.75) um

and the timer then read no slew miss, with the new halves of the nets not
yet extracted. An earlier form that chose loads by their slew property
alone, with 288 ps as the bound, also took a net of 128 loads whose pins
the mode's case analysis holds constant, which the timer does not check;
the mend therefore reads the timer's own violator report. It has not run
in a repair pass: its legalization, route and extracted slews are not
known, and the hold stage, the final views and sign-off were not run on
this block.

First pass with the mend
------------------------

Make started again in the same clone at ``80e8f65`` at 03:56. The route
stage's inputs were unchanged, so it began at the first pass, from the
saved ``7_route.odb``. The pass read the same figures as before (setup
-19.7 ps at SS, 34 slew misses), ``repair_design`` again inserted 8
buffers in 18 nets, and then::

    slew mend: 3 nets buffered, 0 left
    [INFO RSZ-0032] Inserted 155 hold buffers.
    172 cells added, resized or moved, 0 others moved
    352 nets to route again, 1 of them clock nets

Legalization placed the three new buffers with no other cell moved. The
pass was in its detailed route when the work stopped.

Repair passes with the mend, hold stage and sign-off
----------------------------------------------------

Make started again in the same clone at ``3daa124`` (records and
documents only after ``80e8f65``) at 04:40, from the saved
``7_route.odb``. The first pass (``7_eco``, 5,117 s) read and repaired as
above; its stage report::

    slew_mend_buffers 3
    slew_mend_buffer net4687 slew_buffer_7_eco_0_ 1 392.2 100.39 57.24
    slew_mend_buffer net3596 slew_buffer_7_eco_1_ 16 368.1 88.81 20.10
    slew_mend_buffer net4118 slew_buffer_7_eco_2_ 6 326.8 95.75 11.75
    slew_mend_nets_left 0
    changed_cells 172
    moved_other_cells 0
    rerouted_nets 483
    released_rules 1
    released_rule clknet_0_u_lane0.g_stage\[6\].entry_clk CTS_NDR_62
    edge_nets 131
    router_markers 0

The router reported 2,674, 856, 807, 56, 13, 13 and 0 violations. The
second pass (``7_eco2``, 137 s) read the first pass's extraction::

    worst slacks (setup SS, FF, hold SS, FF) 15.04 334.79 23.51 6.89 ps, 0 slew misses: repair 0

so the mended nets meet the slew limit on their routed and extracted
wires, and the pass changed nothing. The hold stage found no register
path under the hold target at FF and swapped nothing. The final block
(``8_final.txt``, own extraction) has 54,905 cells, 4,741 of them hold
buffers, 7.32% SLVT and no router marker::

    latency_core_clk_slow_ps min 266.6 mean 301.7 max 376.6 registers 12435
    port_window_core_clk_slow_ps 38.0 at scan_out[0]
    setup_wns_slow_ps 15.0
    hold_wns_slow_ps 23.5
    hold_wns_fast_ps 6.9

Make wrote the GDS and the hand-off views and ran ``signoff run
signoff/efu.toml --record`` (make took 127 min in all)::

    PASS  slack        36 of 36 items passed, 219 s
    PASS  electrical   13 of 13 items passed, 213 s
    PASS  routing      5 of 5 items passed, 744 s
    FAIL  goals        4 of 5 items passed, 0 s
            fail pending/die_area_um2: nothing fails under the pending row efu:goals:die_area_um2: remove the row
    figures: ... die_area_um2=28499 ... power_mw=108.67 period_ns=1.176 setup_slack_ns=0.015042 hold_slack_ns=0.006 ...
    SIGNOFF FAIL efu (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, record
    OWN CHECKS PASS

The die measured 251.316 x 113.400 um, 28,499.23 um2, inside the outline
of 28,500 um2, so ``goals`` failed only because the pending row of the
die area no longer covered a miss. Every other check passed: setup +15.0
ps at SS, hold +23.5, +14.3 and +6.0 ps at SS, TT and FF, clock-pin slew
51.1 ps at TT (limit 60), port skew 39.5 ps, routing and drc with no
marker, IR drop 2.67%, power 108.7 mW (98.6 of it the macros' estimate).
Sign-off reads hold at FF 0.9 ps below the flow's own extraction (+6.9
ps); the cause was not read.

``make probe-targets`` on the final block read no register path under
5 ps of hold at FF and 4 of 12,634 clock pins over 54 ps of slew at SS,
all on one leaf net::

    clock_net_over clknet_3_2_0_u_lane1.g_stage[11].entry_clk pins_over 4 loads 21 driver BUFx12_ASAP7_75t_SL output slew 29.9 ps
    clock_net_wire clknet_3_2_0_u_lane1.g_stage[11].entry_clk 61.0 um, M2 and M3 71%: M2 9.4 M3 34.0 M4 17.6 M5 0.1

The pending row of the die area was then removed and the clock-slew row
given these figures (``5eeebd5``).

The net that the probe found at 564 ps on pins held constant
(``_44083_``) is the tie-high of the write masks of the four ingress
FIFO macros: one ``TIEHIx1_ASAP7_75t_L`` drives 256 ``wmask_in`` pins,
1,280 fF of pin load and 11.3 fF of wire (probe session outside the
repository on ``7_route.odb``, ``report_net``). It carries a constant, so
the timer does not time it.

A second ``make signoff`` in the same clone at ``5eeebd5``, to run the
sign-off command without the die-area row, was cut in the sign-off
command when the machine was replaced. The build of run m13 was lost with
the machine, so its final block has no sign-off run with ``SIGNOFF
PASS``, and its layout picture was not kept. Run m14 builds the head again
from a clean checkout.
