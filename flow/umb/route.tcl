# Route rounds
# The router stops after at most twenty rounds (-droute_end_iter 19 runs
# rounds 0 to 19) and the database goes on with any violations it leaves,
# counted (FLW-0091), to the ECO, whose own detailed route takes them up.
# On the first routed pass, with 1,175 global route overflows, each of its
# four rounds took 15 to 21 minutes on twelve threads.
set route_accept_violations 1
set route_detailed_args {-droute_end_iter 19}
