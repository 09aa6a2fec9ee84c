Fourth routed slice, stopped at landing
=======================================

The slice was rebuilt from synthesis on a new machine by ``make slice-views``
at 6 threads, with two flow changes against slice-route-3: the M5 supply
straps at a pitch of 2.7 um instead of 5.4 um (commit ``1e18378``), for the IR
drop that failed slice-signoff-4, and register sinks clustered at most 20 to a
leaf buffer (commit ``4fa3ee7``), for the leaf fanout of 28 against 24. The run
had reached the detailed route of its repair stage when this record was
written, so its routed figures, its views and a sign-off run are not in it.

Cause of the IR change. The rows stop 2.16 um short of each memory, and on the
east side of table way 2 the first row starts at x = 142.776 um while the
straps cross at 142.632 um (VDD) and 142.44 um (VSS). The rails there get no
via from those straps, and the stub up to the next strap at 148.0 um is fed
from one end, which is where slice-signoff-4 read 1.12%. At 2.7 um no such
stub is longer than 2.7 um.

===================================== ================ ================
figure                                slice-route-3    slice-route-4
===================================== ================ ================
placement, setup SS (ideal clocks)    not kept         -1.7 ps
tree stage, setup SS                  -1.2 ps          -1.1 ps
tree stage, hold SS / FF              not kept         +3.3 / +1.4 ps
flops' insertion at SS, tree stage    186 to 255 ps    193.8 to 233.9 ps
skew at SS / FF, tree stage           69 ps (routed)   40.1 / 32.6 ps
global route, M5 use                  not kept         17.6%, no overflow
setup SS before / after GR repair     -139.1 ps after  -285.3 / -98.6 ps
===================================== ================ ================

Seen in the tree stage's electrical report (``cts_drv.txt``), 523 pins over a
limit, most of them slews of up to 1017 ps on the SE pins of the clock-gate
copies. Splitting the gates multiplies the load of ``test_mode``, and the
slice's tree stage runs no slew repair after the split; the global-route
stage's repair, which frees ``scan_en`` and ``test_mode``, handled them on
slice-route-3. The same report shows 66.5 fF against 64 fF on
``clkbuf_3_7_0_core_clk_regs/Y``, a tree buffer that the builder sized, so the
capacitance miss of slice-signoff-4 on ``clkbuf_3_6_0`` is not mended by the
clustering change. The register leaves no longer appear among the fanout
misses at the tree stage; the routed figure was not read.

Not run at landing: the rest of the repair stage, final, views, and the
slice's full sign-off run, so the IR fix is not yet judged.
