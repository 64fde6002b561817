# Route rounds
# The router stops after at most eight rounds (-droute_end_iter 7 runs
# rounds 0 to 7) and the database goes on with any violations it leaves,
# counted (FLW-0091), to the ECO, whose own detailed route takes them up.
# On the third pass the first eight rounds took 83 minutes on twelve threads
# and brought 75,047 violations to 1,676, and the twelve after them took
# over three hours for another 850.
set route_accept_violations 1
set route_detailed_args {-droute_end_iter 7}
