Runs
====

Each row is one run of the flow that decided something. Timing is at SS in
``func`` mode unless a column says otherwise. Slack before the clock tree is
taken with ideal clocks and estimated wires. Timing next to the SRAMs is an
estimate, because their Liberty is typical only (derated by 10%).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Placement overflow
     - DRC markers
     - Cell area (um2)
     - Instances
   * - p1
     - working tree after ``890bdcc``, ``STAGE_DEPTH`` 8
     - detailed placement
     - +121.5
     - 0
     - -8.1
     - 0.0994
     - not routed
     - 6,623
     - 44,191
   * - p2
     - ``dadd2bc``, ``STAGE_DEPTH`` 12
     - detailed placement
     - +97.9
     - 0
     - -8.1
     - 0.0983
     - not routed
     - 7,638
     - 49,870
   * - c1
     - working tree after ``b4e8b06``
     - clock tree, chains as stitched after placement
     - +4.7
     - 0
     - -17.6 (FF)
     - not measured
     - not routed
     - 8,960
     - 64,284
   * - c2
     - working tree after ``b4e8b06``
     - clock tree, chains ordered by clock arrival
     - +1.9
     - 0
     - +4.0 (FF)
     - not measured
     - not routed
     - 8,795
     - 62,024
   * - c3
     - ``1c97269``
     - clock tree, chains ordered leaf by leaf
     - +1.9
     - 0
     - +3.5 (FF)
     - not measured
     - not routed
     - 8,394
     - 56,519
   * - r1
     - ``1c97269``
     - detailed routing (global-route parasitics)
     - +0.6
     - 0
     - +2.4 (FF)
     - 0 (global route)
     - 1 (router)
     - 8,585
     - 59,007
   * - s1
     - ``db4dbba`` and the filler fix
     - sign-off of r1, extracted
     - -13.0
     - -13.0
     - -4.9 (FF)
     - 0 (global route)
     - 1 (router); the GDS was misplaced
     - 8,585
     - 59,007
   * - e1 to e3
     - working tree after ``6a374b2``
     - repair after routing, stopped in detailed routing
     - +16.8 (repair estimate)
     - 0
     - +5.0 (FF, repair estimate)
     - not measured
     - e1 1,634,290 at 60% of the first pass; e2, e3 DRT-1231
     - not measured
     - not measured
   * - e4
     - ``09a2056``
     - repair after routing, whole block routed again from the guides
     - +16.8 (repair estimate)
     - 0
     - +11.5 (FF, repair estimate)
     - not measured
     - 1 (router), as in r1
     - 8,662
     - 55,749
   * - s2
     - ``09a2056``
     - sign-off of e4, extracted
     - +19.2
     - 0
     - +10.0 (FF)
     - not measured
     - 1 (router)
     - 8,662
     - 55,749
   * - f1
     - ``2208177``
     - clock tree, macro stacks with a 48 nm gap
     - +7.4 (tree estimate)
     - 0
     - +4.9 (FF, tree estimate)
     - not measured
     - not routed
     - not measured
     - 52,803
   * - m1
     - ``661cdb1``, clean checkout
     - ``make signoff`` to the end, with sign-off
     - +13.4
     - 0
     - -15.1 (FF, one endpoint)
     - not measured
     - 1 (router)
     - 8,672
     - 55,844
   * - c4
     - ``6c0143d``
     - clock tree before padding, LVT and SLVT buffers
     - not measured
     - not measured
     - not measured
     - not measured
     - not routed
     - not measured
     - not measured
   * - c5
     - ``c2735b1`` and ``4cacdfb`` on one placed database
     - clock tree, the tree stage before and after
     - +43.7, +45.8 (tree estimate)
     - 0
     - +4.8, +2.3 (FF, tree estimate)
     - not measured
     - not routed
     - not measured
     - 55,761, 55,492
   * - m2
     - ``6c0143d`` to ``97142ec``, clean checkout
     - ``make signoff``, stopped in the first repair pass
     - -122.2 (routed, before repair)
     - -2,357
     - -14.0 (FF, routed, before repair)
     - 0 (global route)
     - 0 (router)
     - not measured
     - 57,158
   * - a1
     - repair stage of ``7acdb2f`` on the routed block of m2
     - first repair pass, router's second iteration, stopped
     - +20.1 (repair's estimate)
     - 0 (estimate)
     - +8.0 (FF, repair's estimate)
     - 0 (global route)
     - 2,956 after the router's first iteration, no stop
     - not measured
     - 57,794
   * - m3
     - ``b605547`` to ``f9cc9bd``, clean checkout
     - ``make signoff``, to the sign-off command
     - +14.0 (final, own extraction)
     - 0
     - +4.2 (FF, final, own extraction)
     - 0 (global route)
     - 0 (router, both routes)
     - not measured
     - 57,805 at global route; 53,957 cells final

   * - m3s
     - ``36bf0ce``, sign-off step on the final database of m3
     - ``make handoff``, ``signoff run``, own checks: SIGNOFF PASS, OWN CHECKS PASS
     - +14.0 (sign-off)
     - 0
     - +4.2 (FF, sign-off)
     - 0 (global route)
     - 0 (sign-off routing and drc)
     - 8,515
     - 53,957 cells

   * - m4
     - ``36bf0ce``, clean checkout
     - ``make signoff``: SIGNOFF PASS, OWN CHECKS PASS
     - +14.0 (sign-off)
     - 0
     - +4.2 (FF, sign-off)
     - 0 (global route)
     - 0 (router, both routes; sign-off routing and drc)
     - 8,515
     - 53,957 cells
   * - m5
     - ``d422285``, database of m4
     - release 1.0: ``signoff run --release`` PASS, OWN CHECKS PASS, ``make handoff``
     - +14.0 (sign-off)
     - 0
     - +4.2 (FF, sign-off)
     - 0 (global route, m4)
     - 0 (sign-off routing and drc)
     - 8,515
     - 53,957 cells
   * - m6
     - ``4b55bbe``, build of m4
     - hold stage, final views, ``make signoff``: SIGNOFF PASS, OWN CHECKS PASS
     - +14.0 (sign-off)
     - 0
     - +5.8 (FF, sign-off)
     - 0 (global route, m4)
     - 0 (sign-off routing and drc)
     - 8,515
     - 53,957 cells
   * - m7
     - ``78be037``, build of m6
     - release 1.1: ``signoff run --release`` PASS, OWN CHECKS PASS, ``make handoff``
     - +14.0 (sign-off)
     - 0
     - +5.8 (FF, sign-off)
     - 0 (global route, m4)
     - 0 (sign-off routing and drc)
     - 8,515
     - 53,957 cells
   * - x1
     - ``ebd3f67``, tree of m4
     - global route: 82 clock pins over 54 ps, worst 71.7 ps
     - not read
     - not read
     - not read
     - 0 (global route)
     - not routed
     - not read
     - 51,181 cells
   * - x2
     - x1 with a 36 nm rule on leaf nets
     - global route: none over 54 ps, worst 51.6 ps; width not in the LEF's table
     - not read
     - not read
     - not read
     - 0 (global route)
     - not routed
     - not read
     - 51,181 cells
   * - x3
     - working tree after ``ebd3f67``, placement of m4
     - tree, split on a global route: 20 clock pins over 54 ps, worst 59.7 ps
     - +45.8
     - 0
     - -14.0 (FF)
     - not read
     - not routed
     - not read
     - 51,096 cells
   * - x4
     - x3 without dummy loads
     - tree: 16 clock pins over 54 ps, worst 74.9 ps
     - +47.3
     - 0
     - +5.0 (FF)
     - not read
     - not routed
     - not read
     - 50,390 cells
   * - x5, x6
     - ``bd9761e``, ``ad2da07``, tree of x4
     - leaf clones on the global route: none over 54 ps, worst 53.9 and 49.3 ps
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not read
     - 4 and 13 clones
   * - m8
     - ``cb62ff3``, clean checkout
     - route stage, stopped at the slew repair (EST-0104) after the leaf clones
     - +45.2 (tree)
     - 0
     - -12.5 (FF, tree, an input path)
     - 0 (global route)
     - not routed
     - not read
     - 50,214 cells (tree)
   * - m9
     - ``562ea52``, build of m8
     - route stage, stopped at the same repair
     - not read
     - not read
     - not read
     - 0 (global route)
     - not routed
     - not read
     - not read
   * - x7, x8
     - ``562ea52`` with the route stage cut after its slew repair, tree of m8
     - x7: repair ran with an estimate on the placement first; x8: stopped without the clock report
     - not read
     - not read
     - not read
     - 0 (global route)
     - not routed
     - not read
     - not read
   * - m10
     - ``cb18789``, build of m8, detailed router at 14 threads
     - route stage: 0 clock pins over 54 ps at SS on the extraction, worst 49.4 ps; repair passes not run
     - -15.8 (extraction, before repair)
     - not read
     - -18.1 (FF, before repair)
     - 0 (global route)
     - 0
     - not read
     - 51,714 cells (global route)
   * - m12
     - ``c4144a6`` (RTL mends), clean checkout; from the route stage on at ``16a4486``, second repair pass at ``0e58b63``
     - sign-off: every check but ``goals`` (die 29,338 um2, over 28,500)
     - +22.4 (sign-off)
     - 0
     - +7.1 (FF, sign-off)
     - 0 (global route)
     - 1 after the route stage and the first repair pass, 0 after the second
     - 8,912 (sign-off)
     - 55,935 cells (final)
   * - m13
     - ``a678cc4`` (die held to the outline), clean checkout; from the route stage on at ``6de056e``; repair passes again from the route stage at ``3daa124`` (slew mend)
     - sign-off: every check but ``goals``, which failed only on the die-area pending row (die 28,499 um2); the build was lost before a run without the row
     - +15.0 (sign-off)
     - 0
     - +6.0 (FF, sign-off)
     - 0 (global route)
     - 1 after the route stage, 0 after the first repair pass
     - 8,829 (sign-off)
     - 54,905 cells (final)
   * - m14
     - ``5eeebd5``, clean checkout, one make
     - sign-off: ``SIGNOFF PASS``, own checks passed
     - +15.0 (sign-off)
     - 0
     - +6.0 (FF, sign-off)
     - 0 (global route)
     - 1 after the route stage, 0 after the first repair pass
     - 8,829 (sign-off)
     - 54,905 cells (final)

Records: ``p1-depth8-placement.rst``, ``p2-depth12-placement.rst``,
``c1-c3-clock-tree.rst``, ``r1-route.rst``, ``s1-signoff.rst``,
``e1-e3-repair-after-route.rst``, ``e4-s2-repair-and-signoff.rst``,
``f1-macro-stack-gap.rst``, ``m1-make-signoff-clean.rst``,
``c4-c5-clock-latency.rst``, ``m2-make-signoff-clean.rst``,
``a1-router-stops.rst``, ``m3-make-signoff-clean.rst``,
``m4-make-signoff-clean.rst``, ``m5-release-1.0.rst``, ``m6-hold-stage.rst``,
``m7-release-1.1.rst``, ``m6-clock-cost.rst``, ``x1-x6-clock-leaves.rst``, ``m8-m10-leaf-clones.rst``,
``m12-rtl-mends.rst``, ``m13-held-outline.rst``,
``m14-make-signoff-clean.rst``.
