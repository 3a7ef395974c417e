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

![The top placed with its eight slices (run 009)](runs/eqm_top_placed.png)

The specification is in `doc/` ([specification](doc/specification.rst),
[interface](doc/interface.rst), [integration notes](doc/integration.rst),
[design review](doc/design_review.rst)), and the runs that decided something are
in [runs/](runs/README.rst).

## Targets and results

The design is **not signed off**: it is synthesized and placed at both levels,
and clock trees, routing and the full sign-off run come next. Figures marked
"not measured" have no run yet.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Completions per slice-cycle, sustained workload | at least 1.0 | 1.0000 | bench `+test=workload` | 841e236 |
| `clk_dma` cycles per EQE, saturated | at most 2.0 | 1.9994 | bench `+test=workload` | 841e236 |
| Completion to event request, no contention | at most 6 cycles | offered after edge N+6 | slice unit bench | 1fbca5c |
| Slice cells at first synthesis | about 20,000 | 23,693 (`EVQ_DEPTH` 10) | [004](runs/004-cell-counts.rst) | ac77624 |
| Top's own cells at first synthesis | about 12,000 | 32,589 | [004](runs/004-cell-counts.rst) | 549fe3a |
| Slice `clk_core` setup at placement | within about 5% | -4.4 ps | [006](runs/006-scan-enable-and-depth.rst) | ac77624 |
| Top `clk_core` setup at placement | within about 5% | -15.2 ps (a scan port) | [009](runs/009-top-management-bus.rst) | 5b941af |
| Top `clk_dma` setup at placement | within about 5% | -4.9 ps (a scan port) | [009](runs/009-top-management-bus.rst) | 5b941af |
| Slice utilization at the start of placement | 56% | 55.9% | [006](runs/006-scan-enable-and-depth.rst) | ac77624 |
| Die utilization, both levels | 56% | 51.6% (open, see R7) | [009](runs/009-top-management-bus.rst) | 5b941af |
| Channels between slices | at most 10 um | 2.16 um between neighbours, 9.99 um middle | [007](runs/007-top-placement.rst) | 549fe3a |
| SLVT share of cells | at most 28% | 6.1% slice, 6.5% die (placed) | [006](runs/006-scan-enable-and-depth.rst), [009](runs/009-top-management-bus.rst) | 5b941af |
| Routing layers | M1 to M6 slice, M7 top | M6 and M7 set in the flow, held by `scripts/check_floorplan.tcl` | [008](runs/008-check-scripts.rst) | 549fe3a |
| Root to each regional gate | 220 to 280 ps, spread 20 ps | not measured | | |
| `clk_core` insertion | at most 595 ps | not measured | | |
| `clk_core` skew, block and within a slice or the top | 100 ps, 80 ps | not measured | | |
| `clk_dma` insertion and skew | 350 ps, 80 ps | not measured | | |
| Idle-to-load standard-cell power | at most 15% | not measured | | |
| Static IR drop | 2.0% slice, 1.0% top | not measured | | |

Closed: the specification and review table, the reference model and the
self-checking bench (ten runs, every one passing on the RTL), the RTL of every
unit, constraints for both levels and modes, placement of both levels at
1.0 GHz within the allowance, the four-state reset simulation, and the scan
shift simulation through every chain of the placed netlists
([scan](doc/scan.rst)). Open: the items in `signoff/pending` and
`tb/pending`, the unmeasured targets above, the die utilization (51.6%, held
below 56% by the top's macro column, channel and strips, design review R7), and
the cell counts against the plan's estimates.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts (`$FLOW_HOME`, ASAP7 platform), OpenROAD, Yosys with the
slang front end, Verilator, Icarus Verilog and KLayout. Nothing else is
installed.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the macro-model and unit benches, the four-state reset simulation,
`signoff run --only lock,design,bench,mutants` on both levels, the slice's flow
through placement with its placement gate and floorplan targets, and
`signoff run --early` on the placed slice and on the top's synthesized netlist.

The flow targets are `make slice-place`, `make slice-abstract` and
`make top-place` ([flow notes](flow/README.rst)). Build products go to `build/`.
