source flow/common/setup.tcl
set level_dir $::env(LEVEL_DIR)
read_db $level_dir/2_floorplan.odb
source flow/common/design.tcl

# GLOBAL PLACEMENT
# The target density sits a little above the 50% utilization, so the roads spread over the
# whole bank instead of packing around the hit register.
global_placement -timing_driven -density 0.60
global_connect

write_db $level_dir/3_1_global_place.odb
