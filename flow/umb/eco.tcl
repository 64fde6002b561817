# Changed nets only
# A whole route of the top takes hours, so the ECO routes only the nets
# whose pins changed and leaves every other wire as it is.
set eco_strip_all 0

# The incremental route allows the overflow that the top's global route
# leaves, for a few rounds only
set eco_global_route_args {-allow_congestion -congestion_iterations 5}

# Six rounds of the detailed router at most (-droute_end_iter 5 runs rounds
# 0 to 5): the route stage leaves a few hundred violations, which the
# router's default of 64 rounds would take up for hours, and the database
# goes on with what is left, counted (FLW-0107)
set eco_detailed_args {-droute_end_iter 5}

# Setup, hold and electrical repair
# Global route repairs on its own parasitics (global_route.tcl), and this
# repair, on the extracted ones, mends what detailed routing moved.
set eco_repair_setup 1
set eco_accept_misses 1

# Report only
# The route leaves thousands of violations after its eight rounds, and the
# repair's own route of them takes over an hour on the top, so this stage
# reports the misses and passes the routed database on to sign-off. The
# repair (eco_skip 0) runs on a copy (runs/top_eighth_pass.rst).
set eco_skip 1
