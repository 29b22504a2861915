m7: release 1.1
===============

Release 1.1 is the block of run m6 (see ``m6-hold-stage.rst``), which is
the block of release 1.0 with two launching flops swapped to RVT by the
hold stage. ``make signoff SIGNOFF_ARGS=--release`` ran at ``78be037`` in
the same build, from 14:09 to 14:39, with every view up to date, so it ran
the sign-off command with the release bars and the own checks. ``make
handoff`` followed (4 min 22 s). The locked limits were compared, and the
figures were compared with the ``runs/signoff.csv`` that run m6 wrote.

Sign-off with the release bars (excerpt)::

    signoff 1.6d: efu (block, asap7); logs in build/signoff/efu
    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 269 s
    PASS  lvs          7 of 7 items passed, 345 s
    PASS  rtl          7 of 7 items passed, 396 s
    PASS  power        4 of 4 items passed, 709 s
    PASS  gatesim      22 of 22 items passed, 716 s
    PASS  routing      5 of 5 items passed, 756 s
    PASS  drc          3 of 3 items passed, 803 s
    PASS  ir           2 of 2 items passed, 930 s
    PASS  faults       5 of 5 items passed, 389 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=108.84 period_ns=1.176 setup_slack_ns=0.014041 hold_slack_ns=0.005761 ...
    SIGNOFF PASS efu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Own checks and ``make handoff``::

    PASS: all 53973 instances are approved cells or SRAM macros
    PASS: SLVT share 8.13% of 53957 standard cells (limit 28%)
    114 passed, 0 failed            (floorplan at placement)
    113 passed, 0 failed            (floorplan after routing)
    SCAN FLUSH PASS
    FOUR-STATE PASS
    ABSTRACT CHECK PASS
    MODEL CHECK PASS: every port within 3.0 ps at SS, TT and FF
    OWN CHECKS PASS
    real    30m10.455s
    make signoff exit 0

The hand-off views of release 1.1 (first 16 hex digits of each SHA-256;
the three SPEF files are the same extraction)::

    9e5535e757d08c16 approved.txt
    46f9998f0125d88e dont_use.txt
    1a7582d133beb4d6 efu.gds
    21986308b06fb95a efu.lef
    9a3af4faa2f7e6fe efu.v
    419ef34b8c66b178 efu_ss.lib
    8bbeeebc31dc1a49 efu_tt.lib
    3aed4805b7539cb3 efu_ff.lib
    cfe49064646fa1f5 efu_func.sdc
    f2cda267fe21dd60 efu_shift.sdc
    f775b95f86cd1ac6 efu_ss.spef, efu_tt.spef, efu_ff.spef

Against release 1.0, the GDS, netlist and SPEF changed, and the abstract,
the three timing models and both SDC files are the same files. The two
swapped flops are internal registers, so no port arc and no mean clock
arrival moved.

Open with every limit met (``signoff/pending``): clock-pin slew 57.6 ps at
TT against the tree's target of 54 ps. Not run for this release: ``make
signoff`` from a clean checkout.
