# Pollino-EQM

Pollino-EQM is the event queue and completion moderation unit of a 2x200GbE
RDMA NIC, in ASAP7 at 1.0 GHz. Eight hardened completion slices (`eqm_slice`,
512 CQs each) count completions against each CQ's moderation threshold and
timer and decide when a CQ raises an event. The top (`eqm_top`) arbitrates the
slices' events, writes each as a 64-byte EQE into one of 128 event queues, sends
the EQEs to the PCIe side on `clk_dma` against credits, and raises MSI-X
interrupts with coalescing. Software reaches every table over a management ring
on `clk_ring`. The design has 55 SRAM macros and, at its first synthesis, about
222,000 cells.

![The top with its eight slices and its clock tree (record 015)](runs/eqm_top_cts.png)

The specification is in `doc/` ([specification](doc/specification.rst),
[interface](doc/interface.rst), [integration notes](doc/integration.rst),
[design review](doc/design_review.rst)), and the runs that decided something are
in [runs/](runs/README.rst).

## Targets and results

The design is **not signed off**. The slice passes `signoff run
signoff/eqm_slice.toml` whole (records [012](runs/012-slice-signoff.rst) and
[015](runs/015-top-first-route.rst)). The top has its clock tree and a global
route, but the middle channel is still short of tracks at the taps (design
review R6): record [014](runs/014-top-channel.rst) took the global route's
overflow on a placed trial from 100,279 to 7,970 tracks, and with the clock
tree and hold buffers the top's route leaves 23,926. Its first detailed route
had 98,850 violations after its first iteration, and the session ended there,
so the top has no GDS and no sign-off run yet (record
[015](runs/015-top-first-route.rst)). The figures marked "estimate"
come from flat timing of the routed slice with the top's clock-tree database
on placement parasitics.

**RTL freeze** is declared at commit c3faaff. Its change, the assertions'
start after reset, sits under `SYNTHESIS`; the slice's synthesized netlist was
compared and is byte-identical to the one before it (the top's was not
compared). Later RTL changes need a reason from a report, a review or a failing
test. Since the freeze, the management bus carries its data in 16-bit beats
(commit 7496dcc), because the top's global route overflowed in the middle
channel (record [014](runs/014-top-channel.rst)).

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Completions per slice-cycle, sustained workload | at least 1.0 | 1.0000 | slice sign-off, bench | [012](runs/012-slice-signoff.rst), c2bb479 |
| `clk_dma` cycles per EQE, saturated | at most 2.0 | 1.9994 | slice sign-off, bench | [012](runs/012-slice-signoff.rst), c2bb479 |
| Completion to event request, no contention | at most 6 cycles | offered after edge N+6 | slice unit bench | 1fbca5c |
| Slice cells | about 20,000 | 23,687 synthesized, 25,938 placed | [012](runs/012-slice-signoff.rst) | c2bb479 |
| Top's own cells at first synthesis | about 12,000 | 32,589 | [004](runs/004-cell-counts.rst) | 549fe3a |
| Slice setup and hold, every mode and corner | not negative | +1.3 ps setup (SS), +8.4 ps hold | [015](runs/015-top-first-route.rst) | 7ea23a9 |
| Top setup and hold | not negative | not routed: detailed routing did not finish, global routing leaves 23,926 tracks of overflow (design review R6) | [015](runs/015-top-first-route.rst) | ae70bb7 |
| Slice outline | | die 95.472 x 116.37 um, core 93.312 x 114.21 um | [012](runs/012-slice-signoff.rst) | c2bb479 |
| Top outline | | die 438.10 x 248.13 um, core 437.02 x 247.59 um | [009](runs/009-top-management-bus.rst) | 5b941af |
| Slice utilization at the start of placement | 56% | 55.9% | [006](runs/006-scan-enable-and-depth.rst) | ac77624 |
| Die utilization, both levels | 56% | 51.6% (open, see R7) | [009](runs/009-top-management-bus.rst) | 5b941af |
| Channels between slices | at most 10 um | 2.16 um between neighbours, 9.99 um middle | [007](runs/007-top-placement.rst) | 549fe3a |
| SLVT share of cells | at most 28% | 7.2% of the routed slice's 25,938 cells (fill and taps left out); die not routed | [012](runs/012-slice-signoff.rst) | c2bb479 |
| Routing layers | M1 to M6 slice, M7 top | M6 and M7, held by `scripts/check_floorplan.tcl` | [008](runs/008-check-scripts.rst) | 549fe3a |
| Root to each regional gate | 220 to 280 ps, spread 20 ps | 254.6 to 270.5 ps, spread 15.9 ps (estimate: top before routing) | [015](runs/015-top-first-route.rst) | ae70bb7 |
| `clk_core` insertion | at most 595 ps | 527.6 ps (estimate) | [015](runs/015-top-first-route.rst) | ae70bb7 |
| `clk_core` skew within a slice | 80 ps | 80.2 to 80.5 ps with the SRAM clocks, missed (estimate); 53.7 ps over the registers (slice sign-off) | [015](runs/015-top-first-route.rst), [012](runs/012-slice-signoff.rst) | ae70bb7 |
| `clk_core` skew across the block and within the top | 100 ps, 80 ps | 104.2 ps and 91.0 ps (estimate), missed | [015](runs/015-top-first-route.rst) | ae70bb7 |
| `clk_dma` insertion and skew | 350 ps, 80 ps | 223.8 ps, 39.5 ps (estimate) | [015](runs/015-top-first-route.rst) | ae70bb7 |
| Idle-to-load standard-cell power | at most 15% | 13.70% (estimate: top before routing) | [013](runs/013-top-global-route.rst) | 8ba0676 |
| Static IR drop | 2.0% slice, 1.0% top | 0.158% slice; top not measured | [012](runs/012-slice-signoff.rst) | c2bb479 |

Closed: the specification and review table, the reference model and the
self-checking bench (ten runs, every one passing on the RTL and on the slice's
netlists), the RTL of every unit, constraints for both levels and modes, the
slice from RTL to a signed-off GDS with its abstract and Liberty views, the
four-state reset simulation, and the scan shift simulation through the routed
slice's four chains and the placed top's own four ([scan](doc/scan.rst)).
Open: the top's routing and sign-off, flat timing and the clock figures
([flat timing](doc/flat_timing.rst)), the idle-to-load power ratio
([power](doc/power.rst)), the items in `signoff/pending`, the die utilization
(51.6%, held below 56% by the top's macro column, channel and strips, design
review R7), and the cell counts against the plan's estimates.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts (`$FLOW_HOME`, ASAP7 platform), OpenROAD, Yosys with the
slang front end, Verilator, Icarus Verilog and KLayout. Nothing else is
installed.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the macro-model and unit benches, the four-state reset simulation,
`signoff run --only lock,design,bench,coverage,mutants` on both levels, the
slice's flow through placement with its placement gate and floorplan targets,
and `signoff run --early` on the placed slice and on the top's synthesized
netlist (against views of the placed slice).

`make signoff` builds both levels from the checkout to GDS, writes the
hand-off views (`make handoff`: GDS, LEF, Liberty per corner, netlist, SPEF
and the SDC of both modes in `build/handoff`), and runs `scripts/signoff.sh`:
`signoff run` on the slice and then on the top, and the project's own checks
(scan shift, reset simulation, flat timing and clock figures, idle-to-load
power, utilization and SLVT share). Only `SIGNOFF PASS` is signed off. The flow
targets are listed in the [flow notes](flow/README.rst). Build products go to
`build/`.
