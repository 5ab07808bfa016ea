set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Timing-driven placement leaves long wires unbuffered on the bank queue
# read select, the scan enable tree and other paths across the die, so
# setup is repaired here at the slow corner, before the clock tree.
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
check_placement
estimate_parasitics -placement
