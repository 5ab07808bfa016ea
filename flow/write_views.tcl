source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_views.sdc
set corner $::env(CORNERS)
set views $::env(LMF_VIEWS)

# TIMING MODEL
# One corner a session, so that no view takes another corner's delays.
read_spef $::env(RESULTS_DIR)/6_final_$corner.spef
write_timing_model -library_name lmf_$corner $views/lmf_$corner.lib

# ABSTRACT
# The M7 stripes are the chip's to route in, so their obstructions leave
# this session's copy of the design and the stripes stand free in the
# abstract. Every other M7 shape is the block's and obstructs.
if {$corner == "slow"} {
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer M7]
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] == $layer} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $views/lmf.lef
}
