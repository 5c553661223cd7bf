set here [file dirname [file normalize [info script]]]
source $here/../lib/common.tcl
source $here/../lib/scan.tcl
source $here/config.tcl
flow_hook setup
