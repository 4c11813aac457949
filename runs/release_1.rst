Release 1.0: make signoff from a clean checkout of commit 166ba64
=================================================================

Commands
--------

::

    git clone <this repository> src && cd src     # commit 166ba64
    make signoff                                   # scripts/signoff.sh: TOOL_THREADS 4, SIGNOFF_CORES 4

The clone stood in a scratch folder with ``build/`` inside it, and nothing of
an earlier build. The run began at 11:47 UTC on 2026-12-21. ``signoff run
--release`` was then run at each level on a copy of the same build folder
(the copy is byte for byte the release run's, made after its top build).

Steps
-----

======================  ======  ========  ========================================
Step                    Result  Seconds   What it ran
======================  ======  ========  ========================================
tools                   pass    1         the tools' presence
bank_build              pass    158       ``make bank-route bank-gds bank-handoff``
bank_signoff            pass    3,329     whole sign-off of lfc_bank, ``--record``
top_build               pass    3,329     ``make top-route top-gds``
top_handoff             pass    189       the top's views on the flow's extraction
bank_scan_shift         pass    1         8 chains of the bank shift
top_scan_shift          pass    6         48 chains of the top shift
xcheck                  pass    1         no control output unknown after reset
top_signoff             pass    9,325     whole sign-off of lfc_top, ``--record``
handoff                 pass    31        ``make handoff``: 22 views, H-tree report, manifest
flat_timing             FAIL    52        ``make -k flat-timing``, four sessions
targets                 pass    8         ``make targets``: 18 of 18
======================  ======  ========  ========================================

The run took 12,904 s and ended ``signoff.sh: FAIL``, because the flat
timing failed; both sign-offs passed::

    signoff.sh: lfc_bank SIGNOFF PASS lfc_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    signoff.sh: lfc_top SIGNOFF PASS lfc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    signoff.sh: all steps took 12904 s, 11 passed, 1 failed

The scan shift steps are short simulations of the final netlists: 1,000
shifts through the bank's 8 chains, and 1,562 through the top's 48 with the
bank's 8 simulated first (``scan: PASS, 48 chains shift``). The step times
of the two sign-offs overlap the others'.

The bank's sign-off ran in the background while the top was built, and the
top's while the top's views, both scan shift simulations and the four-state
check ran.

lfc_bank: lfc_bank_signoff_13
-----------------------------

The bank was rebuilt from RTL to GDS in 158 s. Its netlist, timing and
figures are those of the first release attempt at 0b751c8
(lfc_bank_signoff_12). Sign-off::

    SIGNOFF PASS lfc_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable because the scratch clone has no copy of the
locked limits beside it; the limits files in ``signoff/`` are the locked
ones unchanged, and ``signoff lock`` in the project's own checkout compares
them. ``record`` is not applicable in this run and passes in the release run
below.

=======================================  ===============================
Figure                                   lfc_bank_signoff_13
=======================================  ===============================
Setup, func SS                           +6.6 ps
Hold, func FF                            +8.2 ps (+35.1 ps at SS)
Static drop                              0.41% on VDD, 0.32% on VSS
Die                                      90.774 x 99.36 um, 9,019.3 um2
Utilization                              56.1%
Cells placed                             16,085 (12,418 at synthesis)
Power, sustained workload                67.3 mW
DRC                                      0 markers beyond a stock block's
Bench                                    11 runs pass on RTL, synthesis and final netlists
Coverage, mutants                        100% lines and branches; 93.3% and 90.0% killed
=======================================  ===============================

lfc_top: routing run 17, ECO round lfc_top_eco_22, lfc_top_signoff_11
---------------------------------------------------------------------

The top was rebuilt in 3,329 s. Its route stage gave the figures of routing
run 17 of the first release attempt (global route 19 gcell edges over by 20
tracks; setup -30.9 ps on global routes after repair; 0 router violations;
setup +12.0 ps and hold +10.4 ps on the router's extraction), so it is
routing run 17 again. The ECO round (lfc_top_eco_22) is that of commit
0661efe, and it gave the figures of lfc_top_eco_21 at eight threads::

    eco: 224 of 697 scan enable nets to split
    eco: 1 pins over the slew limit, and 34 more with scan_en free
    eco: slew repair on scan_out[35]
    eco: 0 pins over the slew limit after repair, 1 held drivers freed for it
    eco: 621 buffers added on the wide scan enable nets
    eco: 920 nets rerouted
    eco: 0 router violations
    flow: eco setup WNS 11.8 ps, TNS 0.0 ps
    flow: eco hold WNS 10.4 ps, TNS 0.0 ps
    eco: 0 pins over the slew limit with scan_en free

Sign-off::

    PASS  size         2 of 2 items passed, 79 s
    PASS  design       14 of 14 items passed, 92 s
    PASS  structure    7 of 7 items passed, 101 s
    PASS  placement    4 of 4 items passed, 195 s
    PASS  grid         7 of 7 items passed, 916 s
    PASS  crossings    3 of 3 items passed, 1031 s
    PASS  rtl          6 of 6 items passed, 1129 s
    PASS  lvs          7 of 7 items passed, 1166 s
    PASS  equiv        6 of 6 items passed, 1320 s
    PASS  macros       11 of 11 items passed, 1554 s
    PASS  bench        14 of 14 items passed, 1558 s
    PASS  electrical   13 of 13 items passed, 1569 s
    PASS  parasitics   3 of 3 items passed, 1581 s
    PASS  slack        36 of 36 items passed, 1586 s
    PASS  corners      11 of 11 items passed, 1587 s
    PASS  coverage     3 of 3 items passed, 1751 s
    PASS  power        3 of 3 items passed, 2643 s
    PASS  ir           2 of 2 items passed, 3457 s
    PASS  routing      6 of 6 items passed, 3771 s
    PASS  gatesim      22 of 22 items passed, 4034 s
    PASS  drc          3 of 3 items passed, 7018 s
            note: the deck ran on 130 of the die's 650 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 7376 s
    PASS  exceptions   3 of 3 items passed, 9312 s
    PASS  constrained  19 of 19 items passed, 9313 s
    PASS  clocks       10 of 10 items passed, 9313 s
    PASS  sdc          20 of 20 items passed, 9316 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lfc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The timing audit (clocks, sdc, constrained, exceptions) finished after
2 hours 35 minutes, so every check of the top gave a verdict, and the run
wrote the top's figures to ``runs/signoff.csv``.

=======================================  ===============================
Figure                                   lfc_top_signoff_11
=======================================  ===============================
Setup, SS, functional mode               +17.6 ps (TT +123.8, FF +180.8)
Hold, FF, both modes                     +6.4 ps (SS +35.8 ps)
Slew, capacitance                        0 pins over; worst slew 302.6 ps at SS
Static drop, top's share                 1.89% on VDD, 1.97% on VSS (at most 2.0%)
Router violations, LVS                   0; 0 shorts, 0 opens of 74,223 nets
DRC                                      0 markers beyond a stock block's on 130 of 650 windows
Die                                      242.406 x 254.88 um, 61,784.4 um2
Cells placed in the top                  71,308 (38,605 at synthesis)
Power, sustained workload                341.6 mW with the four partitions
Bench, gate-level                        11 runs on RTL; 22 gate-level runs pass
Coverage, mutants                        100% lines and branches; 90.0% and 95.0% killed
Rates, latency (bench)                   2.000 and 2.000 lines per cycle; forward 10, snoop 7 cycles worst
=======================================  ===============================

Four mutants of the top's draw survive, as in lfc_top_signoff_6 (survivors
9, 11, 13 and 96; ``signoff/pending``, ``bench.mutant_survivors``).

The project's own checks
------------------------

Flat timing (lfc_top_flat_7), both levels flat on sign-off's netlists and
parasitics::

    func SS   setup -1.5 ps     hold +35.7 ps   48 of 5,624 budgets missed
    shift SS  setup +5,398.5 ps hold +35.7 ps   48 of 5,752 budgets missed
    func FF   setup +194.3 ps   hold +6.4 ps    0 missed, PASS
    shift FF  setup +5,648.3 ps hold +6.4 ps    0 missed, PASS

Every budget missed is a maximum output delay of ``out_*`` (worst
``u_bank1/out_port[1]``, 794.1 ps against 650 ps; 17, 14, 8 and 9 in
``u_bank0`` to ``u_bank3``); ``runs/lfc_top_budgets_2.rst`` gives the cause
and two trials. The setup miss is the top's own ``scan_out[33]`` in the
functional mode::

    Startpoint: push[2].u_port.slot[0].data[108]$_DFF_P_
    Endpoint: scan_out[33] (output port clocked by clk)
     155.79  871.51 ^ port_buffer21375/Y (BUFx2_ASAP7_75t_R)
    -400.00  916.76   output external delay
              -1.53   slack (VIOLATED)

Sign-off's timing of the top meets the same path by +51.8 ps: both take the
output budget from the register at the mean clock arrival, and the flat
design's mean counts the partitions' 14,960 flops as well, so the reference
register differs (``push[1].u_port.slot[2].data[34]`` in the flat run,
``push[0].u_port.slot[1].data[3]`` in sign-off's). Both are listed in
``signoff/pending``.

Targets (``make targets``, 18 of 18 pass)::

    TARGET partition_utilization 56.1% 54+-3% PASS
    TARGET plain_channel_width 10.82um <=12um PASS
    TARGET slvt_share_bank 2.3% <=32% PASS
    TARGET slvt_share_top 8.9% <=32% PASS
    TARGET slvt_share_all 5.8% <=32% PASS
    TARGET hold_buffer_share_bank 6.62% <8% PASS
    TARGET hold_buffer_share_top 6.54% <8% PASS
    TARGET cells_as_placed 135648 115000+-20% PASS
    TARGET sram_macros 38 38 PASS
    TARGET htree_tap_spread_SS 5.6ps <=15ps PASS
    TARGET htree_tap_spread_FF 5.2ps <=15ps PASS
    TARGET insertion_delay_SS 408.5ps <=590ps PASS
    TARGET clock_skew_SS 79.0ps <=100ps PASS
    TARGET clock_skew_FF 58.7ps <=100ps PASS
    TARGET partition_to_top_hold_func 36.8ps >=0ps PASS
    TARGET partition_to_top_hold_shift 36.8ps >=0ps PASS
    TARGET ir_drop_VDD 2.297% <=2.5% PASS
    TARGET ir_drop_VSS 2.287% <=2.5% PASS

The H-tree report of ``make handoff`` gives the tap spread as 5.7 ps at SS
(the target script rounds the same arrivals to 5.6 ps), insertion 408.5 ps,
and skew 79.0 ps at SS and 58.7 ps at FF, all met. The hand-off folder held
22 view files, the H-tree report and the manifest, which names commit 166ba64
and both databases' commits.

``make ready-paths`` (added after the release, at a1296ac) timed review
finding R1's paths on the same layout (lfc_top_ready_1): the four
``clC_dlv_ready`` paths meet setup at SS by 20.4, 32.6, 27.4 and 28.7 ps.

Release runs
------------

``signoff run --release`` ran at each level on a copy of the release run's
build folder, with four and two jobs.

* ``lfc_bank`` (lfc_bank_release_1), on a copy made after both levels'
  builds and the bank's sign-off::

      PASS  record       18 of 18 items passed, 0 s
      SIGNOFF PASS lfc_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

* ``lfc_top``, on a copy made when the top's sign-off had just started,
  whose ``runs/signoff.csv`` still held the top's row of routing run 13
  (lfc_top_signoff_6)::

      FAIL  record       17 of 19 items passed, 0 s
      SIGNOFF FAIL lfc_top (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults

  The two items that failed compare this run's figures with that old row::

      cell_area_um2: 11569, recorded as 11015 (within 220)
      power_mw: 341.61, recorded as 71.101 (within 1.42)

  The release run's own sign-off recorded 11,569 um2 and 341.608 mW, and
  that row is now in ``runs/signoff.csv``. The old power left the four
  partitions out. A release run of the top on the recorded row was not made:
  it takes about 2 hours 45 minutes, which did not fit before this record
  was written. Until it is, the top's ``--release`` stands failed on
  ``record``.

What was not run or is open
---------------------------

* ``lock`` is not applicable in all four runs, because the scratch clones
  have no locked limits beside them. The ``signoff/*.limits.toml`` files
  are the locked ones, byte for byte.
* The flat timing fails, with its two misses in ``signoff/pending``
  (``flat.budgets`` and ``flat.scan_out_setup``).
* DRC ran on 130 of the top's 650 windows (``drc.whole_layout``).
* Four mutants of the top's draw survive (``bench.mutant_survivors``).
