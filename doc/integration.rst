Integration notes
=================

The filter is delivered as one hard block, ``ddf_top``, which contains eight
placements of the hardened slice ``ddf_slice``. Its outline is about 1,020 x 255
um, long and narrow, with the transaction layer to the north and the DRAM
controllers to the south. The ports and their behaviour are specified in the
Interface document, and the floorplan in the Specification.

Pins
----

=========== ===== ===== ==================================================================
Edge        Pins  Layer Ports
=========== ===== ===== ==================================================================
north       609   M7    ``wr_*``, grouped over the middle two columns
south       573   M7    ``vreq_*``, ``vrsp_*``, and ``core_clk`` exactly at the middle
east        130   M6    ``dec_*``, ``fp_*``
west        142   M6    ``ahb_*``, ``fabric_clk``, ``core_rst_n``, ``fabric_rst_n``, ``scan_*``, ``scan_en``, ``test_mode``
=========== ===== ===== ==================================================================

The block routes signals on M1 to M7 and uses M8 and M9 for power only. Above
the slices it routes on M6 and M7 only.

============ ========== =========== ==================
Interface    Clock      Input (ps)  Output (ps)
============ ========== =========== ==================
``wr_``      core_clk   410         410
``vreq_``    core_clk   365         365
``vrsp_``    core_clk   365         365
``dec_``     core_clk   455         455
``fp_``      core_clk   455         455
``ahb_``     fabric_clk 1250        1250
other ports  own clock  40% period  40% period
============ ========== =========== ==================

The delays are the time that the neighbour uses outside the block, with a
BUFx4_ASAP7_75t_R driver and a 4 fF load at every port. Minimum delays are 0.

Clocks
------

``core_clk`` (909 ps) must be delivered to the pin at the middle of the south
edge, which is the root of the block's own H-tree. The insertion delay from
that pin to any flop is limited to 600 ps; the first routed top measured
780 ps at the slow corner, flat (runs table, top-route-1).
``fabric_clk`` (2.5 ns) enters on the west edge and is asynchronous to
``core_clk``. In scan shift both clocks run at 10 ns with ``scan_en`` high.
``test_mode`` must be high during scan test, because it opens every clock gate.

Resets
------

Both resets are active low, may be asserted asynchronously, and are
synchronized inside the block. ``core_rst_n`` must stay low for at least 8
``core_clk`` cycles and ``fabric_rst_n`` for at least 4 ``fabric_clk`` cycles.
The core outputs are closed from the 6th ``core_clk`` edge after
``core_rst_n`` falls, and ``ahb_hreadyout`` is low from the 3rd ``fabric_clk``
edge after ``fabric_rst_n`` falls until the 3rd edge after it rises. ``core_rst_n`` must be asserted together with the resets of the
transaction layer's write queue, the engine's map and the read path's credit
counter, because a core reset discards every reference count in the filter.
``fabric_rst_n`` can be asserted alone at any time, and the filter keeps
running.

After ``core_rst_n`` rises, the filter initialises its tables for at least 256
cycles before ``wr_ready`` rises. The neighbours must wait for ``wr_ready``,
``fp_ready`` and the ``vrsp_credit`` pulses rather than count cycles.

Requirements on the neighbours
------------------------------

The filter relies on the transaction layer, the translation engine and the DRAM
read path for the rules listed in the Interface document, section Interface
requirements. They are not checked by the design and must be checked at chip
level. In short:

* one write per logical line until its decision is taken, with the current old
  line and signature
* reads of a line in flight served from the write queue
* decisions applied in order, freed lines returned on ``fp_``, and a reserve of
  at least 66 free lines
* a verify read ordered after the unique decision of its line, one response
  per request, credits respected, and reads outstanding at a core reset
  discarded

Power
-----

The supply nets are VDD and VSS. The block's grid uses M8 and M9, with M6 and
M7 straps down to the slices' M5 straps and the spine's rails, and the chip grid
connects to the M8 and M9 straps. The static drop limit is 3% per rail, of
which 2.0% is taken by the top and 1.0% by the slice. Drop in the chip grid
above the block's M9 straps is outside that budget. The block's M8 and M9
straps are 1.6 um wide at a 20 um pitch, and the sign-off's drop analysis feeds
the grid over the whole length of each M9 strap. The 48 SRAM macros are taken at
3 mW each. The block's total power is 387.1 mW at TT on the bench's workload in
the top's first full sign-off run (top-signoff-1), of which each slice counts
with the 44.68 mW of its own run.

Hand-off views
--------------

``make views`` builds the hand-off views of both levels from a clean checkout,
the slice first, since the top's layout reads the slice's routed views.

========= ================================================================ ====================================================
View      Slice                                                            Top
========= ================================================================ ====================================================
GDS       ``build/ddf_slice/6_final.gds``                                  ``build/ddf_top/6_final.gds`` (slices and kit cells merged)
LEF       ``build/ddf_slice/views/ddf_slice.lef`` (abstract)                ``build/ddf_top/views/ddf_top.lef`` (abstract)
Liberty   ``build/ddf_slice/views/ddf_slice_<corner>.lib``                 ``build/ddf_top/views/ddf_top_<corner>.lib``
netlist   ``build/ddf_slice/6_final.v``                                    ``build/ddf_top/6_final.v``
SPEF      ``build/ddf_slice/6_final.spef``                                 ``build/ddf_top/6_final_<corner>.spef``
SDC       ``build/ddf_slice/views/ddf_slice.sdc``                          ``build/ddf_top/views/ddf_top_func.sdc``, ``ddf_top_shift.sdc``  
========= ================================================================ ====================================================

The corners are slow, typical and fast. Each Liberty view is written in an
OpenROAD session of its own, from the SDC without a driving cell on the clock.
The kit has one set of extraction rules, so the SPEF files of the corners are
equal. Timing that rests on the SRAM macros uses their typical-only model with
a 10% derate, so those figures are estimates.
