# First pass
# The top's first routed pass goes on to its GDS with whatever violations
# the router leaves, so that the whole sign-off run lists them. The count
# is reported (FLW-0091) and the pending list carries it.
set route_accept_violations 1
