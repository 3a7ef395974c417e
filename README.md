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

![The top with its eight slices, routed (record 016)](runs/eqm_top_routed.png)

The specification is in `doc/` ([specification](doc/specification.rst),
[interface](doc/interface.rst), [integration notes](doc/integration.rst),
[design review](doc/design_review.rst)), and the runs that decided something are
in [runs/](runs/README.rst).

## Targets and results

The design is **not signed off**. The slice passes `signoff run
signoff/eqm_slice.toml` whole, last on its rebuild with the event pins spread
along its inner edge (record [017](runs/017-channel-lanes.rst)). The top
reached GDS once, dirty, in record [016](runs/016-top-clock-balance.rst):
global routing left 14,680 tracks of overflow at the taps of the middle channel
(design review R6) and detailed routing, stopped after two iterations, 35,590
violations. Its whole sign-off run (figures in `runs/signoff.csv`) ended
`SIGNOFF FAIL`: 20 checks passed, among them bench, coverage, equivalence,
crossings and the gate-level simulation; power failed on a workload that set
its tables up with `clk_ring` faster than specified (mended, and power then
passed on that top, 280.9 mW) and IR drop could not run (2.10% and 2.51% once
it did, against 1%); mutants, routing, DRC, LVS, slack, clocks and electrical
stay open in `signoff/pending`. With the event bus's lanes facing each other
across the channel, the top's global routing now leaves 1,783 tracks of
overflow (record 017); a trial detailed route had 2,005 violations left after
nine iterations, falling slowly, when the session had to land, so the current
flow has no routed top yet. Figures marked "flow" come from the flow's own
reports and extraction of record 016's routed top, and those marked
"estimate" from record 015's clock-tree database on placement parasitics.

**RTL freeze** is declared at commit c3faaff. Its change, the assertions'
start after reset, sits under `SYNTHESIS`; the slice's synthesized netlist was
compared and is byte-identical to the one before it (the top's was not
compared). Later RTL changes need a reason from a report, a review or a failing
test. Since the freeze, the management bus carries its data in 16-bit beats
(commit 7496dcc), because the top's global route overflowed in the middle
channel (record [014](runs/014-top-channel.rst)), and the event bus carries a
south slice's word with its entry bits reversed (commit 52bd989), because the
top's detailed routing did not converge at the taps (record
[017](runs/017-channel-lanes.rst)).

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Completions per slice-cycle, sustained workload | at least 1.0 | 1.0000 | slice sign-off, bench | [012](runs/012-slice-signoff.rst), c2bb479 |
| `clk_dma` cycles per EQE, saturated | at most 2.0 | 1.9994 | slice sign-off, bench | [012](runs/012-slice-signoff.rst), c2bb479 |
| Completion to event request, no contention | at most 6 cycles | offered after edge N+6 | slice unit bench | 1fbca5c |
| Slice cells | about 20,000 | 23,687 synthesized, 25,938 placed | [012](runs/012-slice-signoff.rst) | c2bb479 |
| Top's own cells at first synthesis | about 12,000 | 32,589 | [004](runs/004-cell-counts.rst) | 549fe3a |
| Slice setup and hold, every mode and corner | not negative | +10.1 ps setup (SS), +5.2 ps hold (slice sign-off, rebuilt with the spread event pins) | [017](runs/017-channel-lanes.rst) | 52bd989 |
| Top setup and hold | not negative | missed on a route with 35,590 violations: setup -32.6 ps (registers) and -103.4 ps (`scan_out[33]`) at SS, hold -157.2 ps in func and -331 ps in shift (sign-off's whole run) | [016](runs/016-top-clock-balance.rst) | fb88eb4 |
| Slice outline | | die 95.472 x 116.37 um, core 93.312 x 114.21 um | [012](runs/012-slice-signoff.rst) | c2bb479 |
| Top outline | | die 438.10 x 248.13 um, core 437.02 x 247.59 um | [009](runs/009-top-management-bus.rst) | 5b941af |
| Slice utilization at the start of placement | 56% | 55.9% | [006](runs/006-scan-enable-and-depth.rst) | ac77624 |
| Die utilization, both levels | 56% | 51.6% (open, see R7) | [009](runs/009-top-management-bus.rst) | 5b941af |
| Channels between slices | at most 10 um | 2.16 um between neighbours, 9.99 um middle | [007](runs/007-top-placement.rst) | 549fe3a |
| SLVT share of cells | at most 28% | 6.6% of the routed slice's cells, 7.1% of the routed die's (`scripts/utilization.tcl`) | [016](runs/016-top-clock-balance.rst) | fb88eb4 |
| Routing layers | M1 to M6 slice, M7 top | M6 and M7, held by `scripts/check_floorplan.tcl` | [008](runs/008-check-scripts.rst) | 549fe3a |
| Root to each regional gate | 220 to 280 ps, spread 20 ps | 345.6 to 385.0 ps, spread 39.4 ps, missed (flow, routed top); 254.6 to 270.5 ps before routing (estimate, record 015) | [016](runs/016-top-clock-balance.rst) | fb88eb4 |
| `clk_core` insertion | at most 595 ps | 771.7 ps, missed (flow, routed top); 527.6 ps before routing (estimate) | [016](runs/016-top-clock-balance.rst) | fb88eb4 |
| `clk_core` skew within a slice | 80 ps | 80.6 to 81.0 ps with the SRAM clocks, missed (flow, routed top); 53.7 ps over the registers (slice sign-off) | [016](runs/016-top-clock-balance.rst), [012](runs/012-slice-signoff.rst) | fb88eb4 |
| `clk_core` skew across the block and within the top | 100 ps, 80 ps | 303.9 ps and 303.9 ps, missed (flow, routed top) | [016](runs/016-top-clock-balance.rst) | fb88eb4 |
| `clk_dma` insertion and skew | 350 ps, 80 ps | 209.4 ps, 23.4 ps (flow, routed top) | [016](runs/016-top-clock-balance.rst) | fb88eb4 |
| Idle-to-load standard-cell power | at most 15% | 12.09% (flow, routed top; `scripts/idle_power.sh`) | [016](runs/016-top-clock-balance.rst) | fb88eb4 |
| Static IR drop | 2.0% slice, 1.0% top | 0.156% on the rebuilt slice (slice sign-off); top 2.10% VDD and 2.51% VSS at the east edge's output buffers, missed (sign-off `--only power,ir` on record 016's top) | [017](runs/017-channel-lanes.rst) | 2d07aa8 |

Closed: the specification and review table, the reference model and the
self-checking bench (ten runs, every one passing on the RTL and on the slice's
netlists), the RTL of every unit, constraints for both levels and modes, the
slice from RTL to a signed-off GDS with its abstract and Liberty views, the
four-state reset simulation, and the scan shift simulation through the routed
slice's four chains and the routed top's own four ([scan](doc/scan.rst)).
Open: the top's detailed routing on the current flow and a passing sign-off run, flat
timing and the clock figures on a clean route
([flat timing](doc/flat_timing.rst)), the items in `signoff/pending`, the die utilization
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
