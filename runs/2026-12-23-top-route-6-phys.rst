Top-route-6-phys: routing, LVS and DRC of top-route-6 (diagnosis, cut off)
==========================================================================

A diagnosis run outside make: top-route-6's routed database (before its
repair stage, which had stopped) was taken through the final and GDS stages
by hand into a folder of its own, and judged with::

    signoff run signoff/ddf_top.toml -D top_build=<that folder> -j 6 --out <its own folder> --only lvs,routing,drc

top-route-6 carried the M6 straps stopped 1 um short of the die edges (branch
region, merged) and still the top's own tap master ``TAPCELL_ASAP7_75t_R``.
The machine that held the run was shut down while DRC was at 336 of 541
windows; the figures below are those that the run had printed, copied into
the session's notes, and no report of it is left to read again.

Results
-------

=========================== ============================= ==========================================
item                        top-route-4-phys              top-route-6-phys
=========================== ============================= ==========================================
routing: shorts             33 (west and east edges)      8, all at the east edge (x 1032.1 to 1032.2 um, V6 and M6)
LVS: short groups           2                             1 (VDD to dec_free_ppa[2], dec_kind[0], dec_lpa[12] and others)
LVS: n-wells without a tap  2,624                         2,624
DRC                         stopped at 233 windows        stopped at 336 of 541 windows
=========================== ============================= ==========================================

Causes found
------------

* The 33 west and east shorts of top-route-4-phys are gone with the straps
  stopped short of the edges. The 8 left at the east edge come from the last
  M7 VDD strap (x 1031.8 to 1032.344 um), which lies over the east ports: its
  vias onto the M6 straps kept their M6 landing where the straps had been
  trimmed, and the landings touch the ports on M6. Commit ``5d1fe1a`` removes
  such vias in the grid stage (96 on the current floorplan), and the grid
  stage's pin check now counts via landings; on top-route-7's old grid that
  check fails with the same 8 ports, on the new grid it passes (a probe on
  ``3_pdn.odb``, outside make).
* The n-wells: the sign-off command's LVS knows a tap cell by the masters
  that the top's own database uses. The top placed ``TAPCELL_ASAP7_75t_R``
  and the slice ``TAPCELL_ASAP7_75t_L``, so every tap inside the slices'
  GDS went unrecognised and the slices' n-wells counted as untied. The top
  now places the slice's master (commit ``b76c323``). This run, on the old
  master, still showed the 2,624, as expected; no run with the new master
  has reached LVS.

Not judged
----------

DRC did not finish, and its partial window reports were lost with the
machine. Neither fix has yet been judged by a sign-off run.
