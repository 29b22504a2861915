e4 and s2: repair with the whole block routed again, and its sign-off
=====================================================================

e4: repair after routing
------------------------

``make eco`` at commit ``09a2056`` on the routed database of run r1 and the
SPEF of its own extraction. The repair itself ran as in e1 to e3, with the
margins raised to 10 ps for setup and 12 ps for hold::

    port buffer on axi_rst_n
    ...                                   (17 inputs in all)
    chain 2: u_lane0.steer_valid$_SDFF_PP0_ ends the chain in place of u_ingress.deq_data\[254\]$_DFF_P_, -28.2 ps from the mean against 72.0
    [INFO RSZ-0038] Inserted 17 buffers in 38 nets.
    [INFO RSZ-0094] Found 1 endpoints with setup violations.
    [INFO RSZ-0046] Found 1021 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    1060 cells added, resized or moved
    2113 nets to route again
    54124 further nets lose their wires and are routed from their guides

On the stage's own extraction, setup went from -13.0 to +16.8 ps at SS and
hold from -4.9 ps at FF to 11.5 ps against the 12 ps margin (RSZ-0064 is
that last 0.5 ps). The repair's table printed a running count of hold
buffers that restarts at each report; the stage changed 1,060 cells, nearly
all of them hold buffers.

The change from e3 is the route. In e2 and e3 the router stopped on scan
enable pins of untouched flops beside the repair (DRT-1231), with only the
changed nets taken off. In e4 every signal wire was taken off and the
global route's guides kept, so the router started as on a fresh block. It
ran 85 minutes at 12 threads (peak 28.1 GB) through the same passes as
run r1 (28,670 violations after the first pass, 1 at the end) and stopped
with one marker, the same as r1's::

    violation type: Metal Spacing
        srcs: inst:u_expand.u_dir_ram1.u_macro net:u_expand.dir_read0\[0\]
        bbox = (89.6600, 70.3200) - (89.6840, 70.3680) on Layer M4

No antenna rule was broken (the kit has none), and the stage wrote
``7_eco.odb`` in 93 minutes.

s2: sign-off of e4
------------------

``make gds`` and then ``signoff run signoff/efu.toml -j 6`` (without
``--record``) on e4, in both modes at SS, TT and FF::

    SIGNOFF FAIL efu (not signed off): 24 passed; failed: slack, clocks, record; open: routing, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults

``slack`` and ``clocks`` passed every item and failed only because their
pending rows, from run s1, matched nothing; the rows are gone. ``record``
failed because the setup figure moved from the s1 row of
``runs/signoff.csv`` by more than its tolerance.

.. list-table::
   :header-rows: 1

   * - Figure
     - s1
     - s2
   * - setup slack, worst of modes and corners
     - -13.0 ps
     - +19.2 ps (``func``, SS)
   * - hold slack, worst of modes and corners
     - -4.9 ps (FF)
     - +10.0 ps (FF)
   * - port registers, worst offset from the mean (bound 58.8 ps)
     - 75.3 ps
     - 57.5 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 58.6 ps
     - 59.8 ps
   * - pins over the slew limit at SS, TT, FF
     - 121, not read, not read
     - 43, 1, 1
   * - inputs without a port buffer
     - 17
     - 0
   * - router markers
     - 1
     - 1
   * - placed cells
     - 54,696
     - 55,749
   * - utilization
     - 56.27%
     - 56.55%
   * - IR drop, power at SS
     - 2.65%, 107.6 mW
     - 2.65%, 107.7 mW

Both margins that the clocks check judges are thin: the port window by
1.3 ps and the clock-pin slew by 0.2 ps.

The slew misses at SS are on nets that the repair had left under the limit
on the wires of r1's route: 43 pins up to 371 ps against 320, worst at the
D pins of ``u_expand.g_row[*].qid_q[31]``. The repair stage now repairs
slew to 20% under the limit (``9aa6f9f``), which covers the worst of them.

The marker's cause is in the floorplan (run f1): the two directory macros
abut in their stack. Each macro's lowest pin lies 48 nm above its bottom
edge, and the directory macro's M4 obstruction fills its whole width, so
the pin ``rd_out[0]`` of ``u_expand.u_dir_ram0`` stands 48 nm from wide
metal, where the M4 spacing table asks 72 nm. No route can clear it.
