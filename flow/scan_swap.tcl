set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} $master_name -> drive flavour]} {
    # The scan twin keeps CLK, D and QN and takes the old name. SE and SI
    # stay open until the chains are stitched after the first placement.
    set scan [$db findMaster SDFHx${drive}_$flavour]
    if {$scan == "NULL"} {
      utl::error FLW 921 "no scan twin for $master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] != "NULL"} {
        lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan $name]
    foreach {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    incr swapped
  } elseif {![$master isBlock] && [$master isSequential] && ![string match ICG* $master_name]} {
    lappend others "[$inst getName] ($master_name)"
  }
}
if {[llength $others] > 0} {
  utl::error FLW 923 "registers without a scan twin: [lrange $others 0 9]"
}
utl::info FLW 920 "scan swap: $swapped flops"
