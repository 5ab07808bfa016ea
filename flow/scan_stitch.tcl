set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FIRST PLACEMENT
# Every pin is fixed by the floorplan, so the flow skips this placement;
# the chains need one to be ordered by location.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -density $::env(PLACE_DENSITY)
}

# SCAN FLOPS BY LOCATION
# Spare flops stay out of the chains and are counted apart.
set flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match $::env(LMF_SPARE_PREFIX)* [$inst getName]]} {
    incr spare_flops
    continue
  }
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
utl::info FLW 933 "scan: $spare_flops spare flops left out of the chains"
set chains $::env(LMF_SCAN_CHAINS)
set flop_count [llength $flops]
if {$flop_count < $chains} {
  utl::error FLW 931 "$flop_count scan flops for $chains chains"
}

# Chain lengths differ by one at most. The die is cut into four columns of
# four chains, west to east, each column from south to north.
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend lengths [expr {$flop_count / $chains + ($chain < $flop_count % $chains ? 1 : 0)}]
}
set columns 4
set ends_at_ports [expr {[info exists ::env(LMF_SCAN_ENDS_AT_PORTS)] && $::env(LMF_SCAN_ENDS_AT_PORTS)}]
set per_column [expr {$chains / $columns}]

set by_x [lsort -integer -index 1 $flops]
set start 0
set order {}
for {set column 0} {$column < $columns} {incr column} {
  set size 0
  foreach length [lrange $lengths [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]] {
    incr size $length
  }
  set by_y [lsort -integer -index 2 [lrange $by_x $start [expr {$start + $size - 1}]]]
  incr start $size
  set first 0
  for {set row 0} {$row < $per_column} {incr row} {
    set chain [expr {$column * $per_column + $row}]
    set members [lrange $by_y $first [expr {$first + [lindex $lengths $chain] - 1}]]
    incr first [lindex $lengths $chain]

    # Snake through strips of eight rows, north to south. With
    # LMF_SCAN_ENDS_AT_PORTS set, the band's half away from the scan ports
    # runs north to south and the half towards them south to north, so that
    # both ends of the chain stand at the band's north edge, as near the
    # scan ports as the band allows.
    set strip [expr {round(2.16 * $dbu)}]
    set ordered {}
    if {$ends_at_ports} {
      set port_box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
      set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
      set by_member_x [lsort -integer -index 1 $members]
      set half [expr {[llength $by_member_x] / 2}]
      set west [lrange $by_member_x 0 [expr {$half - 1}]]
      set east [lrange $by_member_x $half end]
      set west_x [lindex [lindex $west end] 1]
      set east_x [lindex [lindex $east 0] 1]
      # The half nearer the ports comes last.
      if {abs($east_x - $port_x) <= abs($west_x - $port_x)} {
        set halves [list $west decreasing $east increasing]
      } else {
        set halves [list $east decreasing $west increasing]
      }
      # The first half starts, and the last half ends, at the side of its
      # strip nearer the ports.
      set ports_east [expr {$port_x >= [lindex [lindex $by_member_x $half] 1]}]
      foreach {part direction} $halves {
        set strips {}
        foreach member $part {
          dict lappend strips [expr {[lindex $member 2] / $strip}] $member
        }
        set keys [lsort -integer -$direction [dict keys $strips]]
        if {$direction eq "decreasing"} {
          set east_first [expr {!$ports_east}]
        } else {
          set last_east $ports_east
          set east_first [expr {[llength $keys] % 2 ? $last_east : !$last_east}]
        }
        foreach key $keys {
          if {$east_first} {
            lappend ordered {*}[lsort -integer -index 1 [dict get $strips $key]]
          } else {
            lappend ordered {*}[lsort -integer -decreasing -index 1 [dict get $strips $key]]
          }
          set east_first [expr {!$east_first}]
        }
      }
    } else {
      set strips {}
      foreach member $members {
        dict lappend strips [expr {[lindex $member 2] / $strip}] $member
      }
      set east 1
      foreach key [lsort -integer -decreasing [dict keys $strips]] {
        if {$east} {
          lappend ordered {*}[lsort -integer -index 1 [dict get $strips $key]]
        } else {
          lappend ordered {*}[lsort -integer -decreasing -index 1 [dict get $strips $key]]
        }
        set east [expr {!$east}]
      }
    }
    lappend order [lmap member $ordered {lindex $member 0}]
  }
}

# STITCHING
proc lmf_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

set scan_enable [[$block findBTerm scan_en] getNet]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report "# chain flops first last; every flop inverts (QN to SI)"
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $order $chain]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $members {
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $previous
    set previous [lmf_output_net $inst QN]
  }

  # The port was tied low in the RTL. Its tie, or the tie behind its
  # buffer, goes; the buffer, or a new one, is driven by the last flop.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set driver {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver != {} && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    set tie [$driver getInst]
    $driver disconnect
    odb::dbInst_destroy $tie
    set driver {}
  }
  if {$driver == {}} {
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm Y] connect $port_net
    set box [$port getBBox]
    $buffer setLocation [expr {max([$box xMin], [[$block getCoreArea] xMin])}] \
      [expr {min([$box yMin], [[$block getCoreArea] yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setPlacementStatus PLACED
    set input [$buffer findITerm A]
  } elseif {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    if {$old != "NULL"} {
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]] \
            && [llength [$old getITerms]] == 1} {
          set tie [$iterm getInst]
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $old
          break
        }
      }
    }
  } else {
    utl::error FLW 932 "scan_out\[$chain\] is driven by [[$driver getInst] getName], not a tie"
  }
  $input connect $previous
  puts $report "$chain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
}
close $report
utl::info FLW 930 "scan: $flop_count flops in $chains chains of [lindex $lengths end] to [lindex $lengths 0]"
