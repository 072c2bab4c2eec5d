# Clock tree settings of revision B0

# B0 takes A0's tree settings and changes those below.
source [file join [file dirname [file normalize [info script]]] clock_config.tcl]
