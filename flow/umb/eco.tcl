# Changed nets only
# A whole route of the top takes hours, so the ECO routes only the nets
# whose pins changed and leaves every other wire as it is.
set eco_strip_all 0

# The incremental route allows the overflow that the top's global route
# leaves, for a few rounds only
set eco_global_route_args {-allow_congestion -congestion_iterations 5}

# Hold and electrical repair only
# The tree stage's repair is the top's setup repair, and the setup misses
# that it leaves are listed rather than patched on the routed database.
set eco_repair_setup 0
set eco_accept_misses 1
