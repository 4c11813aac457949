lfc_top budgets 2: the maximum output budgets of ``out_*``
==========================================================

The flat budget check on the first release attempt's layout (lfc_top_flat_6,
routing run 17 with ECO round lfc_top_eco_20, commit 0b751c8) missed 47 of
5,624 partition port budgets at SS, every one a maximum output delay of
``out_*``, while flat setup met by +5.1 ps::

    flat: budget u_bank1 MY worst output/max {out_* sr_* ev_*} out_port[1] 794.1 ps against 650.0 ps, margin -144.1 ps

Earlier flat checks had missed the same class (60 ports in lfc_top_flat_3,
46 in lfc_top_flat_5). Release 1.0's (lfc_top_flat_7, commit 166ba64) missed
48, worst again ``u_bank1/out_port[1]`` at 794.1 ps. Three trials were run in a scratch clone of commit 166ba64 at four
threads, beside the release run. Neither is part of the flow, and the
release keeps the budgets of the specification.

Diagnosis
---------

The ``out_*`` ports carry each bank's egress beat to the four delivery
ports. Each delivery port takes the beat in the same cycle: it selects the
bank whose ``out_port`` names it, compares the queue index and beat with its
accept pointer, and from that decides the accept, the write slot's clock
gate and the offer to its output register (``lfc_top_delivery_port``). The
floorplan fences each delivery port beside its cluster's pins on the north
or south edge (``fence delivery0 holds 1042 registers and 2152 gates``), so
the compare logic stands up to the die's height from the far banks, and the
paths from a bank's egress register cross the arm before that logic.

The partition leaves its outputs early: its egress registers drive the pins
directly, and the view's clock-to-output arc of ``out_port[1]`` at SS is
237.5 ps from the partition's clock pin at its least slew and load, of which
about 161 ps is its own clock latency to its flops (on the release layout,
the flat check's mean of 348.7 ps for ``u_bank1`` less its tap at
187.6 ps). So a bank output uses about 76 ps of the 320 ps that the 650 ps
budget leaves it, and the flat path meets. The top's layout flow
times the partitions by these real views, so nothing holds it to the
budget: it spends on its own wires what the partition leaves.

Two causes follow: the first trial takes the first, and the second and
third the other.

Trial 1 (lfc_top_budgets_2): the budget moved to where the partition can carry it
---------------------------------------------------------------------------------

The ``out_*`` budget was raised from 650 to 800 ps in both modes of the
bank's constraints, leaving 170 ps inside the partition; ``sr_*`` and
``ev_*`` kept 650 ps::

    set_output_delay {*}$outside -max 800 [get_ports out_*]
    set_output_delay {*}$outside -max 650 [get_ports {sr_* ev_*}]

Commands, in the scratch clone: ``make bank-route TOOL_THREADS=4``, ``make
bank-handoff TOOL_THREADS=4``, ``make top-route top-gds TOOL_THREADS=4``,
then ``make build/lfc_top/eco.spef`` and ``make flat-timing`` with
``BANK_SIGNOFF_DIR`` and ``TOP_SIGNOFF_DIR`` set to folders holding each
level's final netlist, DEF and the flow's extraction of its ECO stage (the
bank's is byte for byte sign-off's, apart from its date line, in the release
run).

* The bank closed at the flow's ECO stage with setup +0.4 ps at SS (on
  ``sq_tag[8]``) and hold 0.0 ps, against +7.1 ps and +8.0 ps at 650 ps.
  Its sign-off was not run.
* The top's global route overflowed 101 gcell edges by 147 tracks (19 by 20
  in the release's routing run 17), the route stage left 68 router
  violations, and its ECO round rerouted them to 0, with setup +15.4 ps and
  hold +10.3 ps; 21 pins stayed over the slew limit with ``scan_en`` free.
* Flat timing, functional mode at SS only (the other three sessions were not
  run): setup +5.0 ps, hold +34.1 ps, skew across both levels 103.6 ps
  against the 100 ps limit. Every ``out_*`` budget held (least margin
  +14.1 ps, ``u_bank2/out_valid`` 785.9 ps against 800 ps), but 3 others
  were missed: ``u_bank1/sr_chan[0]`` 671.6 ps and ``sr_chan[1]`` 661.7 ps
  against 650 ps, and ``u_bank3/done_valid[1]`` 603.7 ps against 600 ps.

The budgets then described the partition better, but the top still spent
what each partition left, now on ports that had met before, and the skew
and slew targets were lost. Rejected.

Trial 2 (lfc_top_budgets_3): the top closed against the budgets
----------------------------------------------------------------

``scripts/budget_view.py`` writes a budget view of the bank: its slow
Liberty with each functional output's clock-to-output tables shifted up to
L + 1000 - 30 - budget and each functional input's setup tables up to
1000 - 30 - L - budget, with L = 193 ps, the budgets read from the bank's
constraints and the scan ports left as they are. The top's flow then sees
each partition as if it used its whole share, and closes its own side of
every port to the budget. Sign-off and the flat check keep the real views.
It ran on trial 1's bank (``out_*`` at 800 ps)::

    python3 scripts/budget_view.py build/lfc_bank/views/lfc_bank_ss.lib \
        build/lfc_bank/views/lfc_bank_ss_budget.lib constraints/lfc_bank_func.sdc 193.0
    budget_view: 306 outputs and 397 inputs raised to their budgets, latency 193.0 ps
    make top-route top-gds TOOL_THREADS=4 BANK_LIB_SLOW=build/lfc_bank/views/lfc_bank_ss_budget.lib

A first start, with the scan ports raised as well, placed at -133.8 ps on
``scan_in`` paths, which only the shift mode exercises, and was stopped. It
also showed that the top's placement did not count the partition's views
among its inputs, so a changed view kept an old placement; the flow was
fixed for that in commit 18b59c0 before the second start.

The second start, timed on the budget view throughout:

=======================================  ==================  ==================
Figure                                   Routing run 17      Trial 2
=======================================  ==================  ==================
Setup at placement                       +59.0 ps            +37.4 ps
Setup after CTS                          +26.8 ps            +26.2 ps
Global route, edges over capacity        19 by 20 tracks     57 by 81 tracks
Setup on global routes after repair      -30.9 ps            -15.5 ps
Edges over after that repair             not recorded        68 by 90 tracks
Detailed routing                         0 violations        stopped, see below
=======================================  ==================  ==================

So the top can close its side of every port to the budgets at placement
and nearly so on global routes. How the placement closed them was not
traced; the delivery fences hold the compare logic, so only the cells of
the egress wires were free to move or grow. The cost is wire in the
vertical arm. The global route's worst squares were at (120, 140) um with
20 tracks over and (110, 140) um with 18, where the vertical arm leaves the
horizontal one north of the centre beside ``u_bank0``, where routing run 13
had left most of its markers. The detailed router's passes came down
from 55,708 to 323 violations and climbed back, the route stage's repair on
the routed nets then resized 7,017 cells and buffered 7,091 nets for 1,787
slew violations and 3,490 long wires, and the next start began at 118,358
violations. The run was stopped there, after 49 minutes of routing, as not
converging. It was not extracted, and no flat timing exists for it.

Trial 3 (lfc_top_budgets_4): the same with a lower placement density
----------------------------------------------------------------------

Trial 2 failed on wire in the vertical arm north of the centre, so the third
trial gave global placement more room: trial 2 again with ``place_density``
0.50 instead of 0.60 (``flow/lfc_top/setup.tcl``), from the floorplan on, in
the same scratch clone::

    make top-route top-gds TOOL_THREADS=4 BANK_LIB_SLOW=build/lfc_bank/views/lfc_bank_ss_budget.lib

=======================================  ==================  ==================
Figure                                   Trial 2             Trial 3
=======================================  ==================  ==================
Setup at placement (budget view)         +37.4 ps            +36.7 ps
Setup after CTS                          +26.2 ps            +14.3 ps
Global route, edges over capacity        57 by 81 tracks     1,308 by 1,507 tracks
Setup on global routes after repair      -15.5 ps            -1.7 ps
Edges over after that repair             68 by 90 tracks     850 by 961 tracks
=======================================  ==================  ==================

The worst squares were again at y = 140 um, from x = 100 to 130 um (131,
128, 100 and 72 tracks over), where the vertical arm leaves the horizontal
one north of the centre. A lower density spread the cells further and made
that crossing worse; why it drew more wires through it was not traced. The
run was stopped at the global route, and rejected.

The worst path in release 1.1
-----------------------------

Release 1.1's flat timing (lfc_top_flat_8) missed 39 ``out_*`` budgets at
SS. Its boundary report gives the worst path out of ``u_bank3``'s
``out_port[1]``, which meets setup by +35.2 ps flat, split here by where
its delay is spent::

    370.03 ^ u_bank3/u_egress.out_port[1]$_DFF_P_/CLK
    494.99 v u_bank3/hold5568/Y (HB1xp67_ASAP7_75t_R)         in the bank, 46.5 ps of it a hold buffer
    877.37 ^ rebuffer14918/Y (BUFx2_ASAP7_75t_L)              six buffers, an OR3 and an inverter across the die
   1001.91 ^ _54309_/Y (AO32x1_ASAP7_75t_R)                   124.5 ps
   1104.32 ^ _54310_/Y (AO221x1_ASAP7_75t_R)                  102.4 ps
   1192.24 ^ _54314_/Y (AO32x1_ASAP7_75t_R)
   1255.40 ^ delivery[0].u_port.output_record[39]$_DFFE_PP_/D  after a 63.1 ps hold buffer

The beat leaves the south-east partition and ends in the output register of
delivery port 0 on the north edge, west of the centre, so it crosses the die
diagonally, about 380 ps from the partition's pin to the last buffer. The
delivery port's select logic then takes about 315 ps in four gates, two of
them single-strength cells over 100 ps each, and a hold buffer stands at
the register's input. The top's flow saw the path meet and repaired
nothing on it. Stronger select gates, and hold delay moved off the shared
end of these paths, would take some of the 138.7 ps; the wire across the
die stays. None of this was tried.

What failed or went unchecked
-----------------------------

* Neither trial's bank was signed off, and trial 1's flat timing ran in
  the functional mode at SS only.
* Trial 2 was not routed to the end, so its budget margins on real wires
  are not known; the figures above are the flow's, on the budget view.
* The budget view's latency L is one figure for all four partitions, taken
  from trial 1's flat timing (353.0 ps mean against 160.0 ps at the tap for
  ``u_bank0``); the four placements differ by 0.5 ps in that figure.
* Not tried, and pointed to by the three trials: give the crossing north
  of the centre the tracks that closing to the budgets needs (the arms
  cannot widen within the 62,000 um2 outline, but the delivery ports'
  compare logic could be fenced beside the bank-edge stages), or register
  the egress beats in the bank-edge stages. The second would add a cycle to
  every line, and four-way collisions already take 16 cycles of forward
  latency (bench run ``collide``), the most that the specification allows,
  so it is ruled out.
* The release keeps the 650 ps budget and the real views, and its flat
  check is the figure of record: 48 ports in release 1.0
  (``runs/release_1.rst``), and 39 in release 1.1 (lfc_top_flat_8, worst
  ``u_bank3/out_port[1]`` at 788.7 ps, ``runs/release_2.rst``).
