# Corfu-EFU

Corfu-EFU is the event-vector expansion and fan-out unit of the hardware
event scheduler of an 800 Gb/s DPU. It takes one 256-bit enqueue per core
cycle (a unicast, a vector of up to four events, or a multicast to one of 512
groups), expands it into destination events, and sends them with gapless
per-queue sequence numbers on four credit-based 128-bit lanes. It keeps a
reference count for each of 2,048 shared payloads and frees a payload when
its last destination releases it. Software reaches the tables and counters
over AXI4-Lite. The block is one flat level, `efu`, on ASAP7 at 0.85 GHz,
with 53,957 placed cells and 16 SRAM macros after routing and repair (run
m3), built from the yield-approved cell list.

![Routed layout, run m2 before repair: SRAM macros, pin bands, logic and routing on M2 to M7](runs/efu_routed.png)

The picture is drawn by `make image-routed` (`flow/scripts/route_image.py`)
from the routed database of run m2 before its repair stage; the block of
run m3 has the same floorplan, and its picture has not been drawn.

**Status: not signed off.** Run m3, `make signoff` from a clean checkout
(started at `b605547`; the repair stage's second pass and the sign-off step
ran at `f9cc9bd`, after the pass was mended three times, see the record),
routed the block with no router marker in either route, and the sign-off
command passed every check that had ended when this was written: slack at
SS, TT and FF in both modes, electrical (slew), parasitics, lvs, routing,
drc, ir, power, clocks, sdc, gatesim, equiv, rtl, bench, coverage, mutants
and goals (die-area goal included). Its `faults` check and the `record`
step had not ended, and the project's own checks had not run on the block,
when the session ended; no SIGNOFF verdict of m3 is recorded. The run does
not count as one clean checkout at one commit, because its clone was moved
forward four times before stages that had not yet begun. Every open item
stands in `signoff/pending`.

Since run m2 the global-route stage buffers the input ports and repairs
setup and hold again after legalization (setup +37.0 ps on its estimate,
against -72.5 ps in m2), the repair stage takes the wires off kept nets
that end on a pin at a router window's edge, which stopped m2's router
(run a1), and its second pass mends a setup miss by swapping cells to SLVT
without a new route.

## Targets

Each figure names its run: m3 is `make signoff` from a clean checkout
started at `b605547`, whose repair and sign-off steps ran at `f9cc9bd`
(see `runs/m3-make-signoff-clean.rst`); c5 is the clock tree on placement
estimates. Timing and power near the SRAMs are estimates, because their
Liberty is typical only.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock, setup at SS with OCV | 1.176 ns, slack >= 0 | +14.0 ps on the final block (own extraction); sign-off's slack check passed | run m3 |
| hold at SS, TT and FF | slack >= 0 | +4.2 ps at FF, +22.5 ps at SS (own extraction, `scan_en` free); sign-off's slack check passed | run m3 |
| flow targets: setup >= +10 ps, hold >= +5 ps | specification, Margins | setup met, hold missed by 0.8 ps at FF | run m3 |
| port registers within 5% of the mean clock arrival | 58.8 ps | 39.8 ps at SS on the final block (own extraction) | run m3 |
| clock insertion delay, `core_clk` at SS | reported | 290.1 to 438.6 ps, mean 329.8, routed | run m3 |
| slew at every pin | <= 320 ps | 0 pins over (own extraction); sign-off's electrical check passed | run m3 |
| router markers | none | 0 after both routes; sign-off's routing and drc checks passed | run m3 |
| die area | <= 28,500 um2 | 250.56 x 113.40 um, 28,413 um2; sign-off's goals passed | run m3 |
| unicast latency, pin to pin | <= 11 cycles | 8 | bench `workload`, CI |
| sustained enqueue rate | >= 1.0 per cycle | 1.000 | bench `workload`, CI |
| 32-destination multicast | <= 8 cycles | 8.00 | bench `workload`, CI |
| rate under credit stalls | reported | 0.757 at `STAGE_DEPTH` 12 | bench `credit_stall`, CI |
| coverage and mutants | lines and branches >= 90% | 100%, 100%; mutants 30 of 30 and 20 of 20 | CI; sign-off in run m3 passed both |
| static IR drop | <= 3% per rail | sign-off's ir check passed (figure not copied yet) | run m3 |
| power at SS | reported | 107.7 mW, of which macros 98.6 (estimate) | run m1 |
| SLVT share | <= 28% of instances | 8.13% of the final cells (own report) | run m3 |
| approved cell list | no cell off the list | not yet checked on the final netlist of run m3; none in run m1 | run m1 |
| south pin order | the queue manager's order | as planned and placed | `check_floorplan.tcl` at placement in CI |

The project's own checks (cell list and SLVT share, floorplan at placement
and after routing, scan flush through all eight chains, four-state reset)
passed on the final netlist and database of run m1. They had not run on
the block of run m3 when the session ended.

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
| `make eco` | repair on the routed database in two passes, each on the extraction of the route before it: port buffers, the end of each scan chain, slew, setup and hold, with only the changed nets routed again |
| `make slew-report` | the pins near the slew limit of a routed and extracted stage (`PNR_REPORT_STAGE`) by driver, fanout, route and macros |
| `make final`, `make gds` | fill, the final views and the GDS |
| `make handoff` | the abstract LEF, Liberty models at SS, TT and FF, netlist, a SPEF for each corner, stand-alone SDC of both modes and the cell list under `build/handoff` |
| `make check-abstract` | the abstract LEF against the final database and the GDS's pin labels (run by `make handoff`), with a `-selftest` target |
| `make check-models` | each Liberty model against the block's own timing at its corner, with a `-selftest` target |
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

`make signoff` runs outside CI. Run m1 took 4 h 53 min. In run m2 the
route stage alone took 178 minutes (140 of them in the detailed route at 12
threads, up to 26 GB), so allow about six hours. A stage that routes in
detail takes the lock `/tmp/efu-router.lock` and refuses to start while
another route holds it. It exits with the sign-off command's failure while
any item is open.

Skew and insertion delay at the port registers are judged by the command's
clock check, so the project has no script of its own for them.

## Known weaknesses

- No block of the current flow has been signed off. Run m2 stopped in its
  first repair pass, and its repair estimate has not been compared with the
  extraction of the repaired route.
- The incremental route of the repair stopped twice on a pin without access
  point on a flop that the repair had not touched, 6 to 9 um from the
  nearest change (run m2). The stage takes that net's wire off and routes
  again, which costs a restart of the router each time, and had not
  converged. The stage now takes every signal wire off at the first such
  pin and keeps the clock nets' wires, which has not yet run on a routed
  block.
- At global route, setup fell to -72.5 ps on the estimate after the hold
  repair and the legalization that follows it, on paths through placement
  buffers of BUFx2 round the directory macros (run m2). The repair after
  routing found -122.2 ps there on the extraction.
- One TIEHI drives the write masks of the four FIFO macros (fanout 256), and
  its pins read up to 853 ps of slew with `scan_en` free (run m2). The net
  is constant, so the repair's count leaves it out; whether sign-off counts
  it is not known.
- The hold repair cannot buffer a scan input that a port drives directly
  (`scan_in[0]` to `u_expand.mc_data[9]`) until the repair stage puts the
  port buffers back, and spent about 25 minutes on it at global route.
- The route of run m2 took twice the time of run r1. Not traced.
- The hand-off SDCs hold the port delays as numbers from the mean register
  arrival at SS. At FF the mean arrival is smaller, so hold at the block's
  ports read from them at FF is pessimistic on outputs and optimistic on
  inputs.
- The macros' Liberty is typical only and carries no OCV, and only a late
  clock-to-output: timing and power near the SRAMs are estimates.
- Sign-off's DRC runs the deck on a sample of the die's windows.
