lfc_top extraction 1: the ECO rounds and the views were timed with no wires
==========================================================================

On routing run 15 the top's ECO round read setup +61.9 ps and hold -21.3 ps
on the flow's own extraction, where sign-off's parasitics of the same layout
read -2.5 ps and +6.9 ps. The round then ran on sign-off's parasitics
(``TOP_ECO_SPEF_DIR``), and a make from a clean checkout could not have
repeated it.

Cause
-----

The router's extraction leaves its result for ``write_spef`` and does not
hand it to the timer, which its log says after every extraction. Each ECO
round and each timing view of both levels had therefore been timed with no
wire parasitics at all. The same held for the bank's route report.

Trials on routing run 15 (one session, both corners loaded, the bank's views
of lfc_bank_signoff_11), on the worst setup path at SS
(``push[3].u_port.slot[1].dst[0]``) and the worst hold path at FF:

======================================================  ==========  ==========
Parasitics                                              Setup SS    Hold FF
======================================================  ==========  ==========
Extraction left with the router (as the ECO round ran)  +61.9 ps    -21.3 ps
Router's extraction, written to SPEF and read back      +12.0 ps    +10.8 ps
Sign-off's SPEF (lfc_top_signoff_7a)                    -6.9 ps     +6.9 ps
======================================================  ==========  ==========

The first row is the ECO round's own report; the other two came from a
scratch script with the constraints read before the parasitics, so the
setup figure differs from the round's -2.5 ps by the port budgets' reference.
The router's extraction, even when it reaches the timer, reads the worst path
19 ps faster than sign-off's.

Fix
---

Each routed stage is now extracted from its DEF by OpenROAD with the kit's
extraction rules and the kit's cut resistances (``flow/extract.tcl``, a make
rule for each level). On routing run 15 that SPEF was equal to sign-off's
byte for byte apart from its date line. The ECO rounds read the routed
stage's SPEF for each corner, the views read the last stage's, and the stage
reports read the router's extraction through a SPEF file.

The bank's views moved most. Clock latency and clock-to-output at SS and FF,
before (lfc_bank_signoff_11's layout, no wires) and after (the same layout
rebuilt, extracted):

=====================================  ==============  ==============
Figure                                 Before          After
=====================================  ==============  ==============
Clock latency at SS, earliest-latest   94.8-173.1 ps   123.1-229.2 ps
Clock latency at FF, earliest-latest   56.0-100.0 ps   77.6-139.6 ps
``out_data[209]`` clock-to-output SS   654.2 ps        755.9 ps
``out_data[209]`` clock-to-output FF   275.6 ps        363.7 ps
``sq_tag[26]`` setup at SS             84.8 ps         14.9 ps
=====================================  ==============  ==============

The top's tree had been aimed at the bank's registers by flat timing (a bank
tree of 160 ps at SS behind its clock pin), not by the views, so its clock
plan stands. The top's sign-off, which reads the bank's views, had seen the
bank's ports up to 100 ps early; flat timing, which reads the bank's netlist
and sign-off's SPEF, had not, and it passed (lfc_top_flat_5).

The ECO round on the new extraction
-----------------------------------

The top's ECO round was run again on routing run 15 (run lfc_top_eco_19, a
scratch build at four threads, with the bank rebuilt as above), reading the
routed stage's new SPEF. It also repairs the pins over the slew limit now.
Its first slew repair, on the whole routed top, failed::

    Found 2006 slew violations.
    Found 4821 long wires.
    Resized 8780 instances.
    Inserted 9856 buffers in 9142 nets.

and setup then missed at 379 endpoints that the round could not repair, with
26,162 nets to route again. Five pins were over the limit; the repair had
worked to its 10% margin on every net. With every net but the four that hold
those pins held (dont_touch) while it runs, it resized 4 cells and added 11
buffers::

    eco: slew repair on _13196_, net10717, net11051, net3853
    eco: 0 pins over the slew limit after repair

=====================================  ==============  ==============
Figure                                 Round start     Round end
=====================================  ==============  ==============
Setup, worst at SS                     -4.2 ps         +8.3 ps
Hold, worst at FF                      +7.1 ps         +7.2 ps
Pins over the slew limit               5               0
Nets routed again                      \-              986
Router violations                      \-              0
=====================================  ==============  ==============

Both columns are read on the new extraction of the stage (the end from
``eco.spef``, by a scratch script); the round's own end report reads the
router's extraction, +15.0 ps and +11.1 ps, which is the faster one.

What was not run here: sign-off on the rebuilt layouts, which is the release
run's.
