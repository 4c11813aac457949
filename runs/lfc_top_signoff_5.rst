make signoff from a clean checkout at commit 0730a76
=====================================================

A second clean-checkout run of ``make signoff`` was started at commit
0730a76, which puts the top's M8 straps every 10.8 um with short stacks
(``runs/lfc_top_route_10.rst``, routing run 13). It rebuilt both levels to GDS
and signed off the bank again (SIGNOFF PASS, 27 checks). The top's whole
sign-off was still running when this record was written: its timing audit
checks each of the 2,884 ports twice in each mode and took over three hours in
the run at a7f896b. The items below are those that had reported.

Top sign-off, items reported
----------------------------

::

    PASS  size, design, structure, placement, grid, equiv, rtl, bench,
          coverage, crossings, power, parasitics, corners, macros, gatesim
    OPEN  lvs          6 of 7 items passed
          fail shorts: 78 shorts: VDD to _13206_ to _13211_ to _13216_, ...
    FAIL  electrical   11 of 14 items passed
          fail slew/func/SS: 52 pins over; worst port_buffer20853/Y 0.4273 ns
          (at most 0.32), port_buffer20854/Y 0.4086 ns
    FAIL  slack        36 of 38 items passed
          (the two pending rows for setup and hold that no longer fail)
    OPEN  ir           0 of 2 items passed
          fail drop/VDD: 1.9684 % (at most 1.8), 13.8 mV at u_bank0
          fail drop/VSS: 2.0577 % (at most 1.8), 14.4 mV at u_bank2
    OPEN  routing      4 of 36 items passed
    OPEN  drc          3 of 12 items passed
          fail rule/M6.W.2: 24 of 'Max. vertical width of M6 : 640nm' at
          (117.85, 207.20), (120.01, 207.20), (122.17, ...)
          fail rule/M4.S.2: 36, M5.S.2: 22, M6.S.2: 8, M7.S.2: 6, V4: 2,
          V5: 4, V6: 15, M2.S.6: 1
    PASS  mutants      2 of 2 items passed

The M6 width markers fell from 298 to 24 with the short stacks. The 24 left
are the descriptor macros' comb fingers, whose stacks from M5 to M8 are still
full height under the 1.6 um M8 straps.

Flat timing and targets
-----------------------

These were run by hand on this run's sign-off output with the scripts of
commit 0c06e57, since ``make signoff`` runs them only after the top's
sign-off ends. The static drop targets could not be judged yet, because the
sign-off's report is written at its end.

=====================================  ==================  ==================
Figure                                 a7f896b (signoff_4)  0730a76 (this run)
=====================================  ==================  ==================
Router violations                      1,464               1,043
LVS shorts                             175                 78
Static drop, VDD and VSS               2.93%, 2.72%        1.97%, 2.06%
Slew misses at SS, TT, FF              85, 23, 20          52, 0, 0
Flat setup, SS                         +8.6 ps             +18.3 ps
Flat hold, SS and FF                   +29.9 ps, -2.5 ps   +23.8 ps, -4.4 ps
Hold out of the partitions             +56.8 ps            +50.7 ps
Tap spread, SS and FF                  8.2 ps, 7.4 ps      5.9 ps, 5.5 ps
Insertion at SS                        408.4 ps            400.7 ps
Skew across both levels, SS and FF     81.9 ps, 52.9 ps    79.5 ps, 55.8 ps
Hold buffers, top                      5.49%               5.31%
SLVT, top and all                      10.4%, 6.5%         12.0%, 7.3%
Cells as placed                        132,461             131,986
Partition budgets missed at SS         1,406               1,380
=====================================  ==================  ==================

The flat hold miss is again on push data inputs into the beat slots at FF
(``cl0_push_data[109]`` to ``push[0].u_port.slot[1].data[109]``, -4.4 ps, TNS
-68.7 ps), which sign-off with the bank's views passes. Flat timing reads hold
on these port paths a few ps worse than sign-off does. A larger hold margin on
the beat slots' inputs would cover it, and was not tried.

Where the drop stands
---------------------

The worst drop is now at the partitions' supply pins (u_bank0 and u_bank2),
not in the cross. A trial on the routing run 4 database with the partitions'
own M8 straps every 6 um over them estimated 2.48% against 2.53% without, so
denser M8 over the partitions is not the lever. The current per pad is the
next one to read: each rail has 36 (VDD) or 30 (VSS) pads for about 480 mA,
13 to 16 mA a pad.
