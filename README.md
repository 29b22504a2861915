# Corfu-EFU

Corfu-EFU is the event-vector expansion and fan-out unit of the hardware
event scheduler of an 800 Gb/s DPU. It takes one 256-bit enqueue per core
cycle (a unicast, a vector of up to four events, or a multicast to one of 512
groups), expands it into destination events, and sends them with gapless
per-queue sequence numbers on four credit-based 128-bit lanes. It keeps a
reference count for each of 2,048 shared payloads and frees a payload when
its last destination releases it. Software reaches the tables and counters
over AXI4-Lite. The block is one flat level, `efu`, on ASAP7 at 0.85 GHz,
with 55,749 placed cells and 16 SRAM macros after routing, built from the
yield-approved cell list.

![Routed layout, run e4: M2 to M7](runs/efu_routed.png)

**Status: routed, not signed off.** The flow runs from RTL to GDS, with a
repair stage after routing (`make eco`) that routes the whole block again.
Its sign-off run s2 (flow at `09a2056`) met setup (+19.2 ps at SS), hold
(+10.0 ps at FF) and the port window in both modes at SS, TT and FF. Two
items stay open: one router marker at a directory macro pin, and 43 pins
over the slew limit at SS. The marker comes from the floorplan, where the
two directory macros abutted; the floorplan now leaves a 48 nm gap in each
macro stack (`2208177`), checked at placement and through the clock tree
(run f1) but not yet routed. The repair stage now repairs slew with a 20%
margin (`9aa6f9f`). The RTL is frozen at `dadd2bc`. Every open item stands
in `signoff/pending`.

## Targets

Figures come from the runs in `runs/`: sign-off run s2 on the database of
run e4 (flow at `09a2056`, RTL at `dadd2bc`), the testbench at the same
commit, and placement run f1 for the floorplan at `2208177`. Timing and
power near the SRAMs are estimates, because their Liberty is typical only.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock, setup at SS with OCV | 1.176 ns, slack >= 0 | +19.2 ps | run s2 |
| AXI clock, setup at SS | 2.352 ns, slack >= 0 | met, within the same run | run s2 |
| hold at SS, TT and FF | slack >= 0 | +22.9 ps at SS, +10.0 ps at FF | run s2 |
| scan shift at 100 MHz | slack >= 0 | +4,341.6 ps setup at SS, hold as in func | run s2 |
| port registers within 5% of the mean clock arrival | 58.8 ps | 57.5 ps | run s2 |
| clock-pin slew (ASAP7) | <= 60 ps | 59.8 ps | run s2 |
| slew at every pin | <= 320 ps | 43 pins over at SS, worst 371 ps (missed) | run s2 |
| router markers | none | 1, at a directory macro pin (missed) | runs e4, s2 |
| unicast latency, pin to pin | <= 11 cycles | 8 | bench `workload`, run s2 |
| sustained enqueue rate | >= 1.0 per cycle | 1.000 | bench `workload`, run s2 |
| 32-destination multicast | <= 8 cycles | 8.00 | bench `workload`, run s2 |
| rate under credit stalls | reported | 0.757 at `STAGE_DEPTH` 12 | bench `credit_stall`, run s2 |
| coverage | lines and branches >= 90% | 100%, 100% | run s2, and CI |
| static IR drop | <= 3% per rail | 2.65% (estimate) | run s2 |
| power at SS | reported | 107.7 mW, of which macros 98.6 (estimate) | run s2 |
| SLVT share | <= 28% of instances | 3.94% of the final netlist | `make check-netlist`, run e4 |
| approved cell list | no cell off the list | none in the final netlist of run e4 | `make check-netlist` on `build/pnr/final.v` |
| south pin order | the queue manager's order | as planned, placed and routed | `check_floorplan.tcl`, runs f1 and e4 |
| utilization | 52% at the start | 52.38% placed (f1), 56.10% routed (e4) | runs f1, e4 |

On the final netlist and database of run e4, the project's own checks of
`make signoff` were run one by one: the cell list and SLVT share pass, the
scan flush passes through all eight chains in the order of the repair
stage, and the four-state simulation passes. The floorplan check on the
routed database passes 112 items and fails its new item `macro pin
spacing` on the one pin that the router marked, as expected of the
floorplan of that run; with the gap (run f1) it passes all 114 items at
placement.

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
| `make cts`, `make route` | the clock tree and routing stages |
| `make eco` | repair on the routed database: port buffers, the end of each scan chain, slew, setup and hold; then the whole block routed again from the guides |
| `make final`, `make gds` | fill, the final views and the GDS |
| `make handoff` | the abstract LEF, Liberty models at SS, FF and TT, netlist, SPEF, SDC and the cell list under `build/handoff` |
| `make signoff` | everything to GDS, then `signoff run signoff/efu.toml --record` and the project's own checks (`signoff-own`) |
| `make scan-sim`, `make four-state` | the scan flush and four-state simulations of the final netlist, each with a `-selftest` target |
| `make ci` | the test command of CI |

The test command is `make ci`, which `.ci/run` calls after installing its
packages. It runs the self-tests of the project's own checks, `signoff run
signoff/efu.toml --only lock,design,bench,coverage,mutants`, the flow through
detailed placement, the cell-list and SLVT checks on the synthesized
netlist, the floorplan check, and `signoff run --early` on the stitched
database. It took 13 minutes on this machine.

`build/` may be a link to a folder outside the checkout. Every result is
rebuilt from the committed files.

`make signoff` runs outside CI. It takes about four hours on this machine,
most of it in the two detailed routes at 12 threads (71 minutes in
`make route`, 85 in `make eco`, each up to 28 GB), and the sign-off command
itself about 24 minutes at `-j 6`. Run one copy at a time.

Skew and insertion delay at the port registers are judged by the command's
clock check, so the project has no script of its own for them.

## Known weaknesses

- The floorplan with a gap in each macro stack (`2208177`) has been placed
  and given a clock tree (run f1), not routed or signed off.
- Two margins of run s2 are thin: the port window by 1.3 ps (57.5 ps
  against 58.8) and the clock-pin slew by 0.2 ps (59.8 ps against 60).
- The clock tree stage estimates clock wires on M5, and some gated leaves
  read up to 100 ps early against the routed wires (run r1).
- The repair stage routes every net again, about 85 minutes, however small
  the repair; its hold repair at a 12 ps margin added about 1,000 buffers
  in run e4.
- The hand-off SDCs source `/opt/signoff/sdc.tcl` for `at_mean_arrival`, so
  an integrator needs that file or the written `final.sdc`.
- The macros' Liberty is typical only and carries no OCV, and only a late
  clock-to-output: timing and power near the SRAMs are estimates.
- Sign-off's DRC runs the deck on a sample of the die's windows.
- The second entry of the expansion count-set queue is never used
  (survivors 97 and 100 of the mutation check).
- `signoff-own` lists the final netlist as a prerequisite, so it starts the
  flow when the netlist is out of date; `make scan-sim` and
  `make four-state` only read it.
