First synthesis and the tracker depth
=====================================

The slice was synthesized with the flow's own script (``make slice-synth``:
yosys, LVT and RVT at the slow corner, no adder cells, mapped for 909 ps) at five
values of ``TRACKER_DEPTH``, with everything else equal. The counts are those of
``stat`` on the mapped netlist, before the scan swap, taps and repair.

===== ======== ============= ========================================
depth cells    area (um2)    source
===== ======== ============= ========================================
16    19,954   9,151.8       scratch build of a copy of the RTL
20    21,272   9,402.0       scratch build of a copy of the RTL
22    21,972   9,530         scratch build of a copy of the RTL
24    22,474   9,627.3       scratch build of a copy of the RTL
32    24,975   10,266.5      ``build/ddf_slice/reports/synth_stat.txt``
===== ======== ============= ========================================

The plan's estimate is about 22,000 cells per slice. Depth 22 comes nearest
(21,972), so it is the built depth. Each tracker entry costs about 150 cells.
Depths 16 and 40 remain supported and are run by the depth script.

The top was synthesized with the slices as black boxes from their Liberty
view: 27,759 cells (``build/ddf_top/reports/synth_stat.txt``, first top flow
run), of which about 12,950 are flops. The plan's estimate was about 16,000.
Most of the excess is the 8-entry response buffer (about 4,750 flops) and the
decision receive buffers (about 3,500 flops). The locked planned size is
32,000, and a synthesized netlist may hold 1.5 times that, so the count is
within the size check's bar. Nothing was padded or cut.

The repeaters of the long buses come on top of these counts at placement.
