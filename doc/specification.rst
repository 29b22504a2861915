Corfu-EFU specification
=======================

Corfu-EFU is the event-vector expansion and fan-out unit of the hardware event
scheduler of an 800 Gb/s DPU. It sits between the scheduler and the queue
manager. It takes one 256-bit enqueue word per core cycle, expands it into
destination events, and sends each event on one of four credit-based 128-bit
lanes with the next sequence number of its queue. It keeps a reference count
for every shared payload and reports the payload free once every destination
has released it. Software programs the multicast tables and reads counters
over AXI4-Lite.

The block is one flat level named ``efu`` on ASAP7, clocked at 0.85 GHz,
with about 50,000 placed standard cells and 16 SRAM macros, built from the
yield-approved cell list. What the ports and registers show is specified in
the Corfu-EFU interface document, which you need beside this one.

Clocks and modes
----------------

=============  ========  ==================================================
Clock          Period    Source
=============  ========  ==================================================
``core_clk``   1.176 ns  0.68 G events/s at wire rate (800 Gb/s of 128-byte
                         packets) plus 25% headroom
``axi_clk``    2.352 ns  the same source as ``core_clk``, rising edges
                         aligned with every second core edge
=============  ========  ==================================================

The two clocks are synchronous and are timed together. Every path between
them is an ordinary single-cycle path at the core period, so no synchronizer
is needed between the domains. Requests cross in a four-phase handshake of
registered levels, and each domain sends the other a registered in-reset
flag. There is no asynchronous clock.

There are two modes. In ``func`` mode ``scan_en`` is 0. In ``shift`` mode
``scan_en`` is 1 and both clocks run at 10 ns (100 MHz).

Units
-----

=======================  ====================================================
Module                   Function
=======================  ====================================================
``efu``                  top level, reset synchronizers and reset staging
``efu_ingress``          input register, 128-word FIFO on four two-port
                         128x64 macros, FIFO output register, ``ev_ready``
``efu_expand``           decode, vector split, directory and list walk,
                         expansion window, count requests, lane picks
``efu_lane`` (4)         steering register, staging, credit counter,
                         sequence unit on a masked two-port macro, output
                         register
``efu_refcount``         four count banks on masked two-port macros, release
                         buffer, free port
``efu_axi``              AXI4-Lite slave in the ``axi_clk`` domain
``efu_csr``              core side of register access, counters, sweep
``efu_ram_2p_128x64``    wrapper of ``fakeregfile_128x64``
``efu_ram_1p_256x32``    wrapper of ``fakeram7_256x32``
``efu_ram_1p_256x128``   wrapper of ``fakeram_256x128``
``efu_clock_gate``       clock gate (ICGx1, LVT), test enable from ``scan_en``
``efu_sync``             two-stage reset synchronizer
=======================  ====================================================

``STAGE_DEPTH`` sets the staging entries of each lane. It was 8 in the plan
and may lie from 4 to 12. It is chosen once, after the first synthesis, as
the value whose placed cell count comes nearest 50,000, and the sustained
rate under the credit-stall pattern is reported at that value. At 8 the
placed block held 44,191 instances (run p1), and each staging entry costs
about 260 cells in each lane, so ``STAGE_DEPTH`` is 12. The block then
placed 49,870 instances (run p2), and ``stall_enqueue_rate`` is 0.757
against 0.695 at 8.

Only control flops have a reset. A data flop that a valid bit qualifies has
none. Staging entries and other wide register banks load through clock gates
rather than through enable multiplexers.

Unicast pipeline
----------------

Edges are counted from edge 0, at which ``ev_valid`` and ``ev_ready`` are
sampled high. Latency is counted to the edge at which ``lanek_valid`` is
first sampled high with the event.

====  ===============================================  ====================
Edge  Step                                             Place
====  ===============================================  ====================
0     input register                                   south band, west
1     FIFO write                                       FIFO macros
2     FIFO read address                                FIFO macros
3     FIFO output register                             beside the FIFO
4     decode into the window, count set request        expansion
5     lane pick into the lane's steering register      lane column
6     credit check and sequence read address, staging  lane column
      bypassed when empty
7     sequence increment with forwarding, lane word,   lane column, south
      output register                                  band
8     ``lanek_valid`` sampled by the queue manager
====  ===============================================  ====================

The plan takes 8 cycles against the bound of 11. The three spare cycles are
the only reserve for wire stages that placement may call for, between the
input register and the FIFO and on the steering crossing.

The FIFO read is pipelined, so the FIFO keeps a word in flight between its
read address and its output register. ``ev_ready`` counts the input register
and the words in flight.

Expansion
---------

The decode step turns each enqueue into one row of the expansion window. A
unicast makes a row of one entry and a vector a row of count + 1 entries.
Each entry holds a queue ID and its destination index, and the row holds the
fields that its entries share (header, data, fan-out).

Taken words pass through a queue of three entries in enqueue order. A
multicast issues its directory read at edge 4, as it is taken, and the entry
returns into the queue beside its word. The head of the queue leaves when no
walk row is due in the next cycle and the window has a row for it. A
multicast starts its walk as it leaves, and a unicast or vector writes its
row in the next cycle, so the first row of each word comes one cycle after
it leaves and rows keep enqueue order. A unicast, vector or reserved word
skips the queue and decodes at edge 4 when the queue is empty and no walk or
earlier word is still due, which keeps the uncontended latency at 8 cycles.
Three entries are the fewest that keep one word per cycle, because a
multicast leaves two cycles after its directory read at the earliest.

The walk reads one list row per cycle: the head row's address comes from the
directory entry, and each later address is taken straight from the ``next``
field of the row just read. Each walked row enters the window with
min(8, remaining) entries. A walk that ends by its count lets the next
multicast start in the cycle of its last row, so multicasts to groups of up
to eight queues take one cycle of expansion each, and a multicast of fan-out
0 takes none. A walk that ends short on a ``last`` row holds the next
multicast until its correction has left. The two directory macros hold
groups 0 to 255 and 256 to 511, and the two list macros hold rows 0 to 255
and 256 to 511, each addressed by bits 7:0.

The window holds at least eight rows in age order. In every cycle each lane
takes the oldest entry for its lane in the window, if its steering register
can take one. A row leaves the window when all its entries are taken. Each
lane takes one destination per cycle, so the peak is four destination events
per cycle. Back-to-back 32-destination multicasts with eight queues on each
lane take 8 cycles each in any row order, because the window holds the four
rows of one multicast and the next. Lanes take entries oldest first, so the
order of each queue holds.

The count set for an enqueue is pushed with its first row: at the decode
step for a unicast or vector, and with the first walked row for a multicast.
A word without a row pushes its set in the cycle where its row would be.
Fan-out 0 (an invalid group, a directory count of 0, the reserved kind) is a
set to zero, which frees the payload. When a walk ends short, expansion
sends a correction of the shortfall to the count bank.

Expansion holds one count set at a time, in a single 24-bit entry with its
full flag. At most one set is pushed per cycle, because one word leaves the
queue per cycle and a word skips the queue only when none left in the cycle
before. The count banks take a set in every
cycle outside the reset sweep (``set_ready`` is low only while the sweep
runs), and no enqueue reaches expansion during the sweep, because
``ev_ready`` stays low until it ends. A set therefore leaves in the cycle
after its push, and the entry can take the next set in that same cycle, so
the push has no room check and a second entry would never fill. An
assertion in ``efu_expand`` fails any bench run in which a push meets a held
set that is not taken in the same cycle. A row written with its set is held
in the window until the set is taken, so no lane sends an event ahead of its
payload's count set.

An AXI access to a directory or list macro takes one cycle from expansion,
in which the walk, a multicast's directory read and its start hold.

Lanes
-----

A lane's steering register takes the entry picked from the window. The entry
either goes straight to the sequence stage (staging bypassed when empty) or
waits in staging, which is ``STAGE_DEPTH`` entries of 112 bits in flops. The
lane tells expansion that it can take an entry from registered state, with
room kept for the entries in flight.

The sequence macro of lane k holds the 512 queues whose queue ID ends in k,
at row qid[10:4] and field qid[3:2], 16 bits each. At the edge at which a
credit is in hand (counting the one taken in the same cycle), the lane takes
the credit and issues the read. At the next edge the macro's field is written
with the incremented number under the field's mask, and the lane word with
the old number enters the output register. The macro returns the old word
when a read meets a write of the same row, so a read at the edge of a write
to the same queue takes the written value from the write stage. An event
that has taken its number is always sent.

An AXI access to a sequence number takes one slot of this pipeline: the lane
holds its issue for that cycle. The credit check and the issue, and the
read-modify-write with its forwarding, each fit in one cycle.

Reference counts
----------------

Payload p has its count in bank p[1:0], row p[10:4], field p[3:2], 16 bits,
on one masked two-port macro per bank. Each bank performs one
read-modify-write per cycle, with the same forwarding as the lanes.

In each cycle the banks take one set, which has priority in its bank, and up
to two freeing operations in two other banks. Freeing operations are release
decrements, shortfall corrections and sets to zero. Releases enter a buffer
of eight entries and leave it out of order to free banks, because decrements
commute. Two releases of one payload in one pair merge into one decrement by
two. ``rel_ready`` is registered, so the buffer keeps room for the pair in
flight behind it. A decrement to zero puts the payload on one of the two
free slots. An AXI read of a count takes a slot in its bank when no set or
freeing operation uses it.

Registers and reset sweep
-------------------------

The AXI slave (``efu_axi``) takes one transaction at a time. It passes each
access except ``STATUS`` to ``efu_csr`` in the core domain as a four-phase
request and acknowledge of registered levels, and answers SLVERR itself while
the core's in-reset flag is set. ``efu_csr`` decodes the address, forwards
table, sequence and count accesses to their units, and holds the counters.

``efu_csr`` also runs the sweep. After a core reset it counts rows 0 to 127,
and every sequence and count macro writes zero into that row. When the
directory clear is pending the sweep runs on to row 255, and each directory
macro writes zero into one row per cycle, so 512 entries take 256 cycles.
The clear-pending flag has no reset. It is set in every cycle in which the
core domain sees both resets active, survives a core reset alone, and is
cleared only when a sweep that clears the directory reaches its end.

Each reset passes ``efu_sync`` and then one more flop in its domain. The
domain's reset is that flop's output. The handshake reset, which the flops
behind every ready and valid output use, is the synchronizer's output or
that flop's output, so it rises one cycle before the domain's reset and
falls with it.

Memories
--------

=========================  ==================  =====  ==========================
Use                        Macro               Count  Wrapper
=========================  ==================  =====  ==========================
input FIFO, 64 bits each   fakeregfile_128x64  4      ``efu_ram_2p_128x64``
directory                  fakeram7_256x32     2      ``efu_ram_1p_256x32``
list rows                  fakeram_256x128     2      ``efu_ram_1p_256x128``
sequence numbers           fakeregfile_128x64  4      ``efu_ram_2p_128x64``
reference count banks      fakeregfile_128x64  4      ``efu_ram_2p_128x64``
=========================  ==================  =====  ==========================

All three macros have 218 ps access and typical-only Liberty, which sign-off
derates by 10%, so timing near them is an estimate. Their pins lie on M4
along one vertical edge. The project has its own simulation models of the
three macros, because the kit's two-port model has other ports and the kit's
single-port models OR each write into the old word. In those models a read
returns the old word when it meets a write of the same row, and the read
data holds between reads.

Library
-------

A set-up script derives the approved cell list at build time from the
installed ASAP7 Liberty. It removes every cell whose drive is not a whole
number (xp33, xp5, x1p5, x2p67 and the like), every AOI and OAI cell with a
three-high series stack in either network, and every SLVT flop, latch and
clock gate. Tap, fill and decap cells stay. The list is the dont-use set of
synthesis and of every later stage. The project's own scripts check the
final netlist against it and hold SLVT to 28% of the instances. BUFx2 is the
smallest buffer left for hold repair.

Floorplan
---------

The die is a rectangle of about 2:1 with its long side south. Its height
follows the 84 um list macros, which stand against the north edge with the
south band and margins below them: 113.4 um. Its width gives 52%
utilization of the standard cells (scan flops counted) and macros over the
core. The floorplan script derives it from the synthesized netlist. At
``STAGE_DEPTH`` 12 the cells take 6,665 um2, the swap to scan flops adds
860 um2 and the macros take 6,882 um2, so the core is 249.1 x 111.2 um and
the die 251.3 x 113.4 um (run p2). That die is the outline, 28,500 um2 at
most, and the floorplan script holds the width to it. The expansion queue
added since (run m12) raises the starting utilization in it to 53.5%.

::

   north:  scan   core_clk axi_clk resets      s_axi_*
   +----------------------------------------------------------------+
   | FIFO>  <FIFO | LIST> DIR>  <LIST |  AXI, CSR         | REF> <REF |
   | FIFO>  <FIFO | LIST> DIR>  <LIST | SEQ0> <SEQ1 SEQ2> <SEQ3 | REF> <REF |
   |   ingress    | LIST  expansion LIST |  lane staging and credit  | refcount |
   |  input reg   |   steering wires    | lane0 lane1 lane2 lane3   | rel, free|
   +----------------------------------------------------------------+
   south:  ev_*        (no pins)          lane0 .. lane3, credits    rel, free

An arrow points to the side that carries a macro's pins.

The south edge carries the 827 signals that abut the queue manager, in its
order: the event input, the four lanes west to east with each credit return
east of its lane, then release and free. Each group stands under the units
that serve it, and the gaps between groups are free. A south band of about
25 um holds only port registers. The north edge carries the AXI4-Lite slave,
the clocks, scan and the resets.

Macros stand against the north, west and east edges, never in the south
band, in R0 or MY only so that each pin edge faces its logic. The list
macros are full-height columns. The sequence macros stand east of them as two
facing pairs, each above its lane's pins. Channels between macros are either
closed or at least 15 um wide, and room is left beside macro inputs for hold
buffers. Macros in a stack stand one M4 pitch (48 nm) apart: each macro's
lowest pin lies 48 nm above its bottom edge, and the 72 nm that M4 asks
beside wide metal must stay free to the obstruction of the macro below.
Signals use M1 to M7.

Power and clock
---------------

The grid runs from the M1 and M2 rails through M5 and M6 straps to top straps
above M7, which are the block's supply pins. M5 straps cross each macro's M4
supply pins. The strap pitch is set from the 3% static drop budget at SS,
with 2.0 mW per 128x64 macro, 3.0 mW per 256x128 and 1.2 mW per 256x32.

``core_clk`` and ``axi_clk`` enter from the north. The tree uses BUFx4 to
BUFx12 in SLVT, which take about 14% off the insertion delay against LVT,
with its wires estimated on M5 and routed on M4 to M7. The macros' clock
pins are taken off before the tree is built and then hang on the nearest
register leaf, each macro through a BUFx12 of its own beside its pins, so
that no macro is clocked ahead of the registers that it serves. A clock net
whose register clock pins see more than 54 ps of slew at SS on the estimate
is split into groups of 10 um. The tree builder's dummy loads are left out.

The global router holds only the clock nets that drive no register to M4
to M7, so the leaf nets, which drive register, clock-gate and macro clock
pins, take the signal layers, mostly M2 and M3, with about twice the
resistance that the tree assumes. The tree stage therefore routes the
block globally once the macros hang on the tree, and every leaf net with a
register clock pin over 50 ps at SS on that route's parasitics gets a copy
of its driving buffer, fed from the same net, which takes the half of the
sinks farther from the driver. Up to three rounds are made, and the
registers keep their depth in the tree. The route stage does the same on
its first global route. Both stages report the clock-pin slew and the
clock wire by layer on the global route (``6_cts_global_route.txt``,
``7_route.txt``).

The tree builder hangs each clock gate on a leaf as if it were a register,
so a gated unit arrives a gate and a subtree later than the free leaves.
The target of each clock is therefore its latest free leaf. A clock gate or
macro that comes later than the target has its clock pin moved up the tree,
one level at a time, and every unit is then padded with buffers towards the
target. The two trees are balanced to each other at their roots, because
paths between the domains are timed at the core period. The registers on
port paths must lie within 30 ps of the mean arrival of their clock at the
tree.

Scan
----

Eight chains shift at 100 MHz. Chain 7 holds the ``axi_clk`` domain and
chains 0 to 6 the ``core_clk`` domain, so no chain crosses a domain and no
lockup latch is needed. After the floorplan, a script swaps every flop for
the scan flop SDFH (LVT, QN output only, so chains invert). After global
placement it stitches the chains by location. The reset synchronizers stay
out of the chains. The clock gates take ``scan_en`` on their test enable.

Once the clock tree is built, each chain is stitched again with the same
flops. It shifts through one clock leaf at a time, from late leaves to
early ones, because a hop between leaves that part high in the tree fails
hold at FF. A chain begins and ends near the mean arrival, since its scan
input and output are port paths. The order is written to
``6_cts_scan_chains.csv``.

Repair after routing
--------------------

At global route, every input port that meets logic directly gets a buffer
at its pin before the repairs, since hold repair inserts no delay on a net
that a port drives. Slew, setup and hold are repaired on the global route's
estimate, the changed cells legalized, and setup and hold repaired once
more on the legalized block, because in run m2 the hold buffers and
legalization took setup from met to -72.5 ps.

Timing, slew and the port windows are judged on the extracted wires of the
routed block, so the repair runs there, in two passes. Each pass reads the
SPEF of an extraction of its own, puts a buffer at every input port that
meets logic directly, and hands the end of a scan chain to a flop of the
same chain near the mean arrival when the last flop lies more than 3% of
the period from it. It then repairs slew to 10% under the limit, setup with
a margin of 12 ps and hold with a margin of 8 ps, the latter with
``scan_en`` free so that shift paths are repaired too.

Only the new and changed cells move in legalization, with a free site on
each side, and every other cell is locked. The pass stops if legalization
moves any cell outside the repair. Only the nets of the changed cells, of
the rewired chains and of the router's last markers lose their wires and are
routed again, so the clock nets and every other wire keep the route that the
pass timed. The detailed router stops at its 20th iteration in the route
stage and in each pass, so a marker that it cannot clear is handed to the
next pass with its nets rather than held through 64 iterations.

The detailed router works in windows of 7 global-routing cells (3.99 um),
at offsets of 0, -2 and -5 cells in its first three iterations, which it
runs incrementally on a block that has wires. A kept wire that ends on a
pin exactly on a window's edge puts that pin into the window on the far
side too, and where none of the pin's access points lies in that window
the router stops (DRT-1231). Run m2 stopped so twice, on M2 wires of
untouched nets ending on an M2 pin at x = 79.80 and 31.92 um. Before it
routes, the pass therefore takes the wires off every kept net with a wire
point on such an edge inside one of its pins' boxes, clock nets included,
and counts them. A pin that the router still finds without access point
has the wires of every net on its cell taken off, and the route runs
again; at the third such pin every signal wire is taken off, and the clock
nets keep theirs.

The second pass reads the extraction of the first, so its figures before
repair are those of the routed block. It repairs only when a sign-off limit
is missed there (setup or hold below 0 at SS or FF, hold read with
``scan_en`` free, or a pin over the slew limit), and then to the flow
targets, because a new route costs as much as the first pass's. When
setup alone is missed, it first swaps the cells of the paths below the
setup target to SLVT, whose drawing equals the LVT and RVT cells' but for
the implant layers, with the incremental global route closed so that every
wire stays; the full repair follows only if a limit is still missed. A
flow target missed with every limit met is reported and not repaired. With
nothing to repair it routes nothing and writes the database unchanged. The final chain order is
written to ``7_eco2_scan_chains.csv``, which the scan flush simulation reads.

A route can leave a few register paths between 0 and the hold target at
FF, held there by the skew between gated clocks (4.18 ps in run m4). The
hold stage (``7_hold``) reads the extraction of the second pass with
``scan_en`` free and slows each such path by swapping one cell to the next
slower flavour of the same drawing (SLVT to LVT, LVT to RVT): the
launching flop first, then the cells after it. A swap stands only where
the new master is on the approved list and the cell's outputs keep the
setup target. Paths from or to a port are left alone, because their
delays count from the clock arrival. No wire changes, so the stage needs
no route.

Margins
~~~~~~~

The flow closes to targets inside the sign-off limits, so that a route or
an extraction cannot take the block over them.

=============================  ===========  ============  ==================================
Figure                         Sign-off     Flow target   Where the flow holds it
=============================  ===========  ============  ==================================
setup slack, SS                >= 0         >= +10 ps     global route (10 ps), first repair
                                                          pass (12 ps), second (10 ps)
hold slack, SS and FF          >= 0         >= +5 ps      tree (5 ps), global route and
                                                          first repair pass (8 ps), second
                                                          (5 ps), hold stage (5 ps at FF)
slew at every pin              <= 320 ps    <= 288 ps     global route (20% under the
                                                          limit), repair (10% under it)
clock-pin slew                 <= 60 ps TT  <= 54 ps SS   tree, nets split above 54 ps on
                                                          the estimate, leaf drivers cloned
                                                          above 50 ps on the global route at
                                                          the tree and at the route stage
port registers from the mean   <= 58.8 ps   <= 50 ps      tree (30 ps), chain ends moved at
                                                          3% in the repair
=============================  ===========  ============  ==================================

The margins at the repair are smaller than at global route, because there
only the changed nets are estimated and every other wire is extracted. The
second repair pass repairs to the flow targets themselves, and only where
a limit is missed, so that a block whose first repair route meets the
limits is not routed a third time.

Verification
------------

A transaction-level reference model follows this specification and the
interface document. The self-checking testbench compares every lane's
stream, every free and every AXI response with it. It has at most twelve
runs, under 40 s together in Verilator, each with a watchdog. Every run ends
by checking that every payload it used was freed.

=============================  =============================================  ======
FIGURE                         Meaning                                        Bound
=============================  =============================================  ======
``unicast_latency_cycles``     largest latency of an uncontended unicast,     <= 11
                               counted as in the unicast pipeline
``enqueue_rate``               enqueues accepted per core cycle over 4,000    >= 1.0
                               cycles of back-to-back unicasts to random
                               queues and payloads, with the queue manager
                               draining one event per lane per cycle and
                               returning a credit for each, and each payload
                               released once and reused after its free
``multicast32_cycles``         cycles per 32-destination multicast with       <= 8
                               eight queues per lane, back to back, in
                               steady state, the largest over sorted and
                               random row orders
``stall_enqueue_rate``         enqueues accepted per core cycle under the     none
                               credit-stall pattern, in one window of the
                               ``credit_stall`` run at seed 1
``multicast_mix_rate``         enqueues accepted per core cycle over 1,000    >= 1.0
                               cycles of one-queue multicasts and unicasts
                               mixed at random, after 300 cycles of warm-up,
                               with credits returned at the next edge and
                               each event released one cycle after it
                               arrives
=============================  =============================================  ======

The credit-stall pattern sends back-to-back unicasts to random queues for
4,000 cycles. The queue manager model keeps 16 events per lane and drains one
per cycle, returning a credit for each, except that lane k drains nothing
in cycles 200k to 200k + 199 of every 800. The figure varies with the
random queues. Sign-off runs the bench with Verilator's seed 1 beside the
bench's own seed 1. Run so with seeds 1 to 8, the ``credit_stall`` run lies
from 0.726 to 0.793, with a mean of 0.763. The same bench on the RTL before
expansion queued its words gives 0.721 to 0.788, with a mean of 0.753.

The ``multicast_rate`` run also holds back-to-back multicasts to one group,
under the same credits and releases as ``multicast_mix_rate``, to at least
one per cycle for groups of one and two queues and for fan-out 0 (an invalid
group and a group of count 0), and to at least one per two cycles for four
queues. It checks that back-to-back one-queue multicasts at an idle block
leave lane 0 on consecutive cycles, that fan-out 0 frees its payload within
11 cycles of the edge that took it, and that a unicast behind a fan-out-0
multicast is not delayed when the window has a single free row.

Mutants that survive
~~~~~~~~~~~~~~~~~~~~

Sign-off's mutation check passes its bars in the default draw and in draws
1 to 3, run on the RTL and bench of commit ``761803f`` against all twelve
runs.

=======  ===========  ===============
Draw     All modules  Control logic
=======  ===========  ===============
default  30 of 30     20 of 20
1        30 of 30     20 of 20
2        30 of 30     19 of 20
3        29 of 30     20 of 20
=======  ===========  ===============

Two mutants survive. The reasons below come from reading the RTL; neither is
a formal proof.

=============  ================================  ==========================================
Draw, number   Mutant                            Why no run can show it
=============  ================================  ==========================================
2, 107         ``walk_start`` stuck at 1 in the  The list macros then read in every cycle.
               list read enable                  A walk row uses the data of the read in
                                                 the cycle before it, and a table read the
                                                 data of its grant cycle, both real reads,
                                                 so the extra reads fall in cycles whose
                                                 read data nothing uses.
3, 5           lane 1 staging entry 11's clock   The entry loads the same word half a cycle
               gate on the inverted clock        early. Its old word is read in that cycle
                                                 only if it is also the head, which needs a
                                                 push into a full staging. The registered
                                                 ``pick_ready`` keeps the staging count plus
                                                 the steering valid bit at or below
                                                 ``STAGE_DEPTH``, so a full staging never
                                                 takes a push.
=============  ================================  ==========================================

Four earlier survivors led to cases that are now in the bench: the excess
credit at a full counter (``credit_stall``, the credit-limit case), a
fan-out-0 multicast that takes a window row (``multicast_rate``), a staging
cut short in one lane (``credit_stall``, which counts expansion's queue
among the words a stopped lane holds back), and an AXI strobe loaded outside
the handshake (the AXI master drives random address, data and strobe after
each handshake).

Checks of the netlist and layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` runs the sign-off command on the routed block and then the
project's own checks, which cover what the command does not measure.

=========================  ==================================================
Check                      What it holds
=========================  ==================================================
``check-netlist``          no cell of the final netlist is off the approved
                           list, and SLVT cells are at most 28% of its
                           instances
``check-floorplan``        at placement: utilization, keep-outs, channels,
                           the spacing of macro pins to other macros, pin
                           sides and the south order, macro orientation,
                           signal layers and the chains; on the routed
                           database the same items, with utilization only
                           printed
``scan-sim``               every chain traced from ``scan_in`` to
                           ``scan_out`` in the final netlist, held to its
                           clock domain and to the order of the repair stage,
                           and a pattern flushed through all eight chains
                           at once in Verilator
``four-state``             after a joint reset of the minimum length, no
                           valid or ready output is unknown in Icarus from
                           the end of reset staging through the sweep, one
                           AXI read and one event
=========================  ==================================================

Skew and insertion delay at the port registers are judged by the sign-off
command's clock check, so the project has no script of its own for them.
Each own check has a self-test that runs it on a damaged input and expects
it to fail: a broken chain (``scan-sim-selftest``), a control flop left
unknown (``four-state-selftest``), an off-list or SLVT-heavy netlist
(``check-lib-selftest``) and a damaged floorplan: swapped south pins, a
macro turned by 180 degrees, abutting directory macros and a cut chain
(``check-floorplan-selftest``).

RTL freeze
----------

The RTL was frozen at commit ``dadd2bc``, which set ``STAGE_DEPTH`` to 12.
From the freeze on, an RTL change needs a reason from a report, a row of the
design review or a failing test, and is recorded with it. These changes have
been made since.

===========  ===========================================  ====================
Commit       Change                                       Reason
===========  ===========================================  ====================
``1f4187b``  count-set queue of expansion cut from two    mutation survivors
             entries to one                               in the queue's full
                                                          flag and pop; the
                                                          second entry can
                                                          never fill
``3de5543``  taken words queued in order in expansion,    multicasts taken at
             and a multicast's walk started as it leaves  one per four cycles
``929ab79``  a unit request cut by an AXI reset finishes  the access after
             without answering the next access            the reset took the
                                                          dropped request's
                                                          answer
``6c1be51``  an AXI transaction taken only at an edge     a reset master's bus
             that sees its valids with the ready          was written after
                                                          its valids fell
``c4144a6``  count-set assertion checks only after the    runs with random
             core reset has acted                         initial state
                                                          tripped it
===========  ===========================================  ====================

The first change leaves every output of expansion the same as before in
every cycle of the bench (``set_id`` and ``set_value`` only while
``set_valid`` is high). The second, third and fourth each came with a bench
case that fails without it, in the runs ``multicast_rate`` and
``reset_axi``. The last changes no logic that synthesis keeps.
