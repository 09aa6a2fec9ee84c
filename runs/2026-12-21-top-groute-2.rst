Top placement and global route after pipelining the spine
=========================================================

The first global route (``2026-12-21-top-groute.rst``) missed by 341.5 ps on
selections and fan-outs that crossed the spine in one cycle. The RTL was
changed at each of them:

* verify requests pass a registered tree (column, half, root) and a skid
  buffer at the ``vreq_`` port;
* decisions of the west and the east slices are merged into two lanes that end
  in lane buffers at the east end, and ``dec_ready`` reaches one register at
  the port (a skid buffer), which added one cycle to the miss latency;
* the emptiest-slice choice for free lines is made a cycle ahead, and each
  column gets its own copy of the ``fp_ppa`` register;
* the response pick is registered before the delivery multiplexer;
* the event counters add one byte a cycle with registered carries.

The die follows the slice, now 247.968 x 79.920 um at depth 22:
1032.480 x 258.120 um (4:1), plain channels of 8.064 um, a spine of 85.9 um.
``scan_en`` and ``test_mode`` now get buffer trees, and the slices' unstitched
``scan_out`` pins are the only unconstrained endpoints that the stage accepts.

================================ ============ ============
figure                           first run    this run
================================ ============ ============
cells after synthesis            27,759       31,620
cells after placement            n/a          45,452
WNS after placement              -152.6 ps    -0.58 ps
TNS after placement              -38.9 ns     -0.58 ps
WNS after global route           -341.5 ps    -104.1 ps
TNS after global route           -104.9 ns    -4.24 ns
overflow                         0            0
busiest spine cut                1,928 nets   1,945 nets
shift mode setup after placement n/a          +4860 ps
================================ ============ ============

Usage after global route: M2 30.0%, M3 19.3%, M4 34.4%, M5 10.3%, M6 12.4%,
M7 4.0%. The cells after placement include 14,231 buffers, most of them
repeaters on the buses to the slices.

The placed design meets the trial target (worst slack no worse than -45 ps),
but global route loses about 100 ps on the long buses, whose wires the
placement estimate underrates. The worst paths after global route:

======================================================= ==========
path                                                    slack (ps)
======================================================= ==========
``u_broadcast.op_old_sig`` to the slice pins            -104
``u_response.pick`` to ``vs_line``                      -60
``op_line`` and ``op_lpa`` to the slice pins            -58
``zero_full`` through the broadcast send to the count   -55
``vs_line`` to the slice pins                           -52
``fp_valid`` to ``fp_ready``                            -36
======================================================= ==========

The next step is a copy of the operation-word and ``vs_line`` registers for
each column, so that no register drives a bus along the whole spine, and a
``zero_full`` flag set from the registered count with two entries of margin.
Neither was run yet. Hold, the fast corner and IR drop were not analysed, and
the flow's checks for an unmatched constraint, an illegal macro and an
unconnected supply were not triggered on purpose in this run.

The layout after global route and the congestion map (``make top-groute``,
scaled by ``scripts/doc_pictures.py``):

.. image:: ../doc/images/top_groute.png

.. image:: ../doc/images/top_congestion.png

The slices show as fully used because their area is blocked on M1 to M5. In
the spine the densest areas are the ingress and response buffers at the middle
and the decision lanes near the east end.
