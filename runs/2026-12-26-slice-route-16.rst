Slice-route-16 and -17: the slice with the issue stage's use flops and the gated freed-line queue
===============================================================================================

slice-route-16 is ``make slice-final slice-views`` at 6 threads from the
checkout on the slice RTL of ``2883eb7`` (the issue checks read the stages'
uses from flops of their own, the staged outcome's finish from a giveback's own
checks, and the freed-line queue's entries are clock gated) with the ECO stage
of ``d5cf0a3`` (only the changed nets routed again globally, every net then in
detail in its guides), from synthesis (09:58 UTC) on.

- The ECO stage stopped once after its incremental global route: 29 of the
  1,327 changed nets had a pin outside their guides, against the limit of 20
  that the top's ECO stage had set (``eco::check_guides``). With a limit of 60
  for the slice (``06a1e62``) the stage ran again from its start, mended those
  29 nets' guides and routed with no violation left.
- The patch stage ended at -0.7 ps at SS on one endpoint. It now swaps cells of
  setup paths under 5 ps to a faster flavour where hold keeps 15 ps, with no
  new route (``b04fa4b``), and it and the later stages were run again. That
  stage swapped six cells (``logs/6_3_patch.log``); its own report after the
  swaps read -315.7 ps, while the final stage's extraction read +2.4 ps, the
  figure below.

================================ ========== ============ =========== =========
stage (flow reports)             setup SS   setup TNS    hold FF     skew SS
================================ ========== ============ =========== =========
placement (ideal clocks)         -2.9 ps    -7.0 ps      ideal       n/a
clock tree                       -0.0 ps    -0.0 ps      +3.8 ps     43.9 ps
global route, before repair      -281.2 ps  -377.0 ns    -34.0 ps    93.2 ps
global route, repaired           -206.9 ps  -237.0 ns    -14.1 ps    100.3 ps
route stage, repaired (groute)   -8.5 ps    -33.5 ps     +2.2 ps     70.9 ps
detailed route                   -23.9 ps   -831.7 ps    -2.5 ps     67.5 ps
slew stage (flavours)            +0.2 ps    0            +7.0 ps     64.1 ps
patch stage, first               -0.7 ps    -0.7 ps      +7.0 ps     64.3 ps
patch stage with flavour swaps    +2.4 ps    0            +7.0 ps     64.3 ps
================================ ========== ============ =========== =========

Synthesis gave 25,993 cells (27,475 on slice-route-15's RTL), and the
floorplan reports 56.6% utilization (57.4%). At the tree stage the register
skew is 43.9 ps (67.7 ps on slice-route-15). After detailed route the worst
paths ran from ``u_table.compare_forward`` into ``fp_credit_pending`` and
``pointer_count`` (-23.9 ps), from ``response_entry_q`` into a write-buffer
macro (-20.4 ps) and from ``match_tag`` into the decision queue (-19.1 ps); the
paths from ``op_valid`` into the staging register that slice-route-15 missed
by 63.3 ps are no longer among them.

The ECO stage's own reports after its route (-77.5 ps at SS) and after its
flavour swaps (-372.8 ps at SS, -210.4 ps at FF) disagree with the slew
stage's reading of the same database and extraction in a session of its own
(+0.2 ps). The ECO stage chose its swaps on its own readings. The cause was
not examined; slice-route-15's ECO stage, which routed every net afresh in its
own session, read -63.7 ps against the patch stage's -63.3 ps.

The worst path after the first patch stage, -0.7 ps, ran from
``u_table.compare_forward[0]`` into ``u_tracker.entry[14].pointer[23]``
through a NAND2 and an OA21 of the R flavour.

slice-signoff-16
----------------

``signoff run signoff/ddf_slice.toml -j 5 --record`` on the final database of
the first patch stage (13:06 to 13:43 UTC) read::

    SIGNOFF FAIL ddf_slice (not signed off): 25 passed; failed: gatesim, slack; open: electrical
    FAIL  slack        36 of 37 items passed
            fail pending/*: nothing fails under the pending row ddf_slice:slack: remove the row
    FAIL  gatesim      24 of 25 items passed
            fail pending/*: nothing fails under the pending row ddf_slice:gatesim: remove the row
    OPEN  electrical   13 of 19 items passed
            fail slew/func/SS: 2 pins over; worst _27614_/A 0.3462 ns (at most 0.32),
              _27395_/A 0.3452 ns (at most 0.32)
    figures: ... setup_slack_ns=0.002426 hold_slack_ns=0.007024 ... power_mw=45.187

Slack and gate simulation failed only on their pending rows, which no longer
hold anything and were removed. Setup is +2.4 ps at SS (``u_table.compare_forward[0]``
into ``u_tracker.entry[14].pointer[23]``), hold +13.0 ps at SS and +7.0 ps at
FF, shift-mode setup +8,498.8 ps; the clock pins' slew is at most 57.6 ps
against 60 ps; IR drop 0.64% on VDD and 0.46% on VSS; power 45.2 mW on the
workload at TT. The slice mutation check caught 29 of 30 mutants and 19 of 20
control mutants; the survivors are a bit of the write-buffer slot search and
the staged giveback's freed-line check stuck at 1 (control).

The two load pins over the slew limit are on ``net12904``, driven by the wire
buffer ``wire12904``. The slew stage found it a BUFx2 of the SL flavour at
396.9 ps, and the patch stage sized it to BUFx6f for 303.8 ps on the old
wires; once its net was routed again the extraction gave 346.2 ps. The patch
stage now mends slews a second time on its own routed and extracted wires
(``flow/slice/patch.tcl``), and that stage and the later ones were started
again as slice-route-17.

slice-route-17
--------------

slice-route-17 is ``make slice-final slice-views`` at 6 threads on ``1eb82bf``,
which reran the patch stage (with its second round of slew mends) and the later
stages on slice-route-16's slew-stage database (13:44 to 14:13 UTC). The first
round sized three drivers and split one net, as in slice-route-16; the second
round found ``_27395_/A`` at 345.2 ps on the routed wires, no larger BUFx6f
that mends it, and split ``net12904`` with a BUFx4 of the SL flavour driving
the two gates (``logs/6_3_patch.log``). Seven nets were routed again with no
violation, and six cells changed flavour for setup. The final stage read
setup +3.0 ps at SS, hold +14.5 ps at SS and +7.0 ps at FF, no slew or
capacitance over its limits (``reports/final_drv.txt`` empty), 5.3% SLVT cells
and hold buffers 5.4% of the cell area. The patch stage's own report after its
swaps read -773.5 ps, against the final stage's +3.0 ps on the same database;
this in-session reading after flavour swaps is the one noted above.

slice-signoff-17
----------------

``signoff run signoff/ddf_slice.toml -j 6 --record`` on slice-route-17, with the
electrical pending row removed (14:39 to 15:12 UTC; a first start with the row
still in place was stopped once electrical had passed)::

    SIGNOFF PASS ddf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=25987 ... cell_area_um2=6097.5 ... power_mw=45.188 period_ns=0.909
             setup_slack_ns=0.003037 hold_slack_ns=0.007019 timed_endpoints=39623 ...

Setup +3.0 ps at SS (``u_table.compare_forward[0]`` into
``u_tracker.entry[14].pointer[23]``), hold +13.6 ps at SS and +7.0 ps at FF,
shift-mode setup +8,499.4 ps; worst load-pin slew 302.5 ps at SS against
320 ps, worst capacitance 56.9 fF against 64 fF; clock-pin slew at most
57.6 ps against 60 ps; IR drop 0.64% on VDD and 0.46% on VSS; power 45.2 mW;
gate simulation 24 of 24; mutants 29 of 30 and 19 of 20 control, with the same
two survivors as slice-signoff-16.
