Fifth routed slice and its sign-off run
=======================================

The slice was rebuilt from synthesis on a new machine by ``make slice-views``
at 6 threads, on the flow of commit ``4089399``: the M5 straps at 2.7 um
(``1e18378``), register sinks at most 20 to a leaf buffer (``4fa3ee7``), and
two tree-stage changes. A probe of the tree stage on this placement showed the
branch nets ``clknet_3_6_0`` and ``clknet_3_7_0`` at 57.3 and 59.2 fF at FF
before routing, 11.1 fF of it the builder's CKINVDCx20 dummy load, so the tree
is now built with ``-dont_use_dummy_load``. The tree stage also repairs slew
and capacitance with ``scan_en`` and ``test_mode`` freed once the gates are
split, as the top's does. The full sign-off run was made with
``signoff run signoff/ddf_slice.toml -j 3 --record``.

::

    OPEN  electrical   17 of 19 items passed
          fail slew/func/SS: 1 pins over; worst _20845_/A2 0.336 ns (at most 0.32)
    FAIL  slack        34 of 36 items passed
          fail hold/func/FF: -0.00176 ns (at least 0), line_q[486]$_DFF_P_/QN to
          u_verify.u_buffer_high.u_ram/wd_in[230]; 1 of 16880 endpoints miss
    FAIL  ir           2 of 3 items passed
          fail pending/*: nothing fails under the pending row ddf_slice:ir: remove the row
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF FAIL ddf_slice (not signed off): 25 passed; failed: ir, slack; open: electrical

The static drop is 0.27% on VDD and 0.24% on VSS (``ir/VDD.log``,
``ir/VSS.log``), against 1.12% and 1.07% in slice-signoff-4, so the 2.7 um
straps cure the one-ended rail stub. The leaf fanout and branch capacitance
misses of slice-signoff-4 are gone. What is left is one slew and one hold
endpoint.

======================================== ================= =================
figure                                   slice-signoff-4   slice-signoff-5
======================================== ================= =================
setup SS                                 +11.4 ps          +11.8 ps
hold FF                                  +0.4 ps           -1.8 ps
static drop VDD / VSS                    1.12 / 1.07%      0.27 / 0.24%
pins over a limit                        11 fanout, 1 cap  1 slew
register skew SS / FF, flow's report     69.1 / 54.9 ps    71.9 / 54.3 ps
hold buffers, share of cell area         4.9%              4.2%
cell area                                5,215.1 um2       5,142.6 um2
======================================== ================= =================

Flow figures by stage (``reports/*_summary.txt``):

============================= ================ ================ ==============
stage                         setup SS         hold SS / FF     skew SS
============================= ================ ================ ==============
placement, ideal clocks       -1.7 ps          n/a              n/a
tree, before repair           -209.1 ps        -36.9 / -40.5 ps 45.9 ps
tree, after repair            -5.0 ps          +3.4 / +1.3 ps   45.8 ps
global route, before repair   -180.1 ps        -19.3 / -46.6 ps 78.6 ps
global route, after repair    -104.2 ps        +13.8 / -4.7 ps  84.3 ps
routed, after route repair    -3.2 ps          +19.5 / -3.8 ps  57.6 ps
ECO stage, routed afresh      -31.7 ps         +22.6 / -7.1 ps  71.9 ps
ECO stage, after the swaps    +11.8 ps         +8.6 / -1.8 ps   71.9 ps
============================= ================ ================ ==============

The tree stage's electrical report went from 523 pins over a limit
(slice-route-4) to none. Global route had no overflow (34.9% of the resources
used over all layers).

The hold miss is a memory data input. The memory's clock arrives 50.7 ps after
the launching flop's at FF and the pin needs 50 ps of hold. The ECO's hold
repair took it to its margin of 12 ps, and the ECO's full route then took
13.8 ps off it. The threshold swaps that follow cannot slow it, since both
cells on the path are already RVT. The slew miss is one pin whose net grew in
the same fresh route past the repair's 20% margin.

Fix, in ``flow/slice/eco.tcl`` (next commit): the slew margin of the ECO's
repair goes from 20 to 30%, as in the global-route stage, and the memories'
data inputs get 10 ps more hold margin through a hold uncertainty on their
clock pins during the hold repair alone. A probe on this run's final database
showed that OpenSTA applies such an uncertainty to the path above (-1.8 ps
became -16.8 ps with 23 ps) and that ``unset_clock_uncertainty`` restores it.
Run times at 6 threads, from the databases' times: synthesis to placement
6 min, tree 9 min, global-route stage 38 min, detailed route with its repair
48 min, ECO stage 47 min; the sign-off run took 77 min at 3 jobs.
