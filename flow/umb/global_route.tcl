# Layer adjustments
# The strip's traffic runs east and west, and at a flat 0.25 the placed top
# overflowed 47,800 times after five extra rounds, nearly all on M2, M4 and
# M6 around the UMT macros, while M7 was 9% used. M2 keeps most of its
# reserve for pin access, and the upper layers give theirs up; five rounds
# then left 9,900.
set route_layer_adjustments {M2 0.30 M3 0.15 M4 0.05 M5 0.10 M6 0.0 M7 0.0}

# Overflow
# The top's global route with the clock tree stopped improving at about
# 5,300 overflows, four minutes a round, in two spots of a few cells each
# (below the UMT pair and over the link pair), while the layers are 27%
# used. Ten rounds, then the detailed router takes what is left.
set route_global_args {-allow_congestion -congestion_iterations 10}

# The last-gasp phase of setup repair is skipped, as after the tree
set route_setup_repair_args {-skip_last_gasp}

# Hold buffers may be the kit's delay cells, as after the tree
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]
