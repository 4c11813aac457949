Release 1.1: make signoff from a clean checkout of commit ef2e290
=================================================================

Release 1.1 differs from release 1.0 (commit 166ba64) in one layout step.
The top's ECO round now sizes every BUFx2 port buffer of an output port
whose net spans more than 100 um up to BUFx4f, the fix that
``runs/lfc_top_eco_23.rst`` found for the flat setup miss on
``scan_out[33]``. The RTL, the constraints and every other script are those
of release 1.0.

Commands
--------

::

    git clone <this repository> src && cd src     # commit ef2e290
    make signoff                                   # scripts/signoff.sh: TOOL_THREADS 4, SIGNOFF_CORES 4

The clone stood in a scratch folder with ``build/`` inside it, and nothing of
an earlier build. The run began at 16:41 UTC on 2026-12-21. ``signoff run
--release`` ran at each level on a copy of the same build folder, started
as soon as that level's build had finished, beside the run's own sign-offs.

Steps
-----

======================  ======  ========  ========================================
Step                    Result  Seconds   What it ran
======================  ======  ========  ========================================
tools                   pass    1         the tools' presence
bank_build              pass    124       ``make bank-route bank-gds bank-handoff``
bank_signoff            pass    2,276     whole sign-off of lfc_bank, ``--record``
top_build               pass    2,276     ``make top-route top-gds``
top_handoff             pass    112       the top's views on the flow's extraction
bank_scan_shift         pass    1         8 chains of the bank shift
top_scan_shift          pass    4         48 chains of the top shift
xcheck                  pass    1         no control output unknown after reset
top_signoff             pass    9,649     whole sign-off of lfc_top, ``--record``
handoff                 pass    38        ``make handoff``: 22 views, H-tree report, manifest
flat_timing             FAIL    60        ``make -k flat-timing``, four sessions
targets                 pass    10        ``make targets``: 18 of 18
======================  ======  ========  ========================================

The run took 12,158 s and ended ``signoff.sh: FAIL``, because the flat
budget check failed; both sign-offs passed::

    signoff.sh: lfc_bank SIGNOFF PASS lfc_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    signoff.sh: lfc_top SIGNOFF PASS lfc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    signoff.sh: all steps took 12158 s, 11 passed, 1 failed

The bank's sign-off ran in the background while the top was built, and the
top's while the top's views, both scan shift simulations (1,000 shifts
through the bank's 8 chains, 1,562 through the top's 48) and the four-state
check ran.

lfc_bank: lfc_bank_signoff_14
-----------------------------

The bank was rebuilt from RTL to GDS in 124 s, and its sign-off gave the
figures of release 1.0 (lfc_bank_signoff_13) to the last digit::

    figures: ... die_area_um2=9019.3 core_area_um2=8613.3 cell_area_um2=2663.1 wire_length_um=1.4407e+05
             power_mw=67.314 period_ns=1 setup_slack_ns=0.006637 hold_slack_ns=0.008157 ...
    SIGNOFF PASS lfc_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its DRC ran on 36 of the die's 100 windows. ``lock`` is not applicable
because the scratch clone has no copy of the locked limits beside it; the
limits files in ``signoff/`` are the locked ones unchanged.

lfc_top: routing run 18, ECO round lfc_top_eco_24, lfc_top_signoff_12
---------------------------------------------------------------------

The top was rebuilt in 2,276 s. Up to the global route after the route
stage's repair its log is that of routing run 17 line for line (19 gcell
edges over by 20 tracks; setup -30.9 ps after repair). The detailed router
then came out differently: in release 1.0 its passes on the nets at their
slew or load limit stopped early on the router's wall-clock budget, and here
they ran to the end (``tools/README.rst``). So this is routing run 18: 0
router violations, setup +14.9 ps and hold +10.3 ps on the router's
extraction, against +12.0 ps and +10.4 ps in run 17. A run at a fixed thread
count therefore repeats only while the router finishes those passes alike.

The ECO round (lfc_top_eco_24)::

    eco: 190 of 637 scan enable nets to split
    eco: 2 pins over the slew limit, and 34 more with scan_en free
    eco: slew repair on net3376, scan_out[35]
    eco: 0 pins over the slew limit after repair, 1 held drivers freed for it
    eco: 11 output port buffers over 100.0 um of wire sized up
    eco: 534 buffers added on the wide scan enable nets
    eco: 854 nets rerouted
    eco: 0 router violations
    flow: eco setup WNS 3.1 ps, TNS 0.0 ps
    flow: eco hold WNS 10.3 ps, TNS 0.0 ps
    eco: 7 pins over the slew limit with scan_en free

The last line is the flow's own check with ``scan_en`` left free, which is
stricter than either mode. Seven pins of the scan enable tree of push port
1's slots stand over the 320 ps limit by 0.09 to 0.29 ps there, on the
router's extraction at SS (a probe of the ECO database, not part of the
flow, listed them). With ``scan_en`` held as in the functional mode and as
in shift, none is over, and sign-off's electrical check, which times each
mode with its case analysis, passed. Release 1.0's round left none over
with ``scan_en`` free.

Sign-off (lfc_top_signoff_12)::

    PASS  size         2 of 2 items passed, 65 s
    PASS  placement    4 of 4 items passed, 67 s
    PASS  structure    7 of 7 items passed, 78 s
    PASS  design       14 of 14 items passed, 104 s
    PASS  rtl          6 of 6 items passed, 425 s
    PASS  equiv        6 of 6 items passed, 467 s
    PASS  lvs          7 of 7 items passed, 754 s
    PASS  crossings    3 of 3 items passed, 767 s
    PASS  grid         7 of 7 items passed, 826 s
    PASS  coverage     3 of 3 items passed, 1084 s
    PASS  bench        14 of 14 items passed, 1251 s
    PASS  power        3 of 3 items passed, 1632 s
    PASS  parasitics   3 of 3 items passed, 1649 s
    PASS  electrical   13 of 13 items passed, 1650 s
    PASS  slack        36 of 36 items passed, 1653 s
    PASS  corners      11 of 11 items passed, 1654 s
    PASS  macros       11 of 11 items passed, 1903 s
    PASS  ir           2 of 2 items passed, 1914 s
    PASS  routing      6 of 6 items passed, 2165 s
    PASS  gatesim      22 of 22 items passed, 2578 s
    PASS  drc          3 of 3 items passed, 5530 s
            note: the deck ran on 130 of the die's 650 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 5803 s
    PASS  exceptions   3 of 3 items passed, 9632 s
    PASS  clocks       10 of 10 items passed, 9633 s
    PASS  constrained  19 of 19 items passed, 9633 s
    PASS  sdc          20 of 20 items passed, 9638 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lfc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The timing audit finished after 2 hours 41 minutes, and the run wrote the
top's figures to ``runs/signoff.csv``.

=======================================  ==================  ==================
Figure                                   lfc_top_signoff_11  lfc_top_signoff_12
=======================================  ==================  ==================
Setup, SS, functional mode               +17.6 ps            +20.6 ps (TT +128.5, FF +186.2)
Hold, FF, both modes                     +6.4 ps             +4.2 ps (SS +35.9, TT +21.3)
Worst slew at SS                         302.6 ps            307.8 ps, a scan enable pin of push port 1
Static drop, top's share                 1.89% and 1.97%     1.89% on VDD, 1.97% on VSS (at most 2.0%)
Router violations, LVS                   0; clean            0; 0 shorts, 0 opens of 73,657 nets
DRC                                      none, 130 windows   none beyond a stock block's on 130 of 650 windows
Cells placed in the top                  71,308              70,740 (38,605 at synthesis)
Cell area of the top                     11,569 um2          11,519 um2
Power, sustained workload                341.6 mW            341.5 mW with the four partitions
Clock skew at the top's registers        not recorded        63.0 ps; port skew 31.0 ps
Coverage, mutants                        100%; 90.0%, 95.0%  100% lines and branches; 90.0% and 95.0% killed
Rates, latency (bench)                   2.000, 2.000; 10    2.000 and 2.000 lines per cycle; forward 10, snoop 7 cycles worst
=======================================  ==================  ==================

The worst slew in sign-off, 307.8 ps on ``push[1].u_port.slot[0].data[79]``'s
scan enable pin, is one of the seven pins that the ECO round's own check put
at 320.3 ps on the router's extraction. The same four mutants of the top's
draw survive as in lfc_top_signoff_11 (9, 11, 13 and 96;
``bench.mutant_survivors`` in ``signoff/pending``).

The project's own checks
------------------------

Flat timing (lfc_top_flat_8), both levels flat on sign-off's netlists and
parasitics::

    func SS   setup +20.6 ps     hold +35.9 ps   39 of 5,624 budgets missed
    shift SS  setup +5,454.4 ps  hold +35.9 ps   39 of 5,752 budgets missed
    func FF   setup +198.4 ps    hold +4.2 ps    0 missed, PASS
    shift FF  setup +5,661.1 ps  hold +4.2 ps    0 missed, PASS

The setup miss of release 1.0 on ``scan_out[33]`` is gone: the functional
mode at SS meets by +20.6 ps (-1.5 ps in lfc_top_flat_7). Every budget
missed is again a maximum output delay of ``out_*``, 14, 10, 8 and 7 in
``u_bank0`` to ``u_bank3``, the worst three these::

    u_bank3 out_port[1] output max 788.7 650.0 -138.7
    u_bank2 out_valid   output max 783.6 650.0 -133.6
    u_bank3 out_valid   output max 772.4 650.0 -122.4

Release 1.0 missed 48, worst ``u_bank1/out_port[1]`` at 794.1 ps. The cause
and three trials are in ``runs/lfc_top_budgets_2.rst``, and the miss stays
in ``signoff/pending`` (``flat.budgets``).

Targets (``make targets``, 18 of 18 pass)::

    TARGET partition_utilization 56.1% 54+-3% PASS
    TARGET plain_channel_width 10.82um <=12um PASS
    TARGET slvt_share_bank 2.3% <=32% PASS
    TARGET slvt_share_top 8.8% <=32% PASS
    TARGET slvt_share_all 5.7% <=32% PASS
    TARGET hold_buffer_share_bank 6.62% <8% PASS
    TARGET hold_buffer_share_top 6.57% <8% PASS
    TARGET cells_as_placed 135080 115000+-20% PASS
    TARGET sram_macros 38 38 PASS
    TARGET htree_tap_spread_SS 5.7ps <=15ps PASS
    TARGET htree_tap_spread_FF 5.2ps <=15ps PASS
    TARGET insertion_delay_SS 408.6ps <=590ps PASS
    TARGET clock_skew_SS 79.0ps <=100ps PASS
    TARGET clock_skew_FF 62.0ps <=100ps PASS
    TARGET partition_to_top_hold_func 36.5ps >=0ps PASS
    TARGET partition_to_top_hold_shift 36.5ps >=0ps PASS
    TARGET ir_drop_VDD 2.297% <=2.5% PASS
    TARGET ir_drop_VSS 2.287% <=2.5% PASS

The H-tree report of ``make handoff`` gives the taps at 184.3 to 190.0 ps
at SS and 104.3 to 109.5 ps at FF (spreads 5.7 and 5.2 ps), insertion
408.6 ps at SS, and skew across both levels 79.0 ps at SS and 62.0 ps at FF,
all met. The hand-off folder held 22 view files, the H-tree report and the
manifest.

``make ready-paths`` on the same layout and sign-off's SS parasitics
(lfc_top_ready_2, in a scratch clone after the run) timed review finding
R1's paths: the four ``clC_dlv_ready`` paths meet setup at SS by 19.0, 32.5,
27.3 and 28.9 ps.

Release runs
------------

``signoff run --release`` ran at each level on a copy of the release run's
build folder, with four jobs each. The copies were made as soon as each
level had been built, and hold that build byte for byte (the GDS and DEF
files were compared); the top's also holds the bank's sign-off folder, and
both hold the committed ``runs/signoff.csv``, whose top row was release
1.0's.

* ``lfc_bank`` (lfc_bank_release_2)::

      SIGNOFF PASS lfc_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

* ``lfc_top`` (lfc_top_release_2), 9,120 s::

      PASS  record       19 of 19 items passed, 0 s
      SIGNOFF PASS lfc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

  Its figures are those of lfc_top_signoff_12, and the record check found
  them within its bars of release 1.0's row. So ``--release`` now passes at
  both levels.

Two more draws of sign-off's DRC windows ran on a third copy, with ``--only
drc`` and ``--seed 3`` (lfc_top_drc_1, 2,454 s) and ``--seed 4``
(lfc_top_drc_2, 2,377 s), at four cores each. Each checked 130 of the 650
windows and passed with no marker beyond a stock block's. Which windows the
three draws share was not worked out.

What was not run or is open
---------------------------

* ``lock`` is not applicable in every run here, because the scratch clones
  have no locked limits beside them. The ``signoff/*.limits.toml`` files
  are the locked ones, byte for byte.
* The flat budget check fails (``flat.budgets``, 39 ports at SS in each
  mode).
* DRC ran on sampled windows only (``drc.whole_layout``).
* Four mutants of the top's draw survive (``bench.mutant_survivors``).
* With ``scan_en`` left free, seven scan enable pins of push port 1 stand
  up to 0.29 ps over the slew limit on the router's extraction, as above.
  Sign-off, which holds ``scan_en`` in each mode, read 307.8 ps at worst.
* The route is not the same as release 1.0's, though every input was, so a
  rebuild of this commit can give a slightly different routed top.
