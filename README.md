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

![Routed lfc_top of the first release 1.2 run](doc/images/lfc_top.png)

The routed top of the first release 1.2 run (routing run 22 with ECO round
lfc_top_eco_29, commit 2fc5484, not signed off: one pin over the slew limit), drawn by `flow/draw.tcl` (`make
top-picture`) from that run's database. The supply nets with the grid's straps, the fill and the taps
are left out, and of the wiring only M6 (grey) and M7 (pink) are drawn,
faintly. Registers and clock gates are yellow, buffers and inverters cyan and
other logic green. The four partitions, drawn as their abstracts, sit in a
2x2 around the central cross and are covered by the M7 buses between the two
halves. The two `fakeregfile_128x64` descriptor macros stand in the vertical
arm north and south of the centre. The cluster ports are on the north and
south edges, the snoop channels on the east and the register port, scan,
clock and reset on the west.

![Where the arms cross, first release 1.2 run](doc/images/lfc_top_cross.png)

The central 70 x 70 um of the same layout, where the two arms cross. The
ingress arbiter, the free lists and the snoop router fill the square fence at
the centre, and the bank-edge stages fill the 7 um strips of the vertical arm
along the partitions' edges.

## Status

The block is not signed off. The last run with SIGNOFF PASS at both levels
is release 1.1 (commit ef2e290, below). The first clean-checkout `make
signoff` of the flow meant for release 1.2 (commit 2fc5484,
`runs/release_3.rst`) closed the two own checks that release 1.1 missed:
flat timing met every partition budget in all four placements and both
modes at SS and FF (lfc_top_flat_11, where release 1.1 missed 39), and the
whole-die DRC passed on that run's own top GDS (lfc_top_drc_6). The bank
passed sign-off (lfc_bank_signoff_15, and `--release` in lfc_bank_release_3).
The top did not: its `--release` run on the same layout passed 28 checks
and failed `electrical` on one pin left at 324.6 ps against 320 ps by the
new budget ECO round (lfc_top_release_3), and the run's own top sign-off was
killed for want of memory by runs started beside it. The fix, threshold
swaps after the ECO route (commit 11af432), passed sign-off's electrical,
slack, routing and LVS checks on a copy of that layout (lfc_top_signoff_14
and lfc_top_signoff_15); a clean-checkout run at that commit is still to
come. The table below gives release 1.1's figures, except the rows for the partition
budgets, slew and DRC, which give the first release 1.2 run's as well.

Release 1.1's clean-checkout `make signoff` at commit ef2e290 gave SIGNOFF
PASS at both levels: `lfc_bank` with 27 checks
(lfc_bank_signoff_14) and `lfc_top` with 28, its timing audit included
(lfc_top_signoff_12). `signoff run --release` on copies of the same build
passed at both levels (28 and 29 checks, lfc_bank_release_2 and
lfc_top_release_2).

One of the project's own checks failed in that run, and release 1.1 is made
with it open in `signoff/pending`. The flat budget check misses 39 of the
partitions' port budgets at SS in each mode (of 5,624 in the functional mode
and 5,752 in shift), every one a maximum output delay of `out_*` (worst
`u_bank3/out_port[1]`, 788.7 ps against 650 ps). The top's layout is timed
with the partitions' real views, which leave their outputs early, and it
spends the difference on the wires and logic before the delivery ports.
Flat timing of both levels itself meets setup and hold at SS and FF in both
modes.

A second own check was added after the release. Sign-off's DRC checks a
sample of the top's windows; `make drc-whole`, now also a step of `make
signoff`, runs the same deck over the whole die. On a rebuild with release
1.1's flow it passes at the bank and at the top (lfc_bank_drc_2,
lfc_top_drc_5), where it matches each of the 634 markers inside the two
descriptor macros to a marker of the register file's LEF pins drawn alone.
It has not yet run in a `make signoff` run, and `drc.whole_layout` stays
open because sign-off's own deck checks only a sample. Every other target in
the table is met.

The figures below come from release 1.1's run at commit ef2e290, recorded
in `runs/release_2.rst`, except where the DRC row names the whole-die runs
lfc_bank_drc_2 and lfc_top_drc_5 (commits d0b4155 and ba8f734, on a rebuild
of the same flow at commit d7de39f). The commits after ef2e290 add the
records of these runs, the documents' figures, the pictures, the top's
figures row in `runs/signoff.csv`, notes in `tools/README.rst` and the
whole-die DRC script with its make target; none of them changes the RTL,
the constraints or a layout script.

## Release 1.1

Release 1.1 is commit ef2e290. It differs from release 1.0 (commit 166ba64,
`runs/release_1.rst`) in one step of the top's ECO round, which sizes up the
port buffers of outputs with long wires and so removed release 1.0's flat
setup miss of 1.5 ps on `scan_out[33]` (`runs/lfc_top_eco_23.rst`). From a
clean checkout of that commit, `make signoff` rebuilt both levels from RTL
to GDS at four threads, ran each level's whole sign-off with `--record`,
built the hand-off views and ran the project's own checks. Every figure in
the table below comes from it unless its row names another run.

Release 1.1's route could not be rebuilt exactly, because some of the
router's passes ended on a wall-clock budget. Since commit ee0c56c they end
on an iteration count, and the route and ECO round of the top now repeat
byte for byte, also between four and eight threads (routing runs 20 to 22,
`runs/lfc_top_route_20.rst`, `runs/release_3.rst`).

## Targets

Runs of release 1.1 at commit ef2e290: bank sign-off lfc_bank_signoff_14,
routing run 18 with ECO round lfc_top_eco_24, top sign-off
lfc_top_signoff_12, flat timing lfc_top_flat_8 and the target script's run
on them.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Bank timing, SS 0.63 V 100 C and FF, 5% OCV, both modes | >= 0 | setup +6.6 ps at SS, hold +8.2 ps at FF | lfc_bank_signoff_14 | met |
| Top timing with the bank's views, both modes | >= 0 | setup +20.6 ps at SS, hold +4.2 ps at FF and +35.9 ps at SS | lfc_top_signoff_12 | met |
| Flat timing across both levels, both modes, SS and FF | >= 0 | setup +20.6 ps at SS in the functional mode, +5,454.4 ps at SS in shift, +198.4 ps at FF; hold +35.9 ps at SS and +4.2 ps at FF | lfc_top_flat_8 | met |
| Hold on partition-to-top paths, both modes | >= 0 | +36.5 ps | lfc_top_flat_8 | met |
| Partition budgets in all four placements | every port | release 1.1: 39 of 5,624 missed at SS, worst `out_*` 788.7 ps against 650 ps. First release 1.2 run: 0 of 5,624 (func) and 0 of 5,752 (shift) missed at SS and FF, least margin 2.0 ps | lfc_top_flat_8 (ef2e290); lfc_top_flat_11 (2fc5484) | met in the first release 1.2 run, which is not signed off |
| H-tree tap arrivals, SS and FF | within 15 ps | 5.7 ps and 5.2 ps | H-tree report of `make handoff` | met |
| Insertion, clock pin to any flop or macro, SS | <= 590 ps | 408.6 ps | H-tree report, lfc_top_flat_8 | met |
| Skew across both levels | <= 100 ps | 79.0 ps at SS, 62.0 ps at FF | H-tree report, lfc_top_flat_8 | met |
| Hold buffers, share of cell area | < 8% at each level | bank 6.62%, top 6.57% | target script | met |
| SLVT share of cells | <= 32% | bank 2.3%, top 8.8%, all 5.7% | target script | met |
| Partition utilization | 54% | 56.1% | lfc_bank_signoff_14 | met, within the check's 3 points |
| Outline | bank <= 9,100 um2, top <= 62,000 um2 | bank 9,019.3 um2 (90.8 x 99.4 um), top 61,784.4 um2 (242.4 x 254.9 um) | lfc_bank_signoff_14, lfc_top_signoff_12 | met |
| Plain channels | <= 12 um | 10.82 um | target script | met |
| Static IR drop, bank share | <= 0.5% | 0.41% on VDD, 0.32% on VSS | lfc_bank_signoff_14 | met |
| Static IR drop, top share and the sum | <= 2.0%, sum <= 2.5% | top 1.89% on VDD and 1.97% on VSS; sums 2.297% and 2.287% | lfc_top_signoff_12, target script | met |
| Routing and LVS | clean | both levels 0 router violations, 0 shorts and 0 opens | lfc_bank_signoff_14, lfc_top_signoff_12 | met |
| DRC | no class beyond a stock block's | none at either level, on the windows that sign-off draws (130 of the top's 650, and two more draws of 130); over the whole die of a rebuild with the same flow, the project's own tiled run of the deck finds none at either level, beside 634 markers of the register file abstract's own pins at the top | lfc_bank_signoff_14, lfc_top_signoff_12, lfc_top_drc_1, lfc_top_drc_2; lfc_bank_drc_2, lfc_top_drc_5; on the first release 1.2 run's own top GDS, 169 tiles, none of the design's own: lfc_top_drc_6 (2fc5484) | met on the windows that sign-off checks and on the rebuild's whole die; sign-off's whole-die check open |
| Slew, capacitance, fanout | Liberty's | release 1.1: no pin over, worst top slew 307.8 ps at SS. First release 1.2 run: one top pin at 324.6 ps against 320 ps; with commit 11af432's threshold swaps on a copy, none over | lfc_top_signoff_12 (ef2e290); lfc_top_release_3 (2fc5484); lfc_top_signoff_14 (11af432, copy) | met in release 1.1; open for release 1.2 |
| Push and delivery rate, sustained workload | >= 2.0 lines/cycle each way | 2.000 and 2.000 | bench, lfc_top_signoff_12 | met |
| Forward latency | <= 16 cycles | 10 in the workload, 16 worst in four-way collisions | bench runs workload and collide, lfc_top_signoff_12 | met |
| Snoop response latency | <= 7 cycles | 7 worst over every run | bench, lfc_top_signoff_12 | met |
| Cells | about 115,000 as placed | 135,080 (top 70,740, banks 4 x 16,085); synthesis 38,605 and 12,418 | target script | met within the check's 20% |
| SRAM macros | 38 | 38 | target script | met |
| Coverage and mutants | 90% of lines and branches; the sign-off's mutant bars | 100%; mutants killed 90.0% and 95.0% at the top, 93.3% and 90.0% at the bank, with the survivors listed below | lfc_top_signoff_12, lfc_bank_signoff_14 | met |
| `clC_dlv_ready` paths (review finding R1), SS | >= 0 | +19.0, +32.5, +27.3 and +28.9 ps | lfc_top_ready_2 (`make ready-paths` on the release layout) | met |

"The target script" is release 1.1's run of `make targets` on these runs,
and the H-tree report is the one its `make handoff` wrote.

Timing through the register files rests on their typical-only views, so those
figures are estimates. The drop figures take the partitions' power from the
bank's own sign-off run, and the register files' power from Liberty, which
states more than the requirements' 1.2 and 1.5 mW.

## What is closed and what is open

Closed: the specification, interface, integration and review documents; the
two protocol models; the RTL of both levels at full size; the self-checking
testbench; both levels' layouts from RTL to GDS in one clean-checkout run,
each with SIGNOFF PASS, and both levels' release runs (release 1.1,
ef2e290); every partition budget in all four placements and the whole-die
DRC on the run's own GDS, met in the first release 1.2 run (2fc5484), whose
top failed one slew pin; the top's floorplan,
power grid, scan, H-tree and clock trees with every clock target; its
routing with no router violation, LVS clean, timing met at SS, TT and FF in
both modes, slew within the limit, and static drop within its 2.0% share;
the partitions' minimum (hold) budgets, derived for all four placements;
flat setup and hold at SS and FF in both modes; the hand-off views with the
H-tree's tap and insertion report, built by `make handoff`; the routed
timing of review finding R1; CI, green in a fresh clone with an empty HOME
(run ci_15, see below).

Open, each in `signoff/pending` with its figure:

- `top.slew_after_eco`: in the first release 1.2 run (commit 2fc5484) the
  top's sign-off failed `electrical` on one pin, `rebuffer11665/A` at
  324.6 ps against 320 ps, left by the budget ECO round's reroute
  (lfc_top_release_3). Commit 11af432 swaps such drivers to the fastest
  threshold after the ECO route; on a copy of that layout electrical, slack,
  routing and LVS passed (lfc_top_signoff_14, lfc_top_signoff_15). A
  clean-checkout `make signoff` at that commit has not run.
- `drc.whole_layout` (a `tool:` row): sign-off's deck checks 130 of the top's
  650 windows a run and has no setting for the whole die. Three draws on
  release 1.1's layout, and a fourth on a rebuild with the same flow, found
  no marker beyond a stock block's. Standing in for the rest, `make
  drc-whole` runs the flow's deck over every 20 um tile of the die
  (`runs/lfc_top_drc_4.rst`, `runs/lfc_top_drc_5.rst`) and judges each
  marker inside a register file against the same macro's LEF pins drawn
  alone. On the rebuild it passes on the whole bank and the whole top, where
  634 markers are the register file abstract's own pins, and it fails on an
  M4 wire injected beside a register file pin.
- `top.placement_buffers`: global placement's timing mode keeps about 12,500
  buffers in the top. Two settings were tried and rejected, and a lower
  density, tried with the budget view, overflowed the global route.
- `bench.mutant_survivors`: both mutant checks pass, but four mutants of the
  top's draw survive the bench. On scratch copies, no stored word reaches one,
  two change nothing that the pins show and one needs 2^21 events
  (`runs/bench_mutants_1.rst`). No better test has been found.

Weaknesses outside `signoff/pending`: in release 1.1 the ECO round's own
slew check with `scan_en` left free put seven scan enable pins up to
0.29 ps over the limit (commit 11af432 clears them on a copy, unconfirmed by
a full run); the budget view reads about 33 ps stricter than the flat check,
and after the ECO route 73 ends stay over it by up to 31.4 ps while the flat
check passes; the ECO route now takes about 2,300 s with no time bound; and
the first release 1.2 run's own top sign-off was killed for want of memory
by runs started beside it.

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
what it needs first. A run in a fresh clone with an empty HOME took 971 s
at commit acd8478 (run ci_15), whose flow is that of commit 2fc5484.

| Command | What it does |
|---|---|
| `make ci` | Sign-off's lock, design, bench, coverage and mutant checks of the top and the bank's function checks, the four-state reset check, the bank's flow through placement with its placement, floorplan, equivalence and scan checks, the top's synthesis, and early sign-off of both levels |
| `make bench` | Every testbench run in the simulator |
| `make bench-entries32` | Every testbench run at 32 staging entries |
| `make model` | The two Murphi protocol models, outside CI |
| `make bank-handoff`, `make top-handoff` | A level's layout to GDS with its hand-off views |
| `make handoff` | Every view of both levels in `build/handoff/`, the H-tree tap and insertion report at SS and FF, and a manifest |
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
- `runs/`: the run table (`runs/runs.csv`), the run records, `runs/release_1.rst` for release 1.0, `runs/release_2.rst` for release 1.1 and `runs/release_3.rst` for release 1.2
- `tools/README.rst`: the tools, their versions and the step each one runs
