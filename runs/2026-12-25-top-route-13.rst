Top-route-13: the top of issue 23's RTL on slice-route-12's views
==================================================================

top-route-13 is ``make top-views top-gds`` at the pinned 8 threads on commit
``8439cc9`` (RTL of ``721eaff``) and slice-route-12's routed views, from
synthesis (19:40 UTC) through the patch stage's second round (23:41 UTC), in
the build folder of earlier runs. Its flow is top-route-12's, with the setup
sizing of the patch stage moved unchanged into the shared patch procedures
(``616e2f7``).

Two things make this build differ from what ``make`` gives from the
committed files:

- While the top ran, the slice's patch stage was tried four times
  (slice-route-12's record) and each trial rewrote the slice views. The
  top's tree, global route and route stages read slice-route-12's views. By
  the times at which they started, its repair stage read the views of the
  first trial and its first patch round those of the second, and the second
  round slice-route-12's views again. The trials' views differ from those in
  their clock-tree paths by a few ps (typical latest sink 206.6 ps against
  208.9 and 210.6 ps in two trials). ``make`` therefore reruns the top from
  its repair stage.
- The patch stage's last step stopped in the session that removes the
  clearance obstructions, on a method name (``70e4436``). That step was then
  run by hand with the fixed script, the stage's stamp set to the fixed
  flow's, and the final and GDS stages run by their commands from
  ``make -n``, outside make, since make would have rerun the repair stage
  for the changed slice views.

======================================== =================== ===================
figure (flow reports)                    top-route-12        top-route-13
======================================== =================== ===================
setup at placement, ideal clocks         -27.0 ps            -32.2 ps
setup after the tree stage, SS           -40.8 ps            -35.9 ps
tap spread after the tree stage, SS      2.1 ps              2.1 ps
setup at global route, SS                -63.2 ps            -64.6 ps
global route overflow                    0                   0
setup after detailed route, SS           -24.9 ps            -89.5 ps
hold after detailed route, SS / FF       -16.1 / -21.9 ps    -28.6 / -36.0 ps
router's violations after route          0                   0
setup after the repair stage, SS         not reached         -86.7 ps
setup after patch round 1, SS            not reached         -79.6 ps
hold after patch round 1, SS / FF        not reached         +6.7 / +0.6 ps
tap spread after patch round 1, SS / FF  not reached         3.9 / 6.9 ps
hold buffers after patch round 1         not reached         14,700, 10.1% of cell area
setup after patch round 2, SS            not reached         -68.2 ps (total -837.7)
hold after patch round 2, SS / FF        not reached         +6.4 / +4.1 ps
tap spread after patch round 2, SS / FF  not reached         6.6 / 9.2 ps
core skew over both levels, SS / FF      not reached         114.4 / 96.7 ps
top registers' insertion, SS             not reached         474.8 to 534.4 ps
hold buffers after patch round 2         not reached         15,536, 10.4% of cell area
load pins over the slew limit, round 2   not reached         0
======================================== =================== ===================

The core skew over both levels adds the slice views' clock-tree paths (144.7
to 251.7 ps at SS), whose latest sinks are the slice's two verify-buffer
memories, about 50 ps after the slice's register mean.

The worst path after the detailed route and through both patch rounds runs
from the ingress stage's read pointer to the old-signature and old-pointer
copies of the broadcast stage in columns 0 and 1::

    u_ingress.read_pointer$_SDFF_PN0_/QN (SDFHx1)        600.0
    place28831/Y (BUFx4f, 23.1 fF)                        702.7
    fanout41153/Y (BUFx12f, 24 loads)                    1004.4
    wire47909/Y (BUFx16f)                                1285.2
    u_broadcast.gen_column[1].old_sig_copy[14]/D         1401.4  (slew 351.8 ps)
    slack (repair stage, SS)                              -86.7

After the second patch round the same path read -68.2 ps, and the next were
the same pointer into other bits of the copies (-41.0 ps and less).

Since ``191e08e`` (issue 23, item 4: a release reaches its slice a cycle
ahead of its lookup) the column copies load the old signature and pointer
from the ingress head (``head_old_sig``, ``head_old_ppa``), which the read
pointer selects among the ingress entries, in place of the stage register
that held them before. The fields therefore leave the ingress at the north
edge through the pointer's multiplexer and cross the spine to the column
copies in one cycle, and the copies' capture clock was 80 ps earlier than the
pointer's. The mend is in the RTL, for example the head's old fields kept in
a register of their own, loaded a cycle ahead.

The patch stage's first round put 2,001 hold cells on paths from ports and
30 on paths from slice pins, and hold buffers reached 10.4% of the cell area
after the second round, against the target of less than 10%.

Sign-off probe
--------------

``signoff run signoff/ddf_top.toml -j 6 --only slack,electrical,clocks`` on
the final database (00:14 to 01:04 UTC, with a 50-minute limit of its own)::

    OPEN  slack        29 of 30 items passed
            fail setup/func/SS: -0.06817 ns (at least 0), u_ingress.read_pointer$_SDFF_PN0_/QN to
              u_broadcast.gen_column[1].old_sig_copy[14]$_DFF_P_/D; 46 of 48752 endpoints miss, by 0.8341 ns in all
    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row ddf_top:electrical: remove the row

Hold passed in both modes at every corner (worst +4.1 ps at FF in the flow's
report), and no pin is over the slew or capacitance limit, so the pending row
of the electrical check was removed. The clocks check had not finished when
the limit stopped the run, so clock slew and port skew were not judged. The
routing check, the DRC deck, LVS, IR drop, gate simulation, flat timing and
the scan-shift check were not run on this layout.
