RTL of issue 23: the bench's new loads before and after the mends
=================================================================

Issue 23 named five faults of the RTL and one of the constraints. The bench
got one test for each RTL fault first (commits ``cb49fcd`` to ``e47a3f2``),
and each failed on the RTL of ``cb5a882``. The mends followed in ``191e08e``
(write-back table, a write's release a cycle ahead of its lookup, freed lines
by age in a queue of 16, the top's freed-line pool, verify responses ignored
until initialisation ends, ``vs_entry[5]`` timed), ``0dbd058`` (duplicate
decisions sent beside the operation order) and ``657c016`` (an operation
behind one on another set loads its set from the forwarding register). The
table pipeline model was run on each scheme (formal/README.rst).

Figures
-------

"Before" is the bench on ``cb5a882`` with the new tests, from the commit
messages of the tests. The other columns are ``signoff run
signoff/ddf_top.toml --only lock,design,bench,coverage,mutants`` (the CI
function check) on ``4185792`` (table mends) and on ``721eaff`` (with the
decision order of ``da1bf3d``), from the bench's start. Random starts are
the same bench built by Verilator and run with ``+verilator+rand+reset+2
+verilator+seed+N``, N = 1 to 7.

=================================== ============== ================= =================
figure                              ``cb5a882``    ``4185792``       ``721eaff``
=================================== ============== ================= =================
normal mix, prefilled, cycles       10,044         10,042            10,000
  random starts 1 to 7                             10,001 to 10,046  10,000
normal mix, empty tables, cycles    not recorded   10,000            10,000
  random starts 1 to 7                             not recorded      10,000, but
                                                                     10,009 and 10,002
                                                                     (starts 4 and 6)
one content in one set, cycles      10,661         10,030            10,029
  random starts 1 to 7                             10,020 to 10,033  10,019 to 10,042
sixteen contents in one set         10,525         10,048            10,078
  random starts 1 to 7                             10,040 to 10,081  10,064 to 10,097
free-only decisions below 8 lines   5 of 8 early   none early        none early
miss with a release in its slice    13 cycles      12 cycles         12 cycles
credits during initialisation       9 early,       none,             none,
                                    CNT_STALE 11   CNT_STALE 0       CNT_STALE 0
freed line, release to port         not measured   212 cycles        184 cycles
=================================== ============== ================= =================

The limit for each load is 10,000 cycles for 10,000 writes with ``wr_ready``
never low. On ``4185792`` ``test=workload`` and ``test=repeated`` failed, on
``721eaff`` only ``test=repeated`` fails from the bench's start. Coverage and
mutants do not run while a run fails without a mutant. On ``4185792``::

    FAIL  bench        14 of 16 items passed, 353 s
            fail run/test=workload: ... normal mix: 10000 writes after warm-up took
              10042 cycles with wr_ready low in 42, expected 10000 cycles and never low
            fail run/test=repeated: ... one content in slice 3 set 81: 10000 writes
              after warm-up took 10030 cycles with wr_ready low in 30 ...
    ERROR coverage     1 of 2 items passed, 353 s
    ERROR mutants      0 of 1 items passed, 530 s
    figures: bench_zero_latency_cycles=5 bench_miss_latency_cycles=12 bench_release_miss_latency_cycles=12

Where the cycles go
-------------------

A monitor bound into a scratch copy of the bench (not committed) counted, in
the hot slice over the window of starts 1 to 7 before ``657c016``, what kept
an operation from issuing: a table hazard in 912 to 1,117 cycles for one
content and 1,418 to 1,635 for sixteen, of which 565 to 1,144 were an
operation on a set still in flight behind one on another set. ``657c016``
removed that wait. What remains there is a read that meets a write-back of
another set (407 to 672 cycles), and duplicates that wait for a compare cycle
without a decision (200 to 379). A variant with a separate 260-bit copy of the
set leaving the forwarding register gave no clear gain, and a scratch model
of macros with a separate write port still took 10,012 to 10,060 cycles.

In the normal mix ``657c016`` changed little (25 of 16,612 issues took the new
path); over 87 random starts the mean excess was 20.9 cycles before it and
23.4 after, with a spread of about 12 from the bench's random draws. The
decision port sends a decision in almost every cycle there, and a west slice's
decision queue backs up behind the port's order until its operation credits
stop the ingress. A change of the merges and the lane choice to serve the
slices short of operation credits first followed (``da1bf3d``): a merge
serves a full receive buffer of a slice with two or more operation words not
returned before any other, and the east end counts that lane as full. Over
random starts 1 to 100 its normal mix took exactly 10,000 cycles from 90
starts, against 6 before, with 38 cycles lost in all against 2,139 (runs on
the RTL before ``657c016``, from the commit message). On ``721eaff`` the
sixteen-content load lost about 30 cycles more than on ``4185792``.

Not run: gate simulation, layout and sign-off of this RTL.
