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
