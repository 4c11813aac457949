Release 1.3: make signoff from a clean checkout of commit f8e6391
=================================================================

Release 1.3 is commit f8e6391. It differs from release 1.2 (commit f9bb8b0,
``runs/release_4.rst``) in the scan shift check alone, and in documents.
``make bank-scan-shift`` and ``make top-scan-shift`` traced the placed
databases, written right after scan stitching, although the clock-tree,
route and ECO stages edit the scan links after it. They now trace each
level's final database (the bank after its ECO round, the top after its
ECO round with the bank's final chain table in each partition) and shift
the netlist written from it, and ``make scan-probe``, a new step of ``make
signoff``, shows that a cut scan link of either final database fails both
the trace and the shift. No flow stage, constraint, RTL or limit changed,
so the layout is release 1.2's.

Commands
--------

::

    git clone <this repository> src && cd src     # commit f8e6391
    SIGNOFF_CORES=6 DRC_JOBS=9 make signoff       # scripts/signoff.sh

The clone stood in a scratch folder with ``build/`` inside it, and nothing of
an earlier build. The run began at 03:34 UTC on 2026-12-23 and ran alone on
the machine. Sign-off ran with six jobs, and the whole-die DRC on nine cores
of its own (cores 6 to 14). The top's stages ran at the flow's eight
threads.

Steps
-----

======================  ======  ========  ==============================================
Step                    Result  Seconds   What it ran
======================  ======  ========  ==============================================
tools                   pass    1         the tools' presence
bank_build              pass    78        ``make bank-route bank-gds bank-handoff``
bank_signoff            pass    2,449     whole sign-off of lfc_bank, ``--record``
top_build               pass    2,449     ``make top-route top-gds``
top_handoff             pass    85        the top's views on the flow's extraction
bank_scan_shift         pass    1         the bank's final database: 8 chains shift
top_scan_shift          pass    4         the top's final database: 48 chains shift
scan_probe              pass    10        a cut link fails trace and shift, both levels
xcheck                  pass    0         no control output unknown after reset
top_signoff             pass    4,568     whole sign-off of lfc_top, ``--record``
handoff                 pass    15        ``make handoff``
flat_timing             pass    24        ``make -k flat-timing``, four sessions
targets                 pass    4         18 of 18 targets
top_drc_whole           pass    4,611     ``make drc-whole`` on the run's top GDS
======================  ======  ========  ==============================================

    signoff.sh: lfc_bank SIGNOFF PASS lfc_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    signoff.sh: lfc_top SIGNOFF PASS lfc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    signoff.sh: all steps took 7139 s, 14 passed, 0 failed
    signoff.sh: PASS

So the run passed: SIGNOFF PASS at both levels, and every own check of the
project, the scan shift of both final databases, the flat partition budgets
and the whole-die DRC included.

Scan shift of the final databases
---------------------------------

``scripts/scan_chains.tcl`` read ``build/lfc_bank/eco.odb`` and then
``build/lfc_top/eco.odb`` with the bank's chain table for each partition,
found every chain complete from ``scan_in[k]`` to ``scan_out[k]`` through
the buffers and hold cells that the later stages put on the links, and
wrote the netlist that the simulator shifted (the bank's netlist in each
partition)::

    scan: 8 chains traced, 3740 scan flops
    scan: PASS, 8 chains shift
    scan: 48 chains traced, 11978 scan flops
    scan: PASS, 48 chains shift

The chains hold 26,938 scan flops in all (4 x 3,740 + 11,978):

=========================  =====================  ==========================================
Chains                     Flops                  Inverting
=========================  =====================  ==========================================
``8b`` to ``8b+7``          467 (16) or 468 (16)   the 467-flop chains (``8b``, ``8b+2``,
                                                  ``8b+4``, ``8b+6``)
32 to 47                   748 (6) or 749 (10)    the 749-flop chains (33, 35, 36, 38, 39,
                                                  41, 43, 44, 46, 47)
=========================  =====================  ==========================================

These are the lengths and inversions that the integration guide gave
before, from the trace of the placed databases: the buffers and hold cells
that the later stages put on the links change no chain's length or
parity.

The probe (``make scan-probe``, ``scripts/scan_probe.sh``) cut the scan
input of the first scan flop by name in a copy of each final database::

    scan-probe: bank: cut push_data\[0\]$_DFF_P_ SI _00676_ in a copy of build/lfc_bank/eco.odb
    scan-probe: bank: trace fails as it must: scan: FAIL chain 6 is broken after 376 flops
    scan-probe: bank: shift fails as it must: scan: chain 6 of 467 flops FAILS: 534 of 534 outputs differ, first after shift 467
    scan-probe: top: cut delivery\[0\].u_port.accept_beat$_DFFE_PP_ SI _06156_ in a copy of build/lfc_top/eco.odb
    scan-probe: top: trace fails as it must: scan: FAIL chain 43 is broken after 104 flops
    scan-probe: top: shift fails as it must: scan: chain 43 of 749 flops FAILS: 814 of 814 outputs differ, first after shift 749
    scan-probe: PASS, a cut scan link fails the trace and the shift at both levels

The shift of each cut netlist ran against the good chain table, so it
shows that the simulation fails on a broken chain by itself, apart from
the trace. Before the run, the same two shifts and the probe passed on a
build of the same flow in the working tree at four threads (lfc_top_scan_1),
which showed that no flow stage needed mending. On that build,
the netlists that the trace wrote from the two final databases were
compared with the hand-off netlists ``final.v`` of both levels and differ
only in their comment lines.

lfc_bank: lfc_bank_signoff_17
-----------------------------

The bank was rebuilt from RTL to GDS in 78 s, and its sign-off gave release
1.2's figures to the last digit (setup +6.6 ps at SS, hold +8.2 ps at FF,
cell area 2,663.1 um2, 67.3 mW, drop 0.41% on VDD and 0.32% on VSS)::

    SIGNOFF PASS lfc_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

lfc_top: routing run 24, ECO round lfc_top_eco_32, lfc_top_signoff_17
---------------------------------------------------------------------

The route stage's DEF is the same file, byte for byte, as that of routing
runs 20 to 23 (``6c3c9c29258d58574f892ba58f47bc1b route.def``), and the ECO
round's DEF is the same file as that of the working tree's own build at four
threads (``6a1b8ee45df21f8cc55cd8345d24fd4b eco.def``). The ECO round
(lfc_top_eco_32) gave lfc_top_eco_31's figures::

    eco: 95 cells swapped to a faster threshold on paths over their budget
    eco: eco slow setup WNS 3.1 ps
    eco: eco budget setup WNS -3.1 ps
    eco: eco fast hold WNS 10.1 ps
    eco: 0 pins over the slew limit with scan_en free

The run's top sign-off (lfc_top_signoff_17, 4,568 s at six jobs) gave
lfc_top_signoff_16's figures: setup +18.4 ps at SS (TT +129.1, FF +186.2),
hold +4.1 ps at FF (SS +36.2, TT +21.1), worst slew 295.4 ps at SS against
320 ps, static drop 1.89% on VDD and 1.97% on VSS (13.8 mV), 0 router
violations, LVS clean, cell area 11,499.2 um2, 341.5 mW::

    PASS  lvs          7 of 7 items passed, 486 s
    PASS  electrical   13 of 13 items passed, 906 s
    PASS  slack        36 of 36 items passed, 913 s
    PASS  ir           2 of 2 items passed, 1140 s
    PASS  routing      6 of 6 items passed, 1258 s
    PASS  drc          3 of 3 items passed, 2117 s
            note: the deck ran on 130 of the die's 650 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2198 s
    SIGNOFF PASS lfc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The project's own checks
------------------------

Flat timing (lfc_top_flat_13), both levels flat on sign-off's netlists and
parasitics, passed every session with every partition budget met, with
lfc_top_flat_12's figures::

    func SS   setup +20.0 ps     hold +36.2 ps   0 of 5,624 budgets missed, PASS
    func FF   setup +199.7 ps    hold +4.0 ps    0 missed, PASS
    shift SS  setup +5,451.3 ps  hold +36.2 ps   0 of 5,752 missed, PASS
    shift FF  setup +5,662.4 ps  hold +4.0 ps    0 missed, PASS

The least margins on the maximum budgets at SS in the functional mode are
39.3 ps on ``sq_*`` and 44.4 ps on ``out_*`` (``u_bank1/out_data[222]``);
the least margin on a minimum budget is 13.6 ps, on ``u_bank3/out_beat``
at FF. Skew across both levels is 79.0 ps at SS and 62.4 ps at FF,
insertion 408.9 ps at SS. Release 1.2's record and README gave 14.7 ps
(``u_bank1/out_port[0]``) as the least minimum-budget margin of the same
layout; that is the least at FF among ``u_bank1``'s ports, and the
smallest over all four partitions is the 13.6 ps above.

Targets: 18 of 18 passed, the drop sums included (2.297% on VDD and 2.287%
on VSS against 2.5%).

Whole-die DRC (lfc_top_drc_8), all 169 tiles of the run's own top GDS on
nine cores, judged against the markers of the run's own top sign-off::

    drc_whole: 169 tiles, 0 failed, 435365 markers, 634 of the black boxes' own pins, 0 in 0 rules of the design's own (0 inside black boxes), 2 s

Release bars
------------

After the run, ``signoff run --release`` ran on the run's own build of each
level, with output folders of their own, side by side at ten jobs (top) and
four (bank), and nothing else on the machine::

    lfc_bank_release_5, 822 s:   SIGNOFF PASS lfc_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    lfc_top_release_5, 4,376 s:  SIGNOFF PASS lfc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

What was not run or is open
---------------------------

* ``make ready-paths``, ``make model`` and ``make bench-entries32`` were not
  run again: the RTL is that of commit 2fc5484, where they passed
  (``runs/release_3.rst``).
* ``lock`` is not applicable in a scratch clone; the limits files are the
  locked ones.
* Sign-off's own DRC samples 130 of 650 windows (``drc.whole_layout``, a
  pending row whose reason starts with 'tool:'; its help for version 1.6d,
  read again this session, still offers no whole-die setting); the
  project's whole-die run above stands in for the whole die.
* Four mutants of the top's draw survive (``bench.mutant_survivors``), and
  the top keeps about 12,500 buffers from timing-driven placement
  (``top.placement_buffers``).
