proc give_up {message} {
  puts "FAIL $message"
  puts "check_lef: FAIL"
  exit 1
}

proc um {value} {
  return [format "%.3f" [expr {double($value) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]]
}

# Misses by check, the first twenty listed
proc miss {check message} {
  global misses
  dict lappend misses $check $message
}

proc verdict {check message} {
  global misses failed
  set found [expr {[dict exists $misses $check] ? [dict get $misses $check] : {}}]
  foreach line [lrange $found 0 19] {
    puts "  $line"
  }
  if {[llength $found] > 20} {
    puts "  and [expr {[llength $found] - 20}] more"
  }
  if {[llength $found] > 0} {
    puts "FAIL $check: [llength $found] [expr {[llength $found] == 1 ? "miss" : "misses"}]; $message"
    set failed 1
  } else {
    puts "pass $check: $message"
  }
}

# INPUTS
foreach name {LMF_TECH_LEF LMF_LEF LMF_NETLIST LMF_CONFIG LMF_TRACKS} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    give_up "$name is not set"
  }
}
foreach path [list $::env(LMF_TECH_LEF) $::env(LMF_LEF) $::env(LMF_NETLIST) $::env(LMF_CONFIG) $::env(LMF_TRACKS)] {
  if {![file readable $path]} {
    give_up "cannot read $path"
  }
}

set settings {}
set config [open $::env(LMF_CONFIG)]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config
foreach key {LMF_M7_STRIPE_TRACKS LMF_M7_PERIOD_TRACKS} {
  if {![dict exists $settings $key] || ![string is integer -strict [dict get $settings $key]]} {
    give_up "$key is not set to a whole number in $::env(LMF_CONFIG)"
  }
}

# NETLIST PORTS
# Only the header and declarations of module lmf are read, bit by bit.
set netlist [open $::env(LMF_NETLIST)]
set state before
set header {}
set ports {}
while {[gets $netlist line] >= 0} {
  if {$state == "before"} {
    if {![regexp {^\s*module\s+lmf\s*\((.*)$} $line -> line]} {
      continue
    }
    set state header
  }
  if {$state == "header"} {
    if {[regexp {^(.*)\);\s*$} $line -> line]} {
      set state body
    }
    foreach name [split $line ", "] {
      if {$name != ""} {
        lappend header $name
      }
    }
    continue
  }
  if {[regexp {^\s*$} $line]} {
    continue
  }
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;\s*$} $line -> direction msb lsb name]} {
    set bits $name
    if {$msb != ""} {
      set bits {}
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        lappend bits "$name\[$bit\]"
      }
    }
    dict set ports $name $bits
    continue
  }
  if {[regexp {^\s*(input|output|inout)\M} $line]} {
    close $netlist
    give_up "unparsed line in $::env(LMF_NETLIST): [string trim $line]"
  }
  break
}
close $netlist
if {$state != "body" || [llength $header] == 0} {
  give_up "no module lmf with a port list in $::env(LMF_NETLIST)"
}
set port_bits {}
foreach name $header {
  if {![dict exists $ports $name]} {
    give_up "port $name of module lmf has no declaration in $::env(LMF_NETLIST)"
  }
  foreach bit [dict get $ports $name] {
    dict set port_bits $bit 1
  }
}

# ABSTRACT
# The reader drops a shape on an unknown layer with no more than a warning,
# so the shapes read back are counted against the RECT lines of the file.
set rects 0
set macros {}
set stream [open $::env(LMF_LEF)]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*RECT\M} $line]} {
    incr rects
  } elseif {[regexp {^\s*(POLYGON|VIA)\M} $line -> word]} {
    close $stream
    give_up "$word shapes in $::env(LMF_LEF) are not checked: [string trim $line]"
  } elseif {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
    lappend macros $name
  }
}
close $stream
if {$macros != {lmf}} {
  give_up "$::env(LMF_LEF) defines the macros {$macros}, not lmf alone"
}

if {[catch {read_lef $::env(LMF_TECH_LEF)} message]} {
  give_up "cannot read $::env(LMF_TECH_LEF): $message"
}
if {[catch {read_lef $::env(LMF_LEF)} message]} {
  give_up "cannot read $::env(LMF_LEF): $message"
}
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster lmf]
if {$master == "NULL"} {
  give_up "no macro lmf read from $::env(LMF_LEF)"
}
foreach name {M4 M5 M7 M8 M9} {
  if {[$tech findLayer $name] == "NULL"} {
    give_up "no layer $name in $::env(LMF_TECH_LEF)"
  }
}
set width [$master getWidth]
set height [$master getHeight]
if {$width <= 0 || $height <= 0} {
  give_up "macro lmf has no size"
}

set shapes 0
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    incr shapes [llength [$mpin getGeometry]]
  }
}
set obstructions [$master getObstructions]
incr shapes [llength $obstructions]
if {$shapes != $rects} {
  give_up "$shapes shapes read from $::env(LMF_LEF), which has $rects RECT lines"
}

set misses {}
set failed 0

# PIN SIDES AND LAYERS
set sides {south 0 west 0 east 0 north 0}
set signal_pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  incr signal_pins
  if {![dict exists $port_bits $name]} {
    miss pins "$name: pin of no port of the netlist"
  }
  switch -regexp $name {
    {^m_axi_} - {^clk$} { set side south; set layer M5 }
    {^s_axis_} { set side west; set layer M4 }
    {^match_} { set side east; set layer M4 }
    {^s_axil_} - {^csr_phase$} - {^rst_n$} - {^clk_csr$} - {^scan_} { set side north; set layer M5 }
    default {
      miss pins "$name: no edge given in the integration notes"
      continue
    }
  }
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {[llength $boxes] == 0} {
    miss pins "$name: no shape"
    continue
  }
  set good 1
  foreach box $boxes {
    set edges {}
    if {[$box yMin] == 0} { lappend edges south }
    if {[$box xMin] == 0} { lappend edges west }
    if {[$box xMax] == $width} { lappend edges east }
    if {[$box yMax] == $height} { lappend edges north }
    set faults {}
    if {$side ni $edges} {
      lappend faults [expr {$edges == {} ? "off every edge" : "on the [join $edges { and }] edge"}]
    }
    set on [[$box getTechLayer] getName]
    if {$on != $layer} {
      lappend faults "on $on"
    }
    if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width || [$box yMax] > $height} {
      lappend faults "outside the outline"
    }
    if {$faults != {}} {
      miss pins "$name: shape ([um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]) [join $faults {, }], not on the $side edge on $layer"
      set good 0
    }
  }
  if {$good} {
    dict incr sides $side
  }
}
foreach bit [lsort -dictionary [dict keys $port_bits]] {
  set mterm [$master findMTerm $bit]
  if {$mterm == "NULL" || [$mterm getSigType] in {POWER GROUND}} {
    miss pins "$bit: port of the netlist with no signal pin"
  }
}
verdict pins [format "%d signal pins for %d netlist ports; on their edge and layer: %d south and %d north on M5, %d west and %d east on M4" \
  $signal_pins [dict size $port_bits] [dict get $sides south] [dict get $sides north] [dict get $sides west] [dict get $sides east]]

# M7 STRIPES
# The technology LEF gives no M7 track offset, so the kit's track script is
# run on a scratch block of the abstract's outline. The stripes are then
# laid out as the floorplan reserves them.
set m7 [$tech findLayer M7]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip scratch]
$block setDieArea [odb::new_Rect 0 0 $width $height]
if {[catch {source $::env(LMF_TRACKS)} message]} {
  give_up "cannot make tracks with $::env(LMF_TRACKS): $message"
}
set grid [$block findTrackGrid $m7]
if {$grid == "NULL" || [llength [$grid getGridX]] < 2} {
  give_up "$::env(LMF_TRACKS) makes no vertical M7 tracks"
}
set tracks [$grid getGridX]
set track_count [llength $tracks]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set stripe [dict get $settings LMF_M7_STRIPE_TRACKS]
set period [dict get $settings LMF_M7_PERIOD_TRACKS]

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

set stripes {}
set covered 0
set first 0
while {$first < $track_count} {
  if {($first + $best_shift) % $period < $stripe} {
    set last $first
    while {$last + 1 < $track_count && ($last + 1 + $best_shift) % $period < $stripe} {
      incr last
    }
    lappend stripes [list [expr {[lindex $tracks $first] - $pitch / 2}] [expr {[lindex $tracks $last] + $pitch / 2}]]
    incr covered [expr {$last - $first + 1}]
    set first [expr {$last + 1}]
  } else {
    incr first
  }
}
if {[llength $stripes] == 0} {
  give_up "no M7 stripes from $stripe of every $period tracks"
}

set open_width 0
foreach span $stripes {
  lassign $span from to
  incr open_width [expr {min($to, $width) - max($from, 0)}]
}

set m7_boxes {}
set m7_obstructions 0
foreach box $obstructions {
  if {[$box getTechLayer] == $m7} {
    lappend m7_boxes [list obstruction $box]
    incr m7_obstructions
  }
}
set m7_pins 0
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] == $m7} {
        lappend m7_boxes [list "pin [$mterm getName]" $box]
        incr m7_pins
      }
    }
  }
}
if {$m7_obstructions == 0} {
  miss "M7 stripes" "no M7 obstruction, so the block's own M7 wiring is open to the chip"
}
foreach item $m7_boxes {
  lassign $item owner box
  foreach span $stripes {
    lassign $span from to
    if {[$box xMax] > $from && [$box xMin] < $to} {
      miss "M7 stripes" "$owner: M7 shape ([um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]) in the stripe [um $from] to [um $to]"
      break
    }
  }
}
verdict "M7 stripes" [format "%d stripes, %d of %d tracks (%.2f%%), %s um open over %s um; %d M7 obstructions and %d M7 pin shapes checked" \
  [llength $stripes] $covered $track_count [expr {100.0 * $covered / $track_count}] [um $open_width] [um $width] \
  $m7_obstructions $m7_pins]

# SUPPLY ON M8 AND M9
set supply_shapes {}
set signal_shapes 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  if {$type in {POWER GROUND} && !($name == "VDD" && $type == "POWER") && !($name == "VSS" && $type == "GROUND")} {
    miss supply "$name: $type pin other than VDD or VSS"
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set on [[$box getTechLayer] getName]
      if {$on ni {M8 M9}} {
        continue
      }
      if {$type in {POWER GROUND}} {
        dict incr supply_shapes "$name $on"
      } else {
        miss supply "$name: $type pin with a shape on $on ([um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]])"
        incr signal_shapes
      }
    }
  }
}
foreach {name type} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $name]
  if {$mterm == "NULL"} {
    miss supply "$name: no pin"
  } elseif {[$mterm getSigType] != $type} {
    miss supply "$name: pin of use [$mterm getSigType], not $type"
  } elseif {![dict exists $supply_shapes "$name M9"]} {
    miss supply "$name: no shape on M9"
  }
}
set counts {}
foreach key {{VDD M9} {VSS M9} {VDD M8} {VSS M8}} {
  lappend counts [expr {[dict exists $supply_shapes $key] ? [dict get $supply_shapes $key] : 0}]
}
verdict supply [format "VDD %d and VSS %d shapes on M9, VDD %d and VSS %d on M8; %d shapes of signal pins on M8 or M9" \
  {*}$counts $signal_shapes]

if {$failed} {
  puts "check_lef: FAIL"
  exit 1
}
puts "check_lef: PASS"
