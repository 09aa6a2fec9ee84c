Sixth routed slice: the ECO stage with wider margins
====================================================

The ECO stage of slice-route-5 was run again on the same routed database by
``make slice-views`` at 6 threads, with the margins of commit ``3b67c0b``: a
slew margin of 30% instead of 20% in its repair, and a hold uncertainty of
18 ps instead of 8 ps on the six memories' clock pins during its hold repair
alone, for the hold miss of slice-signoff-5 at a memory data input.

================================== ================= =================
figure, flow's final report        slice-route-5     slice-route-6
================================== ================= =================
setup SS                           +11.8 ps          +11.8 ps
hold SS / FF                       +8.6 / -1.8 ps    +5.5 / +0.2 ps
pins over a limit                  1 slew (336 ps)   3 slews (333, 332, 323 ps)
register skew SS / FF              71.9 / 54.3 ps    70.0 / 53.7 ps
cells changed by the repair        403               577
hold buffers, share of cell area   4.2%              4.5%
SLVT share of the cells            6.4%              6.8%
================================== ================= =================

The hold miss is gone. The slews are not: the three pins are already over the
limit in the report written after the repair and before the fresh route
(``eco_drv.txt``), so the wider margin is not what leaves them. Two of them
share one net, ``net4148``, where a BUFx2 (``place4148``) drives 31.1 fF of
wire to three NOR2 inputs up to 57 um away; the third is ``net5166``, a BUFx2
with 32.4 fF of wire over 52 um. Why the repair leaves these drivers at x2 was
not traced before landing.

The sign-off command on this database, ``signoff run signoff/ddf_slice.toml
--only slack,electrical -j 3`` in a folder of its own::

    OPEN  electrical   17 of 19 items passed
          fail slew/func/SS: 3 pins over; worst _21933_/A 0.3329 ns (at most 0.32), _21704_/A 0.3317 ns
    FAIL  slack        36 of 37 items passed
          fail pending/*: nothing fails under the pending row ddf_slice:slack: remove the row
    figures: period_ns=0.909 setup_slack_ns=0.01181 hold_slack_ns=0.003039

So timing passes (setup +11.8 ps, hold +3.0 ps, both modes and corners) and
the row ``ddf_slice:slack`` is removed. The slews stay open. The repairs size
drivers on placement estimates, while the routed wire of ``net4148`` carries
31.1 fF over a span of 57 um. A repair of load-pin slews on the extracted
wires, with the touched nets routed again, is the next step. The full sign-off
run of this database, with ``--record``, was not made before landing.
