Fourth full sign-off run of the slice
=====================================

``signoff run signoff/ddf_slice.toml --record -j 4`` on the third routed slice
(slice-route-3, flow of commit ``0b0cbdd``), 25 minutes while the top was being
built. Verdict ``SIGNOFF FAIL``: 26 checks passed, ``ir`` failed and
``electrical`` is open::

    electrical  fanout/func/SS 10 pins over; worst clkbuf_leaf_73_core_clk_regs/Y 28 (at most 24)
    electrical  capacitance/func/FF 1 pins over; worst clkbuf_3_6_0_core_clk_regs/Y 67.63 fF (at most 64)
    ir          drop/VDD 1.1217 % (at most 1), 7.85 mV at clkbuf_leaf_7_core_clk (143.478, 52.11)
    ir          drop/VSS 1.0699 % (at most 1), 7.49 mV at clkbuf_leaf_7_core_clk (143.478, 51.84)

============================= ===================== =====================
figure                        slice-signoff-3       slice-signoff-4
============================= ===================== =====================
setup SS / FF                 +10.8 / +157.6 ps     +11.4 / +149.0 ps
hold SS / FF                  not recorded / +4.2   +14.5 / +0.4 ps
clock arrival (mean) SS       not recorded          215.6 ps
clock skew / port skew        40.5 / 22.6 ps        69.1 / 31.0 ps
clock-pin slew TT             37.8 ps               48.8 ps
slews over 320 ps             13 at SS              none
fanout over 24                none                  10 clock leaf buffers
IR drop VDD / VSS             0.40%                 1.12% / 1.07%
power                         44.66 mW              44.93 mW
DRC, LVS, routing             clean                 clean
============================= ===================== =====================

Slew. The wider repair margins at global route cleared every slew miss.

Fanout. The register tree's leaf buffers were clustered by the builder's
default size, which no longer bounded them once the gates were taken out of
the register tree as macro sinks: ten leaves drive 25 to 28 flops against the
limit of 24. Clustering register sinks at most 20 to a leaf buffer is the fix,
not yet built. The
capacitance miss is on one branch buffer of the register tree at FF.

IR drop. The drop is local. Along the row at y = 52.11 um it falls from 7.8 mV
at x = 143 um to 1.0 mV at x = 148 um, and it stays under 0.3 mV in the rows
above and below. The VDD strap at x = 142.6 um, 2 um east of the flipped table
memory at x = 123.9 um, has no vias down to the rails between y = 44 and 60 um
(the next strap, x = 148.0 um, has one on every row), so the rail segment from
the memory's halo to x = 148 um is fed from its east end only, over about 6 um
of M1 and M2. A leaf buffer of the gate tree (BUFx16f, 37 uW) stands at its
west end. The grid was the same in slice-signoff-3, where no large cell sat in
that segment. Not yet done: find why the strap lost its vias next to the
memory and mend the grid, or keep cells out of rail segments fed from one
side.

The other checks passed, among them slack in both modes at every corner,
clocks, routing, DRC, LVS, gate-level simulation, RTL, mutants and
equivalence with the 382 copied clock gates.
