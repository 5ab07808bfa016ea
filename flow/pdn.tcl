# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 STRAP PLACES
# M7 straps run in the middle of the tracks left free between the reserved
# stripes, so the top's buses keep their third of M7.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[$block getTech] findLayer M7]
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] == $layer} {
    lappend reserved [list [$box xMin] [$box xMax]]
  }
}
set reserved [lsort -integer -index 0 $reserved]
set track_pitch [expr {[lindex [[$block findTrackGrid $layer] getGridX] 1] - [lindex [[$block findTrackGrid $layer] getGridX] 0]}]
set m7_pitch [expr {double($::env(LMF_M7_PERIOD_TRACKS) * $track_pitch) / $dbu}]
set gap_centre {}
foreach left [lrange $reserved 0 end-1] right [lrange $reserved 1 end] {
  set free [expr {[lindex $right 0] - [lindex $left 1]}]
  if {$free >= $::env(LMF_M7_PERIOD_TRACKS) * $track_pitch / 2} {
    set gap_centre [expr {([lindex $left 1] + [lindex $right 0]) / 2.0}]
    break
  }
}
set core [$block getCoreArea]
set m7_width 0.544
set m7_spacing 1.0
set m7_offset [expr {fmod(($gap_centre - [$core xMin]) / $dbu - $m7_width - $m7_spacing / 2.0, $m7_pitch)}]

# TOP STRAPS
# M8 and M9 carry only supply, so their straps take the layers' 2 um
# maximum width, a VDD and VSS pair every half M7 period. With straps of
# 1.6 um every two periods the mesh itself dropped 1.4% on average.
set top_width 2.0
set top_pitch [expr {$m7_pitch / 2.0}]
set top_spacing [expr {$top_pitch / 2.0 - $top_width}]

# CORE GRID
# M5 straps every 2.7 um keep each row segment beside a macro within
# 1.4 um of a strap. At 5.4 um, the macros' clock buffers in such
# segments dropped 1.7% more than the rows around them.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset 1.0 \
  -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset 1.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck wants 45 nm between V6 cuts and pdngen's default arrays give 34;
# the M8 to M9 arrays need a wider pitch for the same reason.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# Macro supplies are M4 bars across the whole macro; the core's M5 straps
# cross them, and these grids add the vias.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {0.5 0.5}
add_pdn_connect -grid macros -layers {M4 M5}

# DELAY LINES
# The three delay-line register files are written and read every beat and
# draw about 5 mW each, the densest load of the block. Their grid takes M5
# and M6 straps at a third of the core's pitch (LMF_DELAY_LINE_PITCHES, M5
# and M6 in um, the grade's), so that the current leaves the M4 bars
# through three times the vias.
lassign $::env(LMF_DELAY_LINE_PITCHES) delay_m5_pitch delay_m6_pitch
define_pdn_grid -name delay_lines -voltage_domains CORE -macro -instances {^u_delay\.} -halo {0.5 0.5}
add_pdn_stripe -grid delay_lines -layer M5 -width 0.12 -spacing 0.072 -pitch $delay_m5_pitch -offset 0.3
add_pdn_stripe -grid delay_lines -layer M6 -width 0.288 -spacing 0.096 -pitch $delay_m6_pitch -offset 0.513
add_pdn_connect -grid delay_lines -layers {M4 M5}
add_pdn_connect -grid delay_lines -layers {M5 M6}
add_pdn_connect -grid delay_lines -layers {M6 M7} -cut_pitch 0.078
