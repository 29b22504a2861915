m4: make signoff from a clean checkout at one commit
====================================================

``make signoff`` in a fresh clone of ``36bf0ce`` with an empty ``build/``
and an empty HOME, started at 05:32. The clone stayed at that commit, and
the one make process ran every stage, the hand-off views, the sign-off
command and the own checks.

The run repeated run m3 wherever the two can be compared. ``5_dplace.txt``,
``6_cts.txt``, ``7_route.txt``, ``7_eco2.txt`` and ``8_final.txt`` are
equal to m3's, and ``final.v`` is the same file. ``7_eco.txt`` differs only
by the line ``vt_swapped_cells 0``, which the repair stage writes since
m3. The detailed route reported 26,034, 4,886 and 3,906 violations after
its first three iterations and the repair route 2,316 and 930 after its
first two, as in m3, and both ended with none. So the second repair pass
found the one setup miss of m3 (-7.0 ps) and swapped the same 15 cells to
SLVT without a route.

Stage times, against m3, which shared the machine with other runs:

.. list-table::
   :header-rows: 1

   * - Stage
     - m3
     - m4
   * - cell list and synthesis
     - not recorded
     - 5 min
   * - floorplan to detailed placement
     - 18 min
     - 16 min
   * - clock tree
     - 11 min
     - 13 min
   * - global and detailed route
     - 188 min
     - 156 min (detailed route 105 min)
   * - first repair pass
     - 97 min
     - 93 min (detailed route 81 min)
   * - second repair pass and final views
     - 12 min
     - 12 min
   * - hand-off views
     - 16 min (run m3s)
     - 11 min
   * - sign-off command
     - 31 min (run m3s)
     - 27 min
   * - own checks
     - 12 min (run m3s)
     - 14 min

Final block, own extraction (``8_final.txt``)::

    latency_core_clk_slow_ps min 290.1 mean 329.8 max 438.6 registers 11679
    port_window_core_clk_slow_ps 39.8 at free0_id[1] (u_refcount.free0_id\[1\]$_DFF_P_)
    setup_wns_slow_ps 14.0
    hold_wns_slow_ps 22.5
    hold_wns_fast_ps 4.2
    max_slew_violations 0
    slvt_pct 8.13
    router_markers 0

Sign-off
--------

The hand-off views were built from the final database and the sign-off
command ran on it::

    PASS  slack        36 of 36 items passed, 412 s
    PASS  electrical   13 of 13 items passed, 400 s
    PASS  routing      5 of 5 items passed, 1080 s
    PASS  drc          3 of 3 items passed, 1100 s
    PASS  ir           2 of 2 items passed, 1199 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       5 of 5 items passed, 446 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS efu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The ``runs/signoff.csv`` that it wrote equals the one of run m3s, and so do
the figures in its report (setup +14.0 ps at SS, hold +4.2 ps at FF,
clock-pin slew 57.6 ps at TT, IR drop 2.36%, 108.8 mW at SS). The lock
check is not applicable in a clone without the locked limits beside it;
``signoff run --only lock`` passes in the project's checkout.

The own checks that followed passed::

    PASS: SLVT share 8.13% of 53957 standard cells (limit 28%)
    114 passed, 0 failed            (floorplan at placement)
    113 passed, 0 failed            (floorplan after routing)
    SCAN FLUSH PASS
    FOUR-STATE PASS
    ABSTRACT CHECK PASS
    MODEL CHECK PASS               (SS, TT and FF, each within 3.0 ps)
    OWN CHECKS PASS

    real    352m11.802s
    make signoff exit 0

So the block is signed off by one ``make signoff`` from a clean checkout at
one commit. Two flow targets stay missed with every limit met, as in m3:
hold at FF (+4.2 ps against 5) and clock-pin slew after routing (57.6 ps at
TT against 54). Neither was worked on in this run.

Not done: ``signoff run --release``, which a trial on the database of m3
could not finish because it ran beside this run's detailed route and was
stopped when free memory fell to 4 GB, and the release.
