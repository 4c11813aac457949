make signoff from a clean checkout at commit a7f896b
=====================================================

``make signoff`` was run in a fresh clone of commit a7f896b, with its
``build/`` on an empty scratch folder and ``SIGNOFF_CORES=6``. It rebuilt the
bank and the top from synthesis to GDS, ran both levels' whole sign-off, and
then the project's own checks. The top's layout is routing run 10
(``runs/lfc_top_route_10.rst``); its router gave the same violation count at
every iteration as the run made in the working tree.

Bank (run lfc_bank_signoff_10)
------------------------------

::

    SIGNOFF PASS lfc_bank: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, goals, faults

The script's summary called the bank's step failed: it compared the verdict
line with the bare words ``SIGNOFF PASS``, and the command prints the level's
name and counts after them. The comparison was fixed in commit 7bbdddc.

Top (run lfc_top_signoff_4)
---------------------------

::

    PASS  size, design, structure, placement, grid, equiv, rtl, bench,
          coverage, crossings, power, parasitics, corners, macros, gatesim,
          mutants
    OPEN  lvs          6 of 7 items passed
          fail shorts: 175 shorts: VDD to _13206_ to _13211_ to _13216_, ...
    FAIL  electrical   7 of 14 items passed
          fail slew/func/SS: 85 pins over; worst rebuffer5130/A 0.508 ns
          (at most 0.32), u_bank0/out_qidx[1] 0.4976 ns
    FAIL  slack        36 of 38 items passed
          fail pending/hold/*: nothing fails under the pending row ...
          fail pending/setup/*: nothing fails under the pending row ...
    OPEN  ir           0 of 2 items passed
          fail drop/VDD: 2.929 % (at most 1.8), 20.5 mV at u_bank0
          fail drop/VSS: 2.7154 % (at most 1.8), 19 mV at u_bank2
    OPEN  routing      4 of 37 items passed
    OPEN  drc          3 of 11 items passed
          fail rule/M6.W.2: 298 of 'Max. vertical width of M6 : 640nm'
          fail rule/M4.S.2: 56 ..., M5.S.2: 34, M6.S.2: 18, M7.S.2: 10,
          V5.S.1-2-3: 7, V6.S.1-2-3: 14, V7.M7.EN.1: 21

Setup and hold are met at every corner in both modes; the two slack failures
are pending rows that no longer fail, since removed. The port buffer check
passes with the buffer on ``rst_n``. The LVS cell check passes with the merge
fix (``runs/lfc_top_lvs_2.rst``), and the shorts are the router's. The M6
width markers are the full-height stacks under the 1.6 um M8 straps, whose
landing on M6 is 1.6 um tall against the deck's 640 nm. The stacks of eight
and four rows of commit 0730a76 stand 0.6 and 0.3 um tall.

The run ended after 11,623 s with::

    SIGNOFF FAIL lfc_top (not signed off): 18 passed; failed: slack, clocks,
    electrical, sdc, constrained, exceptions, record; open: routing, ir, drc,
    lvs
    ERROR sdc          0 of 1 items passed, 9010 s
          error run: openroad had not finished after 120 minutes (patience =
          3 triples every time-out); see .../timing/func/SS/audit.log
    ERROR exceptions, constrained, clocks: the same
    PASS  levels       1 of 1 items passed
    PASS  goals        4 of 4 items passed
    ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for lfc_top: run once with
          --record, and commit it

The clocks, sdc, constrained and exceptions checks read one timing audit of
each mode, which checks every one of the 2,884 ports twice. It had reached
the second pass (``after-port cl1_push_data[125]``) when it was stopped at
120 minutes, about three hours and twenty minutes of work in all. The
configuration's patience is now 4. The top has no recorded row yet.

Flat timing and targets
-----------------------

The run's own flat timing and target steps also ran, with the scripts of
a7f896b. Flat timing and the target checks were run again on this run's
sign-off output with the tap selection of commit 0c06e57 (``make -k flat-timing targets
TOP_SIGNOFF_DIR=... BANK_SIGNOFF_DIR=... TARGETS_DIR=...``). With the script of
a7f896b the gate trees' buffers, which the clock-tree script names after
their tap, were read as taps, and the spread came out 152.1 ps.

=====================================  ==========================  ==================
Figure                                 Route 5 (lfc_top_signoff_3)  This run
=====================================  ==========================  ==================
Flat setup, SS                         +36.6 ps                    +8.6 ps
Flat hold, SS and FF                   -0.9 ps, -7.0 ps            +29.9 ps, -2.5 ps
Hold out of the partitions             +57.3 ps                    +56.8 ps
Tap spread, SS and FF                  4.0 ps, 3.9 ps              8.2 ps, 7.4 ps
Insertion at SS                        443.4 ps                    408.4 ps
Skew across both levels, SS and FF     132.6 ps, 97.7 ps           81.9 ps, 52.9 ps
Hold buffers, top                      7.37%                       5.49%
SLVT, top and all                      12.1%, 7.4%                 10.4%, 6.5%
Cells as placed                        135,524                     132,461
Partition budgets missed at SS         1,381                       1,406
Static drop, VDD and VSS (sign-off)    10.2%, 5.4% (route 4)       2.93%, 2.72%
=====================================  ==========================  ==================

The flat hold miss is on push data inputs into the beat slots at FF (TNS
-34.0 ps), which sign-off with the bank's views passes. The budget misses are
the banks' scan ports in the functional mode and minimum output delays, the
worst on ``u_bank0/out_qidx[1]``, whose net also slews 498 ps.

The target step read the drop sums from the sign-off's report: 3.339% on VDD
and 3.034% on VSS against 2.5%. The scan shift through every chain of both
levels and the four-state reset check passed.

The top's views were not written in this run: the step ran before the top's
sign-off and needs parasitics, which the flow's extraction refuses for a
route with shorts. Commit 80e44a2 moved it after the sign-off, to time on the
sign-off's parasitics.
