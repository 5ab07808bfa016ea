# CLOCK GATES ON THE RESET, THRESHOLD
# rst_n enters the block 360 ps after the registers' mean clock, and a clock
# gate whose enable it reaches through logic captures it at the gate's own
# clock pin, ahead of the tree, so such a path keeps about 55 ps at 625 ps.
set block [ord::get_db_block]
set db [ord::get_db]
source [file join [file dirname [file normalize [info script]]] find_reset_gates.tcl]
set gates [lmf_find_reset_gates $block]

# THRESHOLD
# At SS an RVT ICGx1 takes 57 to 66 ps of setup at its enable, an SLVT one
# 34 to 36 ps. Repair leaves clock gates as they are, so these are swapped
# here (runs/grade.rst, grade-2).
set swapped 0
foreach inst $gates {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_[RL]$} $name _ASAP7_75t_SL slvt]} {
    set master [$db findMaster $slvt]
    if {$master eq "NULL"} {
      utl::error FLW 971 "no SLVT twin for $name"
    }
    $inst swapMaster $master
    incr swapped
  }
}
utl::info FLW 970 "SLVT clock gates on rst_n: $swapped of [llength $gates] gates reached through logic"

