Top-route-7a: the decision unit's lane buffers in the east region (stopped)
==========================================================================

Made by ``make top-views top-gds TOP_THREADS=8`` on commit ``b76c323`` from the
floorplan, with the slice views of slice-signoff-6. It was stopped by the flow
itself at the tree stage and not continued; commit ``d4499e6`` took the
region change back.

What changed against top-route-6
--------------------------------

* The engine ports' region (``flow/top/gpl.tcl``) also held the decision
  unit's flops: the two lane buffers, the zero queue, the spare entry and the
  port register, 1,627 flops besides the 143 of the engine ports, in a region
  80 um wide (x 942.48 to 1022.48 um)::

      [INFO FLW-0027] decision unit: 1627 flops besides the engine ports' join the region
      [INFO FLW-0021] engine port region: 1770 flops in x 942.48 to 1022.48 um, y 86.94 to 171.18 um

  The reason was top-route-6's worst path at global route, a lane's read
  pointer through the choice into the port register (-114.7 ps at SS), with
  239 ps in one wire of about 250 um.
* The run also carried the changes that top-route-7 keeps (the trunks' M6
  band, the slice's tap master, the M7 trunk width).

Result
------

Placement (``reports/place_timing.rpt``, ideal clocks, placement
estimates)::

    worst slack max -171.63
    tns max -2963.59

============================== ================= =================
figure, placement              top-route-6       top-route-7a
============================== ================= =================
worst setup, SS                -24.96 ps         -171.6 ps
total negative slack, SS       -97.3 ps          -2,963.6 ps
============================== ================= =================

The worst paths moved inside the region: ``dec_ready`` into
``u_decision.dec_decision[90]`` (-171.6 ps), ``u_decision.spare_valid`` into
``dec_decision[32]`` (-118.0 ps) and the lanes' read pointers into the port
register (-85.2 ps). A probe of the placed database found the lane logic and
the port multiplexers at the region's west edge (``_54064_``, the last gate
before ``dec_decision[90]``, at x 947.4 um, driving 16.5 fF to its flop) and
the port flops pulled to its east edge by their pins, so that each path
crossed the region twice.

The tree stage then stopped on its own check::

    [INFO FLW-0003] unconstrained endpoints: 0 slice scan outputs, 10 others
    clock_gate_split_340/ENA
    u_decision.gen_lane[0].u_lane.gen_entry[1].data[48]$_DFF_P_/SI
    ...
    Error: cts.tcl, 54 10 unconstrained endpoints

The unconstrained lane-buffer pins (a clock-gate copy's enable and entry
flops' D and SI) were not traced further, since the region change was taken
back; with the engine ports' region alone (top-route-6, top-route-7) the tree
stage passes this check. It is listed as a weakness of the gate-split step
with clock gates inside a region.

What it decided
---------------

The decision unit stays outside the region. top-route-6's lane path at global
route held 75 ps of clock skew between the lane's leaf (583.4 ps) and the
port register's (508.1 ps); the repair stage's leaf balance on the routed
wires is what addresses that.
