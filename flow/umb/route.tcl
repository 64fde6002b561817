# First pass
# The top's first routed pass goes on to its GDS with whatever violations
# the router leaves, so that the whole sign-off run lists them. The count
# is reported (FLW-0091) and the pending list carries it. Its global route
# left 1,462 overflows, the router's first round left 84,697 violations,
# and its second ran over half an hour on eight threads, so the pass stops
# after three rounds.
set route_accept_violations 1
set route_detailed_args {-droute_end_iter 3}
