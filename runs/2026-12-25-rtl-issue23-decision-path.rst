Repeated content in one set: the top's decision path
====================================================

``test=repeated`` still misses its rate on ``8439cc9``. The top's decision
path was traced from the slices' decision ports to ``dec_`` to find where the
lost port cycles arise, and eleven changes of that path were built and
measured in scratch copies. On ``8439cc9`` almost every lost cycle is a cycle
in which the lane buffer of the hot slice's lane shows a free-only decision
at its head while the zero queue and the other lane hold no decision of a
write. The change that helped most, zero decisions served after lane
decisions until four are queued, brings both loads close to the limit and
mends the empty-table load of ``test=workload``, but it breaks the strict
priority of zero decisions that the Interface document states (section
Latency) and ``test=verify_order`` checks. No variant passes
``test=repeated`` from every start, so no RTL was committed.

Figures
-------

The bench's start is ``signoff run signoff/ddf_top.toml --only
lock,design,bench`` on this branch (RTL of ``721eaff``). It gave 10,029 cycles
(``wr_ready`` low in 29) for one content and 10,078 (low in 78) for sixteen
contents, and the other eleven runs passed. Random starts are the bench built
by Verilator from a scratch copy with monitors bound in, run with
``+verilator+rand+reset+2 +verilator+seed+N``, N = 1 to 7. Each entry gives
the range of cycles for 10,000 writes after warm-up and, in parentheses, the
mean excess over 10,000.

=== ================================================= ===================== ===================== ================
    RTL                                               one content           sixteen contents      verify_order
=== ================================================= ===================== ===================== ================
    ``8439cc9``                                       10,019 to 10,042 (32) 10,064 to 10,097 (80) pass
1   free-only head of a held buffer rides on another  10,019 to 10,047 (30) 10,055 to 10,089 (67) pass
2   lane with more words first                        10,014 to 10,047 (29) 10,039 to 10,060 (47) fail (3)
3   zero after lanes below 3 queued                   10,013 to 10,038 (21) 10,012 to 10,045 (25) not run
4   zero after lanes below 4 queued                   10,001 to 10,020 (11) 10,000 to 10,028 (15) fail (6)
5   zero after lanes below 5 queued                   10,001 to 10,018 (7)  10,008 to 10,045 (20) not run
6   zero after lanes below 8, zero queue of 12        10,004 to 10,031 (11) 10,006 to 10,033 (16) not run
7   4 and 2                                           10,006 to 10,029 (15) 10,003 to 10,026 (15) not run
8   4 and 1                                           10,006 to 10,020 (12) 10,006 to 10,023 (16) not run
9   4 with DQ_CREDITS 8                               10,003 to 10,014 (10) 10,005 to 10,033 (15) not run
10  4 with the two slice changes of the last record   10,000 to 10,016 (7)  10,008 to 10,022 (15) not run
11  a lane counts as held for any full buffer         10,013 to 10,038 (22) 10,049 to 10,086 (63) pass
12  free-only decisions into the pool on arrival      10,003 to 10,036 (17) 10,015 to 10,052 (36) pass
13  12 with the two slice changes                     10,004 to 10,015 (10) 10,018 to 10,050 (29) not run
=== ================================================= ===================== ===================== ================

Of the 112 loads of variants 3 to 10, two took 10,000 cycles with
``wr_ready`` never low (variant 4, start 2, sixteen contents, and variant 10,
start 4, one content).

Where the cycles go
-------------------

A lost cycle is one in which ``dec_`` sends no decision of a write, either
nothing or a free-only decision of the pool. Each was classified by the east
end two cycles earlier, when the choice stage loaded the word. On
``8439cc9`` over starts 1 to 7:

=================================================== ============ ================
state of the east end at the choice                 one content  sixteen contents
=================================================== ============ ================
hot lane's head free-only, other lane empty         175          366
both heads free-only                                54           126
other lane's head free-only, hot lane empty         1            6
both lanes and the zero queue empty                 1            24
lost cycles                                         231          522
=================================================== ============ ================

A free-only decision at a lane head moves into the freed-line pool in the
cycle it appears, but the word behind it becomes the head only in the next
cycle, so the lane offers no decision in that cycle. When the pool is full it
stays at the head until the pool sends one of its own. The hot lane is
served about every other cycle while both lanes wait, so its buffer is empty
or nearly so when the other lane and the zero queue run dry, and a single
free-only head then costs a port cycle.

The hot lane's free-only decisions come from the three other slices of its
merge. With the hot slice in the west lane (starts 1, 2, 4 and 6) the west
merge sent 58 to 95 free-only decisions alone in a window of one content and
128 to 180 of sixteen contents, most of them under the rule that serves a
full receive buffer of a slice short of operation credits first, with a
free-only decision at its head (46 of 58 and 79 of 130 from start 1). In the
same starts the east merge sent 944 to 1,009 free-only decisions alone
in each window of both loads. Free-only decisions are therefore not rare in
these loads, although the Specification (section Decisions and free lines)
calls them rare.

The hot slice's issue stage waited for a full decision queue in 60 to 233
cycles of a one-content window and 278 to 351 of a sixteen-content window
(starts 1 to 4). With variant 4 these waits fell to 0 to 21 and 11 to 95, and
what remained of its issue waits were the table's (a read that meets a
write-back, 387 to 430 and 574 to 764 cycles, and duplicates waiting for a
compare cycle, 314 to 353 and 183 to 248). Variant 9 shows that more decision
credits add nothing once the zero decisions fill the gaps.

The remaining lost cycles with variants 4 and 12 are mostly cycles with both
lanes and the zero queue empty and no decision queued in the hot slice (26 of
48 and 41 of 81 with variant 4, 50 of 94 and 132 of 241 with variant 12). The
decision path cannot send what the hot slice has not decided, and the port has
no spare cycle to catch up, so a stall of the hot slice's table pipeline
longer than the decisions waiting elsewhere is a lost cycle with any order at
the top.

The variants
------------

Held free-only head (1)
    A full receive buffer of a slice short of operation credits with a
    free-only decision at its head is popped as the donor beside a real
    decision that carries no freed line, and is sent alone only when no such
    decision waits. It removed about a tenth of the west lane's free-only
    decisions.

Lane with more words first (2)
    The east end counts the words of each lane buffer and, when both lanes
    wait, serves the fuller one, from a register loaded a cycle earlier. It
    breaks rule 3 of the east-end arbiter (the lanes take turns), which
    ``test=verify_order`` checks.

Zero after lanes (3 to 10)
    A zero decision is chosen only when no lane offers a real decision or when
    the zero queue holds at least K (3, 4, 5 or 8) decisions, so the zero queue
    keeps a few decisions to fill the cycles in which the lanes offer none.
    The select uses the registered zero count and the lane flags that the
    choice already decodes. At K = 4 the zero queue never reaches the level
    that stops the ingress while ``dec_ready`` is high. A zero write still
    takes 5 cycles when the port is idle, but under load it waits, and
    ``test=verify_order`` fails where a zero decision that arrives after
    misses of both halves must go first ("decision 4 after the port opened is
    of kind 2, expected 0").

Lane counts as held for any full buffer (11)
    The merge reports its lane as held whenever one of its receive buffers is
    full, whether or not the slice is short of operation credits.

Free-only decisions into the pool on arrival (12)
    A free-only lane word goes into the pool as it reaches the east end and
    never enters the lane buffer, and the merge gets its lane credit back on a
    second credit wire. This removes the free-only heads entirely, but a
    free-only decision can then be accepted before an earlier decision of its
    own slice still in the lane buffer, which the order of verify requests
    forbids, so it is an upper bound only. An order-safe form would divert a
    word only when its lane buffer holds no word of the same slice.

Normal mix
----------

On ``8439cc9`` the empty-table load of ``test=workload`` took 10,009 and
10,002 cycles from starts 4 and 6. With variant 4 both loads of
``test=workload`` took 10,000 cycles with ``wr_ready`` never low from the
bench's start and from starts 1 to 7.

Variant 4 from the bench's start passed ``test=workload``, ``latency`` (zero
5 cycles, miss 12), ``same_set``, ``eviction``, ``core_reset``,
``registers``, ``backpressure``, ``fp_empty``, ``parity`` and ``saturation``,
and failed ``verify_order`` (6 errors) and ``repeated``. The other variants
were run only on ``test=repeated`` and, where the table says so, on
``test=verify_order``.

Not run: coverage and mutants (``test=repeated`` fails), synthesis and timing
of the variants, gate simulation and layout.
