First full sign-off run of the top
==================================

``signoff run signoff/ddf_top.toml -j 5`` ran in full, about 2 hours 15
minutes, on the routed top of top-route-1 (top RTL ``ec1b6b8``), with the slice
views that its layout was made with (``-D slice_views`` to the frozen 13:45
copy) and the slice GDS of slice-signoff-2. Before the run, the 537 clock nets
that ``flow/top/htree.tcl`` had named like instances were renamed in a copy of
the final database (a one-off step on the database, not part of the flow; the
script was mended in commit ``7dd5637``), because the netlist reader stops on
a net and a cell of one name. Nothing else in the layout was changed. The run
was not made with ``--record``.

Verdict ``SIGNOFF FAIL``: 19 checks passed, among them bench (16 of 16),
coverage (100% lines, 99.7% branches), mutants (86.7% and 90%), gate
simulation, equivalence, RTL, grid, placement, macros, parasitics, corners,
power (387.1 mW), sdc, constrained and exceptions. These failed::

    structure    ahb_hresp constant, 70 inputs unread (AHB address, size, burst, protection and data bits, vrsp_status[5:1])
    crossings    275 crossings with no [[crossing]] entry (synchronizers, both resets, three held-data crossings, scan_in into the slices)
    slack        setup/func/SS -0.28038 ns, wr_valid to u_ingress.u_ingress_gate.u_icg/ENA, 309 of 47173 endpoints
                 hold/func/FF -0.069343 ns, wr_line[209] to u_ingress.ingress_write[305], 3163 endpoints
    clocks       port skew 74.9 ps SS (at most 45.5) on u_ingress.ingress_write[1]; clock-pin slew 309.3 ps TT on 4022 pins
    electrical   160 slews over 320 ps at SS (worst 1.312 ns, one TIELO cell driving 41 loads across 545 um);
                 3 capacitance; 46 ports meet logic without a buffer
    ir           drop/VDD 4.9966 % (at most 2), 35 mV at gen_slice[4].u_slice
    routing      1,254 router violations left by the capped detailed route (M2 end-of-line keep-out 441, V4 cut spacing 105)
    drc          M4 spacing and bends, V4 spacing, and M6.W.3 (18) on the H-tree's jogs, whose width of 0.064 um is an even multiple of the minimum
    lvs          74 shorts (the unfinished route); 2704 n-wells reach no tap, listed at x = 900.288 um inside slice 6
    levels       build/signoff/ddf_slice/report.json says FAIL
    record       runs/signoff.csv has no row for ddf_top

What followed from it, each in the commit named:

============================ ======================================================================= ========
miss                         change                                                                  commit
============================ ======================================================================= ========
setup into gate enables      every top gate enable from flops; decision and request port queues       e1aad85
structure, crossings         [[allow]] and [[crossing]] entries with their reasons                    this one
ir                           top grid M6 at 5.4 um, M7 to M9 at half pitch (1.8% estimated)            038820f
electrical (tie, ports)      a tie cell for each load; buffers on every port                           a1bbb33, c6ee846
drc M6.W.3                   H-tree M6 width 0.16 um                                                   c6ee846
routing, lvs shorts          detailed route to 30 iterations; repair at global route and after route  a1bbb33
============================ ======================================================================= ========

The n-well item lists points inside slice 6, whose own LVS run found no such
fault; it was not traced further in this run and is to be read again on the
next routed top. Levels fails because the slice's last full run was written to
another folder than the default one that the top reads.
