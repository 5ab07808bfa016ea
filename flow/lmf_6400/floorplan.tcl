# The grade's floorplan hook: the scan swap, then its clock gates on the
# reset.
set lmf_grade_flow [file dirname [file normalize [info script]]]
source [file join [file dirname $lmf_grade_flow] scan_swap.tcl]
source [file join $lmf_grade_flow reset_gates.tcl]
