set block [ord::get_db_block]
set layer [[$block getTech] findLayer M7]
set grid [$block findTrackGrid $layer]
set tracks [$grid getGridX]
set track_count [llength $tracks]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set stripe $::env(LMF_M7_STRIPE_TRACKS)
set period $::env(LMF_M7_PERIOD_TRACKS)

# SHIFT OF THE PATTERN
# The stripes repeat exactly, so the pattern is shifted until the stripes
# cover as near a third of the die's tracks as it allows.
set target [expr {$track_count / 3.0}]
set best_shift 0
set best_error $track_count
for {set shift 0} {$shift < $period} {incr shift} {
  set covered 0
  for {set track 0} {$track < $track_count} {incr track} {
    if {($track + $shift) % $period < $stripe} {
      incr covered
    }
  }
  set error [expr {abs($covered - $target)}]
  if {$error < $best_error} {
    set best_error $error
    set best_shift $shift
  }
}

# BLOCKAGES
# Each stripe spans the die, since the chip's buses cross the whole block.
set die [$block getDieArea]
set half [expr {$pitch / 2}]
set covered 0
set first 0
while {$first < $track_count} {
  if {($first + $best_shift) % $period < $stripe} {
    set last $first
    while {$last + 1 < $track_count && ($last + 1 + $best_shift) % $period < $stripe} {
      incr last
    }
    odb::dbObstruction_create $block $layer \
      [expr {[lindex $tracks $first] - $half}] [$die yMin] \
      [expr {[lindex $tracks $last] + $half}] [$die yMax]
    incr covered [expr {$last - $first + 1}]
    set first [expr {$last + 1}]
  } else {
    incr first
  }
}
puts [format "lmf M7 reservation: %d of %d tracks (%.2f%%)" $covered $track_count \
  [expr {100.0 * $covered / $track_count}]]
