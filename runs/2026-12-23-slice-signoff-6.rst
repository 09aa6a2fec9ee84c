Slice with the post-route slew stage, and its sign-off run
==========================================================

Database: slice-route-6 (the ECO stage of commit ``3b67c0b`` on slice-route-5,
made by ``make`` at 6 threads), followed by a new stage ``6_3_slew`` (commit
``537d92d``) and the final, GDS and views stages again, by ``make slice-views``
at 6 threads. The new stage changed ``flow/slice.mk``, whose content is in
every stage's stamp; the stamps of the stages from synthesis to the ECO, whose
recipes did not change, were written again by hand with the new file's hash,
so that make did not rerun them. A clean build reruns them all.

The sign-off run: ``signoff run signoff/ddf_slice.toml -j 4 --record`` at
commit ``5a35a88`` (the pending row ``ddf_slice:electrical`` removed); it
ran for about an hour beside other runs.

What the slew stage does
------------------------

slice-route-6 left three slews over the 320 ps limit at SS, at the loads of
two BUFx2_ASAP7_75t_L drivers (``place4148``, ``place5166``) whose routed wires
carry 31 to 32 fF. The stage reads the ECO's extracted wires, finds every
input pin over 300 ps at either corner with ``scan_en`` and ``test_mode``
free, and gives its driver the next faster threshold-voltage flavour, which
has the same layout, so no wire changes. A swap that leaves the driver's
output under 5 ps of hold slack is taken back. Flops, clock gates and the
clock tree keep their flavour, and the stage fails if a cell or net was added.
From ``logs/6_3_slew.log``::

    slew: _20075_/C 323.4 ps -> 300.7 ps, driver place5166 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
    slew: _21933_/A 332.9 ps -> 310.5 ps, driver place4148 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
    slew: clock_gate_split_164/ENA 310.6 ps -> 306.3 ps, driver load_slew7365 BUFx16f_ASAP7_75t_R -> BUFx16f_ASAP7_75t_L
    slew: 6 load pins over 300 ps left

The six left lie between 300 and 320 ps.

Sign-off
--------

From the run's output and its ``report.json``::

    PASS  electrical   19 of 19 items passed
    electrical slew/func/SS | 0 pins over; worst _21933_/A 0.3105 ns (at most 0.32)
    PASS  slack        36 of 36 items passed
    slack setup/func/SS | 0.01181 ns (at least 0), u_issue.u_outcomes.read_select[21]$_SDFFE_PN0P_/QN to u_issue.stage_lpa[13]$_DFFE_PP_/D
    slack hold/func/FF | 0.003039 ns (at least 0), vs_line[306] to response_line_q[306]$_DFF_P_/D
    PASS  ir           2 of 2 items passed
    ir drop/VDD | 0.27371 % (at most 1), 1.92 mV at clkbuf_leaf_42_core_clk_regs (143.478, 40.77)
    ir drop/VSS | 0.23986 % (at most 1), 1.68 mV at clkbuf_leaf_42_core_clk_regs (143.478, 40.5)
    PASS  clocks       10 of 10 items passed
    clocks slew/func/TT | 55.818 ps (at most 60), u_pointers.storage[77]$_DFFE_PP_/CLK; 0 of 7812 pins over
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 8 (all): rtl/ddf_slice_find_first.sv:30: u_slot.padded[40] stuck at 1 in '|padded[8*g +: 8]', in the logic of u_slot.group_any (Yosys's $reduce_or, pin A, bit 0 of 8)
    SIGNOFF PASS ddf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The surviving mutant is the listed one: slot 40 is never allocated at the
built tracker depth of 22 (specification, section Tracker, write buffer and
verify compare).

======================================== ================= =================
figure                                   slice-signoff-5   slice-signoff-6
======================================== ================= =================
verdict                                  SIGNOFF FAIL      SIGNOFF PASS
setup SS                                 +11.8 ps          +11.8 ps
hold FF                                  -1.8 ps           +3.0 ps
worst slew SS (limit 320 ps)             336 ps            310.5 ps
static drop VDD / VSS                    0.27 / 0.24%      0.27 / 0.24%
cell area (signoff's figure)             5,143 um2         5,160.4 um2
======================================== ================= =================

The slice's hold margin is small: 3.0 ps at FF on a ``vs_line`` input into its
response register. The top's flat timing reads hold inside a block a few ps
worse than the block alone, so this margin is a risk at the top; it is judged
there by the flat timing script, not by this run.
