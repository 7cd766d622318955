# intra_lane fill and hand-off files
source flow/setup.tcl
set ::clock_tree_built 1
# the routed database, or the post-route ECO's (ECO = 1)
open_stage $build/$::env(ROUTED_STAGE).odb

# fill the empty sites with decaps and fillers, then join their supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_sdc $build/final.sdc
