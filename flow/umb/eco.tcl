# Changed nets only
# A whole route of the top takes hours, so the ECO routes only the nets
# whose pins changed and leaves every other wire as it is.
set eco_strip_all 0

# The routed top keeps the overflow that its global route left, so the
# incremental route allows it, for a few rounds only
set eco_global_route_args {-allow_congestion -congestion_iterations 5}

# First pass
# The top's first routed pass has route violations left, which the ECO's
# detailed route would take up again with no limit on its rounds. The ECO
# only reports the extracted misses (FLW-0100, FLW-0108), and the pass goes
# on to its final views and GDS, so that the whole sign-off run lists every
# miss. Setup repair stays off once the ECO runs again: the misses after
# the tree (-130 ps over 2,952 endpoints) are more than a repair of the
# routed database can take back.
set eco_skip 1
set eco_repair_setup 0
set eco_accept_misses 1
