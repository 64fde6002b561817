# Layer adjustments
# The strip's traffic runs east and west, and at a flat 0.25 the placed top
# overflowed 47,800 times after five extra rounds, nearly all on M2, M4 and
# M6 around the UMT macros, while M7 was 9% used. M2 keeps most of its
# reserve for pin access, and the upper layers give theirs up; five rounds
# then left 9,900.
set route_layer_adjustments {M2 0.30 M3 0.15 M4 0.05 M5 0.10 M6 0.0 M7 0.0}
