f1: a gap in each macro stack
=============================

The router's one marker in runs r1 and e4 lies between the pin
``rd_out[0]`` of the directory macro ``u_expand.u_dir_ram0`` and the M4
obstruction of ``u_expand.u_dir_ram1`` under it. The macro LEFs put each
macro's lowest pin 48 nm above its bottom edge. The register-file macros
draw their M4 obstruction 100 nm inside the pin edge, but the directory
macro's fills its whole width, and the technology LEF's M4 table asks
72 nm beside metal wider than 25 nm.

The floorplan now stands the macros of each stack one M4 pitch (48 nm)
apart, which puts every lowest pin 96 nm from the macro below and keeps
the pins on the M4 tracks. The gap is under one site, so the floorplan
check still takes it as a closed channel. A new item of that check,
``macro pin spacing``, measures every connected macro pin against the
obstructions of the other macros with the layer's spacing table:

* on the placed database of run r1's flow (abutting stack)::

      FAIL macro pin spacing            u_expand.u_dir_ram0.u_macro/rd_out[0] 0.048 um from u_expand.u_dir_ram1.u_macro (M4 needs 0.072)
      113 passed, 1 failed

* on the placed database with the gap (commit ``2208177``)::

      PASS macro pin spacing            3204 connected pin shapes clear of other macros
      114 passed, 0 failed

* ``check-floorplan-selftest`` moves ``u_expand.u_dir_ram1`` back against
  ``u_expand.u_dir_ram0`` and expects the item to fail, which it does.

The run went through the clock tree stage only; it has not been routed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow of r1 (runs p2, c3)
     - f1
   * - setup at placement, ``func``, SS
     - +97.9 ps
     - +182.8 ps
   * - setup and hold after the tree (estimate)
     - +1.9 ps SS, +3.5 ps FF
     - +7.4 ps SS, +4.9 ps FF
   * - cells after the tree
     - 52,208
     - 52,803
   * - hold buffers after the tree
     - 3,684
     - 4,303
   * - utilization at placement
     - 52.40%
     - 52.38%
