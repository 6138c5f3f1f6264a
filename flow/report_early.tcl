# Figures of a stage up to placement, on wires estimated from placement, for the summary
# STAGE names the saved stage in the environment.

set start_stage $::env(STAGE)
# The floorplan has no placement, and the scan stage only a rough one for ordering the chains.
set parasitics [expr {$start_stage in {1_floorplan 2_scan} ? "none" : "placement"}]
source flow/load.tcl
report_stage $start_stage [expr {$parasitics eq "none" ? {untimed 1} : {}}]
