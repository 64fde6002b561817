# Layer adjustments
# The strip's traffic runs east and west, and at a flat 0.25 the placed top
# overflowed 47,800 times after five extra rounds, nearly all on M2, M4 and
# M6 around the UMT macros, while M7 was 9% used. M2 keeps most of its
# reserve for pin access, and the upper layers give theirs up; five rounds
# then left 9,900.
set route_layer_adjustments {M2 0.30 M3 0.15 M4 0.05 M5 0.10 M6 0.0 M7 0.0}

# Overflow
# With the clock tree the top read about 5,300 overflows after three rounds,
# in two spots (below the UMT pair and over the link pair) while the layers
# are 28% used, and fifty rounds would take over two hours. Ten rounds left
# 1,462, at most four a cell, and the detailed router takes the rest.
set route_global_args {-allow_congestion -congestion_iterations 10}

# No repair here
# repair_design ran 40 minutes on the routed top without finishing its
# first pass: each buffer routed the changed nets again, overflow rounds
# included. The tree stage's repair stands, and the ECO repairs on the
# extracted wires.
set route_repair 0
