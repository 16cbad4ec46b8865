source [file join [file dirname [info script]] antenna.tcl]

# result port, held as special wiring while the router runs
source [file join [file dirname [info script]] result_routes.tcl]
result_routes special
