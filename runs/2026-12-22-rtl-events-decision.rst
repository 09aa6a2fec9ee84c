Event chain and decision port register
======================================

Two RTL changes after the freeze, each with its reason from top-route-2. Flat
timing missed setup by -328.6 ps at SS on 20 endpoints, where the event pulses
of slices 6 and 7 crossed about 1 mm of spine into ``u_counters.event_near``.
The top's own extraction missed output setup by -81.0 ps at SS on 38 of 174
outputs, from ``u_decision.u_port.read_pointer`` through the read multiplexer
of the two-entry queue to ``dec_lpa[7]``.

The event pulses now pass one register stage per column (``u_counters.gen_column``),
each stage adding its own two slices' pulses to the counts from the east, and
the counters' longest lag grew from 4 to 6 cycles against the 8 allowed (the
Specification, section Event counters, has the table). The decision port is a
port register with a spare entry behind it, so every ``dec_`` output is a flop,
and ``dec_ready`` is the select of one multiplexer in front of each port
register flop. No layout was made from this RTL, so neither timing figure has
been measured again.

Synthesis
---------

``make TOP_BUILD=build/ddf_top top-synth`` on commit ``d3b562a``, and the same
target on a copy of the frozen top RTL. Counts are from ``stat`` and include the
eight slice instances.

============================================ =========== ===========
figure                                       frozen RTL  this RTL
============================================ =========== ===========
cells                                        41,844      41,917
flops                                        18,757      18,751
clock gates                                  196         195
latches, multiple drivers                    0           0
``dec_`` data bits leaving from a gate       96 (OAI21)  0
flops reached by ``dec_ready``               4           107
============================================ =========== ===========

The README's 40,556 cells (besides the slices) is not reproduced by the frozen
RTL on today's tools, which give 41,836 in two identical runs, so the change
costs 73 cells. In the netlist every ``dec_`` bit and ``fp_ready`` is the
output inverter of a DFFHQN. ``dec_ready`` passes a NOR2 and an AO21 to the 96
decision flops, but abc merged its select into the input logic of the eight
source flops, which are four gates deep::

    NOR2x1 -> AO21x1 -> DFFHQNx1.D u_decision.dec_decision[40]
    NOR2x1 -> OR3x1 -> OAI21x1 -> AO21x1 -> DFFHQNx1.D u_decision.dec_source[0]

The other outputs that leave through logic are ``vreq_ppa`` and ``vreq_tag``
(40 AO21, the read multiplexer of the ``vreq_`` queue), which were left as they
are, and ``ahb_hresp`` and ``scan_out[11:8]``, which are constants.

Function
--------

====================================================== ================================================
check                                                  result
====================================================== ================================================
``signoff run ... --only lock,design,bench``           16 of 16; 1000 writes per 1000 cycles, zero 4, miss 11
``--only coverage``                                    100% of lines, 99.7% of branches
``--only mutants``                                     27 of 30 and 19 of 20; no mutant in the new code
``scripts/reset_xcheck.sh``                            passed; ``tests/faults/unreset_register.py`` still caught
``scripts/depth_sweep.py``                             1000 writes per 1000 cycles at 16 and 40
``--early build/ddf_top/1_synth.v``                    sdc, constrained, exceptions passed, with and without the slice's views
====================================================== ================================================

The standard draw hit none of the new code, so a scratch configuration (not
committed) kept every other module out of the draw. It drew 50 mutants in the
counters, the decision port and the top's glue, 14 of them in the new code. Of
these 13 were caught: the chain's adder by ``test=backpressure``, and the port
register, the spare and their flags by ``test=latency`` and
``test=verify_order``. The 14th was proved equivalent, because ``push`` is
qualified by ``!spare_valid`` although no state uses it while the spare is full.
Its four survivors are in the unchanged counter code, among them two in the
address decode of the carry interlock, which no run reads while a carry is in
flight. That run's verdict was FAIL only because the scratch file named modules
inside the slice, which the top's mutants do not reach.

Not run
-------

Placement, route, flat timing and gate simulation were not run on this RTL.
No run checks the counters' lag against its bound, because the bench reads the
counters only when the filter is idle.
