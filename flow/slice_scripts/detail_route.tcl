# Slice detailed routing rounds

# Six rounds, with the router's marker report after each one. At placement density 0.30 the first round left 31,591
# markers and the second 7,952, each in about 57 minutes on 10 threads at up to 29.7 GB (fifth pass); the fourth
# round took the markers to 1,610. The ninth and tenth passes gave it three rounds of about 25 minutes each on 8 to 10
# threads, which left 15,362 and 10,889 markers. The later rounds work on the markers' regions only.
set ::env(DETAILED_ROUTE_ARGS) "-droute_end_iter 5 -drc_report_iter_step 1 -verbose 1"
puts "Slice detailed route: $::env(DETAILED_ROUTE_ARGS)"
