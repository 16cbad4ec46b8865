# result port, back to ordinary wiring now that the router is done
source [file join [file dirname [info script]] result_routes.tcl]
result_routes wire
