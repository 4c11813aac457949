lfc_top ECO 23: the flat setup miss on ``scan_out[33]``
=======================================================

Release 1.0's flat timing (lfc_top_flat_7) missed setup at SS in the
functional mode on the top's own scan output::

    Startpoint: push[2].u_port.slot[0].data[108]$_DFF_P_
    Endpoint: scan_out[33] (output port clocked by clk)
     155.79  871.51 ^ port_buffer21375/Y (BUFx2_ASAP7_75t_R)
    -400.00  916.76   output external delay
              -1.53   slack (VIOLATED)

Sign-off's timing of the top meets the same path by +51.8 ps
(lfc_top_signoff_11), because it takes the output budget from another
register at the mean clock arrival (``signoff/pending``,
``flat.scan_out_setup``). The ECO round times the top as sign-off does, so
it saw nothing to repair.

Cause
-----

A port buffer joins its register's fence at placement, so the port buffer
of a scan output stands beside the chain's last flop, and on
``scan_out[33]`` a BUFx2 drives the wire to the west pin and takes
155.8 ps. ``scan_out[35]`` had the same cause for its slew in the first
release attempt (``runs/lfc_top_eco_21.rst``).

Trial
-----

On a copy of release 1.0's build (commit 166ba64), the ECO round gained one
step before its setup repair, which sizes every BUFx2 port buffer of an
output port whose net spans more than 100 um up to BUFx4f::

    # Size up the port buffers of output ports that drive long wires
    # A port buffer joins its register's fence, so on a scan output it can stand far from its pin. On release 1.0
    # the port buffer of scan_out[33], a BUFx2, took 155.8 ps to the pin, and flat timing missed setup there by 1.5 ps.
    set port_buffer_span 100.0
    set port_upsized 0
    foreach inst [$block getInsts] {
        if {![string match port_buffer* [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        if {![string match BUFx2_* $master]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![llength [$net getBTerms]]} continue
            set box [$net getTermBBox]
            set span [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / double($dbu)}]
            if {$span > $port_buffer_span} {
                $inst setDoNotTouch 0
                replace_cell $inst [string map {BUFx2_ BUFx4f_} $master]
                $inst setDoNotTouch 1
                incr port_upsized
            }
        }
    }
    puts "eco: $port_upsized output port buffers over $port_buffer_span um of wire sized up"

Only the ECO stage ran again (``make top-route top-gds TOOL_THREADS=4``; its
script was the only changed input), then the flow's extraction of the ECO
stage and the flat timing of the functional mode at SS and FF, with the
release's bank from its sign-off folder::

    eco: 11 output port buffers over 100.0 um of wire sized up
    eco: 970 nets rerouted
    eco: 0 router violations
    flow: eco setup WNS 10.9 ps, TNS 0.0 ps
    flow: eco hold WNS 10.3 ps, TNS 0.0 ps
    eco: 0 pins over the slew limit with scan_en free

=======================================  ===============  ===============
Flat timing, functional mode             lfc_top_flat_7   This trial
=======================================  ===============  ===============
Setup at SS                              -1.5 ps          +6.0 ps
Hold at SS                               +35.7 ps         +35.7 ps
Setup at FF                              +194.3 ps        +194.3 ps
Hold at FF                               +6.4 ps          +6.4 ps
Budgets missed at SS                     48               48
Skew at FF                               58.7 ps          58.8 ps
=======================================  ===============  ===============

The worst setup path at SS is now ``snp1_rsp_valid``. The shift mode was
not timed, and neither sign-off nor the slew check was run on this layout.

Not adopted
-----------

The step is not in the flow: release 1.0 was signed off on the layout
without it, and a layout that differs from the release's needs its own
clean-checkout ``make signoff``, which takes about 3 hours 35 minutes and was
not run. The step is the fix proposed for the next release, and the miss
stays open in ``signoff/pending`` until then.

Adopted in release 1.1
----------------------

The step went into the flow at commit ef2e290, and release 1.1's
clean-checkout run of that commit made it on routing run 18 (lfc_top_eco_24:
11 port buffers sized up). Its flat timing met setup at SS in the functional
mode by +20.6 ps, and sign-off passed at both levels
(``runs/release_2.rst``).
