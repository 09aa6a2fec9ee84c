Fifth routed top: clock leaves balanced, test-enable fanout limited
===================================================================

Made by ``make top-cts TOP_THREADS=8`` and then ``make top-views top-gds
TOP_THREADS=8`` on commit ``a6d031b`` for the tree and global route and on
``331dcbe`` for the repair stage, with the slice views of slice-signoff-6.
The floorplan came out the same as top-route-4's on the new views, so the
stamps left the placement of top-route-4 standing (``4_place.odb`` of 01:39,
placed on slice-route-5's views): the global and detailed placement stamps
did not list the slice's timing view. That gap is closed on the branch
``region`` (commit ``3d7e931``) and was not closed for this run.

What changed against top-route-4
--------------------------------

* After the tree builder, every leaf of the top's trees (each clock-gate copy
  at its CLK pin, each buffer that drives flops at its input) is padded with
  BUFx2_ASAP7_75t_R up to the latest leaf, once, before the groups and the
  slices' taps are balanced (``htree::balance_leaves``).
* A fanout limit of 24 before the tree stage's, global route's and repair
  stage's electrical repair, for the gate copies' test-enable nets.
* The repair stage pads the slices' clock pins and the top's leaves again on
  the extracted wires (``331dcbe``).

Tree stage (``reports/cts_unrepaired_summary.txt`` and ``cts_summary.txt``,
placement estimates, clock wires at M5's resistance)::

    [INFO FLW-0020] leaf balance at slow: 1374 leaves, latest registers 486.1 to 601.9 ps, 1109 leaves padded with 1583 delay buffers
    [INFO FLW-0011] clock balance at slow: target 586.0 ps, slice registers 586.0 ps before, 0 delay buffers
    slow  core_clk   top registers 18690  insertion min 560.5 mean 583.0 max 607.4 ps  skew 46.9 ps
    slow  core_clk with the slices' registers: insertion 544.8 to 627.2 ps, skew 82.4 ps
    fast  core_clk   top registers 18690  insertion min 371.2 mean 392.1 max 414.8 ps  skew 43.6 ps
    fast  core_clk with the slices' registers: insertion 368.7 to 431.4 ps, skew 62.7 ps

======================================== ================= =================
figure, tree stage                       top-route-4       top-route-5
======================================== ================= =================
top registers SS                         525.7 to 614.7    560.5 to 607.4
top skew SS / FF                         89.0 / 70.3 ps    46.9 / 43.6 ps
with the slices SS / FF                  102.7 / 75.5 ps   82.4 / 62.7 ps
setup SS after repair                    -99.6 ps          -99.6 ps
hold SS / FF after repair                +4.2 / -12.3 ps   -10.5 / -12.8 ps
hold buffers                             4.0%              4.4%
clock tree cells                         1,423             2,991
======================================== ================= =================

The worst setup path at the tree stage and at global route is still
``dec_ready`` into the multiplexers of ``u_decision.dec_decision``
(-99.6 ps, then -113.5 ps at global route after repair). The input budget
itself is not the cause any more: the launch and capture clocks differ only
by the 5% derates on about 580 ps of clock path each (621.3 ps against
535.6 ps). The cause is placement: the decision port's 96 flops lie at x 723
to 779 um, 250 um west of their pins at the east edge, against the
specification's floorplan (decision port at the east end). The branch
``region`` holds those flops and the other engine-port flops in a region at
the east end (commit ``aa2cab0``).
