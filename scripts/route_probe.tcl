# First iteration of the ECO's detailed route on a copy of the database, for the pins that the
# router cannot enter (flow/grade_sp/settings.tcl, route probe). It lies outside flow/grade_sp/ so
# that the grade wrapper does not run it again as its own grade step.
read_db $::env(ROUTE_PROBE_DB)
set_routing_layers -signal M2-M7 -clock M4-M7
catch {detailed_route -droute_end_iter 0 -verbose 0} message
puts "route probe: done ($message)"
