# Pollino-EQM

Pollino-EQM is the event queue and completion moderation unit of a 2x200GbE
RDMA NIC, in ASAP7 at 1.0 GHz. Eight hardened completion slices (`eqm_slice`,
512 CQs each) count completions against each CQ's moderation threshold and
timer and decide when a CQ raises an event. The top (`eqm_top`) arbitrates the
slices' events, writes each as a 64-byte EQE into one of 128 event queues, sends
the EQEs to the PCIe side on `clk_dma` against credits, and raises MSI-X
interrupts with coalescing. Software reaches every table over a management ring
on `clk_ring`. The design has 55 SRAM macros and, at its first synthesis, about
182,000 cells.

![The top with its eight slices as routed in record 029 (commit 96303d9), with its legend of units and macros](runs/eqm_top_routed.png)

The specification is in `doc/` ([specification](doc/specification.rst),
[interface](doc/interface.rst), [integration notes](doc/integration.rst),
[design review](doc/design_review.rst)), and the runs that decided something are
in [runs/](runs/README.rst).

## Targets and results

The design is **not signed off**. An event no longer carries the completion
record: the EQE names the CQ and its producer index, the slice's event port is
35 bits and the top's event bus 38 (record [018](runs/018-event-path.rst),
design review A and N1 to N7). Record
[029](runs/029-rebuild-and-flow-uncertainty.rst) rebuilt both levels from the
committed files on a new machine. The slice came back unchanged and passes
`signoff run signoff/eqm_slice.toml` whole (`SIGNOFF PASS eqm_slice: 29
passed`, setup +13.7 ps, hold +12.3 ps); it passed with the release bars on
release 1.0 (record [027](runs/027-release-1.0.rst)). The first top rebuilt
there missed by 0.33 ps of setup and 0.38 ps of shift hold. Two causes in the
flow's own view were found and fixed (commit 96303d9): the SRAM clock pins,
given a hold uncertainty of their own, were timed for setup with none, and the
shift launch took one register for both corners where sign-off takes one a
corner. The router leaves no violation on record 029's top (commit 96303d9),
and its whole sign-off (`--record`) passes every check but the top's mutant
score, a `tool:` row (23 of 30; signoff does not try its proof at the top's
size): setup +28.98 ps, hold +1.05 ps (shift, FF; thin), every mode and
corner. The project's own scripts meet every target they measure but the die
utilization (49.1% against 56%, design review R7): flat timing, the regional
gates, clk_core and clk_dma insertion and skew, scan shift, idle-to-load power
and the SLVT share. So the top cannot reach `SIGNOFF PASS` while the mutant
row stands: `make signoff` at commit 2593c35 in the build folder that made
record 029's top gives `SIGNOFF PASS` for the slice, `SIGNOFF OPEN eqm_top
(not signed off): 29 passed; open: mutants` for the top, and passes every own
check. A scripted ECO stage on the routed top (`make top-eco`,
`flow/scripts/top_eco.tcl`) exists, but its first whole run's detailed route
stalled at 2,093 violations (record 023) and it was not run on the later tops;
the timing fixes now run inside the flow (the hold and setup threshold swaps
ahead of fill). Each miss is in `signoff/pending`. Figures marked "flow" come
from the flow's own reports, "dev" from `scripts/idle_power.sh --dev` on the
databases after the tree, and "estimate" from placement parasitics.

## Version 1.0

Release 1.0 is commit e5a1026, tagged `v1.0`, with its figures from record
[026](runs/026-trunk-rule-and-register-files.rst)'s second top and the release
runs of record [027](runs/027-release-1.0.rst). **Version 1.0 is not signed
off.** Its top's `signoff run --release` ends `SIGNOFF FAIL eqm_top (not
signed off): 28 passed; failed: mutants, slack` (the lock and the record check
pass); open are the top's hold (-0.4 ps on one functional path at FF, -25.8 ps
in shift mode at FF on the completion valid ports and `rst_dma_n`), its mutant
score (a `tool:` row), the `clk_dma` skew (84.9 ps against 80) and the die
utilization (49.1% against 56%). `make handoff` builds every view of both
levels from a clean checkout of that commit.

**RTL freeze** is declared at commit bae0a72. It holds two reasoned changes
since the first freeze (c3faaff, with 7496dcc and 52bd989 after it): the event
path without the record (08200c8, design review A, reviewed as N1 to N7), and
clock gates on the MSI-X flag banks and the EQE output registers (bae0a72),
because the idle-to-load ratio read 15.49% after the tree. Later RTL changes
need a reason from a report, a review or a failing test.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Completions per slice-cycle, sustained workload | at least 1.0 | 1.0000 | slice sign-off, bench | [018](runs/018-event-path.rst), f9cb1e9 |
| `clk_dma` cycles per EQE, saturated | at most 2.0 | 1.9994 | slice sign-off, bench | [018](runs/018-event-path.rst), f9cb1e9 |
| Completion to event request, no contention | at most 6 cycles | offered after edge N+6 | slice unit bench | 1fbca5c |
| Slice cells | about 20,000 | 19,517 synthesized at `EVQ_DEPTH` 32 | [018](runs/018-event-path.rst) | 08200c8 |
| Top's own cells at first synthesis | about 12,000 | 26,013 (planned size corrected in the unit pages) | [018](runs/018-event-path.rst) | 08200c8 |
| Slice setup and hold, every mode and corner | not negative | +13.7 ps setup, +12.3 ps hold (slice sign-off, again on the rebuild; +12.3 and +9.5 ps before the completion inputs' hold repair) | [029](runs/029-rebuild-and-flow-uncertainty.rst) | d416a39 |
| Top setup and hold | not negative | record 029's top (router clean, sign-off): setup +28.98 ps (SS), hold +1.05 ps (shift, FF), met in both modes at every corner; flat timing: setup +13.7 ps (inside a slice), hold +3.9 ps, met; the first top rebuilt in record 029 read -0.33 ps setup and -0.38 ps shift hold at FF | [029](runs/029-rebuild-and-flow-uncertainty.rst) | 96303d9 |
| Slice outline | die area at most 11,090 um2 | die 84.024 x 116.37 um (9,778 um2), core 81.864 x 114.21 um | [018](runs/018-event-path.rst) | 08200c8 |
| Top outline | die area at most 100,200 um2 | die 398.952 x 248.13 um (98,992 um2), core 397.872 x 247.59 um, with the west end at 15.12 um | [022](runs/022-channel-mouths-and-clean-route.rst) | adf9e24 |
| Slice utilization at the start of placement | 56% | 55.99% | [018](runs/018-event-path.rst) | 08200c8 |
| Die utilization, both levels | 56% | 49.1% at the start of placement (open, see R7; `scripts/utilization.tcl`); a top with no overhead would read 53.5%, since each slice's die holds its 56% core inside a margin | [029](runs/029-rebuild-and-flow-uncertainty.rst) | 96303d9 |
| Channels between slices | at most 10 um | 2.16 um between neighbours, 9.99 um middle | [018](runs/018-event-path.rst) | 656595b |
| SLVT share of cells | at most 28% | 7.3% of the routed slice, 7.9% of the routed die (`scripts/utilization.tcl`) | [029](runs/029-rebuild-and-flow-uncertainty.rst) | 96303d9 |
| Routing layers | M1 to M6 slice, M7 top | M6 and M7, held by `scripts/check_floorplan.tcl` | [008](runs/008-check-scripts.rst) | 549fe3a |
| Root to each regional gate | 220 to 280 ps, spread 20 ps | 239.9 to 246.4 ps at SS, spread 6.5 ps (flat timing), met | [029](runs/029-rebuild-and-flow-uncertainty.rst) | 96303d9 |
| `clk_core` insertion | at most 595 ps | 446.5 ps (flat timing, SS), met | [029](runs/029-rebuild-and-flow-uncertainty.rst) | 96303d9 |
| `clk_core` skew within a slice | 80 ps | 28.0 ps in each slice, flops and SRAM clock pins (flat timing, SS), met | [029](runs/029-rebuild-and-flow-uncertainty.rst) | 96303d9 |
| `clk_core` skew across the block and within the top | 100 ps, 80 ps | 50.9 ps across the block, 42.2 ps within the top (flat timing, SS), met; 124.5 ps on record 025's top | [029](runs/029-rebuild-and-flow-uncertainty.rst) | 96303d9 |
| `clk_dma` insertion and skew | 350 ps, 80 ps | 309.4 ps and 49.6 ps (flat timing, SS), met; 84.9 ps on record 026's top, before the gates' delays | [029](runs/029-rebuild-and-flow-uncertainty.rst) | 96303d9 |
| Idle-to-load standard-cell power | at most 15% | 11.90% on record 029's top as routed (`scripts/idle_power.sh`, idle 9.614 mW, workload 80.803 mW), met | [029](runs/029-rebuild-and-flow-uncertainty.rst) | 96303d9 |
| Static IR drop | 2.0% slice, 1.0% top | slice 0.156% (slice sign-off); top 0.90% on VDD and 0.88% on VSS with the slices' power counted (sign-off's ir on record 029's top), met | [029](runs/029-rebuild-and-flow-uncertainty.rst) | 96303d9 |

Closed: the specification and review tables, the reference model and the
self-checking bench (ten runs, passing on the RTL and on the slice's netlists),
the RTL of every unit, constraints for both levels and modes, the slice from RTL
to a signed-off GDS with its abstract and Liberty views, the four-state reset
simulation, the scan shift simulation through the slice's four chains and the
top's own four (record 029's top, 5,414 shift cycles), the trunk's latency, the
insertion and skew of both clocks, the top's clock slew and port registers
(sign-off's clocks check), the top's setup and hold in both modes at every
corner, flat timing, slew, the routing check and DRC, the idle-to-load power,
the top's IR drop, and the hand-off views of both levels (`make handoff`, timed
by `make handoff-check`). Open, each in `signoff/pending`: the top's mutant
score (a `tool:` row: the survivors change no port, signoff still does not try
its proof at the top's size, and `tb/run_watched.sh` stands in for the four
that hold a gate open or add bank reads), and the die utilization (design
review R7; the outline was cut to its content twice, records 007 and 018).

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts (`$FLOW_HOME`, ASAP7 platform), OpenROAD, Yosys with the
slang front end, Verilator, Icarus Verilog and KLayout. Nothing else is
installed.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the macro-model and unit benches, the top-level bench with the
slice checkers bound in (`tb/run_watched.sh`), the four-state reset simulation,
`signoff run --only lock,design,bench,coverage,mutants` on both levels, the
slice's flow through placement with its placement gate and floorplan targets,
and `signoff run --early` on the placed slice and on the top's synthesized
netlist (against views of the placed slice).

`make signoff` builds both levels from the checkout to GDS (the ECO stage,
`make top-eco`, runs on its own until it routes clean, record 023), writes the
hand-off views (`make handoff`: GDS, LEF, Liberty per corner, netlist, SPEF per
corner and stand-alone SDC copies of both modes in `build/handoff`; `make
handoff-check` times them in a clean session), and runs `scripts/signoff.sh`:
`signoff run` on the slice and then on the top (at `NUM_CORES` threads, 8 unless
given on make's command line; each run's SPEF files are copied into `build/signoff-parasitics`
while it lasts, since sign-off removes its parasitics folder at its end), and the
project's own checks
(scan shift, reset simulation, flat timing and clock figures, idle-to-load
power, utilization and SLVT share). Only `SIGNOFF PASS` is signed off. The flow
targets are listed in the [flow notes](flow/README.rst). Build products go to
`build/`, and each flow stage reruns only when the content of its inputs
changes (`build/stamps`; `make adopt-stamps` takes over a build folder made
before stamps existed).
