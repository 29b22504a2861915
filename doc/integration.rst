Integration notes
=================

``efu`` is a hard block of one flat level. It sits between the event
scheduler on its north side and the queue manager, which abuts its south
edge. Each input goes straight into a flop and each output comes straight
from a flop. The block meets the chip through these port registers, two
clock pins, two reset pins, scan and the supply straps. The ports and
registers are specified in the Corfu-EFU interface document, and the plan of
the block in the Corfu-EFU specification.

These notes go with release 1.2, the block of run m14, built by ``make
signoff`` from a clean checkout at ``5eeebd5`` and judged in the same
build with the sign-off command's release bars. ``make signoff`` built the
hand-off views from it and checked them. The figures that these notes quote stand in the table under Figures of
the block, each with the run that measured it.

Placement and pins
------------------

The block is a rectangle of about 2:1 with its long side south. The
floorplan stage derives the width from the synthesized netlist at 52%
starting utilization, and the height from the list macros and the south
band. It holds the die area to at most 28,500 um2, so a larger netlist
starts at a higher utilization in the same outline. You take the outline
from the abstract's ``SIZE``. The outline of the latest release is in the
table under Figures of the block.

Signal pins stand on the north and south edges only. In run m4
each is an M5 shape of 0.024 x 0.192 um at the die edge, on the M5 track
grid (48 nm), with at least two tracks between neighbours. Each group of
pins is centred under the units that serve it, and the gaps between groups
are free. The bits of a bus ascend from west to east.

======  ==================================================================
Edge    Pins from west to east
======  ==================================================================
south   ``ev_valid``, ``ev_data``, ``ev_ready``, then for lanes 0 to 3 in
        turn ``lanek_valid``, ``lanek_data``, ``lanek_credit``, then
        ``rel0_valid``, ``rel0_id``, ``rel1_valid``, ``rel1_id``,
        ``rel_ready``, ``free0_valid``, ``free0_id``, ``free1_valid``,
        ``free1_id``
north   ``scan_en``, ``scan_in``, ``scan_out``, ``core_clk``, ``axi_clk``,
        ``core_rst_n``, ``axi_rst_n``, then the AXI4-Lite channels AW, W,
        B, AR and R, each in the order of the interface document
======  ==================================================================

The south edge carries the 827 signals that abut the queue manager, in its
order. The event input stands under the FIFO macros at the west end, the
four lanes under the sequence macros, and release and free under the count
macros at the east end. The queue manager's matching pins must stand at the
same positions along the edge, which you take from the abstract. A south
band of about 25 um holds only port registers, which keeps the wire from
each south pin to its flop short. The north edge carries 141 pins over the
AXI and register logic. The pin pitch of each group is in the table under
Figures of the block.

Signals inside the block use M1 to M7. The supply pins are the M8 and M9
straps. The abstract obstructs every layer that the block uses, M1 to M9,
over the whole die, and also the threshold-voltage implant layers of its
cells. Your chip routes nothing across the block, and reaches its signal
pins at the edges and its supply straps from above.

The budgets at the pins are the specification's targets, counted at each
corner from the mean clock arrival at the block's port registers at that
corner:

=====================================================  ==============
Ports                                                  Budget
=====================================================  ==============
``ev_valid``, ``ev_data`` in, ``ev_ready`` out         470 ps
``lanek_valid``, ``lanek_data`` out                    470 ps
``lanek_credit``, ``rel*`` in, ``rel_ready``,          530 ps
``free*`` out
``s_axi_*`` against ``axi_clk``                        1.29 ns
``scan_en``, ``scan_in`` in, ``scan_out`` out (func)   470 ps
=====================================================  ==============

The minimum delay on the ports is 0 from the same arrival. The block was
timed with a BUFx4 (LVT) driving each input and 4 fF on each output. Keep
each driver at least that strong and each load at most that large, or time
the ports again with your drivers and loads.

Clocks
------

``core_clk`` (1.176 ns) and ``axi_clk`` (2.352 ns) must come from one
source, with every rising edge of ``axi_clk`` aligned with every second
rising edge of ``core_clk``. Drive each clock pin with the divided clock
itself, not with an enable, because the block has no divider of its own.
Paths between the two domains are ordinary single-cycle paths at the core
period, and the block's two trees are balanced to each other at their
roots. Any skew between the two clock pins therefore goes straight into the
slack of those paths, which keep no margin for it beyond the block's clock
uncertainty (35 ps setup, 8 ps hold).

The insertion delay of each clock, from its pin to the registers, is in the
table under Figures of the block at SS and FF. The spread that matters to
you is that of the port registers, which lie within 58.8 ps (5% of the core
period) of their clock's mean arrival. Balance your tree to that mean
arrival. Your registers that talk to the block, in the scheduler, the queue
manager and the AXI master, must then see the clock edge at the same time as
the block's port registers.

Each timing model carries the insertion delay of its corner as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``core_clk`` and
``axi_clk``. OpenROAD's ``clock_tree_synthesis`` takes these arcs as the
insertion delay of the block's clock pin, unless ``-no_insertion_delay`` is
given, and reaches the pin earlier by that delay. The model's setup, hold
and clock-to-output arcs are counted from the clock pin and already include
the block's tree. Do not add the insertion delay again with
``set_clock_latency`` on the block's pins.

The insertion delays in the table and the mean arrivals in the hand-off SDCs
include the delay of the BUFx4 that the SDC sets as the driver of each clock
pin. The models are written without driving cells, so their clock-tree arcs
start at the pin and leave that driver to your tree.

Resets
------

Both resets are active low and asynchronous at the pin, and each passes a
two-stage synchronizer in its domain. Hold each low for at least its
minimum length with its clock running.

====================  ============================================
Reset                 Minimum length
====================  ============================================
``core_rst_n`` alone  16 ``core_clk`` cycles
``axi_rst_n`` alone   8 ``axi_clk`` cycles
both together         both low together for 8 ``axi_clk`` cycles
====================  ============================================

Assert both together at power-on and after scan test. After the core leaves
reset it runs a sweep of 128 cycles, or 256 cycles when it also clears the
directory. ``ev_ready`` and ``rel_ready`` stay low and AXI accesses
other than to ``STATUS`` get SLVERR until the sweep has ended.

A core reset alone restarts the credit counters at 16, sets all sequence
numbers and reference counts to 0, and empties the FIFO, the expansion window
and the release buffer. The neighbours must restart with it. Reset the
scheduler's and the queue manager's EFU-facing state together with
``core_rst_n``:

* The queue manager must drop the events that it holds from the block and
  return no credit for them.
* The scheduler must drop its outstanding releases and take all payload
  IDs as free.

Credits and releases presented while the core is in reset or sweep are
ignored. If the neighbours keep old state across a core reset alone, events
can be lost against a full queue-manager buffer, and a payload can be freed
while a destination still holds it.

A core reset alone keeps the directory and the list rows. The exception is a
core reset during the sweep that follows a joint reset. The directory clear
is then carried into the next sweep, and all groups read invalid after it,
so write the groups once ``STATUS.CORE_READY`` is set.

An AXI reset alone drops a transaction in flight without a response, and
whether a write in it takes effect is not defined. The next access is
answered for its own address. Reset the AXI master's port with
``axi_rst_n`` to avoid a master that waits for the dropped response. An
AXI access that is in flight to the core when the core enters reset gets
SLVERR, and whether a write in it took effect is not defined. Write it again
once the core is ready.

Software
--------

After power-on, wait for ``STATUS.CORE_READY`` before you write the tables.
Write each list row as its four words in order. Do not rewrite the directory
entry or the list rows of a group while multicasts to it are in flight. Wait
for ``STATUS.EXPAND_IDLE`` with the scheduler held. A directory count must
not exceed 4,096.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's top straps. In the power
grid of run m4 the M9 straps run north to south over the whole core,
1.6 um wide on a 21.6 um pitch for each net, and the M8 straps run east to
west, 1.6 um wide on a 10.8 um pitch. Connect your grid to the M9 straps.
Below them the grid steps down through M7, M6 and M5 straps to the M1 and M2
rails, and M5 straps cross each macro's M4 supply pins.

The block's static drop is held to 3% of the supply on each rail at SS
(18.9 mV of 0.63 V), fed at its M9 straps. The chip's grid adds its drop in
series, so the chip's budget must set aside the block's 3% and keep the rest
for the chip grid. Your grid must also carry the block's power at SS. Both
figures are in the table under Figures of the block.

The power figure comes from the final netlist on the bench's sustained
workload at the core period, with extracted wires. The macros' share of it
comes from their typical Liberty. For the IR analysis the specification's
figures are added to each macro instance:

======================  =====  ===============
Macro                   Count  Power per macro
======================  =====  ===============
``fakeregfile_128x64``  12     2.0 mW
``fakeram_256x128``     2      3.0 mW
``fakeram7_256x32``     2      1.2 mW
======================  =====  ===============

Scan
----

Eight chains shift at 100 MHz, with both clocks at 10 ns and ``scan_en``
at 1. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 6 hold
the ``core_clk`` domain and chain 7 the ``axi_clk`` domain. The chain
lengths are in the table under Figures of the block. The scan flop has only
an inverting output. A chain inverts the pattern once for each flop and each
inverter on it, and the scan flush simulation reports the resulting parity
of each chain. The final order of each chain is written by the repair stage.

There is no test-mode pin. ``scan_en`` selects the scan input of the flops
and also drives the test enable of the clock gates, which lets the gated
registers shift with the rest. The two modes time ``scan_en`` as a constant,
0 in ``func`` and 1 in ``shift``, and no capture mode is constrained. Change
``scan_en`` only while both clocks are stopped. Hold both resets inactive
while the chains shift. The reset synchronizers are not in any chain. Assert
both resets together after scan test, because shifting leaves the tables in
an unknown state.

Hand-off views
--------------

``make handoff`` writes the views of the final routed database under
``build/handoff``:

================================  ================================================
File                              Content
================================  ================================================
``efu.gds``, ``efu.lef``          layout and abstract
``efu.v``                         final netlist
``efu_ss.lib`` and so on          timing model at SS, TT and FF
``efu_ss.spef`` and so on         parasitics for each corner
``efu_func_ss.sdc`` and so on     functional mode constraints at SS, TT and FF
``efu_shift_ss.sdc`` and so on    scan shift constraints at SS, TT and FF
``approved.txt``                  the approved cell list
``dont_use.txt``                  the dont-use list, with the reason of each entry
================================  ================================================

Constraints
~~~~~~~~~~~

The SDC files load in a plain OpenROAD or OpenSTA session. There is one
for each mode and corner. They hold the block's clocks, uncertainty, mode,
drivers, loads and derates, and the port delays of the budgets above. The
port delays are plain numbers that already include the mean register
arrival of their clock at the file's corner on the extracted wires. Each
``-max`` delay, which setup reads, includes the late mean arrival, and each
``-min`` delay, which hold reads, includes the early one, because the
block's sign-off constraints count setup from the late arrival of the
register nearest the mean and hold from its early arrival. A comment above
the delays gives both means. Propagate both clocks and add no clock latency.
The derates are 5% early and late on cells and wires, and 10% on the SRAM
macros, whose Liberty is typical only.

Time the block at each corner with the files and the model of that corner:

======  ===========================================  ================  ==============
Corner  Constraints                                  Model             Checks
======  ===========================================  ================  ==============
SS      ``efu_func_ss.sdc``, ``efu_shift_ss.sdc``    ``efu_ss.lib``    setup and hold
TT      ``efu_func_tt.sdc``, ``efu_shift_tt.sdc``    ``efu_tt.lib``    setup and hold
FF      ``efu_func_ff.sdc``, ``efu_shift_ff.sdc``    ``efu_ff.lib``    hold
======  ===========================================  ================  ==============

The mean arrival is smaller at the faster corners, so a file read at
another corner than its own shifts every port delay by the difference.
The SS file read at FF, for example, makes hold at the inputs optimistic.
An SDC gives one set of port delays to every corner of a session, so time
each corner in a session of its own.

On the block of run m6 (release 1.1), every port's setup and hold slack
from the ``func`` files was within 0.82 ps of sign-off at SS and 0.03 ps
at FF. The
difference is the distance of sign-off's register from the mean.

Each reset pin is bounded by ``set_max_delay`` of one period into its
synchronizer instead of a budget, and has no hold check.

Timing models
~~~~~~~~~~~~~

There is one model for each of SS, TT and FF, in the ``func`` mode. Each is
written from the ``func`` SDC of its corner, in a session that holds only
the libraries of that corner, because with several corners loaded the fast
model takes the slow corner's clock-to-output, which would hide hold misses
at the chip level. Every
clocked output has a late and an early clock-to-output arc. The early arc
carries ``min_delay_flag`` and a separate ``sdf_cond``, so a timer that reads
neither still takes the smaller arc for early paths. The reset pins have a
setup arc in the model, while the block bounds them with
``set_max_delay``. Inputs that reach no register (``s_axi_awprot``,
``s_axi_arprot`` and address bits 1:0), ``scan_en`` and the constant bit 0
of ``s_axi_bresp`` and ``s_axi_rresp`` have no arc.

The models hold no derate, no driving cell and no load. You can derate the
model instance for OCV, but a derate on the whole arc does not reproduce the
block's 5% and 10% derates on the paths inside it. Where a port is close,
time the block from its netlist and SPEF instead. ``make check-models`` holds
each model to the block's timing at its corner, under the ``func`` SDC of
that corner, within 3 ps at each port.

The SRAM macros have a typical Liberty only, which the models of all three
corners rest on. No port path passes through a macro, but the block's internal
timing near the macros and their power are estimates.

Parasitics
~~~~~~~~~~

ASAP7 has one set of extraction rules. The three SPEF files therefore hold
the same extraction, each under its corner's name.

Abstract
~~~~~~~~

The abstract's ``SIZE`` is the die. It has a pin for each port, the signal
pins on M5 at the north and south edges and ``VDD`` and ``VSS`` on their M8
and M9 straps. Each layer that the block uses, M1 to M9, is obstructed
over the whole die. ``make check-abstract`` holds the abstract to the final
database (pin shapes and layers, pin sides, the south order, supply straps
and the cover of each layer) and to the pin labels of the GDS.

Cell list
~~~~~~~~~

``approved.txt`` is the yield-approved list that ``make lib`` derives from
the installed ASAP7 Liberty. It leaves out the cells whose drive is not a
whole number, the AOI and OAI cells with a three-high series stack, and
the SLVT flops, latches and clock gates. The final netlist holds only these
cells and at most 28% SLVT instances. Use the list for any cell that you add
to the block in an ECO. The head of each list gives its rules and the count
of cells that each rule removes. ``dont_use.txt`` also names the approved
cells that the flow avoids (clock gates outside their wrapper, scan flops
outside the scan stage, cells without layout), each with its reason.

Figures of the block
--------------------

Each figure below names the run that measured it. Run m14 is the block of
release 1.2; the pin pitches are those of run m4 (release 1.0), measured
at its floorplan stage and not measured again. The figures are those of the sign-off command unless marked as the
final block's own report. Figures marked as estimates rest on the typical-only Liberty of the
macros.

.. list-table::
   :header-rows: 1
   :widths: 44 34 22

   * - Figure
     - Value
     - Run
   * - die outline
     - 251.32 x 113.40 um (28,499.2 um2)
     - m14
   * - pin pitch, event input and each lane
     - 0.144 um
     - m4, floorplan stage
   * - pin pitch, release and free
     - 0.768 um
     - m4, floorplan stage
   * - pin pitch, north edge
     - 0.528 um
     - m4, floorplan stage
   * - ``core_clk`` insertion delay at SS, min, mean, max
     - 266.6, 301.7, 376.6 ps
     - m14, final block report
   * - ``core_clk`` insertion delay at FF, min, mean, max
     - 170.2, 195.0, 254.1 ps
     - m14, final block report
   * - ``axi_clk`` insertion delay at SS, min, mean, max
     - 290.7, 292.8, 294.6 ps
     - m14, final block report
   * - ``axi_clk`` insertion delay at FF, min, mean, max
     - 186.2, 188.1, 189.5 ps
     - m14, final block report
   * - insertion delay at TT
     - not reported, carried by the TT model's clock-tree path arcs
     - none
   * - port registers, worst offset from the mean, ``core_clk``, SS and FF
     - 38.0 and 39.5 ps
     - m14
   * - port registers, worst offset from the mean, ``axi_clk``, SS
     - 2.1 ps
     - m14
   * - clock-pin slew, TT (limit 60 ps)
     - 51.1 ps
     - m14
   * - setup slack, SS, TT, FF
     - +15.0, +267.3, +362.9 ps
     - m14
   * - hold slack, SS, TT, FF
     - +23.5, +14.3, +6.0 ps
     - m14
   * - setup slack in ``shift``, SS
     - +4,383.4 ps
     - m14
   * - static IR drop at SS, VDD and VSS
     - 2.43% and 2.67% (estimate)
     - m14
   * - power at SS on the sustained workload
     - 108.7 mW (estimate)
     - m14
   * - macros' share of the power at SS
     - 98.6 mW (estimate)
     - m14
   * - scan chain lengths, chains 0 to 5, 6, 7
     - 1,776, 1,777, 91 flops
     - m14
   * - placed cells, utilization
     - 54,905, 57.1%
     - m14
   * - SLVT share of the final netlist
     - 7.32%
     - m14

Known weaknesses
----------------

* Hold at FF is +6.0 ps, just over the flow's own target of 5 ps. The
  margin to the limit is small, so check the block's hold paths at FF in
  your flat timing of the chip.
* Clock-pin slew after routing is 51.1 ps at TT against the limit of 60,
  and 4 clock pins on one leaf net are over the flow's target of 54 ps at
  SS.
* The timing models carry no OCV, and a derate on the model instance only
  approximates the derates inside the block.
* The macros' Liberty is typical only. Timing near the SRAMs, power and IR
  drop are estimates.
* No capture mode is constrained, and capture through the chains is not
  timed.
* Sign-off's DRC runs the deck on a sample of the die's windows. ASAP7 has
  no LVS deck, and LVS traces the metal to the cells' pins without
  extracting devices.
* A credit pulse that the queue manager does not owe is taken as genuine
  while credits are out, because the block can tell an excess pulse only at
  a full counter.
