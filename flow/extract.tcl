# LAYOUT
foreach lef $::env(LMF_LEFS) {
  read_lef $lef
}
read_def $::env(LMF_DEF)

# VIA RESISTANCE
# The extractor takes each cut layer's resistance from the technology,
# which the kit's LEF leaves at zero. The kit's RC settings give it per
# via in kilohms.
set tech [ord::get_db_tech]
set stream [open $::env(LMF_RC_TCL)]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
    [$tech findLayer $via] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $stream

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(LMF_RCX_RULES)
write_spef $::env(LMF_SPEF)
