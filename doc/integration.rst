Integration notes
=================

The filter is delivered as one hard block, ``ddf_top``, which contains eight
placements of the hardened slice ``ddf_slice``. Its outline is 1,032.480 x
258.120 um, fixed at RTL freeze, with the transaction layer to the north and the
DRAM controllers to the south. The ports and their behaviour are specified in
the Interface document, and the floorplan in the Specification.

Pins
----

The pins stand on the die edge as the top's floorplan script places them, in
the order below from west to east or from south to north. The counts and spans
are read from the database of top-route-2.

===== ===== ==== ================= ==========================================================================
Edge  Layer Pins Span (um)         Ports in order
===== ===== ==== ================= ==========================================================================
north M7    610  x 268.2 to 764.2  ``wr_valid``, ``wr_ready``, ``wr_line``, ``wr_lpa``, ``wr_old_ppa``, ``wr_old_sig``, ``wr_old_valid``
south M7    573  x 286.2 to 746.3  ``vrsp_valid``, ``vrsp_tag``, ``vrsp_status``, ``vrsp_line``, with ``core_clk`` at x 516.240 between bits 255 and 256, then ``vrsp_credit``, ``vreq_valid``, ``vreq_ready``, ``vreq_ppa``, ``vreq_tag``
east  M6    130  y 88.1 to 170.0   ``dec_valid``, ``dec_ready``, ``dec_kind``, ``dec_flags``, ``dec_lpa``, ``dec_ppa``, ``dec_free_valid``, ``dec_free_ppa``, ``fp_valid``, ``fp_ready``, ``fp_ppa``
west  M6    142  y 88.1 to 170.0   ``core_rst_n``, ``fabric_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, ``fabric_clk``, ``ahb_*``
===== ===== ==== ================= ==========================================================================

The east and west pins face the spine, between the two rows of slices. The
block routes signals on M1 to M7 and uses M8 and M9 for power only. Above the
slices it routes on M6 and M7 only.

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

The delays are the time that the neighbour uses outside the block, counted from
the mean clock arrival at the block's registers, with a BUFx4_ASAP7_75t_R
driver and a 4 fF load at every port. Minimum delays are 0.

Clocks
------

``core_clk`` (909 ps) enters at x 516.240 um on the south edge, on M7, and is
the root of the block's H-tree. The chip's clock must deliver a rising edge
there every 909 ps. The block is timed with an ideal edge behind a
BUFx4_ASAP7_75t_R at the pin, so the chip's driver must give a transition at
least as fast into the pin's net, which is about 130 um of wire to one
BUFx16f_ASAP7_75t_L. The block's constraints carry 27 ps of setup and 8 ps of
hold uncertainty, and jitter or chip skew beyond that must be added at chip
level.

The insertion delay from the pin to any flop is limited to 600 ps. The port
budgets above count from the mean clock arrival at the block's registers, so
the chip's tree must reach the ``core_clk`` pin earlier than the neighbours'
registers by that mean. The arrivals of each build are in the clock report of
the hand-off folder (see Hand-off folder). In top-route-2 the flops were
reached from 479.7 to 649.7 ps at the slow corner, over the limit. The
Liberty views of the top give a clock tree path of 442 to 537 ps at the slow
corner in top-route-2, which covers the top's own registers alone, because the
top is timed there with the slices as timing views. Chip-level timing must
take the flat figures of the clock report.

``fabric_clk`` (2.5 ns) enters on the west edge, has its own tree at the west
end, and is asynchronous to ``core_clk``. In scan shift both clocks run at
10 ns with ``scan_en`` high. ``test_mode`` must be high during scan test,
because it opens every clock gate.

H-tree
~~~~~~

``flow/top/htree.tcl`` builds the top of ``core_clk`` in the clock-tree stage
(``flow/top/cts.tcl``), before the tree builder makes the register trees. It
reads the ``core_clk`` port's position, the slices' clock pins on the
``core_clk`` net (a pin of a block master), the row at the middle of the spine,
and the clock pins of the top's scan flops and clock gates. The slice clock pins
give the four column positions. The script stops unless it finds eight pins in
four columns and each pair of columns from either end lies symmetric about the
port within 0.1 um.

Two trunks of the same shape leave the ``core_clk`` port, both of
BUFx16f_ASAP7_75t_L: a root above the port, two quarter buffers halfway
between columns 0 and 1 and between columns 2 and 3, and one buffer at each
column's x. The first trunk is the H-tree to the slices, in the centre row of
the spine. The second, the spine trunk, feeds the top's own trees; it stands
one buffer width east of the H-tree's x positions and in its own row 10 um
below the centre row (``htree::spine_row``; 8 um on top-route-8), so that the
H-tree's band holds the H-tree's nets alone. Before that change, on top-route-7, both trunks shared
the centre row, and the east H-tree branch ran beside the spine trunk's nets
and a signal net, partly on M4 (26.1 um and 95 vias), so that the taps of
slices 4 and 5 came 19.4 ps after those of slices 6 and 7 at SS. The port net
drives the two roots at the plain width. The
trunk nets run on M6 along their row and on M7 across it, with a
non-default rule of 0.16 um width and 0.072 um spacing on M6 and 0.096 um width
and 0.072 um spacing on M7 (the kit's deck bars a width that is an even
multiple of the minimum, M6.W.3 and M7.W.3). The script writes route guides for
them, M6 over a band 3 um either side of their row (both rows for the port
net) and M7 across it with a via stack at every pin, which replace the global
router's guides before detailed routing, and the nets and buffers are held from
repair. A trunk net (root to the quarter buffers) takes the upper half of
the band and a branch net (quarter buffer to its two columns) the lower half,
three gcells clear of the row's centre, since the trunk runs past the inner
column's buffer where the branch ends: on top-route-8, with a band of 2 um
that both shared, the H-tree's branches were all M6 but its trunk jogged down
to M4 round the inner columns (11.6 um of M4 and 39 vias, most on the east
side), and the east taps came 10 to 13 ps after the west before the repair
stage's tap masters. The global router leaves other nets a fifth of M6 in both bands
(``htree::reserve_band``),
so that detailed routing finds it nearly empty: on top-route-5, where the
guides were one gcell either side of the row and the band was open to every
net, the east branch left M6 for M4 and M5 over 23 um and column 2's taps came
13 to 16 ps after the others. The band's reservation also holds for the trunk
nets in the global route, so the global-route stage's estimate of the trunks
(before their guides are written) is not the routed one.

Each H-tree column buffer drives two tap buffers (BUFx16f_ASAP7_75t_L) and
nothing else, one in the spine row beside each of the column's two slice clock
pins, and each tap buffer drives its slice's clock pin alone over a net
``clock_tap_N``. Each spine-trunk column buffer drives a register root and a
clock gate root (BUFx12f_ASAP7_75t_L). Every clock gate of ``core_clk`` is made
ICGx4_ASAP7_75t_L and copied so that each copy drives at most 24 flops within
40 um straight, placed at their centre. The tree builder then makes the trees
below the register roots with up to 30 flops to a leaf buffer, and below the
gate roots with up to 12 gate copies to a leaf buffer, on M4 and M5.

The tree builder balances a gate tree at the gates' CLK pins, and the gates
take different times to their flops (22 to 55 ps at the slow corner on
top-route-4), so the balance step first pads every leaf of the top's trees,
each gate copy at its CLK pin and each buffer that drives flops at its input,
with BUFx2_ASAP7_75t_R delay buffers up to the latest leaf, rounded down, once.
On top-route-5's tree stage the leaves' latest flops lay at 486.1 to 601.9 ps
at the slow corner before the pass, and the top's flops at 560.7 to 609.1 ps
after it (1,583 delay buffers). The repair stage
runs the same pass again on the routed and extracted top, since routing moves
whole gate trees apart, with the slices' latest flop as its ceiling, and first
puts the same number of BUFx4_ASAP7_75t_R pads behind every tap buffer when the
top's latest flop is later than the slices' latest (one pad on top-route-5,
which came out at about 50 ps). Those pads stand between the tap buffer and the
slice's clock pin on the short tap net, so the trunk's wires are not touched. The balance step then times the tree at the slow
corner and brings every root's group of flops to the slices' flops or to the latest group, whichever is
later, by chains of BUFx2_ASAP7_75t_R delay buffers (taken as 27 ps each)
ahead of the roots, in up to three rounds. The slices are placed by the mean of
their tap arrivals plus the middle of the slice's own insertion, which the
script reads from the ``min_clock_tree_path`` and ``max_clock_tree_path`` of
the slice's slow Liberty view. That view is written from the routed slice with
its final SPEF, and its views stage fails when the clock-tree path differs from
the flops' own arrival by more than 5 ps. Where the top's groups are later than
the slices, every tap buffer gets the same chain ahead of it.

By construction the eight paths from the port to the taps have the same
buffers, wire lengths and layers, and every tap driver has the same load: one
slice clock pin over a short net. No register tree loads a buffer of the tap
path, since the top's trees branch off at the port into the spine trunk.

For a slice with another insertion delay or outline, the slice's views are
built again (``make slice-final slice-views``) and then the top (``make
top-final top-views``). The top reruns from its floorplan, whose stage reads
the slice's abstract and slow Liberty view, so the die, the slice positions and
the pins follow the new outline (``SLICE_DIE_WIDTH`` in ``flow/slice.mk``), and
the H-tree follows the new clock pins without a change of its own, as long as
the columns stay symmetric about the ``core_clk`` port. The balance takes the
new insertion from the slice's slow Liberty view.

Resets
------

Both resets are active low, may be asserted asynchronously, and are
synchronized inside the block. ``core_rst_n`` must stay low for at least 8
``core_clk`` cycles and ``fabric_rst_n`` for at least 4 ``fabric_clk`` cycles.
The core outputs are closed from the 6th ``core_clk`` edge after
``core_rst_n`` falls, and ``ahb_hreadyout`` is low from the 3rd ``fabric_clk``
edge after ``fabric_rst_n`` falls until the 3rd edge after it rises.

``core_rst_n`` must be asserted together with the resets of the transaction
layer's write queue, the engine's map and the read path's credit counter,
because a core reset discards every reference count in the filter.
``fabric_rst_n`` can be asserted alone at any time, and the filter keeps
running. After ``core_rst_n`` rises, the slices initialise their tables for at
least 256 cycles before ``wr_ready`` rises. The neighbours must wait for
``wr_ready``, ``fp_ready`` and the ``vrsp_credit`` pulses rather than count
cycles.

Scan
----

Every flop is a scan flop and belongs to one of twelve chains, from
``scan_in[k]`` to ``scan_out[k]`` on the west edge. A shift runs with
``scan_en`` and ``test_mode`` high and both clocks at 10 ns. The lengths below
are from the scan reports of slice-signoff-3 and top-route-2.

=======  ==========  =====  =====================================================================
Chain j  Clock       Flops  Contents
=======  ==========  =====  =====================================================================
0 to 7   core_clk    7,812  slice j's four chains in series (1,953, 1,952, 1,955 and 1,952 flops)
8 to 10  core_clk    6,232  the top's core flops
11       fabric_clk  61     the top's fabric flops
=======  ==========  =====  =====================================================================

The scan flop (SDFH) has only an inverted output, so a flop at an odd position
holds the complement of the bit shifted in. The reports list each flop's chain,
position and polarity.

Power
-----

The supply nets are VDD and VSS. Their pins are the block's M9 straps, 1.6 um
wide at a 20 um pitch over the whole die, and the chip grid connects to them.
Below them the M8, M7 and M6 straps, whose widths and pitches the
Specification gives under Power, reach down to the slices' M5 straps and the
spine's rails. The static drop limit is 3% per
rail, of which 2.0% is taken by the top and 1.0% by the slice. Drop in the chip
grid above the block's M9 straps is outside that budget. The 48 SRAM macros are
taken at 3 mW each. The block's total power is 387.1 mW at TT on the bench's
workload in the top's first full sign-off run (top-signoff-1), of which each
slice counts with the 44.68 mW of its own run (slice-signoff-3).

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
  at least 68 free lines
* a verify read ordered after the unique decision of its line, one response
  per request, credits respected, and reads outstanding at a core reset
  discarded

Hand-off folder
---------------

``make handoff`` collects the hand-off files of both levels into
``build/handoff``. It depends on the targets that build the views
(``slice-handoff``, ``top-views``, ``top-gds``), takes the three reports that
``make signoff`` writes, and fails, leaving the folder as it was, when a file
is missing or a report is older than either routed database. It writes
``MANIFEST`` with the SHA-256 of every file and the build file it came from.

================================  ================================================================  ========
File                              Made by                                                           Estimate
================================  ================================================================  ========
``ddf_slice/ddf_slice.odb``       slice final stage (``flow/slice/final.tcl``)
``ddf_slice/ddf_slice.gds``       slice final stage (``flow/slice/gds.py``)
``ddf_slice/ddf_slice.lef``       slice views stage (``flow/slice/views.tcl``)
``ddf_slice/ddf_slice_<c>.lib``   slice views stage, one session per corner                         yes
``ddf_slice/ddf_slice.v``         slice final stage
``ddf_slice/ddf_slice_<c>.spef``  slice final stage as ``6_final_<c>.spef``
``ddf_slice/ddf_slice_<m>.sdc``   ``make handoff-sdc`` (``flow/slice/sdc.tcl``), routed slice
``ddf_top/ddf_top.odb``           top final stage (``flow/top/final.tcl``)
``ddf_top/ddf_top.gds``           top GDS stage (``flow/top/gds.py``), slices and kit cells merged
``ddf_top/ddf_top.lef``           top views stage (``flow/top/views.tcl``)
``ddf_top/ddf_top_<c>.lib``       top views stage, one session per corner                           yes
``ddf_top/ddf_top.v``             top final stage, copied by the views stage
``ddf_top/ddf_top_<c>.spef``      top final stage, copied by the views stage
``ddf_top/ddf_top_<m>.sdc``       ``make handoff-sdc`` (``flow/top/sdc.tcl``), routed top
``ddf_top/htree.tcl``             ``flow/top/htree.tcl`` as committed
``reports/budgets.rst``           ``scripts/budget_table.py`` in ``make signoff``                   yes
``reports/clock.rst``             ``scripts/clock_check.py`` in ``make signoff``                    yes
``reports/hold.rst``              ``scripts/hold_report.py`` in ``make signoff``                    yes
``MANIFEST``                      ``make handoff``
================================  ================================================================  ========

The corners ``<c>`` are slow, typical and fast, and the modes ``<m>`` func and
shift. The kit has one set of extraction rules, so the SPEF files of the
corners carry the same parasitics. The SRAM macros have a typical view only,
which the timing takes with a 10% derate, so every view and report that times
through them is an estimate. The SDC files of the hand-off are written from
each routed database with the port budgets resolved against its built tree, so
they stand alone. The files in ``constraints/`` read the sign-off command's
clock-arrival procedures to find the reference register of the port budgets.

The budgets table has one table for each mode and corner (SS and FF), with one
row per slice instance and these columns. The shares are derived in the
Specification, section Budgets, Slice port budgets, and in the shift mode only
the hold columns are given.

==============  ===============================================================================
Column          Content
==============  ===============================================================================
Instance        ``gen_slice[0].u_slice`` to ``gen_slice[7].u_slice``
Column, Row     placement from the top database, column 0 at the west end, north or south row
Orientation     R0 in the north row, MX in the south row
Clock pin (ps)  early and late clock arrival at the first cell behind the slice's clock pin
Flops (ps)      mean early and late clock arrival at the instance's flops
Input setup     top's share and slice's share of the worst setup slack through an input
Input hold      the same for hold
Output setup    the same for setup through an output
Output hold     the same for hold through an output
Slew (ps)       slowest transition at the first receiving cell of the inputs and of the outputs
==============  ===============================================================================

Below the tables it lists every share under the budget with its port and
receiving pin. The clock report gives, at each corner, the arrival at the
top's driver of each slice clock pin, at the slice's first clock cell, and at
the earliest, mean and latest flop of each slice and of the top, with the tap
spread, the core skew and the insertion delay against their limits. The hold
report gives the hold-buffer area of each level and of the whole filter, and
the worst hold paths of each level alone and flat, in both modes at both
corners, with the last pin that the launch and capture clock paths share and
the launch's early and the capture's late arrival there. Every report ends
with its failures and the files, with their sizes and dates, that it was made
from.

Open items
----------

* The top's Liberty views leave the slices' own registers out of their clock
  tree path (see Clocks).
* The top has not passed sign-off. On top-route-9, read flat, the tap spread
  (3.4 ps at SS, 7.0 ps at FF), the core skew over both levels (72.6 and
  58.8 ps) and the insertion delay (516.5 ps at SS) are within their limits.
  Its last judged layout, top-route-10, missed setup by 72.4 ps at SS at the
  decision port, which the choice stage since addresses; no layout of the
  current RTL has been judged. The reports of the hand-off folder give the
  figures of the build that they are made from; the README's Status names
  the last judged build.
* The workload misses the specification's 1,000 writes per 1,000 cycles by
  one to three cycles from some random starts (12 of 100 on the current RTL),
  because the decision port's lanes back up at its full rate. A change of the
  decision path is open, and it may change the rules at the decision port.
* Every timing figure rests on the typical-only SRAM views.
