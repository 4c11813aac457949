lfc_top ECO 21: the slew pins that the release run left
========================================================

The release run's sign-off of the top (lfc_top_signoff_9, routing run 17
with its ECO round of commit 0b751c8) failed one check, electrical::

    fail slew/func/SS: 3 pins over; worst scan_enable60278/A 0.4538 ns (at most 0.32), port_buffer21377/Y 0.3743 ns (at most 0.32)
    fail slew/func/TT: 1 pins over; worst scan_enable60278/A 0.3901 ns (at most 0.32)
    fail slew/func/FF: 1 pins over; worst scan_enable60278/A 0.3622 ns (at most 0.32)

and the same three in the shift mode.

Causes
------

``port_buffer21377`` drives ``scan_out[35]``. It was placed 181 um from its
pin, beside the chain's last flop, as a BUFx2. The ECO round found it over
the limit, but a port buffer is held (dont_touch), so its slew repair could
neither size it nor buffer its net.

``scan_enable60278`` is one of the buffers with which the ECO round splits
the scan enable's wide leaves. The net that now feeds the new buffers still
spans the leaf, and its far end slewed to 454 ps. The round never saw it,
because both modes hold ``scan_en`` constant, and the timer propagates no
transition through a constant. Sign-off's slew check reads these pins all
the same.

Fixes
-----

* The port buffers that drive a net over the limit are freed for the slew
  repair alone, and held again after it (commit d47b2e9).
* The round counts the pins over the limit with ``scan_en``'s case taken
  off, and after the split it repairs the nets of the enable's tree alone,
  on placement estimates, with every other net held (commit 0661efe).

Run lfc_top_eco_21 was the new round on routing run 17 in a scratch build at
eight threads, from the release run's routed database::

    eco: 1 pins over the slew limit, and 34 more with scan_en free
    eco: slew repair on scan_out[35]
    eco: 0 pins over the slew limit after repair, 1 held drivers freed for it
    eco: 621 buffers added on the wide scan enable nets
    eco: 1 pins over the slew limit with scan_en free, on placement estimates
    eco: 920 nets rerouted
    eco: 0 router violations
    eco: 0 pins over the slew limit with scan_en free

Sign-off's electrical and slack checks alone on that layout
(lfc_top_signoff_10, with ``--only electrical,slack``):

===========================  ====================  ====================
Figure                       lfc_top_signoff_9     lfc_top_signoff_10
===========================  ====================  ====================
Pins over 320 ps, SS         3 (worst 453.8 ps)    0 (worst 302.6 ps)
Pins over 320 ps, TT and FF  1                     0
Setup, worst at SS           see the release run   +17.6 ps
Hold, worst at FF            see the release run   +6.4 ps
===========================  ====================  ====================

What was not run on this layout: every other sign-off check, flat timing and
the targets. The fix is not part of release 1.0, and a clean-checkout
``make signoff`` with it has not been run.
