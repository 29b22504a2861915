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
overflow 0``). The run was in the route stage's repair when the work
stopped at 22:10, so its detailed route, repair passes and sign-off were
not run. ``6_cts.odb`` is saved in the run's build.
