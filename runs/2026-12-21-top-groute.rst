First top placement and global route
====================================

``make top-place top-groute`` with the slice views written from the depth-32
slice placement (263.52 x 79.92 um). The die was derived from the slice width:
1094.18 x 240 um with plain channels of 8.064 um and a spine of about 68 um.
The global route covers M2 to M7 (M8 and M9 carry power only).

Congestion (``build/ddf_top/reports/groute_overflow.rpt``)::

    Layer   Resource   Demand    Usage   Overflow
    M2      2660744    963083    36.20%  0
    M3      3374125    575945    17.07%  0
    M4      2557035   1019943    39.89%  0
    M5      2510074    295842    11.79%  0
    M6      3037518    519373    17.10%  0
    M7      4590204    182922     3.99%  0

The spine's wiring budget was confirmed: the busiest cut across the spine, at
x = 760 um, carries 1,928 nets (M2 541, M4 887, M6 565), close to the plan's
estimate of about 1,900, with no overflow on any layer. So the outline need not
grow for wiring. It grows only because the slice is wider than planned.

Timing did not meet the target. After placement the worst setup slack was
-152.6 ps (TNS -38.9 ns, 1,249 endpoints), and after global route -341.5 ps
(TNS -104.9 ns). The worst paths, by RTL name:

========================================================== =========
path                                                       slack
========================================================== =========
``u_request`` per-slice buffers into ``vreq_ppa``/``_tag`` -342 ps
``u_decision`` buffer occupancy into ``dec_decision``      -240 ps
``u_free.slice_fp_ppa`` driving eight slices               -222 ps
``dec_ready`` into the arbiter and credit state            -217 ps
``u_free`` emptiest-first selection                        -202 ps
``u_ingress.stage_valid`` into the 512-bit ``vs_line``     -198 ps
========================================================== =========

Each is a selection or fan-out across the length of the spine in one cycle. The
RTL is being pipelined at these points (registers near each column, a
registered arbitration tree for verify requests, a registered ``dec_ready``).
The flow also stopped on 24 unconstrained endpoints, which were the slices'
unstitched ``scan_out`` and ``vq_entry[5]``, a pin that is constant at the
built depth and so has no arc in the slice's view. The numbers above come from a
run that reported those endpoints and went on.
