Physical checks on top-route-4's routed top
===========================================

top-route-4's detailed-routed database (``6_3_route.odb``, before its repair
stage, which did not finish) was copied to a scratch folder and taken through
the top's final stage (``flow/top/final.tcl``, 3 threads) and GDS merge
(``flow/top/gds.py``) by hand, and judged by::

    signoff run signoff/ddf_top.toml -D top_build=<scratch folder> -j 3 --out <scratch>/signoff_phys --only lvs,routing,ir,drc

It is a diagnosis of the layout, not a sign-off run: the database has no
repair stage, and its slice views were those of slice-route-6.

Results::

    OPEN  lvs          5 of 7 items passed, 1720 s
          fail wells: 2624 n-wells reach no tap (fill every row): 900.18,205.87 um, 900.288,203.71 um, 900.288,192.91 um, 900.288,189.13 um, 900.18,207.49 um and 2619 more
          fail shorts: 2 shorts: VDD to ahb_haddr[14] to ahb_haddr[5] to ahb_hrdata[13], VSS to ahb_haddr[23] to ahb_haddr[4] to ahb_hprot[0]
          note: traced to their pins, and not checked inside: ddf_slice
    FAIL  ir           2 of 3 items passed, 4878 s
          fail pending/*: nothing fails under the pending row ddf_top:ir: remove the row
          note: static, with ideal supplies: VDD over its 51 pin shapes on M9; VSS over its 52 pin shapes on M9
    OPEN  routing      5 of 6 items passed, 5796 s
          fail shorts: 33 shorts: VSS to scan_in[7] on M6 at 0.062 94.544 um, VDD to ahb_htrans[0] on M6 at 0.016 105.554 um, ...

From ``ir/VDD.log`` and ``ir/VSS.log``: a worst drop of 8.76 mV (1.25%) on VDD
and 8.75 mV (1.25%) on VSS, against 2.0% for the top, at 0.395 W.

Shorts
------

The 33 routing shorts and the two LVS short groups are one fault. The west
and east ports are on M6, 0.5 um into the die, and the M6 supply straps ran
to both die edges: a probe of the database found 33 of the 1,455 pins on a
strap, the same 33 that the routing check lists. The branch ``region``
(commit ``293aa74``) stops the M6 straps 1 um short of both edges, removes
the supply pin shapes that pdngen drew at their ends on M6 (the top's supply
pins are on M9), and makes the grid stage fail when a signal pin touches a
supply shape on M6 or M7; on the old grid that check reported the 33 pins.

N-wells
-------

What was compared: the top's GDS holds one ``ddf_slice`` cell for all eight
instances, with the same 731,394 child instances, 2,120 TAPCELL instances and
385 merged n-well polygons as the slice's own GDS (slice-signoff-6, whose wells
check passes with 0). Slice 6 is placed R0 like slices 0, 2 and 4. Over the
first reported point (900.18, 205.87 um) the top has only its M6 and M8
straps and M5-M6 vias, as over every slice. All 3,080 slice n-wells lie
wholly inside their slice, none merges with a top n-well, and the top's GDS
has 3,256 merged n-wells in all. The check names 2,624. What makes it count
n-wells inside the slices, which it notes it does not check inside, was not
found; the item stays open.

DRC
---

The DRC check was stopped unfinished after 233 windows (about two and a half
hours at 3 cores), to free the machine for the repair stage of top-route-5 and
the CI check; it gave no verdict. Its window reports hold marker kinds that the
slice's passing run (slice-signoff-6) does not: M7.W.3 (4, at 389.8 um, 128.6
to 129.0 um, beside column 1's H-tree drop), M8.S.8 (116, along the west
edge), M9.S.8 (119, along the south edge), M5.S.5 (218, in the spine), M6.S.1
(2, at a west port) and the AUX kinds of V5, V6 and V7. Which of them the check
counts is its verdict, which was not reached.
