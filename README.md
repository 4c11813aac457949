# KALEMIE-LFC

KALEMIE-LFC is the cache line forwarding controller of a 16-core embedded
communications processor. A producer core pushes a dirty 64-byte line from its
L1, and the controller stages it with SEC-DED check bits and delivers it to a
named consumer's L2 as a fill that is byte-identical to one from memory. While
a line is in flight the controller owns it and answers the coherence hub's
snoops from a 64-entry address-match table in each bank. It is built in ASAP7
at 1.0 GHz as one bank partition (`lfc_bank`, nine 64x64 register files)
placed four times under a top (`lfc_top`) that holds the crossbars, the
descriptor queues (two 128x64 register files), the snoop router, the register
port and the H-tree.

![Routed lfc_top of release 1.2](doc/images/lfc_top.png)

The routed top of release 1.2 (routing run 23 with ECO round
lfc_top_eco_31, commit f9bb8b0, `runs/release_4.rst`), whose route release
1.3 rebuilt byte for byte (routing run 24), drawn by `flow/draw.tcl` (`make
top-picture`) from that run's database. The supply nets with the grid's straps, the fill and the taps
are left out, and of the wiring only M6 (grey) and M7 (pink) are drawn,
faintly. Registers and clock gates are yellow, buffers and inverters cyan and
other logic green. The four partitions, drawn as their abstracts, sit in a
2x2 around the central cross and are covered by the M7 buses between the two
halves. The two `fakeregfile_128x64` descriptor macros stand in the vertical
arm north and south of the centre. The cluster ports are on the north and
south edges, the snoop channels on the east and the register port, scan,
clock and reset on the west.

![Where the arms cross, release 1.2](doc/images/lfc_top_cross.png)

The central 70 x 70 um of the same layout, where the two arms cross. The
ingress arbiter, the free lists and the snoop router fill the square fence at
the centre, and the bank-edge stages fill the 7 um strips of the vertical arm
along the partitions' edges.

## Status

Release 1.3 (commit f8e6391) is signed off. Its clean-checkout `make
signoff` (`runs/release_5.rst`) rebuilt both levels from RTL to GDS, gave
SIGNOFF PASS at both levels (`lfc_bank` with 27 checks in
lfc_bank_signoff_17, `lfc_top` with 28 in lfc_top_signoff_17), and passed
every own check of the project in the same run: the scan shift of every
chain of both levels' final databases (the bank's 8, the top's 48 with the
bank's final netlist in each partition) with the probe that cuts one link
(chains `8b` to `8b+7` of partition `u_bankb` hold 467 or 468 flops, the
467-flop ones inverting; the top's own chains 32 to 47 hold 748 or 749, the
749-flop ones inverting; 26,938 scan flops in all; the table is in the
integration guide, Scan),
flat timing of both levels with setup, hold and every partition budget met
in all four placements, both modes, at SS and FF (lfc_top_flat_13), the 18
targets of `make targets`, and the whole-die DRC on the run's own top GDS
(lfc_top_drc_8). `signoff run --release` passed on the run's own build at
both levels (lfc_bank_release_5, 28 checks; lfc_top_release_5, 29 checks).

Open, each in `signoff/pending` with its figures: sign-off's own DRC checks
a sample of 130 of the top's 650 windows, and the project's whole-die run
stands in for the rest (`drc.whole_layout`, a limit of the sign-off command
itself); four mutants of the top's draw survive the bench
(`bench.mutant_survivors`); the top keeps about 12,500 buffers from
timing-driven placement (`top.placement_buffers`).

## Release 1.3

Release 1.3 is commit f8e6391. Against release 1.2 it changes the scan shift
check alone: `make bank-scan-shift` and `make top-scan-shift` traced the
placed databases, before the clock-tree, route and ECO stages edit the scan
links, and now trace and shift each level's final database, and `make
scan-probe`, a step of `make signoff`, shows that a cut link of either final
database fails both the trace and the shift (`runs/release_5.rst`). The
layout, RTL, constraints and limits are release 1.2's, and every sign-off
figure of release 1.3's run equals release 1.2's.

## Release 1.2

Release 1.2 is commit f9bb8b0. Against release 1.1 it derives each partition
budget from the floorplan (specification, Timing budgets), closes the top's
side of each boundary path to its budget in the top's ECO round with a third
timing corner on the bank's budget view and with threshold swaps after the
ECO route (`runs/lfc_top_eco_26.rst`), ends the router's passes on an
iteration count so that both levels rebuild byte for byte
(`runs/lfc_top_route_20.rst`), and runs the whole-die DRC as a step of `make
signoff` (`runs/lfc_top_drc_5.rst`). The first clean-checkout run of that
flow (commit 2fc5484, `runs/release_3.rst`) failed at the top on one pin over
the slew limit; the threshold swaps of commit 11af432 closed it.

## Release 1.1

Release 1.1 is commit ef2e290. It differs from release 1.0 (commit 166ba64,
`runs/release_1.rst`) in one step of the top's ECO round, which sizes up the
port buffers of outputs with long wires and so removed release 1.0's flat
setup miss of 1.5 ps on `scan_out[33]` (`runs/lfc_top_eco_23.rst`). From a
clean checkout of that commit, `make signoff` rebuilt both levels from RTL
to GDS at four threads, ran each level's whole sign-off with `--record`,
built the hand-off views and ran the project's own checks; its figures are
in `runs/release_2.rst`. It missed two own checks that release 1.2 closed:
39 maximum output budgets of `out_*` at SS (lfc_top_flat_8) and the
whole-die DRC (lfc_top_drc_4).

Release 1.1's route could not be rebuilt exactly, because some of the
router's passes ended on a wall-clock budget. Since commit ee0c56c they end
on an iteration count, and the route and ECO round of the top now repeat
byte for byte, also between four and eight threads (routing runs 20 to 22,
`runs/lfc_top_route_20.rst`, `runs/release_3.rst`).

## Targets

Runs of release 1.3's `make signoff` at commit f8e6391 (`runs/release_5.rst`):
bank sign-off lfc_bank_signoff_17, routing run 24 with ECO round
lfc_top_eco_32, top sign-off lfc_top_signoff_17, flat timing lfc_top_flat_13,
the whole-die DRC lfc_top_drc_8 and the target script's run on them.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Bank timing, SS 0.63 V 100 C and FF, 5% OCV, both modes | >= 0 | setup +6.6 ps at SS, hold +8.2 ps at FF | lfc_bank_signoff_17 | met |
| Top timing with the bank's views, both modes | >= 0 | setup +18.4 ps at SS, +129.1 ps at TT, +186.2 ps at FF; hold +4.1 ps at FF, +21.1 ps at TT, +36.2 ps at SS | lfc_top_signoff_17 | met |
| Flat timing across both levels, both modes, SS and FF | >= 0 | setup +20.0 ps at SS in the functional mode, +5,451.3 ps at SS in shift, +199.7 ps at FF; hold +36.2 ps at SS and +4.0 ps at FF | lfc_top_flat_13 | met |
| Hold on partition-to-top paths, both modes | >= 0 | +37.1 ps | lfc_top_flat_13, target script | met |
| Partition budgets in all four placements | every port | 0 of 5,624 (func) and 0 of 5,752 (shift) missed at SS and FF; least margin on a maximum budget 39.3 ps (`sq_*`), 44.4 ps on `out_*`; on a minimum budget 13.6 ps (`u_bank3/out_beat` at FF) | lfc_top_flat_13 | met |
| H-tree tap arrivals, SS and FF | within 15 ps | 5.7 ps and 5.2 ps | target script, H-tree report of `make handoff` | met |
| Insertion, clock pin to any flop or macro, SS | <= 590 ps | 408.9 ps | lfc_top_flat_13, target script | met |
| Skew across both levels | <= 100 ps | 79.0 ps at SS, 62.4 ps at FF | lfc_top_flat_13, target script | met |
| Hold buffers, share of cell area | < 8% at each level | bank 6.62%, top 6.36% | target script | met |
| SLVT share of cells | <= 32% | bank 2.3%, top 9.0%, all 5.8% | target script | met |
| Partition utilization | 54% | 56.1% | target script | met, within the check's 3 points |
| Outline | bank <= 9,100 um2, top <= 62,000 um2 | bank 9,019.3 um2 (90.8 x 99.4 um), top 61,784.4 um2 (242.4 x 254.9 um) | lfc_bank_signoff_17, lfc_top_signoff_17 | met |
| Plain channels | <= 12 um | 10.82 um | target script | met |
| Static IR drop, bank share | <= 0.5% | 0.41% on VDD, 0.32% on VSS | lfc_bank_signoff_17 | met |
| Static IR drop, top share and the sum | <= 2.0%, sum <= 2.5% | top 1.89% on VDD and 1.97% on VSS; sums 2.297% and 2.287% | lfc_top_signoff_17, target script | met |
| Routing and LVS | clean | both levels 0 router violations, 0 shorts and 0 opens | lfc_bank_signoff_17, lfc_top_signoff_17 | met |
| DRC | no class beyond a stock block's | none at either level on the windows that sign-off draws (130 of the top's 650); over all 169 tiles of the top's own GDS, none of the design's own, beside 634 markers of the register file abstract's own pins | lfc_bank_signoff_17, lfc_top_signoff_17; lfc_top_drc_8 | met; sign-off's own whole-die check open (`drc.whole_layout`) |
| Slew, capacitance, fanout | Liberty's | no pin over; worst top slew 295.4 ps at SS against 320 ps | lfc_bank_signoff_17, lfc_top_signoff_17 | met |
| Push and delivery rate, sustained workload | >= 2.0 lines/cycle each way | 2.000 and 2.000 | bench, lfc_top_signoff_17 | met |
| Forward latency | <= 16 cycles | 10 in the workload, 16 worst in four-way collisions | bench runs workload and collide, lfc_top_signoff_17 | met |
| Snoop response latency | <= 7 cycles | 7 worst over every run | bench, lfc_top_signoff_17 | met |
| Cells | about 115,000 as placed | 134,726 (top 70,386, banks 4 x 16,085); synthesis 38,605 and 12,418 | target script | met within the check's 20% |
| SRAM macros | 38 | 38 | target script | met |
| Coverage and mutants | 90% of lines and branches; the sign-off's mutant bars | 100%; mutants killed 90.0% and 95.0% at the top, 93.3% and 90.0% at the bank, with the survivors listed below | lfc_top_signoff_17, lfc_bank_signoff_17 | met |
| `clC_dlv_ready` paths (review finding R1), SS | >= 0 | +20.5, +32.3, +28.8 and +29.8 ps | lfc_top_ready_3 (`make ready-paths` on the layout of commit 2fc5484, before the threshold swaps; not run on release 1.2's or 1.3's) | met on that layout |

"The target script" is release 1.3's run of `make targets` on these runs,
and the H-tree report is the one its `make handoff` wrote.

Timing through the register files rests on their typical-only views, so those
figures are estimates. The drop figures take the partitions' power from the
bank's own sign-off run, and the register files' power from Liberty, which
states more than the requirements' 1.2 and 1.5 mW.

## What is closed and what is open

Closed: the specification, interface, integration and review documents; the
two protocol models; the RTL of both levels at full size; the self-checking
testbench; both levels' layouts from RTL to GDS in one clean-checkout run,
each with SIGNOFF PASS, with every own check passing in that run (release
1.3, f8e6391, `runs/release_5.rst`): the scan shift of every chain of both
levels' final databases, every partition budget in all four placements,
the whole-die DRC on the run's own GDS, the top's floorplan, power grid,
scan, H-tree and clock trees with every clock target; its
routing with no router violation, LVS clean, timing met at SS, TT and FF in
both modes, slew within the limit (295.4 ps at worst against 320 ps), and
static drop within its 2.0% share; flat setup and hold at SS and FF in both
modes; the hand-off views with the H-tree's tap and insertion report, built
by `make handoff`; the routed timing of review finding R1 (on the layout of
commit 2fc5484, before the threshold swaps); both levels' `--release` runs on
release 1.3's build (lfc_bank_release_5, lfc_top_release_5); CI, green in a fresh clone with an empty HOME (see
below).

Open, each in `signoff/pending` with its figure:

- `drc.whole_layout` (a `tool:` row): sign-off's deck checks 130 of the top's
  650 windows a run and has no setting for the whole die. Standing in for
  the rest, `make drc-whole`, a step of `make signoff`, runs the flow's deck
  over every 20 um tile of the die (`runs/lfc_top_drc_4.rst`,
  `runs/lfc_top_drc_5.rst`) and judges each marker inside a register file
  against the same macro's LEF pins drawn alone. On release 1.3's own top
  GDS it passes (lfc_top_drc_8): 634 markers are the register file
  abstract's own pins and none is the design's own; it fails on an M4 wire
  injected beside a register file pin (lfc_top_drc_5).
- `top.placement_buffers`: global placement's timing mode keeps about 12,500
  buffers in the top. Two settings were tried and rejected, and a lower
  density, tried with the budget view, overflowed the global route.
- `bench.mutant_survivors`: both mutant checks pass, but four mutants of the
  top's draw survive the bench. On scratch copies, no stored word reaches one,
  two change nothing that the pins show and one needs 2^21 events
  (`runs/bench_mutants_1.rst`). No better test has been found.

Weaknesses outside `signoff/pending`: the ECO round's budget view reads
stricter than the flat check, and after the threshold swaps one end stays
3.1 ps over it while the flat check meets every budget by 39.3 ps at least;
the ECO route takes about 2,300 s with no time bound; the scan shift
simulates the netlist that its trace writes from each final database, not
the hand-off file `final.v` itself (the two were compared once, on a build
of release 1.3's flow, and differ only in comment lines), and it runs
without delays, so it checks the links, not the shift timing, which
sign-off's shift mode judges; and the first release
1.2 run's own top sign-off was killed for want of memory by runs started
beside it, so `make signoff` should run alone.

## RTL freeze

RTL is frozen at commit e52d6be. Later changes need a reason from a report, a
review or a failing test. Two changes were made after the first bench run, each
for such a reason: a push port now takes the waiting beat 1 during quiesce even
with a full buffer (found by the bench's reset run), and each push slot's
header has its own clock gate (from the top's clock-tree run cts_4).

## Building and testing

The project needs the `signoff` command, which is its sign-off: only SIGNOFF
PASS counts. It also needs the synthesis, place-and-route, simulation and
equivalence tools listed with their versions in `tools/README.rst`, and the
open tools named there (OpenROAD, Verilator, KLayout, rumur). The build writes
to `build/`, which may be a link to a scratch disk.

The test command is `make ci`. CI runs it through `.ci/run`, which installs
what it needs first. A run in a fresh clone with an empty HOME passed its 12 steps in
654 s at commit f8e6391 (run ci_17), release 1.3's flow.

| Command | What it does |
|---|---|
| `make ci` | Sign-off's lock, design, bench, coverage and mutant checks of the top and the bank's function checks, the four-state reset check, the bank's flow through its ECO round, with the placement, floorplan and equivalence checks of its placed database and the scan shift of its final one, the top's synthesis, and early sign-off of both levels |
| `make bench` | Every testbench run in the simulator |
| `make bench-entries32` | Every testbench run at 32 staging entries |
| `make model` | The two Murphi protocol models, outside CI |
| `make bank-handoff`, `make top-handoff` | A level's layout to GDS with its hand-off views |
| `make handoff` | Every view of both levels in `build/handoff/`, the H-tree tap and insertion report at SS and FF, and a manifest |
| `make bank-scan-shift`, `make top-scan-shift` | Trace every scan chain of a level's final database (the top's with the bank's chain table in each partition) and shift a random pattern through each chain of the netlist written from it |
| `make scan-probe` | Cut one scan link of each level's final database, and pass only if the trace and the shift both fail on that chain alone |
| `make flat-timing`, `make targets` | Flat timing across both levels, and the targets that sign-off does not judge |
| `make ready-paths` | Routed timing of each cluster's `clC_dlv_ready` path at SS (review finding R1) |
| `make signoff` | Every level from a clean checkout to GDS, each level's whole sign-off with its figures recorded, the hand-off views, then the project's own checks (`SIGNOFF_CORES` sets the sign-off's jobs, 4 by default) |
| `make drc-whole` | The flow's DRC deck over the whole die of the top, tile by tile, with each marker inside a register file matched to its LEF pins drawn alone and the rest judged against the stock flow's example block and a passing sign-off draw (`DRC_GDS`, `DRC_JOBS`, `DRC_FIRST_CORE` and `DRC_SIGNOFF_MARKERS` choose the layout, the cores and the draw; about 2.3 hours on nine cores for the top). `make signoff` runs it beside the top's sign-off on 6 cores |
| `make macro-pin-trial` | The descriptor macro routed alone, a diagnostic of its pin access that the flow does not use |

`scripts/budget_view.py` writes the budget view of the bank, which the
top's ECO round times as a third corner so that it closes the top's side of
every partition port to its budget (`runs/lfc_top_eco_26.rst`).

## Documents

- `doc/specification.rst`: the specification, with the floorplan, clocking and derived sizes and budgets
- `doc/interface.rst`: the ports and registers, and the outcome wherever requests meet
- `doc/integration.rst`: the integrator's guide
- `doc/design_review.rst`: the review findings and the runs that cover them
- `model/README.rst`: the protocol models and their results
- `runs/`: the run table (`runs/runs.csv`), the run records, `runs/release_1.rst` for release 1.0, `runs/release_2.rst` for release 1.1 and `runs/release_3.rst` for the first, failed run of release 1.2's flow, `runs/release_4.rst` for release 1.2 and `runs/release_5.rst` for release 1.3
- `tools/README.rst`: the tools, their versions and the step each one runs
