Top placement with the per-entry fold
=====================================

top-route-3 missed setup by 107.9 ps at SS on ``u_ingress.read_pointer`` to
``gen_stage_group[5].value``: the read pointer fanned out to every line bit
of the two ingress entries ahead of the 35-bit fold and the 512-bit zero
detect. Commit ``90286e3`` folds and zero-detects each entry's line on its own
and lets the pointer select the two results. The top synthesizes to 42,142
cells besides the slices (41,909 before), and its bench passes.

The top was placed with this RTL in a build folder of its own
(``make top-place TOP_BUILD=build/ddf_top_pv SLICE_VIEWS=build/ddf_slice/place_views
TOP_THREADS=5``), against the placed slice's views of slice-route-4, because
the routed slice was not ready. With ideal clocks the worst paths were::

    worst slack max -13.75
    u_decision.dec_valid (QN) to dec_valid (output)                        -13.75
    u_ingress.gen_entry[0].gen_group[4].value[25] to gen_stage_group[5].value[98]   -10.76
    dec_ready (input) to u_decision.dec_decision[50]                        -4.95

The ingress stage is still among the worst paths at placement, now from an
entry flop through its own fold, with no fan-out of the pointer in front. Its
figure after the tree, where top-route-3 lost about 100 ps to skew, was not
read, and no routed top was built with this RTL. The placed slice views carry
an unbuilt clock (a maximum clock-tree path of 1,119.8 ps), so the tree stage
was not run on them.
