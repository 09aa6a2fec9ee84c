Slice placement at the slow corner
==================================

``make slice-place`` on the full slice: synthesis, scan swap to SDFH, floorplan
with the six macros along the north edge, pins on the south edge, the M1 to M5
grid, timing-driven global placement, electrical repair and detailed placement.
Timing is at the SS corner with ideal clocks (250 ps estimated latency), 5%
derates on cells and nets, 10% on the typical-only macro views, and 27 ps of
setup uncertainty. These figures are estimates: the SRAM views are typical only.

========================= =============== ===============
figure                    depth 32        depth 22
========================= =============== ===============
outline (um)              263.52 x 79.92  247.97 x 79.92
utilization at floorplan  53.0%           52.9%
cells after placement     27,691          24,098
worst setup slack         -2.6 ps         -2.6 ps
total negative slack      -52.1 ps        -5.8 ps
worst hold slack (ideal)  +12.6 ps        +12.6 ps
LVT / RVT / SLVT          52.4/46.4/1.2%  51.4/47.2/1.5%
========================= =============== ===============

The worst path is the count-forward loop of the table pipeline, which the
design review predicted (R12). It runs from the forwarding register
``u_table.compare_forward`` through the way select, the 24-bit tag compare,
the way choice and the update multiplexer into the write data of table way 3::

    Startpoint: u_table.compare_forward[0]$_DFF_P_
    Endpoint: u_table.ram[3].u_ram.u_ram
      ... _25466_/Y (AND5x1_ASAP7_75t_R)      692.0
      ... u_table.ram[3].u_ram.u_ram/wd_in[46] 1084.6  data arrival time
                                               1082.0  data required time

An earlier RTL without the read-data register missed by about 300 ps on the
path from the table macro through the parity tree to the pointer count.
Registering the macro read data and its parity fixed it without adding a cycle
to the count forward, which still takes one cycle on one set.

A global route run by hand on the depth-32 placement (not part of the flow)
reported no overflow at 32% usage on M2 to M5. Hold is not repaired yet and no
clock tree exists, so hold and skew are not judged here.

The placed slice at depth 22 (``make slice-place``, scaled by
``scripts/doc_pictures.py``): the two line-buffer macros at the ends, the four
table macros in two facing pairs, and the logic band along the south edge,
where the pins are.

.. image:: ../doc/images/slice_placed.png
