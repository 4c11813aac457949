lfc_top LVS after the kit-cell merge fix
========================================

After the LEF fix (lfc_top_lvs_1), sign-off's LVS on routing run 5 still
stopped at the cell check, and nothing was traced::

    fail gds/cells: 1 cells differ between the GDS and the database: lfc_bank
    is not drawn as in its library
    error run: the connections were not traced, since the cells differ

Cause
-----

The merged lfc_bank was compared with the bank's own GDS, layer by layer and
flattened. Its wiring from V2 up was identical, but almost all of its
standard cells were gone. The cell outline layer (100) held 115 shapes
against 137,938 in the bank's GDS, and M1 held 50,872 shapes against 480,748.
Only the 115 instances of masters that the top does not use were left.

Copying the bank's tree into the top renames each kit cell that the top
already holds (``SDFHx1_ASAP7_75t_R$1`` and so on). The merge script then
points each instance of such a copy at the top's cell and deletes the copy. It
took the instance from ``ParentInstArray.inst()``, which returns a detached
copy of the instance as seen from the child. Changing that copy changed
nothing in the bank, and deleting the renamed cell deleted all 137,823 of its
instances with it. The seven renamed via cells (``VIA_VIA12$1`` and so on)
were never the cause. Their shapes equal the bank's.

Fix
---

``flow/lfc_top/stream.py`` now changes each instance through
``child_inst()``, and stops if a renamed copy is still placed before it is
deleted (commit 65643e8). The stream log reports 152 copied cells merged and
137,823 instance arrays moved to them.

Routing run 5 was streamed again with the fix, with the same bank GDS and
abstract as in lfc_top_lvs_1 (sha256 2270bd83 and 1d9f5678). Flattened, the
merged lfc_bank equals the bank's GDS on every layer and datatype, and its
538,078 text labels are the same strings at the same places. The bank's copies
of kit cells equal the kit's GDS. Apart from them and the seven vias, no cell
name of the bank is also a cell of the kit's GDS or of the top. The check was
then run with ``signoff run signoff/lfc_top.toml --only lvs -D top=FOLDER`` on
a folder that held the route 5 DEF and the new GDS.

Result
------

==========================  =========================  ========================
Item                        Before (lfc_top_lvs_1)     After
==========================  =========================  ========================
gds/wires                   pass                       pass
gds/cells                   1 cell differs (lfc_bank)  pass
wells                       not run                    pass
devices                     not run                    pass
ports                       not run                    pass, 2,884 ports
opens                       not run                    pass, 0 of 74,064 nets
shorts                      not run                    fail, 106 shorts
Check time                  226 s                      489 s
==========================  =========================  ========================

The connections are now traced. The check fails on shorts::

    fail shorts: 106 shorts: VDD to _13206_ to _13211_ to _13216_, VSS to
    _13203_ to _13208_ to _13214_, cl0_push_addr[9] to net30801, _04482_ to
    cl2_push_data[51], _12531_ to _18927_ to net4615 and 101 more
    note: asap7 has no LVS deck: the GDS's metal and vias were traced to the
    cells' pins, and no device was extracted
    note: traced to their pins, and not checked inside: lfc_bank

Each pair of nets that the report names, supplies included, has a Short marker
between the same nets in the router's own report of routing run 5
(``route_drc.rpt``, 357 Short markers among 1,334 violations), on M2 to M4. The
extraction of that run also refused 458 nets that touch another net. These
shorts are in the
routed top and not in the merge, and they close with the routing.

Not checked
-----------

The report names five of the 106 shorts, and the other 101 were not matched
against the router's markers. Only ``--only lvs`` was run. DRC was not run on
the new GDS. The inside of lfc_bank is not traced at the top and rests on the
bank's own sign-off. The top's register files have no layout and are taken as
their LEF pins.
