# Corfu-EFU

Corfu-EFU is the event-vector expansion and fan-out unit of the hardware
event scheduler of an 800 Gb/s DPU. It takes one 256-bit enqueue per core
cycle (a unicast, a vector of up to four events, or a multicast to one of 512
groups), expands it into destination events, and sends them with gapless
per-queue sequence numbers on four credit-based 128-bit lanes. It keeps a
reference count for each of 2,048 shared payloads and frees a payload when
its last destination releases it. Software reaches the tables and counters
over AXI4-Lite. The block is one flat level, `efu`, on ASAP7 at 0.85 GHz,
built from the yield-approved cell list. The block of run m14, the head,
has 54,905 placed cells and 16 SRAM macros after routing and repair.

![Routed layout of the final block of run m14: SRAM macros with their names, pin bands, logic and routing on M2 to M7](runs/efu_routed.png)

The picture is drawn by `make image-routed` (`flow/scripts/route_image.py`)
from the final database and GDS of run m14.

**Status: signed off, release 1.2 (run m14).** `make signoff` from a
clean checkout at `5eeebd5` built the block in one make, from synthesis to
GDS, and gave `SIGNOFF PASS efu: 29 passed` and `OWN CHECKS PASS` (see
`runs/m14-make-signoff-clean.rst`); it wrote `runs/signoff.csv`.
In the same build the sign-off command with the release bars (`--release`)
gave `SIGNOFF PASS efu: 30 passed`, with the lock and the record compared.
Release 1.2 is that block, built from the sources of `5eeebd5`. One flow target is missed with every limit met
(clock-pin slew, below), and stands in `signoff/pending`.

Release 1.0 (tag `v1.0`, commit
`5c4c113`) is the block of run m4, `make signoff` from a clean checkout at `36bf0ce`, which gave
`SIGNOFF PASS efu: 28 passed` and `OWN CHECKS PASS` (see
`runs/m4-make-signoff-clean.rst`). Run m5 judged it with the release bars
(`SIGNOFF PASS efu: 30 passed`, lock and record compared) and `make
handoff` passed its checks on it (see `runs/m5-release-1.0.rst`).

Release 1.1 (tag `v1.1`, commit `b881e21`) adds the hold stage, which took hold at FF from
+4.18 to +5.76 ps, over the flow target of 5 ps, by swapping two launching
flops to RVT with no new wire. Run m6, `make signoff` at `4b55bbe` in the
build of run m4, ran the stages from the second repair pass's extraction
on and gave `SIGNOFF PASS efu: 29 passed` and `OWN CHECKS PASS` (see
`runs/m6-hold-stage.rst`). Run m7 judged it with the release bars
(`SIGNOFF PASS efu: 30 passed`) and `make handoff` passed its checks (see
`runs/m7-release-1.1.rst`). Release 1.1 has not been built by `make
signoff` from a clean checkout; the stages before the hold stage are those
of run m4, whose inputs are unchanged. Check out the tag to build release
1.1.

The head mends three defects of the RTL of releases 1.0 and 1.1, each with
a bench case that fails without its mend:

- Multicasts were taken at one per four cycles, and those of fan-out 0 at
  one per two, and a unicast or vector behind a multicast waited for its
  walk. Expansion now queues the taken words in order, and takes
  multicasts to groups of up to two queues, multicasts of fan-out 0 and
  mixes of them with unicasts one per cycle (run `multicast_rate`).
- An AXI reset alone during a `COUNT` read that waited for its bank made
  the next access take the dropped read's answer: a read returned the
  wrong register, and a write was answered OKAY without taking effect
  (run `reset_axi`).
- An AXI reset alone between the edge that raised the write readies and
  the handshake edge wrote what a reset master showed after its valids
  fell (run `reset_axi`).

The head also carries the clock-leaf change of runs x1 to x6 and m8 to m10.
Run m12, `make signoff` from a clean checkout at `c4144a6`, laid out the
mended block to the end (see `runs/m12-rtl-mends.rst`), but its die came
out at 258.71 x 113.40 um (29,338 um2), over the outline of 28,500 um2,
and the sign-off command failed `goals`. The flow now holds the die to the
outline (`PNR_DIE_AREA_MAX`), which gives 251.32 x 113.40 um at 53.5%
starting utilization for the head's netlist.

Run m13 built the block in that outline in several makes of one clone
(see `runs/m13-held-outline.rst`). Its first repair pass buffered the
three routed nets that the extraction put over the slew limit, and the
second read no miss. Its sign-off passed every check but `goals`, which
failed only because the pending row of the die area no longer covered a
miss, and the row was removed. Its build was lost with the machine, and
run m14 built the head again from a clean checkout in one make: every
figure that run m13's record quotes, from the tree stage to sign-off,
equals run m14's. The block is built by
the flow's stages alone: no ECO script or metal patch lies outside them.

## Targets

Each figure names its run. The layout figures are those of run m14, the
head's block, with release 1.1's (run m6) where they differ in kind.
Sign-off's figures come from `signoff run signoff/efu.toml --record` in
run m14's `make signoff` (`build/signoff/efu/report.json`). The bench
figures are the head's, which sign-off's bench runs of m14 read equal. Timing and power
near the SRAMs are estimates, because their Liberty is typical only.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock, setup at SS with OCV | 1.176 ns, slack >= 0 | +15.0 ps (release 1.1: +14.0) | sign-off, run m14 |
| hold at SS, TT and FF | slack >= 0 | +23.5, +14.3, +6.0 ps | sign-off, run m14 |
| flow targets: setup >= +10 ps, hold >= +5 ps | specification, Margins | both met | run m14 |
| port registers within 5% of the mean clock arrival | 58.8 ps | 38.0 ps at SS (38.6 at TT, 39.5 at FF) | sign-off, run m14 |
| clock-pin slew | <= 60 ps at TT (flow target 54 ps) | 51.1 ps at TT; 4 pins over 54 ps at SS, on one leaf net (release 1.1: 57.6 ps at TT) | sign-off and `make probe-targets`, run m14 |
| clock insertion delay, `core_clk` at SS | reported | 266.6 to 376.6 ps, mean 301.7, routed | run m14 (own extraction) |
| slew at every pin | <= 320 ps | 0 pins over, worst 317.1 ps at SS | sign-off, run m14 |
| router markers | none | 0 after the first repair pass, sign-off's routing and drc passed | run m14 |
| die area | <= 28,500 um2 | 251.316 x 113.400 um, 28,499.2 um2 (release 1.1: 28,413.5 um2) | sign-off, run m14 |
| unicast latency, pin to pin | <= 11 cycles | 8 | bench `workload`, head |
| sustained enqueue rate | >= 1.0 per cycle | 1.000 | bench `workload`, head |
| one-queue multicasts mixed with unicasts | >= 1.0 per cycle | 1.000 (release 1.1: 0.337) | bench `multicast_rate`, head |
| 32-destination multicast | <= 8 cycles | 8.00 | bench `workload`, head |
| rate under credit stalls | reported | 0.755 at seed 1, `STAGE_DEPTH` 12 (seeds 1 to 8: 0.726 to 0.793, mean 0.763) | bench `credit_stall`, head |
| coverage and mutants | lines and branches >= 90% | 100%, 100%, mutants 100% (default draw) | sign-off, run m14 |
| static IR drop | <= 3% per rail | 2.43% VDD, 2.67% VSS | sign-off, run m14 |
| power at SS | reported | 108.7 mW on the `workload` run, of which macros 98.6 (estimate) | sign-off, run m14 |
| SLVT share | <= 28% of instances | 7.32% of 54,905 cells | own report `8_final.txt`, run m14 |
| approved cell list | no cell off the list | none off the list in the final netlist | own check, run m14 |
| south pin order | the queue manager's order | as planned, placed and in the abstract | own checks, run m14 |

The project's own checks (cell list and SLVT share, floorplan at placement
and after routing, scan flush through all eight chains, four-state reset,
the abstract and the timing models at SS, TT and FF) passed on the final
netlist and database of run m14.

## Layout of the repository

| Path | Content |
|---|---|
| `doc/` | specification, interface, design review, integration notes, protocol models |
| `rtl/` | the RTL, one module per file |
| `sim/` | simulation models of the three SRAM macros and the clock-gate cell |
| `tb/` | reference model and self-checking testbench |
| `model/` | Murphi models of the messages and pipelines |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | cell list set-up, synthesis settings, OpenROAD stages |
| `scripts/` | the project's own checks of netlists and of the placed design |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | the run table, run records, the sign-off figures and the layout pictures |
| `tests/cases/` | inputs of the project's own checks |

## Building

You need the tools installed on the build machine: OpenROAD-flow-scripts
(`$FLOW_HOME`) with its asap7 platform, OpenROAD, Yosys, Verilator, KLayout,
Python 3, and the sign-off command `signoff`, which is the project's
sign-off. `make model` also needs rumur (Debian package `rumur`).

| Command | Result |
|---|---|
| `make lib` | the approved cell list and dont-use list under `build/lib` |
| `make synth` | the synthesized netlist `build/synth/efu.v` |
| `make dplace` | floorplan, power grid, global placement, scan stitching and detailed placement under `build/pnr` |
| `make bench` | every testbench run |
| `make model` | both Murphi models (outside CI) |
| `make check-floorplan` | the placed design against the floorplan and scan plan |
| `make cts`, `make route` | the clock tree and routing stages; the detailed router stops at its 20th iteration (`PNR_ROUTE_END_ITER`) |
| `make eco` | repair on the routed database in two passes, each on the extraction of the route before it: port buffers, the end of each scan chain, slew (with a buffer on each net that the extraction still puts over the limit), setup and hold, with only the changed nets routed again |
| `make hold` | the hold stage: register paths under the hold target at FF slowed by swapping a cell to a slower flavour of the same drawing, with no route |
| `make probe-targets` | the register paths under the hold target at FF, and the clock pins over the slew target at SS with their nets' wire by layer, on the final block |
| `make clock-cost` | clock latency at SS by unit class on the tree stage and the routed block, the clock cells and hold buffers with their area, clock wire by layer, and power by group from the last sign-off's tables (see `runs/m6-clock-cost.rst`) |
| `make slew-report` | the pins near the slew limit of a routed and extracted stage (`PNR_REPORT_STAGE`) by driver, fanout, route and macros |
| `make final`, `make gds` | fill, the final views and the GDS |
| `make handoff` | the abstract LEF, Liberty models at SS, TT and FF, netlist, a SPEF for each corner, stand-alone SDC of both modes at each corner and the cell list under `build/handoff` |
| `make handoff-sdc` | the stand-alone SDC of each mode and corner, each read back and compared with the committed SDC, setup and hold apart, with a `-selftest` target |
| `make check-abstract` | the abstract LEF against the final database and the GDS's pin labels (run by `make handoff`), with a `-selftest` target |
| `make check-models` | each Liberty model against the block's own timing at its corner, under the SDC of that corner, with a `-selftest` target |
| `make signoff` | everything to GDS, then `signoff run signoff/efu.toml --record` and the project's own checks (`signoff-own`) |
| `make signoff SIGNOFF_ARGS=--release` | the same with the release bars: any open item fails, and the figures are compared with `runs/signoff.csv` instead of written |
| `make scan-sim`, `make four-state` | the scan flush and four-state simulations of the final netlist, each with a `-selftest` target |
| `make ci` | the test command of CI |

The test command is `make ci`, which `.ci/run` calls after installing its
packages. It runs the self-tests of the project's own checks, `signoff run
signoff/efu.toml --only lock,design,bench,coverage,mutants`, the flow through
detailed placement, the cell-list and SLVT checks on the synthesized
netlist, the floorplan check, and `signoff run --early` on the stitched
database. It took 11 minutes on this machine, at `ea8c4e3`.

`build/` may be a link to a folder outside the checkout. Every result is
rebuilt from the committed files.

`make signoff` runs outside CI and took 5 h 36 min from a clean
checkout in run m14 on this machine: 190 minutes in the route stage, 92 in
the first repair pass, 11 in the tree stage, and the rest in synthesis,
placement, the later stages, the hand-off views, the sign-off command (11
minutes) and the own checks. In run m4 it took 5 h 52 min: 156 minutes in the route stage (105 of them in the detailed route
at 12 threads, up to 27 GB), 93 in the first repair pass (81 in its
detailed route), 11 for the hand-off views, 27 for the sign-off command and
14 for the own checks. A stage that routes in detail takes the lock
`/tmp/efu-router.lock` and refuses to start while another route holds it.
The target exits with the sign-off command's failure while any item is
open, and fails if any own check fails. In run m6, on the build of run m4,
the extraction of the second repair pass, the hold stage and everything
after it took 43 minutes.

Skew and insertion delay at the port registers are judged by the command's
clock check, so the project has no script of its own for them.

## Hand-off views

`make handoff` writes the views of the final database under
`build/handoff` and then runs `make check-abstract` and `make
check-models`. `make signoff` builds them ahead of the sign-off command.
The views of release 1.2 were built and checked in run m14, whose record
lists each file's checksum; those of release 1.1 are listed in the record
of run m7, and those of release 1.0 in the record of run m5. `doc/integration.rst` tells the integrator how to place, clock,
reset, power and test the block and how to use these views.

| File | Content |
|---|---|
| `efu.gds`, `efu.lef` | layout and abstract |
| `efu.v` | final netlist |
| `efu_ss.lib`, `efu_tt.lib`, `efu_ff.lib` | timing model of each corner, each written in a session of its own |
| `efu_ss.spef`, `efu_tt.spef`, `efu_ff.spef` | parasitics for each corner (one set of extraction rules) |
| `efu_func_ss.sdc`, `efu_func_tt.sdc`, `efu_func_ff.sdc` | functional constraints of each corner, port delays as numbers from the corner's late (setup) and early (hold) mean register arrival |
| `efu_shift_ss.sdc`, `efu_shift_tt.sdc`, `efu_shift_ff.sdc` | scan shift constraints of each corner, in the same form |
| `approved.txt` | the approved cell list with its derivation rules |
| `dont_use.txt` | the dont-use list with the reason of each entry |

## Known weaknesses

- Hold at FF is +6.0 ps in sign-off (run m14; release 1.1: +5.8), 1.0 ps
  over the flow target. Sign-off's worst path at FF starts at the input
  `scan_in[5]`; the flow's own extraction read +6.9 ps on the same block,
  and the cause of the 0.9 ps difference was not read. The hold
  stage slows a path only through a slower flavour of a cell on it, so a
  path whose launching flop and cells are all RVT would stay under the
  target. It reports such paths, and none was left in run m14.
- Release 1.1 was signed off on the build of run m4 from the second repair
  pass's extraction on. No `make signoff` from a clean checkout at its
  commit is recorded here.
- Releases 1.0 and 1.1 carry the three RTL defects that the head mends
  (see Status).
- Runs m13 and m14 placed the head in the flow's outline of 251.32 x
  113.40 um at 53.93% utilization at detailed placement against the
  floorplan check's 52% +- 2, so the core has 0.07 points to spare for a
  larger netlist.
- The repair passes mend slew with `repair_design`, which on the routed
  database warns that it has no estimated wires (`EST-0027`) and, by its
  result, judges each wire by its own estimate, not by the extraction. Run
  m13's first pass without the mend left 23 pins over 320 ps at SS on
  three nets whose routed wire is longer than the estimate (worst 391.9
  ps). The repair passes therefore put one buffer halfway between the
  driver and such loads (`flow/scripts/slew_mend.tcl`); in run m13 it
  buffered the three nets, and the second pass read no slew miss on the
  extraction; run m14 did the same from a clean checkout. The worst pin
  is 317.1 ps at SS in sign-off, 2.9 ps under the limit. The mend places
  one buffer a net, so a net that would need two would stay over the
  limit. The hold stage stops on any slew miss.
- Run m12's detailed route and first repair pass kept one marker between a
  gated clock's root net, which carries the tree's double-spacing rule, and
  a VDD via stack on M3, 33 nm apart. The second repair pass took the rule
  off that net and routed it clean. Run m13's route stage kept one marker
  of the same kind (`clknet_0_u_lane0.g_stage[6].entry_clk`, M4), and its
  first pass took the rule off and routed clean. The route stage takes 2 h
  39 min to 3 h 3 min and each repair pass that routes 48 to 85 min.
- Run m12's route-stage global route read a `core_clk` spread of 141.0 ps
  at SS, and its final block 124.0 ps (288.1 to 412.1 ps), with 5,549 hold
  buffers; run m13's final block read 110.0 ps (266.6 to 376.6 ps) with
  4,741. The latest pins on run m12's global route are the walk registers,
  behind three balance pads and a three-level tree under their clock gate,
  and read 60 ps later there than on the tree stage's global route, for a
  reason not read.
- Clock-pin slew after routing was 57.6 ps at TT in release 1.1 (run m6),
  within the 60 ps limit but over the 54 ps that the tree stage holds on
  its estimate. Run m12 read 50.0 ps at TT, and one pin over 54 ps at SS,
  on a 91.2 um net with 53% of its wire on M2 and M3. Run m13 read 51.1 ps
  at TT, and 4 of 12,634 clock pins over 54 ps at SS, all on one 61.0 um
  leaf net with 71% of its wire on M2 and M3; run m14 read the same. In run m6 the
  50 pins over the target lay on eight leaf nets, and seven of them were 56
  to 90 um long with most of their wire on M2 and M3, while the tree
  estimates clock wire with M5's resistance (`make probe-targets`, run m6).
  The global router holds only the clock nets that drive no register to
  M4 to M7, so leaf nets take the signal layers. The head's flow clones the
  drivers of slow leaves on the global route, which took the worst
  clock-pin slew on run m8's global route to 49.7 ps at SS and on run
  m10's routed and extracted block, before its repair passes, to 49.4 ps. The clones load
  the parent net, whose slew no stage reads, and a gate lifted by the
  balance puts its clock pin on an upper net, which the router then treats
  as a leaf and routes on M2 and M3.
- Clock insertion delay of `core_clk` spread over 148.6 ps at SS after
  routing in release 1.1 (run m6, 290.1 to 438.6 ps), mainly from long
  nets below a few gates and from the branch shifts of the upper tree,
  which the balance of unit means does not see
  (`runs/m6-clock-cost.rst`).
- The first repair pass lost 25.7 ps of setup between its estimate and its
  route (run m3), and the second pass recovered it by swapping 15 cells to
  SLVT. A larger loss would need a second repair route of about 90 minutes.
- The repair route's first iterations sweep the whole block, so a repair of
  a few hundred cells still costs 80 minutes (run m12's first pass), and
  one net with its neighbours 48.
- Releases 1.0 and 1.1 hold one SDC for each mode (`efu_func.sdc`,
  `efu_shift.sdc`), whose port delays count from the mean register arrival
  at SS, so hold at the ports read from them at FF is optimistic on inputs
  and pessimistic on outputs. Release 1.2 holds an SDC of each mode for
  each corner, written by `make handoff`.
- The macros' Liberty is typical only and carries no OCV, and only a late
  clock-to-output: timing and power near the SRAMs are estimates.
- One `TIEHIx1_ASAP7_75t_L` ties the write masks (`wmask_in`) of the four
  ingress FIFO macros high: 256 pins, 1,280 fF of pin load and 11.3 fF of
  wire on one net (`_44083_` in run m13, whose netlist run m14 repeats). It carries a constant and is not
  timed; a tie cell for each macro would be the cleaner form.
- Sign-off's DRC runs the deck on a sample of the die's windows. ASAP7 has
  no LVS deck, and sign-off's LVS traces the metal to the cells' pins
  without extracting devices.
