m5: release 1.0
===============

Release 1.0 is the block of run m4 (``make signoff`` from a clean checkout
at ``36bf0ce``, see ``m4-make-signoff-clean.rst``), judged again with the
release bars. The clone of run m4 was brought to ``d422285``, whose design,
constraints and flow stages equal those of ``36bf0ce``: the commits between
them add a probe target, the dont-use list among the hand-off views, and
records and documents. No stage was run again. ``make signoff
SIGNOFF_ARGS=--release`` then built the one missing view (``dont_use.txt``)
and ran ``signoff run signoff/efu.toml --release`` and the own checks, with
the machine to itself, from 12:21 to 12:57. ``make handoff`` followed on
the same database. The locked limits were beside the clone, so the lock
check compared them, and the release compared the run's figures with
``runs/signoff.csv`` of run m4 instead of writing it.

Sign-off with the release bars (excerpt)::

    signoff 1.6d: efu (block, asap7); logs in build/signoff/efu
    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 442 s
    PASS  corners      11 of 11 items passed, 442 s
    PASS  lvs          7 of 7 items passed, 477 s
    PASS  rtl          7 of 7 items passed, 565 s
    PASS  power        4 of 4 items passed, 914 s
    PASS  drc          3 of 3 items passed, 1022 s
    PASS  gatesim      22 of 22 items passed, 1034 s
    PASS  routing      5 of 5 items passed, 1077 s
    PASS  ir           2 of 2 items passed, 1127 s
    PASS  clocks       16 of 16 items passed, 1203 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       5 of 5 items passed, 427 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS efu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its report (``build/signoff/efu/report.json``, ``release`` true) lists the
final database with the same SHA-256 as run m4's (``afc69072...``) and the
same figures: setup +14.0 / +235.8 / +318.1 ps at SS / TT / FF, hold +22.5 /
+12.5 / +4.18 ps, shift setup +4387.9 ps at SS, clock-pin slew 57.6 ps,
port window 39.8 ps, IR drop 2.36%, power 108.8 mW at SS (macros 98.6),
die 28,413.5 um2 at 56.2% utilization, 53,957 placed cells.

The own checks that followed, and ``make handoff`` (3 min 51 s, views up
to date)::

    PASS: all 53973 instances are approved cells or SRAM macros
    PASS: SLVT share 8.13% of 53957 standard cells (limit 28%)
    114 passed, 0 failed            (floorplan at placement)
    113 passed, 0 failed            (floorplan after routing)
    SCAN FLUSH PASS
    FOUR-STATE PASS
    ABSTRACT CHECK PASS
    MODEL CHECK PASS: every port within 3.0 ps at SS
    MODEL CHECK PASS: every port within 3.0 ps at TT
    MODEL CHECK PASS: every port within 3.0 ps at FF
    OWN CHECKS PASS

    real    35m39.735s
    make signoff exit 0

The hand-off views of release 1.0, under ``build/handoff`` (first 16 hex
digits of each SHA-256; the three SPEF files are the same extraction)::

    9e5535e757d08c16 approved.txt
    46f9998f0125d88e dont_use.txt
    cb7ec644a9603b12 efu.gds
    21986308b06fb95a efu.lef
    a31e805385933331 efu.v
    419ef34b8c66b178 efu_ss.lib
    8bbeeebc31dc1a49 efu_tt.lib
    3aed4805b7539cb3 efu_ff.lib
    cfe49064646fa1f5 efu_func.sdc
    f2cda267fe21dd60 efu_shift.sdc
    6e78b72281ba19a4 efu_ss.spef, efu_tt.spef, efu_ff.spef

``efu.gds`` and ``efu.v`` equal the final GDS and netlist of run m4.

Open with every limit met, as in run m4 (``signoff/pending``): hold at FF
+4.18 ps against the flow target of 5 ps, and clock-pin slew 57.6 ps at TT
against the tree's target of 54 ps. Neither was worked on for the release.
