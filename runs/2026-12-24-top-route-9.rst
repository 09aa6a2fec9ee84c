Top-route-9: the top built on slice-route-9's views, and a DRC probe of the new grid
===================================================================================

Made by ``make top-views top-gds`` at the pinned 8 threads from an empty top
build folder on a new machine, with the views of slice-route-9
(slice-signoff-9, SIGNOFF PASS). Synthesis ran at 21:49 UTC on 2026-12-23,
the layout stages from 23:25 on. Two stops of the tree stage, each fixed at
its cause and committed before the stage ran again:

Tree stage, first stop (flow of ``415e126``)
--------------------------------------------

::

    [INFO FLW-0003] unconstrained endpoints: 0 slice scan outputs, 4 others
    clock_gate_split_763/ENA
    u_response.gen_entry[1].gen_group[0].value[10]$_DFF_P_/SI
    u_response.gen_entry[2].gen_group[0].value[9]$_DFF_P_/D
    u_response.gen_entry[2].gen_group[0].value[9]$_DFF_P_/SI
    Error: cts.tcl, 54 4 unconstrained endpoints

A probe that ran the stage's first part and read the clock gate's pins after
the H-tree and again after the tree builder found the cause: the gate split
had put two copies, ``clock_gate_split_725`` and ``clock_gate_split_763``, on
one point, (410.724, 102.6) um, and the tree builder left 763's clock pin on
no net (``CHK after_build: CLK clock_gates_1_out``, ``CHK after_cts: CLK
NONE``). The gate and its one register were then unclocked, and the four
endpoints behind them unconstrained. The stage now legalizes the gates and
roots before the tree builder and stops at once on a clock pin left on no net
(``972a078``).

Tree stage, second stop (flow of ``972a078``)
---------------------------------------------

After 44 minutes, at the stage's last placement check::

    [WARNING DPL-0005] Overlap check failed (2).
     clock_gates_3 (BUFx12f_ASAP7_75t_L) overlaps TAP_TAPCELL_ROW_122_3161 (TAPCELL_ASAP7_75t_L)
     clock_registers_2 (BUFx12f_ASAP7_75t_L) overlaps TAP_TAPCELL_ROW_122_3156 (TAPCELL_ASAP7_75t_L)
    [ERROR DPL-0033] detailed placement checks failed.

The spine's row moved to 10 um below the centre in ``6b3ad85``, whose first
run this is; there two of the FIRM root buffers lay over tap cells, which the
legalizer cannot part. The H-tree now moves a buffer right past a tap of its
row (``932e1c1``); a probe of the H-tree and legalization on this run's
placement moved both 0.594 um and passed ``check_placement``.

DRC probe of the new grid
-------------------------

The top's grid now keeps its M8 and M9 straps 1 um apart (``415e126``), as
the design rule manual's M8.S.8 asks of straps 1 um wide or more. A probe
outside make took the grid stage's database of a placement made on
slice-route-9's placed views (``3_pdn.odb``, grid and slices, no standard cell
placed and no signal wire) through the GDS script with its via check left
out, merged with slice-route-9's GDS, and ran::

    signoff run signoff/ddf_top.toml -D top_build=<that folder> -j 3 --out <its own folder> --only drc

::

    OPEN  drc          2 of 3 items passed, 3812 s
            fail gds/cells: 42134 cells differ between the GDS and the database: ...
            note: the deck ran on 541 of the die's 2704 windows; --seed draws others
            note: 246782 markers lie in 15 rules that stock blocks break too, and are not judged

The only failing item compares the GDS's cells with the database, whose
standard cells were not placed in that probe. The other two passed:
``gds/wires`` and ``deck`` ('ran 258 rules'), on its 541 windows; no M8.S.8
or M9.S.8 marker is left (the unfinished DRC of
top-route-4-phys had 116 and 119). It says nothing of the signal wires,
which that layout did not have.
