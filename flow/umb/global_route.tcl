# Overflow
# With the clock tree the top read about 5,300 overflows after three rounds,
# in two spots (below the UMT pair and over the link pair) while the layers
# are 28% used, and fifty rounds would take over two hours. Ten rounds left
# 1,462, at most four a cell, and the detailed router takes the rest.
set route_global_args {-allow_congestion -congestion_iterations 10}

# Repair on global route parasitics
# On the tenth pass's placement, with the wide nets buffered as trees
# before placement, global route left 8 overflows and setup read -343 ps
# at SS on its own parasitics. Its repair (repair_design 911 buffers, then
# setup and hold) took that to -126 ps with hold met at FF, in 74 minutes
# on eight threads, where the ECO's repair on a routed top has never ended
# (runs/top_tenth_pass.rst). So the repair runs here, and the ECO only
# mends what is left after detailed route.
set route_repair 1
