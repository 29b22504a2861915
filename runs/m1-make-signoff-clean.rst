m1: make signoff from a clean checkout
======================================

``make signoff`` in a fresh clone with an empty ``build/`` and an empty
HOME, started at ``09a2056`` and moved forward to ``661cdb1`` before its
repair stage. No input of an earlier stage changed between the two: the
later commits touched ``flow/scripts/eco.tcl`` (slew repaired to 20% under
the limit), ``tb/scan.mk``, the specification and the pending list. The
run went from RTL through synthesis, placement, scan, clock tree, routing,
repair, fill and GDS to the sign-off command with ``--record`` and the
project's own checks, and ended at 10:44 after 4 h 53 min. Its route stage
stood stopped for 73 minutes of that, while the router of run e4 held the
memory. The stage times were 7 minutes for placement, 8 for the tree, 82
for the repair stage and 2 for the finish.

Every stage up to routing gave the same figures as the runs r1 and e4
(``7_route.txt`` equal). The repair stage found more to do with the slew
margin::

    [INFO RSZ-0034] Found 150 slew violations.
    [INFO RSZ-0038] Inserted 108 buffers in 145 nets.
    [INFO RSZ-0046] Found 1024 endpoints with hold violations.
    1166 cells added, resized or moved
    router_markers 1

The sign-off verdict::

    SIGNOFF FAIL efu (not signed off): 24 passed; failed: slack; open: routing, electrical;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a clone outside the project's workspace. The
own checks passed: cell list and SLVT share (3.99%), the floorplan check at
placement (113 items) and on the routed database (112 items), the scan
flush through all eight chains and the four-state simulation. ``make``
ended with the sign-off command's failure. ``runs/signoff.csv`` is this
run's record.

.. list-table::
   :header-rows: 1

   * - Figure
     - s2 (e4, ``09a2056``)
     - m1 (``661cdb1``)
   * - setup slack, worst
     - +19.2 ps
     - +13.4 ps
   * - hold slack, worst
     - +10.0 ps (FF)
     - -15.1 ps (FF), -10.3 ps (SS), one endpoint in both modes
   * - port registers, worst offset (bound 58.8 ps)
     - 57.5 ps
     - 55.3 ps
   * - clock-pin slew (limit 60 ps)
     - 59.8 ps
     - 57.7 ps
   * - pins over the slew limit at SS, TT, FF
     - 43, 1, 1 (worst 371 ps)
     - 35, 8, 8 (worst 431 ps at ``place3463/A``)
   * - router markers
     - 1
     - 1, the same
   * - placed cells, utilization
     - 55,749, 56.55%
     - 55,844, 56.58%
   * - IR drop, power at SS
     - 2.65%, 107.7 mW
     - 2.65%, 107.7 mW

The hold miss is one scan hop, ``u_lane3.steer_word[28]`` to the scan input
of ``u_expand.g_row[5].pending_q[9]``, without a buffer between them. The
repair stage left every hold check at 11.5 ps or more on its estimate, and
sign-off reads -15.1 ps at FF. The capture flop's clock pin shows 54 ps of
slew at FF. Because the repair stage takes off every wire, the clock nets
are routed again too after their latencies were estimated, and this may be
the cause. It has not been traced yet.

The slew margin did not close the slew items. The worst pins are others
than in s2, and the worst is higher, so the misses follow the new route
more than the repair's target. Not traced yet either.
