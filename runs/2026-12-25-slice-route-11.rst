Slice-route-11: the write-back table's slice, stopped twice by one overflowing gcell
====================================================================================

slice-route-11 is ``make slice-final slice-views`` at 6 threads on the RTL of
``0dbd058`` (the write-back table, releases a cycle ahead of their lookups,
freed-line ages and the duplicate bypass of issue 23), from an empty build
folder on a new machine. An attempt on the same RTL in the session before had
stopped in the route stage's first global route with GRT-0116, one track over
on M2 at 107.16, 20.52 um; that route only estimates wires for the repair, so
``487c6ca`` let it overflow.

Up to the route stage the run read, from the stages' summaries:

=========================== ============ ============
stage                        setup SS     hold FF
=========================== ============ ============
placement (ideal clocks)     -3.6 ps      n/a
clock tree                   -0.9 ps      +3.8 ps
global route, unrepaired     -361.4 ps    -23.8 ps
global route, repaired       -171.0 ps    -6.2 ps
route stage, repaired        -26.5 ps     -6.2 ps
ECO stage, before its repair -37.5 ps     -5.4 ps
=========================== ============ ============

Synthesis gave 9,772 um2 of cells, and placement 27,604 cells (OpenROAD's
design area 10,979 um2, 57%). The global route's worst path is the count-forward loop, from
``u_table.compare_forward[0]`` to ``u_table.forward_gate[0].value[27]``, with
two long wires of 157 and 201 ps on the way.

The route stage's second global route, after its repair, then stopped the
same way::

    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 22%
    [ERROR GRT-0116] Global routing finished with congestion.
    violation type: Horizontal congestion
        comment: capacity:13 usage:14 overflow:1
        bbox = (107.1600, 28.5000) - (107.7300, 29.0700) on Layer -

With 0.22 on those routes (``8c62545``) the stage routed with no violation
after its optimisation iterations. The ECO stage's fresh route then stopped on
two gcells of the same column (capacity 12, usage 13 at 107.16, 27.93 and
107.16, 20.52 um; GRT-0704 named 20%). A probe of the routed database found
the VDD and VSS straps on M3 and M5 at x 107.3 to 107.6 um and about ten
ICGx4 copies of the leaf clock gates within 3 um of those gcells, so the
column has fewer horizontal tracks and many pins. ``61b548c`` gives the ECO
stage's route 0.20.

The run was stopped there, since the slice RTL changed again (the load of the
read-data register from the forwarding register, ``657c016``), and the slice
was built anew as slice-route-12. Not run: detailed routing of the ECO, the
slew and patch stages, GDS, views and sign-off.
