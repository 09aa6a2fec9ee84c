Testbench runs on the integrated design
=======================================

The bench (``tb/``) was written from the specification, apart from the RTL, and
run through ``signoff run signoff/ddf_top.toml --only bench``. Its first run on
the integrated RTL passed 6 of its 16 items.

=================== ==================================================================== ===========================================
run                 first failure                                                        cause and fix
=================== ==================================================================== ===========================================
workload            972 writes per 1000 cycles                                           free-only decisions took decision-port
                                                                                         slots; freed lines now ride on any decision
                                                                                         and free-only ones are held back
repeated            64 equal writes took 81 cycles                                       a slice's decision credit was usable only a
                                                                                         cycle after it arrived (0.8 decisions a
                                                                                         cycle); it is now used on arrival
core_reset, parity  ``wr_ready`` still high at the 5th edge of a core reset              reset distribution registers; the outputs
                                                                                         now close after the 4th edge (limit: 6th)
registers           ERRINJ slice field not written; ID read after a fabric reset wrong   write rules and ``ahb_hreadyout`` low while
                                                                                         the slave is in reset
latency             miss 11 cycles against a table of 9 and 10                           the lane buffer at the east end added a
                                                                                         cycle; the table now gives 11 (limit 12)
=================== ==================================================================== ===========================================

One check was corrected rather than the design. The plan claimed that repeated
content keeps the full rate, but the fix of the second review's case S4 (a
lookup and a response never reach one slice's single-ported write buffer in
the same cycle) costs one write cycle for each verify response to a slice that
takes a lookup in every cycle. The interface now states that bound, and
``test=repeated`` checks it, starting from full free-line queues as in steady
operation. Before, it expected 256 cycles for 256 copies with poisoned reads
and saw 278 with 22 responses.

On the design as landed, all twelve runs pass (16 of 16 items, 41 s of wall
time with the build): 1000 writes per 1000 cycles, zero latency 4, miss
latency 11.

``scripts/depth_sweep.py`` repeats the workload at other tracker depths:

===== ========================== ======
depth writes per 1000 cycles     result
===== ========================== ======
16    999 (10,001 cycles)        FAIL
40    1000                       PASS
===== ========================== ======

The one stall at depth 16 comes from the response delivery at the top: the
oldest waiting response is picked alone, and when its slice takes a lookup in
each of RSP_WAIT_MAX (4) cycles the operation bus is held for it. A pick that
passes over a response whose slice is busy, or a longer wait, would remove it.
Neither was run yet, so the miss stays listed.

Mutants
-------

``signoff run ... --only mutants`` draws 30 mutants over all modules and 20 in
control logic, and needs 26 and 14 of them caught.

========= ================ ================= ============================================
level     first run        after new tests   tests added for survivors
========= ================ ================= ============================================
ddf_top   24/30, 18/20     26/30, 19/20      pointers over all 30 address bits (a verify
                                             of a line that is not live), the one-bit rule
                                             in every slice, full trackers in every slice
ddf_slice 25/30, passing   26/30, passing    entry generations since reset, stale
                                             responses to every idle entry
========= ================ ================= ============================================

Survivors left, with the reason found by reading the RTL (none is proved):
the top's counter adder on bits 31:24 (no simulation reaches a count of 2^24
in a byte above bit 23), the reset value of a response's age (overwritten at
every write of the entry), write-buffer slots above 40 (never used at depth
22), the verify-request arbitration order between two slices (the
specification sets no order there), a table way's address bit 2 at the slice
level (needs two sets four ways full that differ only in that bit), the
tracker's waiting flag of entry 17 and write-buffer slot 25 always free (both
need more than 25 slots or 17 entries busy with distinct contents). Each
remains a case for a better test.
