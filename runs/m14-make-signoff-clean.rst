m14: make signoff of the head from a clean checkout
===================================================

``make signoff`` from a clean checkout at ``5eeebd5``, with an empty
``build/`` and HOME and the locked limits beside the clone, started at
07:09 and ran every stage in one make, with no restart. The RTL, the
constraints and the flow are those of run m13; between ``a678cc4`` and
``5eeebd5`` the flow gained only the slew mend of the repair passes
(``80e8f65``) and the pending list lost the die-area row.

Stage times (seconds, from each stage's ``.time`` file)::

    1_floorplan 9   2_pdn 37   3_place 319   4_scan 8   5_dplace 29
    6_cts 655   7_route 11402   7_eco 5499   7_eco2 127   7_hold 117
    8_final 119

Synthesis gave 48,468 cells, and detailed placement 53.93% utilization,
as in run m13. The tree stage's report (``6_cts.txt``) equals run m13's
line for line where the record of m13 quotes it (latency at SS 275.3 to
339.5 ps, mean 308.0; setup +53.7 ps; hold at FF +5.0 ps; 3,140 hold
buffers). The route stage's global route left no overflow, and its report
(``7_route.txt``: setup +15.5 ps, hold at FF +8.0 ps, 54,739 cells, one
marker) and the router's violation counts equal run m13's.

The first repair pass (``7_eco.txt``) read 34 slew misses, setup -19.7 ps
and hold at FF +0.4 ps on the route's extraction, repaired to setup +13.5
and hold +8.0 ps on the estimate, and mended the same three nets as in
run m13::

    slew_mend_buffer net4687 slew_buffer_7_eco_0_ 1 392.2 100.39 57.24
    slew_mend_buffer net3596 slew_buffer_7_eco_1_ 16 368.1 88.81 20.10
    slew_mend_buffer net4118 slew_buffer_7_eco_2_ 6 326.8 95.75 11.75
    slew_mend_nets_left 0
    changed_cells 172
    moved_other_cells 0
    rerouted_nets 483
    released_rule clknet_0_u_lane0.g_stage\[6\].entry_clk CTS_NDR_62
    router_markers 0

The router reported 2,674, 856, 807, 56, 13, 13 and 0 violations. The
second pass read setup +15.0 ps, hold +23.5 ps at SS and +6.9 ps at FF and
no slew miss on the first pass's extraction, and repaired nothing. The
hold stage found no register path under the hold target at FF. The final
block (``8_final.txt``, own extraction)::

    latency_core_clk_slow_ps min 266.6 mean 301.7 max 376.6 registers 12435
    port_window_core_clk_slow_ps 38.0 at scan_out[0]
    setup_wns_slow_ps 15.0
    hold_wns_slow_ps 23.5
    hold_wns_fast_ps 6.9
    cells 54905
    hold_buffers 4741
    clock_buffers 2062
    slvt_pct 7.32
    router_markers 0

These equal run m13's final block.

Make then wrote the GDS and the hand-off views and ran ``signoff run
signoff/efu.toml --record`` and the own checks. Make ended with exit 0
after 336 min 20 s (``real``), at 12:45. Sign-off (excerpt)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 60 s
    PASS  electrical   13 of 13 items passed, 212 s
    PASS  slack        36 of 36 items passed, 220 s
    PASS  mutants      2 of 2 items passed, 233 s
    PASS  lvs          7 of 7 items passed, 312 s
    PASS  power        4 of 4 items passed, 430 s
    PASS  gatesim      24 of 24 items passed, 491 s
    PASS  clocks       16 of 16 items passed, 512 s
    PASS  routing      5 of 5 items passed, 586 s
    PASS  drc          3 of 3 items passed, 613 s
    PASS  ir           2 of 2 items passed, 640 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       5 of 5 items passed, 214 s
    figures: ... synth_cells=48452 die_area_um2=28499 core_area_um2=27716 cell_area_um2=8829.3 wire_length_um=5.206e+05 power_mw=108.67 period_ns=1.176 setup_slack_ns=0.015042 hold_slack_ns=0.006 ...
    SIGNOFF PASS efu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Items read from ``build/signoff/efu/report.json``:

- setup at SS +15.0 ps (``u_expand.g_row[2].pending_q[19]`` to
  ``u_lane2.steer_word[1]``); hold +23.5, +14.3 and +6.0 ps at SS, TT and
  FF. The worst hold path at FF starts at the input ``scan_in[5]`` and
  ends at the scan pin of ``u_csr.ack_rdata[12]``; the flow's own report
  (+6.9 ps) names no port path, and why the two differ was not read.
- slew: 0 pins over 320 ps; worst 317.1 ps at SS on the D pin of
  ``u_expand.g_row[0].qid_q[16]``.
- clock-pin slew 51.1 ps at TT (limit 60); port skew of ``core_clk`` 38.0,
  38.6 and 39.5 ps at SS, TT and FF (limit 58.8).
- IR drop 2.43% on VDD and 2.67% on VSS (limit 3%).
- power 108.7 mW on the ``workload`` run at SS.
- lines and branches 100%, mutants 30 of 30 and 20 of 20 of control.
- die 28,499 um2 (at most 28,500).

Own checks::

    PASS: all 54921 instances are approved cells or SRAM macros
    PASS: SLVT share 7.32% of 54905 standard cells (limit 28%)
    114 passed, 0 failed            (floorplan at placement)
    113 passed, 0 failed            (floorplan after routing)
    SCAN FLUSH PASS
    FOUR-STATE PASS
    ABSTRACT CHECK PASS
    MODEL CHECK PASS: every port within 3.0 ps at SS
    MODEL CHECK PASS: every port within 3.0 ps at TT
    MODEL CHECK PASS: every port within 3.0 ps at FF
    OWN CHECKS PASS

``make probe-targets`` on the final block afterwards::

    register paths under 5.0 ps of hold at FF: 0
    clock pins over 54.0 ps of slew at SS: 4 of 12634
    clock_net_over clknet_3_2_0_u_lane1.g_stage[11].entry_clk pins_over 4 loads 21 driver BUFx12_ASAP7_75t_SL output slew 29.9 ps
    clock_net_wire clknet_3_2_0_u_lane1.g_stage[11].entry_clk 61.0 um, M2 and M3 71%: M2 9.4 M3 34.0 M4 17.6 M5 0.1

The clock-pin slew target of 54 ps at SS stays open in
``signoff/pending``, with the limit of 60 ps at TT met.

The hand-off views (first 16 hex digits of each SHA-256; the three SPEF
files are the same extraction)::

    9e5535e757d08c16 approved.txt
    46f9998f0125d88e dont_use.txt
    5c1bddf9006cb5f0 efu.gds
    9d3edf1f4cda656c efu.lef
    5f2842c86122fccc efu.v
    4799a5592e30c590 efu_ss.lib
    4566e0dcfee26004 efu_tt.lib
    147f9bc76df62aca efu_ff.lib
    1a135ea95b8249c1 efu_func_ss.sdc
    6ac6eba1c0d5b6f5 efu_func_tt.sdc
    9ea15481369bc49c efu_func_ff.sdc
    c01cdeb0309b6414 efu_shift_ss.sdc
    bb32ea4b99ba2bb7 efu_shift_tt.sdc
    ef8fb513ce91bc39 efu_shift_ff.sdc
    da6512185b17a890 efu_ss.spef, efu_tt.spef, efu_ff.spef

Release 1.2
-----------

In the same build, after make had ended, ``signoff run signoff/efu.toml
--release --out build/signoff-release`` judged the block with the release
bars (12 min 7 s), with the locked limits compared and the figures compared
with the ``runs/signoff.csv`` that the record run had just written::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       5 of 5 items passed, 183 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS efu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release 1.2 is this block, built from the sources of ``5eeebd5``, with the
views listed above. Open with every limit met (``signoff/pending``):
clock-pin slew 51.1 ps at TT against the tree's target of 54 ps at SS.


``efu_routed.png`` is the final block, drawn by ``make image-routed``.
