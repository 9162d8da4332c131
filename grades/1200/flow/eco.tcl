# ECO stage of speed grade 1200
# Release 1.1's repair rounds on the routed database, with SLVT open to them, since they
# act only on the paths and limits still under the margins after routing
set slvt_in_repair 1
source [file join [file dirname [info script]] release_eco.tcl]
