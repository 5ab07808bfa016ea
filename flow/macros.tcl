set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_w [expr {$core_x1 - $core_x0}]
set core_h [expr {$core_y1 - $core_y0}]

proc lmf_macros {master_name pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] == $master_name && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 901 "expected $count $master_name matching $pattern, found [llength $found]"
  }
  set sorted {}
  foreach name [lsort -dictionary [lmap inst $found {$inst getName}]] {
    lappend sorted [[ord::get_db_block] findInst $name]
  }
  return $sorted
}

# place_macro moves a macro by less than a track where that puts its pins
# on the routing tracks; pins off the tracks give the router no access.
proc lmf_place {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "lmf macro %-6s %8.3f %8.3f  %s" $orient \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getName]]
}

proc lmf_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# BANK QUEUES
# Four clusters of eight along the south edge, two each side of the AXI
# block. A cluster is two tiers of two facing pairs. The lower tier is
# flipped so that the read data pins of both tiers face the tier gap.
set queues [lmf_macros fakeregfile_32x46 {u_batcher} 32]
lassign [lmf_size [lindex $queues 0]] queue_w queue_h
set queue_channel 3.024                 ;# pin channel, routing only
set tier_gap 4.32
set cluster_w [expr {4 * $queue_w + 2 * $queue_channel}]
set cluster_h [expr {2 * $queue_h + $tier_gap}]

# The AXI block between the inner clusters also holds the memory port's
# pins, so it is as wide as the die allows up to 132 um, leaving tapped
# corners of 16.2 um at least.
set axi_zone [expr {min(132.0, $core_w - 4 * $cluster_w - 2 * 16.2)}]
if {$axi_zone < 64.0} {
  utl::error FLW 904 "a core $core_w um wide leaves $axi_zone um for the AXI block"
}
set centre_x [expr {$core_x0 + $core_w / 2.0}]
set cluster_x0 [list \
  [expr {$centre_x - $axi_zone / 2.0 - 2 * $cluster_w}] \
  [expr {$centre_x - $axi_zone / 2.0 - $cluster_w}] \
  [expr {$centre_x + $axi_zone / 2.0}] \
  [expr {$centre_x + $axi_zone / 2.0 + $cluster_w}]]
set column_dx [list 0.0 [expr {$queue_w + $queue_channel}] \
  [expr {2 * $queue_w + $queue_channel}] [expr {3 * $queue_w + 2 * $queue_channel}]]
set tier_orient {{R180 MX R180 MX} {MY R0 MY R0}}

set numbers {}
foreach inst $queues {
  set name [$inst getName]
  if {![regexp {u_batcher.*?\[(\d+)\]} $name -> queue] && ![regexp {u_batcher\D*?(\d+)\D*$} $name -> queue]} {
    utl::error FLW 902 "no queue number in $name"
  }
  lappend numbers $queue
  set cluster [expr {$queue / 8}]
  set tier [expr {($queue % 8) / 4}]
  set column [expr {$queue % 4}]
  lmf_place $inst \
    [expr {[lindex $cluster_x0 $cluster] + [lindex $column_dx $column]}] \
    [expr {$core_y0 + $tier * ($queue_h + $tier_gap)}] \
    [lindex $tier_orient $tier $column]
}
set expected {}
for {set queue 0} {$queue < 32} {incr queue} {
  lappend expected $queue
}
if {[lsort -integer -unique $numbers] != $expected} {
  utl::error FLW 903 "bank queue numbers are not 0 to 31: $numbers"
}

# NORTH EDGE
# Macros at the north edge stand 0.2 um below it, because placing a macro
# on the routing tracks can move it up by part of a track.
set north_y [expr {$core_y1 - 0.2}]

# DELAY LINES
# One column at the west and north edges, pins facing east
set delay_y $north_y
foreach master {fakeregfile_128x64 fakeregfile_32x46} count {1 2} {
  foreach inst [lmf_macros $master {u_delay} $count] {
    lassign [lmf_size $inst] width height
    set delay_y [expr {$delay_y - $height}]
    lmf_place $inst $core_x0 $delay_y MY
  }
}

# LOCAL WINDOW
# Two facing pairs at the north and east edges; the verifier
# engines sit in the two channels.
set windows [lmf_macros fakeram_256x128 {u_verify} 4]
lassign [lmf_size [lindex $windows 0]] window_w window_h
set window_channel 17.28
set window_x0 [expr {$core_x1 - 4 * $window_w - 2 * $window_channel}]
set window_y [expr {$north_y - $window_h}]
foreach inst $windows \
    dx [list 0.0 [expr {$window_w + $window_channel}] [expr {2 * $window_w + $window_channel}] \
      [expr {3 * $window_w + 2 * $window_channel}]] \
    orient {MY R0 MY R0} {
  lmf_place $inst [expr {$window_x0 + $dx}] $window_y $orient
}

# BUCKETS AND CONTEXTS
# The two bucket buffers face each other across the ranker's channel just
# north of the AXI block; the context memory stands back to back with the
# western one, its pins facing the admission logic. The group moves west
# where it would come closer to the window memories than a tapped channel.
set buckets [lmf_macros fakeram7_64x256 {u_rank} 2]
set contexts [lmf_macros fakeram_256x64 {u_admit} 1]
lassign [lmf_size [lindex $buckets 0]] bucket_w bucket_h
lassign [lmf_size [lindex $contexts 0]] context_w context_h
set rank_channel 17.28
set group_gap 8.1
set rank_x [expr {min($centre_x, $window_x0 - $window_channel - $bucket_w - $rank_channel / 2.0)}]
set group_y [expr {$core_y0 + $cluster_h + $group_gap}]
set bucket0_x [expr {$rank_x - $rank_channel / 2.0 - $bucket_w}]
lmf_place [lindex $buckets 0] $bucket0_x $group_y MY
lmf_place [lindex $buckets 1] [expr {$rank_x + $rank_channel / 2.0}] $group_y R0
lmf_place [lindex $contexts 0] [expr {$bucket0_x - $context_w}] $group_y R0

# CHANNEL MOUTHS
# Whole macro buses leave through a few mouths: the ranker's channel opens
# south towards the AXI block, and the channel of each inner bank queue
# cluster next to the AXI block opens into its tier gap. Logic placed there
# took the tracks that the buses need, so soft blockages keep the global
# placer out; repair and clock buffers may still go in.
proc lmf_soft_blockage {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
  puts [format "lmf soft blockage %.3f %.3f %.3f %.3f" $x0 $y0 $x1 $y1]
}

set mouth_depth 5.0
lmf_soft_blockage [expr {$bucket0_x + $bucket_w}] [expr {$group_y - $mouth_depth}] \
  [expr {$rank_x + $rank_channel / 2.0}] [expr {$group_y + $mouth_depth}]
set gap_y0 [expr {$core_y0 + $queue_h}]
set gap_y1 [expr {$gap_y0 + $tier_gap}]
lmf_soft_blockage [expr {[lindex $cluster_x0 1] + [lindex $column_dx 2] + $queue_w}] $gap_y0 \
  [expr {[lindex $cluster_x0 1] + $cluster_w}] $gap_y1
lmf_soft_blockage [lindex $cluster_x0 2] $gap_y0 \
  [expr {[lindex $cluster_x0 2] + [lindex $column_dx 1]}] $gap_y1
