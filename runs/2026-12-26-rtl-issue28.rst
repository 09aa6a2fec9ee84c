RTL of issue 28: the decision path, the table's write-back and the operation credits
=====================================================================================

Issue 28 named three faults and issue 23 kept two open: a freed line held in
the top's freed-line pool while every decision carries a line of its own, a
run of copies into one set losing more than one cycle per verify response, and
the normal and the hot-set workloads missing their rate on some draws. The
bench got a test for each first (``a4f2a1c``, ``1b087ef``), and each failed on
the RTL of ``1f4bdb5`` (the RTL of ``721eaff``). The mends are in ``9ced044``
and ``7307eb7``, and the top's ingress register of the head's old fields,
which takes the read pointer off the setup path that top-route-13 missed, in
``3bda29f``.

Causes and mends
----------------

The decision port carries one decision a cycle and the workloads fill it on
average, so every cycle in which the east end offers no decision of a write is
lost for good, and a slice that falls behind stops the ingress once its
operation credits are used. Four causes were found and mended.

* Free-only decisions travelled in the lanes and took a cycle of the lane head
  on their way into the pool. They now leave each merge on a free lane of their
  own into a pool of four for that lane, and they take no accept pulse, so the
  slices count only decisions of writes. A line that has waited 63 cycles in a
  pool goes out on a free-only decision ahead of the lanes when the next lane
  decision carries a line of its own (issue 28 item 1).
* A merge served a slice short of operation credits first only once its
  receive buffer was full. It now does so as soon as a decision of a write is
  at the head of that buffer (issue 28 item 3).
* A duplicate decision waited for a cycle without a compare decision and held
  the operation words back meanwhile. The decision queue now takes two words a
  cycle (issue 28 item 2).
* Every operation on another set after a changed set waited a cycle for the
  write-back whenever it read the macros. The set now moves into a victim
  register, which is read like the forwarding register and written back in a
  cycle without a read (issue 23 item 2).

With these, the hot-set loads still lost 1 to 9 cycles on about half of 24
random starts, each time when a burst of write-back waits in the hot slice used
its last operation credits. OP_CREDITS went from 8 to 12, and no start has lost
a cycle since.

Figures
-------

Scratch builds of the bench with Verilator, run from the bench's start
(``+verilator+seed+1``) and from random starts (``+verilator+rand+reset+2
+verilator+seed+N``). Each entry gives cycles for 10,000 writes after warm-up,
one content and then sixteen contents in one set for ``test=repeated``. The
variants were built in steps and each kept the changes above it.

=============================================== ======================== =========================
RTL                                             test=repeated            test=workload, 40 starts
=============================================== ======================== =========================
``721eaff``                                     10,029 / 10,078          35 pass (starts 4 and 6
                                                (starts 1 to 7: up to    empty tables 10,009 and
                                                10,042 / 10,097)         10,002; 26, 33, 34
                                                                         prefilled 10,003 to 10,004)
free lanes, short slices first, two words a     starts 0 to 7: 10,000 to 39 pass (1)
cycle into the decision queue                   10,006 / 10,004 to
                                                10,025
and DQ_CREDITS 8 (not kept)                     starts 0 to 7: up to     not run
                                                10,006 / 10,003
and a dual-port table, as a bound (not kept)    starts 0 to 7: 6 of 8    not run
                                                pass, the others 10,001
victim register (DQ_CREDITS 4)                  starts 0 to 23: 13 of    40 pass
                                                24 pass, the others up
                                                to 10,003 / 10,009
and OP_CREDITS 12                               starts 0 to 40: 41 of    41 pass (starts 0 to 40)
                                                41 pass, 10,000 / 10,000
OP_CREDITS 12 without the victim register       12 starts: 10 pass,      not run
(not kept)                                      two 10,005
=============================================== ======================== =========================

(1) Start 15 failed on a count check of the bench, not on the rate: one
verify-failed decision from a good response, which a signature collision
between two random contents gives. The bench's check does not allow for it
(noted in the README).

On the RTL as landed, from the bench's start:

====================================================== ====================== ======================
figure                                                 ``1f4bdb5``            after
====================================================== ====================== ======================
P7 leaves after L7's write (limit 400 cycles)          not after 2,600        137 cycles
copy run, 180-cycle reads: low cycles / responses      56 / 47                31 / 39
copy run, 60-cycle reads: low cycles / responses       180 / 152              116 / 124
hot-set loads, one / sixteen contents                  10,038 / 10,071        10,000 / 10,000
hot-set loads, random starts 1 to 40                   not run                40 of 40 at 10,000
normal mix, ``scripts/workload_draws.sh``, draws 1-40  35 of 40               40 of 40
freed line's longest wait in the prefilled loads       184 cycles             155 cycles
====================================================== ====================== ======================

The "before" column of the first five rows is the bench helper's run of the new
tests on ``1f4bdb5``, from their commit messages.

The merge's donation
--------------------

A placement of the top on this RTL, run with the slice's placed views
(``make top-place`` into a scratch build, with ``SLICE_VIEWS`` set to the
slice's ``place_views``), reported setup -69.4 ps (total -3.83 ns). Two of its
worst paths ran from a receive buffer's read pointer through the lane choice
and the donor select into the free lane's credit count (-54.0 ps) and a
buffer's credit counter (-42.4 ps), and the worst from ``u_decision.fired`` to
a west merge's ``dq_accept`` register (-69.4 ps). The merge now sends every
free-only decision on its free lane and gives no line to the decision that it
chooses, so the free lane's pop depends on the buffers' heads and its credit
alone. The east-end pools still give their lines to any decision without one.
Without the donation, ``test=repeated`` took 10,000 cycles from starts 1 to
40 and ``test=workload`` 10,000 on starts 1 to 40, as with it, and every bench
run passed from the bench's start.

The path from ``u_decision.fired`` into the west merge's ``dq_accept`` is left
as it was. Loading a flop for each slice's pulse from the port's pop raised
``dec_ready``'s load from 107 to 115 flops, and a second probe placement of the
top then read -108.2 ps from ``dec_ready`` into the port register (total
-1.80 ns). Registering the decoded pulses once more cost the hot-set loads 1 and
2 cycles from random starts 32 and 34 of 1 to 40, because verify requests left
a cycle later. Both were taken back; top-route-13 had this path as it is now
and did not miss on it after its repairs.

Cost
----

The slice synthesizes to 27,475 cells (24,095 before), 10,299 um2 with its
macros (9,811), and its floorplan reports 57.4% utilization against 55.5% on
``721eaff``. The top synthesizes to 43,065 cells besides the slices (41,955).
The victim register adds four ways of 64 bits and a three-input multiplexer in
front of the read-data register. The table pipeline model was brought up to
the victim register (formal/README.rst, Table pipeline).

Slice layout, slice-route-14
----------------------------

``make slice-chains`` and then ``make slice-final slice-views`` at 6 threads
were run on this slice RTL with the tree stage of ``685152c``, from a worktree
with ``SLICE_BUILD`` given as an absolute path. The flow's report at each
stage, SS unless noted:

================================ ========== ============ =========== =========
stage                            setup WNS  setup TNS    hold (FF)   skew
================================ ========== ============ =========== =========
placement (ideal clocks)         +1.4 ps    0            ideal       n/a
clock tree                       -0.9 ps    -2.6 ps      +3.7 ps     67.7 ps
global route, before repair      -439.9 ps  -418.5 ns    -78.3 ps    146.2 ps
global route, repaired           -232.3 ps  -261.6 ns    +4.9 ps     158.6 ps
detailed route                   -61.4 ps   -15.5 ns     -1.6 ps     79.4 ps
================================ ========== ============ =========== =========

The floorplan reports 57.4% utilization. At the tree stage the memories are
clocked 4.4 to 28.1 ps after the register mean (up to 42.9 ps on slice-route-12).
After detailed route the worst paths run from ``op_valid`` through the issue
checks into the stage register's load (``duplicate_lpa``, -61.4 ps), and from
``u_table.compare_forward`` into ``dq_ppa`` (-53.5 ps). The detailed route
left no violation and no overflow.

The ECO stage then stopped. Its repairs ran, and its fresh detailed route of
every signal net left two violations after 64 iterations, a metal spacing and
a short on M4 between the net ``u_verify.buffer_low[224]`` at its pin on the
macro ``u_verify.u_buffer_low`` and VSS (``eco.tcl``, line 131: "2 routing
violations are left", ``reports/eco_drc.rpt``, database
``6_3_eco_violations.odb``). The post-route slew, patch, final and views
stages did not run.

Two things limit the run's use for later builds. Its stamps name the build
folder by the absolute path, so ``make`` from the checkout, with the default
``build/ddf_slice``, took every stage from scan insertion as changed; the
stamps now hash contents alone (``2310809``). And a ``make slice-place-views``
from the checkout at 2 threads, for the top's placement probe above, ran the
slice's stages from scan insertion to placement again into the same folder, so
the placement reports there are no longer those of this run, and the next
``make`` rebuilds the slice from its first stage.

Not run
-------

The slice's layout above stopped at its ECO stage, and the top has only the
placement probe. The top's setup path from the read pointer is therefore
mended in the RTL only. Gate simulation, equivalence and the sign-off checks of
layout were not run on this RTL.
