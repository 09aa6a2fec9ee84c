Repeated content in one set: the cycles lost at the decision port
==================================================================

``test=repeated`` still misses its rate on ``8439cc9`` (RTL of ``721eaff``).
Its two hot-set loads were measured again to find out whether the table
pipeline of the hot slice costs the cycles, as the last record concluded. The
lost cycles are the cycles in which the decision port has no write's decision
to send. The hot slice, which makes about 36% of the decisions, cannot follow
the port then, because its decisions wait for decision credits or its words
wait for issue, in about equal parts. Two changes of the slice's issue and
table pipeline were built and measured in a scratch copy. They halved the
issue waits that the last record named, but the waits for the decision
queue grew by about as much. Neither passes, the best saves about a quarter of
the sixteen-content loss and none of the one-content loss, and neither was
committed.

Figures
-------

The bench's start is ``signoff run signoff/ddf_top.toml --only
lock,design,bench`` on this branch. Random starts are the same bench built by
Verilator from a scratch copy with a monitor bound in, run with
``+verilator+rand+reset+2 +verilator+seed+N``. Each entry gives the cycles
for 10,000 writes after warm-up, one content and then sixteen contents in one
set, against 10,000 with ``wr_ready`` never low.

========================================== ======================== ========================
RTL                                        one content              sixteen contents
========================================== ======================== ========================
``8439cc9``, bench start                   10,029 (low 29)          10,078 (low 78)
``8439cc9``, starts 1 to 7                 10,019 to 10,042 (32)    10,064 to 10,097 (80)
two forwarding registers, starts 1 to 7    10,030 to 10,041 (35)    10,048 to 10,074 (61)
duplicate hold, starts 1 to 7              10,025 to 10,050 (36)    10,062 to 10,111 (77)
both (1), starts 1 to 7                    10,022 to 10,050 (38)    10,050 to 10,074 (64)
========================================== ======================== ========================

The mean excess over 10,000 cycles is given in parentheses.

(1) With a looser form of the duplicate hold, which let a duplicate be passed
by two words. On its own that form gave 10,012 to 10,042 (28) and 10,046 to
10,073 (62).

The two forwarding registers and the duplicate hold, each on its own, pass
the other eleven runs of the bench from the bench's start.

In the runs on ``8439cc9`` the broadcast stage waited only for operation
credits, for lookups of the hot slice and for releases. The hot slice's
operation credits ran out while its decision queue was full or its issue
waited.

The variants
------------

Two forwarding registers
    A second register holds the set that the newer one held before. An
    operation on either set reads no macro, and the older set is written back
    only when a third set pushes it out. The compare loop is unchanged and the
    read-data register gets a third input. It cuts the hot slice's waits for
    a write-back by about 40%, but write-backs fall only from 1,182 to 1,637
    a window to 1,033 to 1,314, because every operation on another set leaves
    that set changed and written back later. The cost is about 275 flops (not
    synthesised). The table pipeline model with the older register added
    (same size, with its invariants and covers for both registers) found no
    error in 21,128,855 states, in 2,567 s on the two threads of ``make
    model`` and 1,274 s on four, against its limit of 600 s.

Duplicate hold
    A duplicate that finds a deciding operation in the compare stage holds the
    words for one cycle, and only when the read stage holds one too, in place
    of holding them from its second cycle until it goes. Once a word has
    passed it, it holds them until it goes, so a giveback behind it is passed
    by no more words than before. The outcome waits of 242 to 413 cycles a
    window disappear, and the hold itself takes 114 to 257. The column "both"
    below has the looser form.

Hot slice, waits of the issue stage in the window, over starts 1 to 7:

===================== ============ ============ ============
wait                  ``8439cc9``  two sets     both
===================== ============ ============ ============
write-back            415 to 699   254 to 400   290 to 379
duplicate (outcome)   242 to 413   234 to 389   none
duplicate hold        none         none         47 to 109
decision queue full   44 to 355    62 to 520    208 to 484
===================== ============ ============ ============

The waits for the decision queue grow by about as much as the other waits
shrink, so the slice issues the same number of operations (6,420 to 6,736 a
window) in every variant.

Where the cycles go
-------------------

A write makes one decision, so the port carries one decision a cycle at the
write rate with no spare cycle. Each cycle in which the east end offers no
write's decision is lost, either idle or taken by a free-only decision of the
pool, which is sent only then. On ``8439cc9`` those cycles roughly match the
cycles with ``wr_ready`` low:

====== ============================ ============================
start  one content: idle + pool     sixteen contents: idle + pool
       = lost, ``wr_ready`` low     = lost, ``wr_ready`` low
====== ============================ ============================
1      10 + 16 = 26, 29             24 + 46 = 70, 78
2      12 + 24 = 36, 42             34 + 65 = 99, 97
3      14 + 26 = 40, 41             35 + 50 = 85, 90
4      8 + 11 = 19, 19              23 + 37 = 60, 66
5      9 + 21 = 30, 25              21 + 53 = 74, 85
6      13 + 24 = 37, 34             18 + 45 = 63, 64
7      17 + 26 = 43, 36             21 + 50 = 71, 82
====== ============================ ============================

The hot slice makes about 36% of all decisions (3,586 to 3,697 a window)
through one receive buffer of DQ_CREDITS entries and its merge, and has no
decision credit in 72% to 98% of the window's cycles. Six cycles before a
lost cycle (starts 1 to 7) it held the following:

=============================== ============ ================
hot slice, six cycles before    one content  sixteen contents
=============================== ============ ================
queued decisions                113          180
words queued, no decision       68           197
neither                         50           145
lost cycles                     231          522
=============================== ============ ================

With DQ_CREDITS raised to 8 in the scratch copy, starts 1 to 7 took 10,006 to
10,027 and 10,029 to 10,074 cycles (mean excess 15 and 48, against 32 and 80
on ``8439cc9``), and 10,004 to 10,024 (14) and 10,017 to 10,045 (35) with both
slice changes. More credits shorten the loss more than the slice changes do,
but do not remove it, and from start 1 the hot slice still had no credit in
78% and 68% of the cycles of the two windows. The larger part of the mend
therefore lies in the top's decision path, in the credit loop and arbitration
of one slice that carries a third of the decisions. The slice's issue waits
are worth measuring again once that path keeps up.

Other runs
----------

On this branch the bench's other eleven runs pass from the bench's start. From
random starts 1 to 7 the prefilled normal mix of ``test=workload`` takes
10,000 cycles with ``wr_ready`` never low, but its load on empty tables still
takes 10,009 and 10,002 cycles from starts 4 and 6, which fail.

On this branch ``make model`` passes unchanged: ``refcount`` 2,110,283
states in 69 s, its zero variant 83,394 in 2 s and ``table_pipeline``
3,670,302 in 301 s.

Not run: coverage and mutants (they cannot run while ``test=repeated`` fails),
synthesis of the variants, gate simulation and layout.
