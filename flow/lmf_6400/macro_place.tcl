# The grade's hook after macro placement: the pins, then the region of the
# clock gates on the reset beside the rst_n pin.
set lmf_grade_flow [file dirname [file normalize [info script]]]
source [file join [file dirname $lmf_grade_flow] pins.tcl]
source [file join $lmf_grade_flow reset_region.tcl]
