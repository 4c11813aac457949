lfc_bank DRC 1: the flow's deck on a whole die
==============================================

Sign-off's deck checks 36 of a die's 10 um windows or a fifth, whichever is
more (130 of the top's 650), so the top's whole die has never been checked
(``signoff/pending``, ``drc.whole_layout``). To learn whether the flow's
own deck could stand in, it was run whole on the smallest die, the bank's
(about 90 windows), from release 1.0's build::

    klayout -b -r $FLOW_HOME/platforms/asap7/drc/asap7.lydrc \
        -rd in_gds=bank.gds -rd report_file=bank.lyrdb

The deck runs hierarchically in tiles with eight threads. It started at
11:49 UTC. From 11:58 its log stayed on one front-end rule::

    "not_interacting" in: asap7.lydrc:186
    ...
    "not_interacting" in: asap7.lydrc:187

(GATE.ACTIVE.S.4, the spacing between ACTIVE and gates not cut by GCUT),
after 223 of its operations. It was stopped at 13:01, after 72 minutes of
wall time, at line 187 of the deck's 561. It wrote no report, so this run
gives no marker count.

The back-end rules, which are the ones the top's own wiring can break, come
after the front-end ones in the deck, and were not reached. The top's die is
about seven times the bank's, so a whole run of the top was not started. The
stand-in for the top's whole die stays the router's own rule check, which
found 0 violations after release 1.0's ECO round (lfc_top_eco_22), and
sign-off's sampled windows (lfc_top_signoff_11).
