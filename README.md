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

![Routed lfc_top, routing run 13](doc/images/lfc_top.png)

The picture is the top's routing run 13 at commit 0730a76, rebuilt from a
clean checkout by `make signoff` (run lfc_top_signoff_5) and drawn by
`flow/draw.tcl`. The four partitions (drawn as their abstracts) sit in a 2x2
around the central cross, with the cluster ports on the north and south edges,
the snoop channels on the east and the register port, scan, clock and reset on
the west.

## Status

The bank partition is signed off: `signoff run signoff/lfc_bank.toml` gave
SIGNOFF PASS with 27 checks, last in two clean-checkout runs of `make
signoff` (runs lfc_bank_signoff_10 and the bank step of lfc_top_signoff_5).
The top is not signed off, so the block is not signed off.

`make signoff` rebuilt both levels from a clean checkout to GDS and ran both
whole sign-offs and the project's own checks at commit a7f896b (run
lfc_top_signoff_4), and again at commit 0730a76 (run lfc_top_signoff_5),
whose top sign-off had reported all but its timing audit when these figures
were taken. The top meets setup and hold in both modes in sign-off with the
bank's views, setup in flat timing, and every clock target, including skew
across both levels (79.5 ps at SS). It is open on its router violations
(1,043), most at the 128x64 register files' pins, where the kit's abstract
puts supply strips too close to the pins, and on the shorts and DRC markers
they leave, on static IR drop (1.97% on VDD and 2.06% on VSS against its 1.8%
share), on the slew of 52 pins, on flat hold at FF (-4.4 ps on push data
inputs) and on the partition budgets. Every miss is listed in
`signoff/pending` with its figure. RTL is frozen at commit e52d6be (see
below).

Figures are from the runs named in the table, which are listed in
`runs/runs.csv` with a record of each deciding run in `runs/`. The README's
figures were collected at commit 45b65d1.

## Targets

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Bank timing, SS 0.63 V 100 C and FF, 5% OCV, both modes | >= 0 | setup +6.5 ps at SS, hold +6.2 ps at FF | lfc_bank_signoff_10 | met |
| Top timing with the bank's views, both modes | >= 0 | met at SS, TT and FF | lfc_top_signoff_5 | met |
| Flat timing across both levels, both modes, SS and FF | >= 0 | setup +18.3 ps at SS; hold +23.8 ps at SS and -4.4 ps at FF (TNS -68.7 ps) on push data inputs into the beat slots | lfc_top_signoff_5 | open |
| Hold on partition-to-top paths, both modes | >= 0 | +50.7 ps | lfc_top_signoff_5 | met |
| Partition budgets in all four placements | every port | 1,380 of 5,760 port checks missed at SS, scan ports in the functional mode and minimum output delays | lfc_top_signoff_5 | open |
| H-tree tap arrivals, SS and FF | within 15 ps | 5.9 ps and 5.5 ps | lfc_top_signoff_5 | met |
| Insertion, clock pin to any flop or macro, SS | <= 590 ps | 400.7 ps | lfc_top_signoff_5 | met |
| Skew across both levels | <= 100 ps | 79.5 ps at SS, 55.8 ps at FF | lfc_top_signoff_5 | met |
| Hold buffers, share of cell area | < 8% at each level | bank 6.64%, top 5.31% | lfc_top_signoff_5 | met |
| SLVT share of cells | <= 32% | bank 2.3%, top 12.0%, all 7.3% | lfc_top_signoff_5 | met |
| Partition utilization | 54% | 56.1% | lfc_bank_signoff_10 | met, within the check's 3 points |
| Plain channels | <= 12 um | 10.82 um | lfc_top_signoff_5 | met |
| Static IR drop, bank share | <= 0.7% | 0.41% | lfc_bank_signoff_10 | met |
| Static IR drop, top share and the sum | <= 1.8%, sum <= 2.5% | top 1.97% on VDD and 2.06% on VSS; with the bank's 0.41%, 2.38% and 2.47% | lfc_top_signoff_5 | open (top share) |
| Routing, DRC and LVS | clean | bank clean; top 1,043 router violations, 78 shorts in LVS, 9 of 12 DRC rule items fail (M6.W.2 24, spacing markers in the arm) | lfc_bank_signoff_10, lfc_top_signoff_4 and 5 | open at the top |
| Slew, capacitance, fanout | Liberty's | bank met; top 52 pins over 320 ps at SS | lfc_top_signoff_5 | open at the top |
| Push and delivery rate, sustained workload | >= 2.0 lines/cycle each way | 2.000 and 2.000 | bench workload (lfc_bank_signoff_10) | met |
| Forward latency | <= 16 cycles | 10 in the workload, 16 worst in four-way collisions | bench workload, collide | met |
| Snoop response latency | <= 7 cycles | 7 worst over every run | bench snoop_hot | met |
| Cells | about 115,000 as placed | 131,986 (top 67,610, banks 4 x 16,094); synthesis 38,605 and 12,418 | lfc_top_signoff_5 targets | met within the check's 20% |
| SRAM macros | 38 | 38 | lfc_top_signoff_5 targets | met |
| Coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 100% and 100%; 28 of 30 and 18 of 20 | lfc_bank_signoff_10 | met |

Timing through the register files rests on their typical-only views, so those
figures are estimates. The top's figures are on sign-off's own extraction of a
route that the flow's extraction refuses, so the top had no ECO round. The
flat timing and target figures of lfc_top_signoff_5 were run by hand on that
run's sign-off output with the scripts of commit 0c06e57, and its drop sums
are the two sign-offs' figures added, since the target script reads the
top's report only at the end of its sign-off.

## What is closed and what is open

Closed: the specification, interface and review documents; the two protocol
models; the RTL of both levels at full size; the self-checking testbench with
all eleven runs passing, also at 32 staging entries and from random start
states; the bank's layout with SIGNOFF PASS; the top's floorplan, power grid,
scan stitching, H-tree and clock trees, with all clock targets met; the top's
timing in sign-off; the top's GDS merge, whose LVS cell check now passes;
`make signoff` from a clean checkout; CI, which passed in a fresh clone with
an empty HOME (12 steps, 954 s, at commit 7cd7739).

Open, each in `signoff/pending`:

- The top's router leaves about 1,000 to 1,500 violations. About 520 lie at
  the pins of the two `fakeregfile_128x64` macros: the kit's abstract starts
  their M4 supply strips 0.024 um beyond the pins, inside the rules'
  end-of-line keep-out, so no wire can reach some pins cleanly (the
  `fakeregfile_64x64` of the bank keeps 0.072 um and routes cleanly). The
  rest lie in the west half of the vertical arm, where the partitions' pins,
  the macros' pins and the buses meet. The shorts among them fail LVS (78)
  and DRC, and the flow's extraction refuses the layout, so the top's ECO round
  was not made and its Liberty views time on sign-off's parasitics.
- The top's static drop is 1.97% on VDD and 2.06% on VSS against its 1.8%
  share (the sums with the bank's share meet 2.5%). A wide M9 mesh, a stated
  bump map and M8 every 10.8 um cut it from 10.2%. The worst is now at the
  partitions' supply pins.
- 52 pins slew up to 427 ps against 320 ps at SS.
- Flat timing misses hold by 4.4 ps at FF (68.7 ps in all) on push data
  inputs into the beat slots, which sign-off with the bank's views passes.
- The partitions' minimum output budget of 0 ps and their scan ports in the
  functional mode miss 1,380 budget checks, although the flat paths meet hold.
- The top's timing audit, which the clocks, sdc, constrained and exceptions
  checks read, checks every port twice in each mode and was stopped at its
  time-out of 120 minutes in lfc_top_signoff_4, so those four checks were not
  judged. The configuration's patience is now 4. The top also has no recorded
  figures row yet.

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
what it needs first. A run in a fresh clone with an empty HOME took 954 s at commit 7cd7739.

| Command | What it does |
|---|---|
| `make ci` | Sign-off's lock, design, bench, coverage and mutant checks of the top and the bank's function checks, the four-state reset check, the bank's flow through placement with its placement, floorplan, equivalence and scan checks, the top's synthesis, and early sign-off of both levels |
| `make bench` | Every testbench run in the simulator |
| `make bench-entries32` | Every testbench run at 32 staging entries |
| `make model` | The two Murphi protocol models, outside CI |
| `make bank-handoff`, `make top-handoff` | A level's layout to GDS with its hand-off views (`TOP_VIEW_SPEF_DIR` may name a sign-off run's parasitics for the top's) |
| `make flat-timing`, `make targets` | Flat timing across both levels, and the targets that sign-off does not judge |
| `make signoff` | Every level from a clean checkout to GDS, each level's whole sign-off, the top's views on its sign-off parasitics, then the project's own checks (`SIGNOFF_CORES` sets the sign-off's jobs, 4 by default) |

## Documents

- `doc/specification.rst`: the specification, with the floorplan, clocking and derived sizes and budgets
- `doc/interface.rst`: the ports and registers, and the outcome wherever requests meet
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: the review findings and the runs that cover them
- `model/README.rst`: the protocol models and their results
- `runs/`: the run table (`runs/runs.csv`) and the run records
- `tools/README.rst`: the tools, their versions and the step each one runs
