# Changed nets only
# A whole route of the top takes hours, so the ECO routes only the nets
# whose pins changed and leaves every other wire as it is.
set eco_strip_all 0

# The last-gasp phase of setup repair is skipped, as after the tree
set eco_setup_repair_args {-skip_last_gasp}

# First pass
# The top's first routed pass goes on to its final views and GDS with its
# timing misses, so that the whole sign-off run lists every miss. The ECO
# reports them (FLW-0111) and the pending list carries them.
set eco_accept_misses 1

# The routed top keeps the overflow that its global route left, so the
# incremental route allows it, for a few rounds only
set eco_global_route_args {-allow_congestion -congestion_iterations 5}
