Design review
=============

The plan was reviewed against the requirements before design work began,
and again later. Each row below gives a failing case that the review showed,
its severity, the fix taken into the plan, and the test or run that covers
it. Test names are runs of the top-level testbench (``+test=NAME``) or
targets of the Makefile.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Back-to-back unicasts need one count set and one release per cycle.
       With two bank operations per cycle and a release blocked whenever it
       shares the set's bank, the block sustains about 0.875 enqueues per
       cycle, and a waiting set can be overtaken by its own release.
     - high
     - Release buffer of eight entries, issued out of order to free banks.
       One set per cycle with priority in its bank and up to two freeing
       operations in other banks. Two releases of one payload in a pair
       merge.
     - ``workload`` (``enqueue_rate`` with payloads reused over more than
       2,048 enqueues), ``releases`` (a release stream aimed at one bank
       while unicasts enter)
   * - R2
     - ``rel_ready`` comes from a flop, so after a same-bank pair the next
       pair is still taken, and a two-entry input register loses a release.
     - high
     - The buffer keeps room for the pair in flight, and ``rel_ready`` falls
       while fewer than two pairs of room remain.
     - ``releases`` (back-to-back same-bank pairs at full rate, every payload
       freed exactly once)
   * - R3
     - Per-row dispatch with one destination per lane per cycle makes a
       32-destination group take 32 cycles in sorted row order and about 13
       in random order.
     - high
     - Window of at least eight walked rows; every lane takes its oldest
       entry each cycle.
     - ``workload`` (``multicast32_cycles``, sorted and random row orders)
   * - R4
     - The count is set from the directory but events come from the walk. A
       group shrunk during a walk, a row marked last too early, or a dropped
       enqueue of reserved kind leaves a count that never reaches zero.
     - high
     - Walk bounded by the count and the last mark, shortfall corrected at
       walk end, reserved kinds and invalid groups freed as empty groups,
       a software rule and an idle status for rewriting groups.
     - ``errors`` (shrunk group, early last row, reserved kind); every run
       checks that every payload it used was freed
   * - R5
     - With a synchronous reset behind the synchronizer, a ready loaded
       before the reset edge stays high at that edge, so a transfer completes
       as the logic resets and is lost.
     - high
     - Handshake flops enter reset one cycle before the rest of their domain
       and leave it with the rest.
     - ``reset_core``, ``reset_axi``, ``reset_joint`` (reset asserted in
       every cycle of a transfer, port checks that no transfer completes in
       reset, an access in the first cycle after each reset)
   * - R6
     - Directory and list rows keep what power-on or scan shift left in
       them, so a multicast to an unwritten group sends events to arbitrary
       queues and can follow a looping list.
     - medium
     - Directory valid bit cleared by the sweep after a joint reset, invalid
       group treated as empty, directory count above 4,096 refused with
       SLVERR, walk bounded by the count.
     - ``reset_joint`` (multicast to an unwritten group), ``errors`` (looping
       list); gate simulation from random starts
   * - R7
     - The lane is qid[1:0], so two bits of each lane word were constant.
     - medium
     - The lane word carries qid[10:2] and the whole header.
     - sign-off structure check (no constant output); lane words compared
       to the bit in every run
   * - R8
     - A 220 x 110 um die leaves too little room under the list macros, the
       drawn sequence macros overlapped the list macros, and scan flops add
       about two points of utilization.
     - medium
     - Die height from the list macro (about 113 um), width from 52% with
       scan flops counted, list macros as full-height columns, sequence
       macros east of them.
     - ``make check-floorplan`` in CI, and sign-off's early run on the
       placed database
   * - R9
     - Resetting every flop puts about 5,500 gates on data bits, and a depth
       chosen for cell count alone could move the stall rate unnoticed.
     - medium
     - Only control flops are reset. The depth is set from 4 to 12 nearest
       the planned size, and the rate under credit stalls is reported at
       that depth.
     - first-synthesis cell count in runs/, ``credit_stall``
       (``stall_enqueue_rate``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A sweep of 128 cycles can clear only 256 of the 512 directory
       entries, since each single-port directory macro writes one entry a
       cycle. Groups 128 to 255 and 384 to 511 keep random contents, so a
       multicast to an unconfigured group 200 sends events to random queues.
     - high
     - A sweep that clears the directory runs for 256 cycles and writes one
       row of each directory macro per cycle. Ports and table accesses stay
       closed until it ends.
     - ``reset_joint`` (all 512 entries written valid before the reset and
       read invalid after it; multicast to group 200 frees its payload and
       sends nothing)
   * - S2
     - A core reset alone restores full credit and zero counts while the
       queue manager still holds old events and the scheduler still has a
       release outstanding, so events are lost and a payload is freed while
       in use.
     - high
     - The core reset also resets the scheduler's and queue manager's
       EFU-facing state; both discard earlier events, credits, releases and
       payload allocations. This is an integration rule.
     - ``reset_core`` (the port models restart with the core reset; credit
       back at 16 and every count 0 afterwards); the integration notes
   * - S3
     - A core reset alone during the sweep that follows a joint reset turns
       the new sweep into a core-only sweep, which leaves the uncleared
       directory rows as they were.
     - high
     - A clear-pending flag without reset is set while both resets are
       active, survives a core reset alone, and is cleared only when a
       directory sweep ends. Every sweep clears the directory while it is
       set.
     - ``reset_joint`` (core reset alone at sweep cycle 50, then every entry
       read invalid)

Review of the one-entry count-set queue
---------------------------------------

The change of the expansion unit's count-set queue from two entries to one,
made after the RTL freeze because the mutation report showed the second
entry unreachable, was reviewed against the requirements and the change
alone. The old and the new unit were simulated side by side from the same
inputs, with ``set_ready`` driven as the reference-count unit drives it, over
four random seeds of 12,000 cycles, one of 5,000 and a directed trace. Every
output matched in every cycle, ``walk_start`` never moved, and the assertion
never fired. With ``set_ready`` dropped at random, which no legal input can
do, the two units differed and the assertion fired, so the harness can see a
difference. The cases worked through were a push in the cycle of the held
set's pop, a multicast push followed by its walk, back-to-back pushes, a core
reset while a set is held, and the release of a held row when a set pops.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The check that a push never meets a held set is an immediate
       assertion, which a Verilog-2005 reader rejects.
     - low
     - Kept as an assertion. Synthesis reads the RTL through slang with
       assertions ignored, and the sign-off's design rules allow assertions
       in RTL but no other system task or tool ``ifdef``.
     - every bench run of ``make bench`` and of the sign-off command's bench
   * - Q2
     - If ``set_ready`` ever fell outside the sweep, the one-entry queue
       would overwrite a held set where the two-entry queue stalled.
     - medium
     - ``set_ready`` stays low only during the sweep, when the ingress takes
       no enqueue. The Expansion section of the specification states this as
       the condition of the one-entry queue.
     - the assertion in every bench run
   * - Q3
     - A held row's tag and ``row_head`` became redundant with one entry.
     - low
     - Removed with the second entry. Rows drop their hold on any pop.
     - ``workload``, ``multicast``, the mutants draw (30 of 30, 20 of 20)

Review of the clock tree change
-------------------------------

The change of the tree stage to SLVT clock buffers, to the latest free leaf as
the pad target with late clock gates lifted up the tree, and to a split
threshold of 54 ps was reviewed against the requirements and the change
alone, by working cases through the script.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - A clock whose registers all sit under gates would get a target of
       0 ps, and every gate would be lifted towards the root.
     - medium
     - No clock of the block is gated whole (``core_clk`` has 129 free
       leaves and ``axi_clk`` 8), so the case cannot arise here. The stage
       does not yet stop on it.
     - tree stage log of runs c5 and m2 (targets of both clocks)
   * - K2
     - A gate up to half a pad later than the target is neither lifted nor
       padded, so it can stand up to 15 ps above the target.
     - low
     - Accepted, because the port window is 58.8 ps and the tree holds the
       port registers within 30 ps.
     - ``6_cts_tree.txt`` (port register offsets) of runs c5 and m2
   * - K3
     - The tree stage checks clock-pin slew before the gates are lifted, so a
       lifted gate's clock pin is not checked again there.
     - low
     - The repair stages and sign-off read the slew at every clock pin on
       the routed wires.
     - sign-off's clocks check of runs m3s and m4, on the routed block of this
       tree (57.6 ps at TT, limit 60, at every one of 11,772 clock pins)
   * - K4
     - Lifting and padding share ten passes, and a late unit that cannot be
       lifted stays late without a message.
     - low
     - Open. The tree report gives the lifted and padded units of each run.
     - ``6_cts_tree.txt`` of runs c5 and m2

Review of the leaf-clone change
-------------------------------

The change that drops the tree builder's dummy loads, clones the drivers of
slow leaf nets on the global route's parasitics in the tree and route
stages, and reports clock-pin slew and clock wire by layer on the global
route was reviewed against the requirements and the change alone, by
working cases through the scripts. The cases were a gated group that spans
a macro, a leaf net beside the south port band, a lifted gate, the
``axi_clk`` tree padded to ``core_clk``, and the cases below. The rows give
the fix taken before run m8.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A leaf that runs round a macro, with one row of registers on each
       side, is cut across its longer side, so both halves keep a row on
       each side and the clone's wire still runs round the macro.
     - high
     - Both cuts are tried and the one whose halves span least is taken,
       which parts the two rows. Sinks are placed by their pins, not by
       the cell origin. A clone that lands on a macro is moved out by the
       legalizer. A clone that does not help is not undone.
     - tree and route stage logs of run m8 (each clone with its net and
       sinks), ``make probe-targets`` on its final block
   * - L2
     - A slow leaf driven by a clock gate, a leaf with one sink, or a leaf
       still slow after three rounds is only written to the log, and the
       stage passes.
     - high
     - The stages report the nets left and the register clock pins still
       over 50 ps (``leaf_nets_left``, ``leaf_pins_over_50`` in
       ``6_cts_global_route.txt`` and ``7_route.txt``). Clock gates are not
       cloned. The stages do not stop, because the target is judged on
       the routed block, and a miss there stands in ``signoff/pending``.
     - stage reports and ``make probe-targets`` of run m8
   * - L3
     - An incremental global route without ``-allow_congestion`` stops on
       any overflow that the first route left in the tree stage, and the
       route stage never reads the overflow after its clones.
     - medium
     - The clone rounds route with ``-allow_congestion``. The route stage
       stops on overflow at its next incremental route, which does not
       allow congestion.
     - route stage log of run m8
   * - L4
     - Clones made at the end of the tree stage come after the balance,
       the root pads, the scan order and the repairs, so none of them sees
       the final leaves, and the port budgets of the route stage were read
       before its own clones.
     - medium
     - The tree stage clones ahead of the balance and judges the tree on a
       second global route at its end. The route stage reads the
       constraints again after its clones and reports the port windows.
     - ``6_cts_global_route.txt`` and ``7_route.txt`` of run m8, sign-off's
       clock check
   * - L5
     - A lifted gate puts a clock-gate pin on an upper clock net, which the
       global router then treats as a leaf and routes on M2 and M3, while
       the balance assumed M5.
     - medium
     - Open. The clones do not touch such a net, because clock-gate pins
       are not register clock pins. The gate pins' arrival is reported by
       ``make clock-cost``.
     - ``make clock-cost`` of run m8 (clock pins of the gates)
   * - L6
     - Each clone loads the parent net, and the slew at clock buffer and
       gate inputs is never read.
     - medium
     - Open. At most three rounds are made, and sign-off reads the slew at
       every pin.
     - sign-off's slew and clock checks of run m8
   * - L7
     - The report might key the router's layer lengths by routing level
       while it names them by layer number, which counts cut layers.
     - medium
     - No change. The router returns the lengths by layer number, with via
       counts on the cut layers, and run x1's shares by layer (80% of leaf
       wire on M2 and M3) agree with the final DEF of run m6 (77%).
     - run x1, ``make clock-cost`` of runs m6 and m8
   * - L8
     - A macro clock net's sinks were placed at the macro's origin.
     - low
     - Sinks are placed by their pins.
     - tree stage log of run m8
   * - L9
     - Clones made in the route stage split a leaf after the scan chains
       were ordered by leaf.
     - low
     - Accepted. The hold repair of the route stage mends the hops.
     - hold figures of run m8
   * - L10
     - The report counts leaf nets by cell name (SDF, DFF, ICG), so a latch
       would count as an upper net.
     - low
     - Open. The block clocks no latch.
     - ``make clock-cost`` of run m8
   * - L11
     - A clone's net name is not checked before it is made, and the stage
       report counts only the tree builder's buffers as clock buffers.
     - low
     - Both names are checked, and clone, split, pad and macro buffers
       count as clock buffers.
     - ``6_cts.txt`` of run m8
   * - L12
     - A clone made in odb has no supply connection.
     - low
     - The finish stage runs ``global_connect`` on every cell.
     - sign-off's LVS and power checks of run m8

Review of the expansion queue and the AXI reset changes
-------------------------------------------------------

The queue of taken words in expansion, the ``dropped`` flag of the register
access and the AXI slave's handshake condition were reviewed against the
requirements and the changes alone. Cases were worked through the RTL, and
each was backed by bench runs: every run at seeds 1 to 40 with random initial
state, and a harness, not kept in the repository, that checked the
expansion unit's port and ordering invariants in every cycle and counted the
cases it reached. It found no defect. The cases found safe were a row write
without a free row, a decoded and a walked row in one cycle, a bypass beside
a leaving word, a set pushed over a held one (2,810 pushes onto a full
register, each popped in the same cycle), back-to-back walks ending by their
count, stalled and resumed walks, short walks, an AXI table access in each
cycle around a multicast's take, capture and start, fan-out 0 and reserved
words at every queue depth, a core reset with the queue at every depth, a
window full of walked rows with every lane held, and an AXI reset in every
cycle of each unit's access.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - No bench run ended a walk short on its head row, where the count set
       and the correction leave together, or held a multicast at the head
       for a pending correction. Without the correction term in the head's
       leave condition every run passed while payloads leaked.
     - medium
     - The ``errors`` run sends back-to-back multicasts to a group of count
       20 whose head row is marked last, with other words behind them.
     - ``errors`` (fails with the term removed: "block did not drain (12
       payloads out ...)")
   * - E2
     - The bench's AXI master is reset with ``axi_rst_n``, so only COUNT
       reads were ever cut in the core, and the ``dropped`` flag's table and
       sequence cases and the term that stops a start during the reset were
       not reached.
     - low
     - The ``reset_axi`` run also pulses the slave's reset with a master that
       stays out of it, around each kind of access. At seed 3 it reaches 6
       cut table requests, 4 cut sequence requests and 16 cycles of held
       starts. It catches no fault of the flag that the COUNT case does not:
       a cut table or sequence request ends inside the reset, and a start
       during the reset can only make a cut write take effect, which the
       interface leaves undefined.
     - ``reset_axi``
   * - E3
     - The comment above the lane pick said that held rows are always the
       youngest. A walk's later rows now follow its held first row. Holds
       matter only while ``set_ready`` is low, during the sweep, when the
       window is empty.
     - low
     - Comment corrected.
     - reading
   * - E4
     - ``EXPAND_IDLE`` leaves out a held count set and a pending correction,
       and no run checks the status with a word waiting in the queue.
     - low
     - The interface says that the status can rise while the last set or
       correction is on its way. No run is added, because the queue holds a
       word alone, with the window empty and no walk, for two cycles at most,
       well under the status's lag.
     - none
   * - E5
     - Synthesis grows from 45,657 to 48,452 cells (11,772 to 12,528 flops),
       above the plan's 50,000 placed cells once the tree and repair are
       added.
     - low
     - Accepted. The block placed 52,302 instances at 52.4% utilization
       and routed globally with no overflow.
     - run m12 (detailed placement and global route)
   * - E6
     - The interface said that a walk uses the directory entry as read at
       its start. It is read when the multicast is taken, which can be long
       before its walk starts.
     - low
     - Wording corrected.
     - reading
   * - E7
     - A master that lowers only one of ``awvalid`` and ``wvalid`` after the
       readies rose gets no response and hangs.
     - none
     - Only a master outside AXI can do this. The slave takes nothing and
       answers the next write correctly.
     - the review harness
