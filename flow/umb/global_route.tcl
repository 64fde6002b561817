# Overflow
# With the clock tree the top read about 5,300 overflows after three rounds,
# in two spots (below the UMT pair and over the link pair) while the layers
# are 28% used, and fifty rounds would take over two hours. Ten rounds left
# 1,462, at most four a cell, and the detailed router takes the rest.
set route_global_args {-allow_congestion -congestion_iterations 10}

# No repair on global route parasitics
# The repair here ran an hour on one thread on the seventh pass
# (repair_design 30 minutes, setup repair 15) and took setup from -232 to
# -179 ps, and every buffer that it adds routes its nets again, overflow
# rounds included. After the eighth pass's tree global route leaves 9
# overflows and setup reads -83.8 ps at SS on placement parasitics, so the
# routed database goes straight to the detailed router, and setup and hold
# are judged and repaired on its extracted parasitics in the ECO stage
# (runs/top_eighth_pass.rst).
set route_repair 0
