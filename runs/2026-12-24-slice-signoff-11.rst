Slice-route-10 and slice-signoff-11: the slice rebuilt on a new machine, and a throughput miss in gate simulation
================================================================================================================

The machine of the earlier sessions was replaced, and its build folder with
it. slice-route-10 is the slice built by ``make slice-final slice-views`` at
the pinned 6 threads from an empty build folder (19:04 UTC to 21:52 UTC),
on commit ``2002643``. Its inputs (slice RTL, constraints, ``flow/slice``,
``flow/common``, ``flow/slice.mk``) are those of slice-route-9, unchanged
since ``a45f053``, and it came out the same: the sign-off figures below equal
slice-signoff-9's to the last digit written (setup 0.011037 ns, hold
0.007528 ns, cell area 5,161.5 um2, 34,482 timed endpoints).

slice-signoff-11 is ``signoff run signoff/ddf_slice.toml -j 4 --record`` on
it (21:52 UTC to 22:44 UTC, beside the top's build). It read 27 checks
passed and one failed::

    FAIL  gatesim      22 of 24 items passed, 3022 s
            fail synth/test=workload: fails from seed2: BENCH FAIL 1 errors in test=workload, after: ERROR: 10000 writes after warm-up took 10003 cycles, the limit is 1000 writes per 1000 cycles
            fail final/test=workload: fails from seed2: ...
    SIGNOFF FAIL ddf_slice (not signed off): 27 passed; failed: gatesim

The slice is simulated inside the top's RTL there, and the same miss shows
on the RTL alone. The bench built by the top's CI function run, started as
gate simulation starts it (``+verilator+rand+reset+2 +verilator+seed+N``),
read 998 or 999 writes per 1,000 cycles for 12 of N = 1 to 100 (2, 20, 23,
29, 47, 51, 55, 72, 74, 79, 83, 86) and 1,000 for the rest. The same bench
built from the RTL before the decision port's choice stage (``3262aaa``'s
parent) missed for 5 of the same 100 starts (7, 50, 60, 61, 78, at 997 to
999). The miss therefore predates the choice stage, which makes it more
frequent; slice-signoff-10 passed on the older RTL because its three starts
happened to pass. The bench's own runs and CI, which start from zeros, pass.

Where the cycles go, from a scratch copy of the bench with a monitor bound
into it (not committed), at N = 2 on the current RTL:

- The three stalls at the ingress (cycles 5365, 5485 and 5490) come from
  slice 1's operation credits, which stood at 0 to 2 in both windows watched
  (cycles 5356 to 5366 and 5479 to 5491); the write that waits is the next
  one, whatever its slice.
- Slice 1 had stopped issuing because its decision queue was full (8 words)
  and it held no decision credit from the merge: in cycles 5200 to 5500 its
  issue stage had an operation ready in 223 cycles, issued in 81, and was held
  by the full decision queue in 115 and by a table hazard in 40.
- The decision port sent a decision in every cycle around the stalls, so the
  port itself runs at its full rate; lane 0, which carries the west slices'
  decisions, was backlogged behind it.

The port has exactly one slot a cycle for one decision a write, and it gives
the zero queue its first turn. A slot that carries a free-only decision, or a
lane held behind a free-only head that waits for a decision to carry its
pointer, is a slot that the writes lose, and at full rate nothing wins it
back. Which of the two costs the slots here was not counted. The mend is in
the decision path's capacity (the lanes' head-of-line rule for free-only
words, or a slot for freed pointers beside the port's decision), a change of
the top's RTL and of the interface's rules at the port, to be made and shown
on at least these 100 starts before the top is built again.

================================ ================== ==================
figure (sign-off)                slice-signoff-9     slice-signoff-11
================================ ================== ==================
setup, SS                        +11.0 ps            +11.0 ps
hold, FF                         +7.5 ps             +7.5 ps
power, TT workload               44.5 mW             44.4 mW
bench latency, zero and miss     4 and 11 cycles     5 and 12 cycles
gate simulation                  pass                workload fails from seed 2
verdict                          SIGNOFF PASS        SIGNOFF FAIL
================================ ================== ==================
