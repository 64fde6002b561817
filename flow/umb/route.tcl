# First pass
# The top's first routed pass goes on to its GDS with whatever violations
# the router leaves, so that the whole sign-off run lists them. The count
# is reported (FLW-0091) and the pending list carries it. Its global route
# left overflow in two spots, where late rounds would only trade
# violations, so the router stops after 24 rounds.
set route_accept_violations 1
set route_detailed_args {-droute_end_iter 24}
