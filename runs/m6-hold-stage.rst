m6: hold stage on the signed-off block
======================================

Release 1.0 left hold at FF at +4.18 ps, under the flow target of 5 ps,
because the second repair pass repairs hold only below 0. Two register
paths lay under the target (run m3's probe). The first, from
``u_expand.walk_data[21]`` to ``u_expand.g_row[0].data_q[21]``, runs
through an RVT NAND2 and OA21 and is held by 71 ps of skew behind the row's
gated clock. The second, from ``u_lane0.issue_entry[75]`` to the scan input
of ``u_expand.g_row[2].header_q[20]``, runs through one RVT hold buffer.
Both launch from LVT scan flops, whose RVT flavour has the same drawing
and a longer clock-to-output, so a swap of the launching flop slows each
path without a new wire.

Commit ``4b55bbe`` adds the stage ``7_hold`` after the second repair pass
(``flow/scripts/hold_swap.tcl``). It reads that pass's own extraction
(``7_eco2.spef``), and ``final.odb`` now starts from ``7_hold.odb``.

Run
---

``make signoff`` at ``4b55bbe`` in the build of run m4 (release 1.0),
started at 13:19 with the machine shared with a CI run for its first 15
minutes. The stages up to the second repair pass had unchanged inputs and
were not run again. Make ran the extraction of the second pass, the hold
stage, fill and the final views, the GDS, the hand-off views, the sign-off
command and the own checks, in 43 minutes.

Hold stage (``reports/7_hold.txt`` and its log)::

    worst slacks (setup SS, FF, hold SS, FF) before: 14.04 345.48 22.46 4.18 ps; register paths under 5.0 ps at FF: 2
    swapped u_expand.walk_data\[21\]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R (path 4.18 ps; setup 837.2 ps at its outputs)
    swapped u_lane0.issue_entry\[75\]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R (path 4.23 ps; setup 925.1 ps at its outputs)
    worst slacks (setup SS, FF, hold SS, FF) after: 14.04 345.48 22.46 5.76 ps; register paths under 5.0 ps at FF: 0; 2 cells swapped
    stage 7_hold written in 231 s

The final DEF differs from that of run m4 in the two flops' masters and in
18 filler cells beside them, which fill takes in the flops' flavour. No
wire differs, and the final netlist differs only in the two flops.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - m4, release 1.0
     - m6
   * - hold slack at FF, ``func`` and ``shift``
     - +4.18 ps
     - +5.76 ps
   * - hold slack at SS, TT
     - +22.5, +12.5 ps
     - +22.5, +12.5 ps
   * - setup slack at SS, TT, FF
     - +14.0, +235.8, +318.1 ps
     - +14.0, +235.8, +318.1 ps
   * - clock-pin slew at TT
     - 57.6 ps
     - 57.6 ps
   * - power at SS, leakage
     - 108.84 mW, 3.324 mW
     - 108.84 mW, 3.324 mW
   * - IR drop, die area, placed cells, SLVT share
     - 2.36%, 28,413.5 um2, 53,957, 8.13%
     - the same

The worst hold path at FF is now from ``u_lane0.issue_entry[103]`` to the
scan input of ``u_lane0.lane_data[55]`` (+5.76 ps), which the stage did
not touch. ``make probe-targets`` on the final block::

    register paths under 5.0 ps of hold at FF: 0
    clock pins over 54.0 ps of slew at SS: 50 of 11874

Sign-off and own checks::

    PASS  slack        36 of 36 items passed, 287 s
    PASS  faults       5 of 5 items passed, 340 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS efu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    ABSTRACT CHECK PASS
    MODEL CHECK PASS: every port within 3.0 ps at FF
    OWN CHECKS PASS
    real    42m58.502s
    make signoff exit 0

``runs/signoff.csv`` is from this run; only ``hold_slack_ns`` changed.
Not run: ``make signoff`` from a clean checkout at ``4b55bbe``. The
stages before the hold stage are those of run m4, whose inputs did not
change. The clock-pin slew target is still missed.

Clock-pin slew probe
--------------------

``make probe-targets`` now also lists the clock nets over the slew target
with their driver and loads, and their wire by routing layer in the final
DEF (``scripts/clock_net_layers.py``). On the final block of run m6::

    clock_net_over clknet_3_5__leaf_u_lane1.steer_clk pins_over 19 loads 24 driver BUFx12_ASAP7_75t_SL output slew 35.6 ps
    clock_net_over clknet_3_0_0_u_lane1.g_stage[10].entry_clk pins_over 11 loads 17 driver BUFx12_ASAP7_75t_SL output slew 32.0 ps
    clock nets: 1491, median 20.7 um, 90th percentile 65.4 um
    clock wire by layer: M2 20% M3 32% M4 26% M5 15% M6 5% M7 1%
    clock_net_wire clknet_3_5__leaf_u_lane1.steer_clk 89.9 um, M2 and M3 79%: M2 25.7 M3 45.6 M4 18.6
    clock_net_wire clknet_3_0_0_u_lane1.g_stage[10].entry_clk 90.2 um, M2 and M3 70%: M2 16.5 M3 46.5 M4 26.9 M5 0.2
    clock_net_wire clknet_2_3_0_u_expand.g_row[0].row_clk 160.0 um, M2 and M3 13%: M2 3.9 M3 16.9 M4 34.8 M5 104.2 M6 0.1

Every driver leaves its net at 27 to 41 ps, so the slew grows along the
wire. Seven of the eight nets are 56 to 90 um long, against a median clock
net of 20.7 um, and carry 70 to 93% of their wire on M2 and M3. Over every
clock net, 52% of the wire lies on M2 and M3, although the routes give
clock nets M4 to M7. The tree stage estimates clock wire with M5's
resistance, so it underrates long leaf nets that end on the lower layers.
The global route's guides of ``clknet_3_5__leaf_u_lane1.steer_clk``
(read from ``7_route.odb``) are 43 on M2, 30 on M3, 24 on M1 and 5 on M4.
This agrees with the global router's rule that the clock layer range
holds only for clock nets that drive no register (OpenROAD pull request
1001, "grt: layer restrictions"), so leaf nets take the signal range of M2
to M7. A fix would estimate the leaf nets on the layers that they get, or
widen them by a non-default rule, and needs a new tree and route. It was
not tried.
