# Release 1.2's edits: the planned cones, then scan for the added registers
# and the spare groups

source $::env(PLAN_EDITS)
source flow/scripts/eco_scan.tcl
source flow/scripts/eco_spares.tcl
