source flow/common/setup.tcl
set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports
read_db $level_dir/5_1_grt.odb
set ::clock_tree_built 1
source flow/common/design.tcl

# DETAILED ROUTE
detailed_route \
    -output_drc $reports/5_route_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1
check_antennas -report_file $reports/5_route_antennas.txt

write_db $level_dir/5_route.odb
