Slice-signoff-8: the slice built clean by make with its patch stage (SIGNOFF PASS)
==================================================================================

slice-route-8 is the slice built by ``make slice-final slice-views`` at the
pinned 6 threads from an empty build folder (18:13 to 19:58 UTC), in a second
work tree of commit ``bede53e``, which added the patch stage after the
flavour stage. Every stage up to the flavour stage reproduced slice-route-7
to the figure (``reports/eco_summary.txt`` of both: setup +2.2 ps at SS, hold
-5.3 ps at FF), as a run at a fixed thread count should.

The sign-off run: ``signoff run signoff/ddf_slice.toml -j 4 --record`` in that
work tree (27 minutes, beside other runs). Its figures are the ones now in
``runs/signoff.csv``.

The patch stage
---------------

From ``logs/6_3_patch.log``::

    patch: _20845_/A2 324.5 ps -> 292.2 ps, driver place3916 BUFx2_ASAP7_75t_SL -> BUFx3_ASAP7_75t_SL
    patch: _21889_/A 325.6 ps -> 289.4 ps, driver wire10296 BUFx5_ASAP7_75t_SL -> BUFx6f_ASAP7_75t_SL
    patch: hold u_pointers.storage[46]$_DFFE_PP_/SI -5.3 ps -> 5.3 ps, hold_patch_1 HB1xp67_ASAP7_75t_R
    patch: hold u_verify.u_buffer_high.u_ram/wd_in[228] 1.1 ps -> 10.7 ps, hold_patch_2 HB1xp67_ASAP7_75t_R
    patch: hold response_line_q[255]$_DFF_P_/D 1.1 ps -> 5.8 ps, hold_patch_3 HB1xp67_ASAP7_75t_R
    patch: 9 drivers resized, 3 hold cells inserted
    patch: 8 cells added, resized or moved, 16 nets to route again
    [WARNING FLW-0019] DRT-1231 on u_tracker.entry\[5\].pointer\[17\]$_DFF_P_/SE: net7096 routed again
    [INFO DRT-0199]   Number of violations = 0.

It took about 40 minutes, most of it two detailed-route sessions that each
begin with the whole slice's pin access.

Sign-off
--------

From the run's output and ``report.json``::

    PASS  electrical   19 of 19 items passed
    electrical slew/func/SS | 0 pins over; worst _21675_/A 0.2994 ns (at most 0.32)
    PASS  slack        36 of 36 items passed
    slack setup/func/SS | 0.004419 ns (at least 0), u_table.read_gate[0].value[9]$_DFF_P_/QN to u_output.u_freed.storage[23]$_DFFE_PP_/D
    slack hold/func/FF | 0.006453 ns (at least 0), vs_line[318] to response_line_q[318]$_DFF_P_/D
    ir drop/VDD | 0.27657 % (at most 1); drop/VSS | 0.24257 % (at most 1)
    clocks slew/func/TT | 56.402 ps (at most 60), u_pointers.storage[77]$_DFFE_PP_/CLK; 0 of 7812 pins over
    PASS  drc 3 of 3, lvs 7 of 7, routing 6 of 6, mutants 2 of 2, gatesim 24 of 24
    SIGNOFF PASS ddf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================== ===================== ===================== =====================
figure                      slice-signoff-6       slice-signoff-7       slice-signoff-8
=========================== ===================== ===================== =====================
built by                    stages by hand        make, clean           make, clean
setup, SS                   +11.8 ps              +2.2 ps               +4.4 ps
hold, FF                    +3.0 ps               -5.3 ps               +6.5 ps
worst slew, SS              310.5 ps              325.6 ps              299.4 ps
IR drop VDD / VSS           0.27 / 0.24%          0.28 / 0.24%          0.28 / 0.24%
hold buffers (flow report)  4.5%                  4.5%                  4.5%
verdict                     SIGNOFF PASS          SIGNOFF FAIL          SIGNOFF PASS
=========================== ===================== ===================== =====================

Setup holds with 4.4 ps to spare, which is thin: a change of the slice's
netlist or flow can take it away. The flat timing check's note that hold
inside a block can read 4 to 6 ps worse flat than alone applies to the 6.5 ps
of hold; flat timing was not run this session.

Not the landed tree
-------------------

The work tree was at ``bede53e``. Later commits moved the patch stage's
procedures into ``flow/common/patch.tcl`` (a probe on slice-route-7's
database gave the same nine resizes, three cells and figures), made ECO
legalization keep new cells one site clear, and changed ``flow/slice.mk``,
whose content is in every slice stage's stamp. A build of the landed tree
therefore runs the slice again from synthesis, and its patch stage may place
its cells differently: this record is of ``bede53e``, and the next clean
``make signoff`` has to show the same verdict.
