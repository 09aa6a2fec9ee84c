Third routed slice
==================

The slice was rebuilt from its floorplan on the frozen RTL (``90f8c53``) with
the flow of commits ``734cc09`` to ``0b0cbdd`` (``make slice-views``, 6
threads), to shorten its clock tree and to write views that carry the routed
tree.

Clock tree. On slice-signoff-3 the registers were reached at 287 to 351 ps at
SS. The 51 clock gates, of up to 574 registers each, had trees of their own
below them, and a gated register sat five buffers below the port, a gate, and
three more buffers below the gate. The gates are now copied so that each copy
drives at most 24 registers within 40 um straight, placed at their centre
(382 copies), and the copies are sinks of the one tree, 12 to a leaf buffer.
Four trials at the tree stage on one placement (estimated wires) gave these
ranges, and the third was taken:

==================================== ============== ==============
trial                                registers, SS  skew, SS
==================================== ============== ==============
32 per copy, ICGx3, 16 to a leaf     223 to 292 ps  not read
24 per copy, ICGx4, 12 to a leaf     176 to 230 ps  54.1 ps
32 per copy, ICGx5, 16 to a leaf     184 to 237 ps  53.0 ps
==================================== ============== ==============

Views. The routed views extracted parasitics in their own session, and
``report_parasitic_annotation`` there counts 32,917 drivers without
parasitics: nothing was annotated. The view's clock-tree path was 188 to 252
ps for a tree that times at 256 to 325 ps with the final SPEF, which is why the
top was balanced 65 ps short on top-route-2. The views now read the final
stage's SPEF, fail on any driver without parasitics (the tree builder's dummy
loads excepted), and fail when the model's clock-tree path differs from the
registers' arrival by more than 5 ps.

Slew. Global-route repair takes margins of 30% on slew and 20% on capacitance
(10% before), because the nets that broke the limit at sign-off were routed
about twice their span round the memories (``net4258``: 111 um span, 232 um
routed).

Post-route repair. Its step for slow clock pins moved each flop to another
leaf of its clock, which emptied ``clock_gate_split_339`` (every flop of a
copy sees the same slew), and detailed routing stopped on the empty net::

    [ERROR DRT-0222] Pin clock_gate_split_339/GCLK is not visited by any guide

A copy whose flops see over 64 ps at SS is now made ICGx5 instead (15 copies).

================================ ============== ============== ============== ==============
figure                           after the tree end of groute  routed         after repair
================================ ============== ============== ============== ==============
setup SS, WNS / TNS              -1.2 / -1.2 ps -139.1 ps      -22.9 / -178.2 +11.4 / 0 ps
hold SS / FF                     +6.1 / +3.4 ps +6.3 / +2.9 ps -2.4 / -5.0 ps +15.4 / +0.4 ps
register insertion SS            176 to 230 ps  190 to 276 ps  195 to 244 ps  186 to 255 ps
register skew SS / FF            54.1 ps        86.3 ps        49.3 ps        69.1 / 54.9 ps
================================ ============== ============== ============== ==============

The insertion figures count the clock port's driving cell (about 20 ps). The
views, which leave it out, read 150.5 to 234.4 ps at SS and 99.6 to 164.4 ps
at FF. After repair: 29,402 cells, hold buffers 4.9% of cell area, SLVT 5.6% of
cells, no routing violation. The repair's full reroute widened the skew from
49.3 to 69.1 ps. Run times: floorplan to placement 3 min, tree 11 min,
global-route stage 15 min, detailed route 17 min, repair with its reroute 25
min.
