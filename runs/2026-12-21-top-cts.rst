Top clock tree
==============

The top flow was carried through scan stitching, the H-tree and the column
trees (``make top-cts``, 5 threads). The first pass ran on the top RTL of
11:25 with the slice views of slice-route-1; the second on commit ``ec1b6b8``
with the views of slice-route-2 and was stopped during setup repair in the
tree stage, so its figures are before repair. Wiring is estimated from
placement, with the clock network priced as M5.

The chains are stitched by location. Chains 0 to 7 pass through slice k as the
RTL links its four chains in series (7,812 flops each, ``scan_out`` not
inverted), chains 8 to 10 hold 6,230 core flops each and chain 11 holds the 61
fabric flops (``scan_out`` inverted). The H-tree runs from the ``core_clk`` port
at the middle of the south edge to one tap per slice, and each column's
registers and clock gates hang on roots of their own.

======================================= ================== ==================== ==================
figure                                  pass 1, tree       pass 1, global route pass 2, tree
======================================= ================== ==================== ==================
setup SS, WNS / TNS                     -289.3 / -3.41 ns  -342.2 / -14.9 ns    -581.8 / -34.5 ns
hold SS                                 -29.3 ps           -118.7 ps            -114.0 ps
setup FF                                +14.9 ps           -22.7 ps             -140.5 ps
hold FF                                 -79.0 ps           -182.7 ps            -94.8 ps
tap spread SS / FF                      13.6 / 6.6 ps      13.2 / 7.8 ps        8.5 / 4.6 ps
top register insertion SS               702 to 837 ps      741 to 951 ps        713 to 818 ps
core skew with the slices, SS / FF      135 / 134 ps       218 / 214 ps         108 / 76 ps
hold buffers                            12,077, 9.5%       same                 not reached
======================================= ================== ==================== ==================

Global route (pass 1) had no overflow (M2 30%, M4 34.5%, M6 15.4%, M7 3.7%).
Setup repair during the incremental route stopped twice on GRT-0228, and hold
repair stopped at its buffer cap (RSZ-0060).

Three causes were read from the paths. The ``core_rst_n`` bound cannot be met,
since its input delay is referenced to the mean-arrival register and carries
that register's clock latency (an SDC fault). Input ports that feed clock-gate
enables (``wr_valid``, ``vrsp_valid``, ``dec_ready``) miss by up to 327 ps,
because each gate is clocked one tree level before its registers, the cause
that the slice removed in its RTL. And the large gated trees of the ingress
and the response entries arrive 100 to 250 ps after the other groups, so
balancing pads every other group and each slice tap, and insertion exceeds
600 ps.
