# Changed nets only
# A whole route of the top takes hours, so the ECO routes only the nets
# whose pins changed and leaves every other wire as it is.
set eco_strip_all 0

# First pass
# The top's first routed pass mends hold and electrical limits only. Its
# setup misses after the tree (-130 ps over 2,952 endpoints) are more than a
# repair of the routed database can take back, and such a repair would move
# thousands of nets for the changed-nets route. The pass goes on to its
# final views and GDS with its misses, so that the whole sign-off run lists
# them. The ECO reports them (FLW-0111) and the pending list carries them.
set eco_repair_setup 0
set eco_accept_misses 1

# The routed top keeps the overflow that its global route left, so the
# incremental route allows it, for a few rounds only
set eco_global_route_args {-allow_congestion -congestion_iterations 5}
