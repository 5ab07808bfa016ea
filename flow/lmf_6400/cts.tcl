# The grade's hook after the tree: the divider gate's clock lag, then the
# shared macro clocks and repair.
set lmf_grade_flow [file dirname [file normalize [info script]]]
source [file join $lmf_grade_flow divider_clock.tcl]
source [file join [file dirname $lmf_grade_flow] cts_finish.tcl]
