# LAYOUT
foreach lef $::env(LMF_LEFS) {
  read_lef $lef
}
foreach lib $::env(LMF_LIBS) {
  read_liberty $lib
}
read_def $::env(LMF_DEF)
read_spef $::env(LMF_SPEF)

# CONSTRAINTS
# The mode's constraints are read as sign-off reads them, behind the tree
# and without the flow's LMF_SDC_FLOW, once this corner's libraries and the
# extraction are in. Every port budget and output hold figure is then
# measured at this corner alone and written out as a number.
unset -nocomplain ::env(LMF_SDC_FLOW)
set ::clock_tree_built 1
read_sdc $::env(LMF_SDC)
write_sdc -no_timestamp $::env(LMF_OUT)
