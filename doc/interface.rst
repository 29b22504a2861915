Corfu-EFU interface
===================

This document gives everything that can be seen at the ports and registers of
``efu``. You can verify the block from it alone. Times are in cycles of
``core_clk`` unless a clock is named. A transfer on a valid/ready port takes
place at a rising edge of ``core_clk`` at which both signals are sampled high.
Only a transfer counts, so a sender may lower valid and change the word while
ready is low.

Ports
-----

Every input is registered at the port and every output comes straight from a
flop.

South edge, west to east:

=====================  =====  =====  ======================================
Port                   Dir    Width  Function
=====================  =====  =====  ======================================
``ev_valid``           in     1      enqueue word valid
``ev_data``            in     256    enqueue word
``ev_ready``           out    1      the block accepts an enqueue word
``lanek_valid``        out    1      event on lane k (k = 0 to 3)
``lanek_data``         out    128    lane word
``lanek_credit``       in     1      one credit returned to lane k
``rel0_valid``         in     1      release 0 of the pair valid
``rel0_id``            in     11     payload ID of release 0
``rel1_valid``         in     1      release 1 of the pair valid
``rel1_id``            in     11     payload ID of release 1
``rel_ready``          out    1      the block accepts a release pair
``free0_valid``        out    1      payload ``free0_id`` is free
``free0_id``           out    11     freed payload ID
``free1_valid``        out    1      payload ``free1_id`` is free
``free1_id``           out    11     freed payload ID
=====================  =====  =====  ======================================

Each lane's four ports stand in the order ``lanek_valid``, ``lanek_data``,
``lanek_credit``, and lane 0 is the westmost.

North edge:

======================  =====  =====  =====================================
Port                    Dir    Width  Function
======================  =====  =====  =====================================
``core_clk``            in     1      core clock, 1.176 ns
``axi_clk``             in     1      AXI clock, 2.352 ns, edges aligned
                                      with every second ``core_clk`` edge
``core_rst_n``          in     1      core reset, active low, asynchronous
``axi_rst_n``           in     1      AXI reset, active low, asynchronous
``scan_en``             in     1      scan shift enable, 0 in function
``scan_in``             in     8      scan chain inputs
``scan_out``            out    8      scan chain outputs
``s_axi_*``             both   120    AXI4-Lite slave on ``axi_clk``
======================  =====  =====  =====================================

The AXI4-Lite slave has a 16-bit byte address and 32-bit data. It has the
channels AW (``awvalid``, ``awready``, ``awaddr``, ``awprot``), W
(``wvalid``, ``wready``, ``wdata``, ``wstrb``), B (``bvalid``, ``bready``,
``bresp``), AR (``arvalid``, ``arready``, ``araddr``, ``arprot``) and R
(``rvalid``, ``rready``, ``rdata``, ``rresp``). ``awprot`` and ``arprot`` are
ignored. Address bits 1:0 are ignored. ``awready`` and ``wready`` rise
together, after ``awvalid`` and ``wvalid`` have both been sampled high, and
the write is taken at the next ``axi_clk`` edge only if both valids are still
high there. A read is taken at an edge at which ``arvalid`` and ``arready``
are both high. A slave that raised its ready for a master that then lowered
valid takes nothing and waits for the next request.

Enqueue word
------------

============  ===========  ==================================================
Bits          Field        Meaning
============  ===========  ==================================================
255:254       kind         0 unicast, 1 vector, 2 multicast, 3 reserved
253:252       count        vector: number of events minus one
251:243       group        multicast group, 0 to 511
242:232       payload      payload ID, 0 to 2,047
231:224       tag          carried to every event
56i+55:56i+45 slot i qid   queue ID of slot i (i = 0 to 3)
56i+44:56i    slot i data  45 bits of event data of slot i
============  ===========  ==================================================

Bits 255:224 are the header. A unicast sends slot 0 to its queue. A vector
sends slots 0 to count, in that order. A multicast sends slot 0's data to
every queue of its group, and slot 0's queue ID is not used. Fields that a
kind does not use are carried but have no effect.

Every enqueue sets the reference count of its payload to its fan-out. The
fan-out is 1 for a unicast, count + 1 for a vector and the directory count
for a multicast to a valid group. A multicast to an invalid group, a
multicast whose directory count is 0, and an enqueue of the reserved kind
have fan-out 0. Fan-out 0 sends no event and frees the payload. When the
FIFO, expansion and release buffer are otherwise empty, the free appears 8
cycles after the edge that took an enqueue of the reserved kind and 11 cycles
after it for a multicast. The reserved kind is also counted as dropped.

Lane word
---------

The lane of an event is bits 1:0 of its queue ID. The lane word carries the
rest of the queue ID.

============  ===========  ==================================================
Bits          Field        Meaning
============  ===========  ==================================================
127:112       sequence     sequence number of the event in its queue
111:80        header       the enqueue word's bits 255:224, unchanged
79:71         qid          queue ID bits 10:2
70:26         data         event data
25:13         fanout       the fan-out that was set for the payload, 1 to 4,096
12:1          index        destination index within the enqueue
0             last         the last event that the enqueue produces
============  ===========  ==================================================

The index is the slot number for a unicast (0) and a vector (0 to 3). For a
multicast it is 8r + e, where r counts the list rows walked (0 for the head
row) and e is the entry within the row (0 to 7). ``last`` is set on the event
with the highest index that the enqueue produces.

Lane order
----------

Each lane sends its events in enqueue order, and the events of one enqueue
in index order. The order between lanes is free. The expected stream of each
lane is therefore fixed by the enqueue words, the tables and the sequence
numbers alone.

Each queue has a 16-bit next sequence number. An event takes its queue's
number, and the number then increments, wrapping from 65,535 to 0. The
numbers of each queue are gapless and in order. Reset sets every number to 0.

Credits
-------

Each lane has a credit counter. It holds the initial credit of **16** after
reset. A pulse on ``lanek_credit`` (sampled high at an edge) adds one, and
every event sent takes one. A pulse sampled at edge n reaches the counter at
edge n + 1, and an event takes its credit two edges before the edge at which
``lanek_valid`` is sampled high with it. The lane sends only with a credit
in hand. A
pulse that would raise the counter above 16 is ignored and counted in
``LANE_EXCESS_CREDIT``. Pulses are ignored while the core is in reset or
sweep. The block can tell an excess pulse only when the counter is already
at 16, so a pulse that the queue manager does not owe, sent while credits
are out, is taken as genuine.

Multicast groups
----------------

The directory holds 512 entries, one per group.

=========  =========  =======================================================
Bits       Field      Meaning
=========  =========  =======================================================
31         valid      the group is valid
30:25      --         stored, no effect
24:16      head       first list row, 0 to 511
15:13      --         stored, no effect
12:0       count      number of destinations, 0 to 4,096
=========  =========  =======================================================

The list has 512 rows of 128 bits.

=========  =========  =======================================================
Bits       Field      Meaning
=========  =========  =======================================================
11e+10:11e qid e      queue ID of entry e (e = 0 to 7)
96:88      next       next row of the walk
97         last       the walk ends after this row
127:98     --         stored, no effect
=========  =========  =======================================================

A multicast reads its group's directory entry. If the entry is valid and its
count is nonzero, the walk reads the head row and then follows each row's
``next`` field. Each row gives min(8, remaining) events, from entry 0 upwards,
where remaining is the count less the events already produced. The walk ends
when the count is reached or after a row with ``last`` set. When it ends
after a ``last`` row with events still remaining, the walk is short: the
payload's count is lowered by the shortfall (which can free it) and
``WALK_SHORT`` counts it. A looping list ends at the count.

The walk uses the directory entry as read when the multicast is taken. You
must not rewrite the directory entry or list rows of a group while
multicasts to it are in flight. ``STATUS.EXPAND_IDLE`` shows when no enqueue
is in expansion. A rewrite in flight cannot hang the block or leak a
payload, but which events are sent is then not defined, except that the walk
still ends at the count read with its entry or at a row with ``last`` set,
and the count is corrected.

Reference counts and frees
--------------------------

The block keeps a 16-bit count for each of the 2,048 payloads. An enqueue
sets its payload's count to the fan-out. The count is set before the first
event of the enqueue is sent, so any release that follows an event finds it.

A release pair is taken when ``rel_ready`` is sampled high. Each valid
release in it lowers its payload's count by one, and both may name one
payload. When a count reaches 0 the payload is freed: its ID appears on
``free0_id`` or ``free1_id`` with the valid bit high for exactly one cycle.
Each payload whose count reaches 0 is freed exactly once. The two free slots
carry no order. A release of a payload whose count is 0 is an underflow: it
is counted in ``COUNT_UNDERFLOW`` and otherwise ignored. An enqueue whose
payload count is not 0 is counted in ``COUNT_SET_NONZERO``, and the count is
then set to the new fan-out all the same.

``rel_ready`` is registered. It is low while the core is in reset or sweep,
and while the release buffer has room for fewer than two more pairs. It can
also fall under load, when releases crowd one count bank. When the release
buffer is otherwise empty and no count set takes the same bank meanwhile, a
free appears within 6 cycles of the edge that took the release that caused
it.

A payload ID must not be enqueued again before it is freed. The scheduler
owns a payload from its free until its next enqueue.

Flow control
------------

``ev_ready`` is registered. It is high whenever the input FIFO of 128 words
has room, counting the words in flight, and low while the core is in reset
or sweep. Once the sweep has ended the block takes one enqueue per cycle as
long as every lane can send (credits returned) and the releases keep the
counts from filling. This holds for multicasts too. A multicast whose group
has at most eight queues takes one cycle of expansion, and one of fan-out 0
takes none of the window, so multicasts to small groups, unicasts and vectors
mixed in any order are taken one per cycle while the lanes keep up.

An uncontended unicast, sent when the FIFO, the expansion window and its
lane are empty and the lane holds a credit, has ``lanek_valid`` sampled high
8 cycles after the edge at which ``ev_valid`` and ``ev_ready`` were sampled
high. The specification's bound is 11 cycles.

Back-to-back multicasts to one 32-destination group with eight queues on each
lane take 8 cycles each in steady state, in any row order.

Register map
------------

Every access is one 32-bit word. A write with a strobe other than ``1111``
gets SLVERR and has no effect. An access to an unmapped address gets
SLVERR. An access to any address other than ``STATUS`` while the core is in
reset or sweep gets SLVERR. OKAY is 0 and SLVERR is 2 in ``bresp`` and
``rresp``.

===============  ====================  ======  ==============================
Address          Name                  Access  Content
===============  ====================  ======  ==============================
0x0000           STATUS                RO      bit 0 CORE_READY, bit 1
                                               EXPAND_IDLE, bit 2
                                               RELEASE_IDLE, other bits 0
0x0004           COUNTER_CLEAR         WO      writing bit 0 as 1 clears
                                               every counter; reads 0
0x0010           ENQ_ACCEPTED          RO      enqueues accepted
0x0014           ENQ_DROPPED           RO      enqueues of reserved kind
0x0018           GROUP_INVALID         RO      multicasts to an invalid
                                               group
0x001C           WALK_SHORT            RO      walks ended short
0x0020           COUNT_UNDERFLOW       RO      releases of a zero count
0x0024           COUNT_SET_NONZERO     RO      enqueues of a nonzero count
0x0028           FREES                 RO      payloads freed
0x0030 + 4k      LANE_EVENTS k         RO      events sent on lane k
0x0040 + 4k      LANE_EXCESS_CREDIT k  RO      credit pulses ignored on lane k
0x1000 + 4g      DIRECTORY g           RW      directory entry of group g
0x2000 + 16r+4w  LIST r, word w        RW      bits 32w+31:32w of list row r
0x4000 + 4q      SEQUENCE q            RW      bits 15:0 next sequence number
                                               of queue q, bits 31:16 read 0
                                               and are ignored on a write
0x6000 + 4p      COUNT p               RO      bits 15:0 count of payload p,
                                               bits 31:16 read 0
===============  ====================  ======  ==============================

Counters are 32 bits and wrap. Read-only registers answer a write with
SLVERR. Every other address in 0x0000 to 0x00FF is unmapped, as are
0x0100 to 0x0FFF, 0x1800 to 0x1FFF and 0x8000 and above.

``CORE_READY`` is 1 once the core has left reset and ended its sweep.
``EXPAND_IDLE`` is 1 when the FIFO, expansion's queue and window and the
walk hold no enqueue. It can rise while the last count set or shortfall
correction is still on its way to the reference counts. ``RELEASE_IDLE`` is
1 when the release buffer is empty. They are sampled in the core domain and
can lag the core by up to four cycles. ``STATUS`` is answered by the AXI
domain and can be read while the core is in reset (it then reads
``CORE_READY`` = 0).

A directory write with a count above 4,096 gets SLVERR and is not written.
List words 0 to 2 of a write go into a row buffer, and a write of word 3 of
row r writes the buffer's words 0 to 2 and the new word 3 into row r. The
buffer is shared by all rows, so write the four words of a row in order,
without other list writes between them. Reads of list words read the row in
the table, not the buffer. A write to ``COUNT`` gets SLVERR. A read of
``COUNT p`` waits for a cycle in which no count set or correction takes bank
p[1:0]. An access after an AXI reset alone can wait in the same way for a
``COUNT`` read that the reset dropped.

Accesses that meet
------------------

Where two requests meet on one address or resource, the outcome is as
follows.

=============================================  ==============================
Requests                                       Outcome
=============================================  ==============================
AXI write of ``SEQUENCE q`` and events of q    The write takes one slot in
                                               lane q[1:0]'s sequence
                                               pipeline. Events that take
                                               their number before the slot
                                               use the old numbering, the
                                               event after it takes the
                                               written value. Which event is
                                               the first after it is free.
AXI read of ``SEQUENCE q`` and events of q     The read returns the next
                                               number at its slot.
Enqueue (count set) and a release of one       The set takes effect first.
payload in one cycle                           A release before the set is
                                               an error of the sender.
Two releases of one payload                    Both take effect, in one pair
                                               or in different pairs.
Releases of one count bank (p[1:0])            All take effect; the order is
                                               free since decrements commute.
AXI read of ``COUNT p`` and updates of p       Returns the count before or
                                               after each update; free.
AXI access to ``DIRECTORY`` or ``LIST`` and    The access takes one cycle of
a walk                                         expansion. A rewrite of a
                                               group in flight is as under
                                               Multicast groups.
Credit pulse and a send on one lane            Both take effect in the same
                                               cycle; the counter never goes
                                               below 0 or above 16.
``COUNTER_CLEAR`` and a counted event in one   The counter reads 0 after the
cycle                                          clear; the event is not
                                               counted.
AXI write and AXI read presented together      Served one after the other;
                                               the order is free.
Reset and any handshake                        A transfer at the first three
                                               edges after the pin falls is
                                               lost with the reset. None
                                               takes place after them while
                                               the reset lasts.
=============================================  ==============================

Resets
------

Both resets are active low and asynchronous at the pin. Each passes a
two-stage synchronizer in its own domain. Hold a reset low for at least its
minimum length, with its clock running.

==================  =====================  =================================
Reset               Minimum length         Effect
==================  =====================  =================================
``core_rst_n``      16 ``core_clk``        Clears the FIFO, expansion,
alone               cycles                 staging, credits (to 16),
                                           sequence numbers, reference
                                           counts, release buffer and
                                           counters. Keeps the directory
                                           and list rows.
``axi_rst_n``       8 ``axi_clk`` cycles   Idles the AXI channels. A
alone                                      transaction in flight is dropped
                                           without a response, and whether
                                           a write in it takes effect is
                                           not defined. The next access is
                                           answered for its own address.
                                           The core runs on.
Both together       both low together for  As both alone, and the sweep also
                    at least 8 ``axi_clk`` writes every directory entry
                    cycles                 to zero, so every group is
                                           invalid. A shorter overlap
                                           clears either the whole
                                           directory or none of it.
==================  =====================  =================================

When the core leaves reset it runs a sweep. The sweep lasts 128 cycles, or
256 cycles when it also clears the directory. During the core reset and the
sweep ``ev_ready`` and ``rel_ready`` are low, no lane or free output is
valid, credit pulses and releases are ignored, and every AXI access other
than to ``STATUS`` gets SLVERR. ``STATUS.CORE_READY`` rises when the sweep
ends, and ``ev_ready`` and ``rel_ready`` rise within 4 cycles of that.

A directory clear that has been started is never lost. Once both resets have
been low together, every later sweep clears the directory until one such
sweep has run to its end, so a core reset alone during the clear does not
leave entries uncleared.

A port whose logic is in reset takes no transfer. Every ready and valid
output falls at the third edge of its domain's clock after its pin falls:
two edges pass through the synchronizer, and the handshake flop takes the
third. The rest of the domain enters reset one edge later, and all of it
leaves reset together. A neighbour can therefore still sample a ready or
valid high at the first three edges, and a transfer at those edges is lost
with the reset. An AXI access that is in flight to the core when the core
enters reset gets SLVERR, and whether a write in it took effect is not
defined.

A core reset alone also restarts the lanes and the reference counts, so the
queue manager and the scheduler must be reset with it; see the integration
notes. An AXI reset alone does not reach the core.

After power-on, hold both resets low together for their joint minimum.
