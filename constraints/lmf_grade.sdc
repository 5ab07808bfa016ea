# GRADES
# The figures that differ between the block's speed grades, in ps, and the
# ones that the grades share, in one place (the specification, Grades). The
# DDR5-5600 grade lmf runs clk at 714 ps and the DDR5-6400 grade lmf_6400 at
# 625 ps; clk_csr is clk divided by two in both. The chip's wires and
# partners stand where they did, so both grades keep the specification's
# port delays. LMF_GRADE, a Tcl or an environment variable, names the grade,
# and every mode's constraints read this file from the project's root.
set ::lmf_grades {
    lmf      {period 714 memory 285 stream 360 match 320 csr 785 other 360}
    lmf_6400 {period 625 memory 285 stream 360 match 320 csr 785 other 360}
}
# Shift runs at 200 MHz with 2 ns at every port in both grades.
set ::lmf_shift {period 5000 ports 2000}

if {[info exists ::LMF_GRADE]} {
    set ::lmf_grade $::LMF_GRADE
} elseif {[info exists ::env(LMF_GRADE)]} {
    set ::lmf_grade $::env(LMF_GRADE)
} else {
    error "lmf_grade.sdc: LMF_GRADE names no grade (one of [dict keys $::lmf_grades])"
}
if {![dict exists $::lmf_grades $::lmf_grade]} {
    error "lmf_grade.sdc: no grade $::lmf_grade (one of [dict keys $::lmf_grades])"
}
set ::lmf_grade_figures [dict get $::lmf_grades $::lmf_grade]
