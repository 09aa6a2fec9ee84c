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

The slice is simulated inside the top's RTL there, and the top's RTL has
changed since slice-signoff-10 passed: the decision port's choice stage
(``3262aaa``). The same miss shows on the RTL alone. The bench built by the
top's CI function run, started as gate simulation starts it
(``+verilator+rand+reset+2 +verilator+seed+N``), read 999 writes per 1,000
cycles for N = 2 and 1,000 for N = 1 and 3 to 16. With ``+trace`` at N = 2,
the three lost cycles are ingress stalls on writes to slice 4 (cycles 5365,
5485 and 5490), while the decision port sends a decision in every cycle
around them. The bench's own runs and CI, which start from zeros, pass.

In the 66 cycles before the first stall, slice 4 received 5 of the 66
writes (``+trace``), so the stall is not a burst of lookups into it. A write
stalls at the ingress when its slice has no operation credit left, so slice 4
had stopped taking operations for a while; what holds a slice (its decision
queue's credits from the merge, or its verify requests, which wait for the
port's accept pulses of the decisions ahead of them) was not traced, since
the bench binary at hand has no waveform dump. A bench of the RTL before the
choice stage, built to compare the same random starts, had not finished
compiling when the session ended.

Why the choice stage costs those cycles was not found in this session. Its
arbitration, the lane buffers and their credits are unchanged; what it adds
is a cycle between a lane buffer's pop and the port, which lengthens the time
a decision spends between its slice and the port by one cycle. The miss is a
miss of the specification's throughput (1,000 writes per 1,000 cycles), so
it stays open in the pending list and is the first item of the next RTL
change, ahead of any further layout of the top.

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
