a1: the router's stops in the repair pass, traced on the routed block of m2
===========================================================================

Run m2 stopped its first repair pass twice with DRT-1231 on untouched flops
(``7_eco.log``)::

    [ERROR DRT-1231] Pin u_expand.g_row\[4\].data_q\[125\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_expand.g_row\[0\].data_q\[165\]$_DFF_P_/SE does not have access point

Run a1 traced the cause on the routed database of m2 (``7_route.odb``, the
repair stage of ``7acdb2f`` run by hand on it, 4 threads and 12 for the
router) and tried the fix.

Cause
-----

The router raises DRT-1231 when it gathers, for one of its windows, the
pins of a net that keeps its wire, and none of the pin's access points lies
in that window. It gathers a pin of a kept net where a wire end or via of
the net lies on the pin inside the window, edges included. Read from the
database of m2 (OpenROAD's Python API):

.. list-table::
   :header-rows: 1

   * - Pin
     - Net
     - Pin on M2, x
     - Preferred access point
     - Kept wire ends on the pin at
   * - ``g_row[4].data_q[125]/SI``
     - ``_07050_``
     - 79.685 to 79.808 um
     - (79.713, 21.483) um
     - x = 79.800 um, M2, from the east
   * - ``g_row[0].data_q[165]/SE``
     - ``net5609``
     - 31.909 to 32.927 um
     - (32.913, 11.385) um, M1
     - x = 31.920 um, M2, from the west

The global-routing cells are 0.57 um, and the router's first iteration
works in windows of 7 cells, 3.99 um. Both wire ends lie exactly on a
window edge (79.800 = 20 x 3.99 and 31.920 = 8 x 3.99 um): the original
route stopped each wire at the edge, on the pin's metal, and reached the
access point from the other window. In an incremental run the window on the
far side then holds the pin without an access point. The distance to the
repair's nearest change (8.86 and 6.10 um) plays no part. A first guess,
that the access points of untouched cells move when the repair adds cells,
was tested in the same way: the router's pin access run again on the
repaired block left every preferred access point of every untouched pin
where the route had used it (0 moved).

Fix
---

``flow/scripts/boundary_pins.tcl`` lists the kept nets with a wire point on
an edge of the windows of the first three iterations (offsets 0, -2 and -5
cells) that lies inside the box of one of the net's pins or ports. The
repair stage takes their wires off with those of the changed nets. On the
routed block of m2, before repair and with pins alone (ports were added to
the scan after this count), it took 18 s and found 109 nets, both of the
above among them, 18 of them clock nets.

Result
------

The repair pass of ``7acdb2f`` on the m2 block (656 cells changed, none
other moved, 1,311 changed nets and 112 edge nets routed again, 18 of them
clock nets) ran the router's first iteration to the end without a stop, and
its second to 40%, where the run was stopped to free the memory for the
detailed route of run m3::

    112 kept nets meet a pin on a worker's edge and are routed again, 18 of them clock nets
        Completing 100% with 2601 violations.
    [INFO DRT-0199]   Number of violations = 2956.
    [INFO DRT-0267] cpu time = 05:24:30, elapsed time = 00:30:07, memory = 23789.74 (MB), peak = 27105.14 (MB)

The first iteration took 30 minutes, as long as that of the full route of
m2 (32 minutes): it visits every window, not only the changed nets. A
second repair pass that routes would cost as much again, so the second pass
now repairs only to the flow targets and routes nothing when they are met
(``e8cba8a``). The later iterations, the markers at their end and the
timing of this route were not reached; run m3 measures them.
