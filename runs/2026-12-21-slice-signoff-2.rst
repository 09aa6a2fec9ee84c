Second full sign-off run of the slice
=====================================

``signoff run signoff/ddf_slice.toml -j 6 --record`` after the ECO stage was
mended (flow of commit ``e56dc10``: the ECO writes its database before
extraction, and the GDS stage draws routed paths as single segments), on the
database and GDS rebuilt at 17:33. The run took 17 minutes.

Routing, DRC and LVS now find nothing: routing 6 of 7 items, DRC 3 of 4 and LVS
7 of 8 passed, and the item left in each was the pending row written for
slice-signoff-1, which the command fails once nothing fails under it. Those
rows are removed. Structure passed with the two [[allow]] entries. Timing is
that of slice-signoff-1, since the mended stage routes the same netlist::

    slack       setup/func/SS  -0.005459 ns, compare_kind[1] to u_tracker.free_count[4]; 1 of 16499 endpoints
    electrical  slew/func/SS   11 pins over; worst _20993_/A 0.3326 ns (at most 0.32)
    clocks      port_skew/func/SS/core_clk 0.0573 ns (at most 0.04545), line_q[260]

The verdict was ``SIGNOFF FAIL`` (21 passed; routing, drc and lvs on their
stale rows; slack, clocks and electrical open). No run has been made since the
rows were removed.
