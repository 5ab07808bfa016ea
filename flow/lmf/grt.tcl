# HOLD BUFFERS AT RVT
# Setup repair after global routing may size a hold buffer into a faster
# threshold voltage. Each such buffer goes back to RVT, at the smallest RVT
# size in LMF_HOLD_RVT_CELLS that keeps LMF_HOLD_RVT_GUARD of setup slack
# through it, or else at the size that keeps the most.
estimate_parasitics -global_routing
set swapped 0
global_route -start_incremental
foreach inst [get_cells hold*] {
  set cell [get_property $inst ref_name]
  if {![regexp {^(BUF|HB).*_ASAP7_75t_(L|SL)$} $cell]} {
    continue
  }
  set output [get_pins -of_objects $inst -filter "direction == output"]
  set before [get_property $output slack_max]
  set best {}
  set best_slack -1e9
  foreach candidate $::env(LMF_HOLD_RVT_CELLS) {
    replace_cell $inst [get_lib_cells $candidate]
    set slack [get_property $output slack_max]
    if {$slack > $best_slack} {
      set best $candidate
      set best_slack $slack
    }
    if {$slack >= $::env(LMF_HOLD_RVT_GUARD)} {
      break
    }
  }
  replace_cell $inst [get_lib_cells $best]
  utl::info FLW 990 [format "hold buffer %s: %s to %s, setup slack %.1f to %.1f ps" \
    [get_full_name $inst] $cell $best $before $best_slack]
  incr swapped
}
detailed_placement
global_route -end_incremental
utl::info FLW 991 "hold buffers: $swapped taken back to RVT"
