source flow/common/setup.tcl
set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports
read_db $level_dir/2_floorplan.odb
source flow/common/design.tcl

# scan_en is held low by case analysis in the functional SDC, which hides its
# 2,000-pin net from repair. The flow leaves it free, so that the net is
# buffered and the shift paths are timed alongside the functional ones.
unset_case_analysis [get_ports scan_en]

# GLOBAL PLACEMENT
# The top logic fills about a tenth of the free core. A target density well
# above that keeps each group next to the macros and pins that it serves
# instead of spreading it over the whole die.
global_placement -timing_driven -density 0.60

# SCAN CHAINS
source flow/kempten_am/scan_chains.tcl

# PORT BUFFERS
# Synthesis buffers the outputs. Each data input gets its own buffer beside the
# pin, so that the outside driver sees one gate.
buffer_ports -inputs -buffer_cell sky130_fd_sc_hd__buf_4

# TIE CELLS
# Synthesis leaves one tie cell for each constant, and the zero one feeds the
# through inputs of both west banks across the die. A tie cell beside every
# load keeps those nets short.
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI

# ELECTRICAL REPAIR
# The margins leave room for the timing repair and legalization that follow,
# which otherwise push a few nets just over the 0.75 ns slew limit.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# LEGALIZATION
detailed_placement
check_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement

write_db $level_dir/3_place.odb

# REPORTS
estimate_parasitics -placement
set timing $reports/3_place_timing.txt
report_worst_slack -max > $timing
report_tns >> $timing
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 3 >> $timing
report_checks -path_delay min -group_path_count 5 -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

# The congestion estimate comes from a global route that is not kept.
global_route -allow_congestion -verbose -congestion_report_file $reports/3_place_congestion.rpt

report_design_area
tee -file $reports/3_place_area.txt -quiet report_cell_usage

# Supply straps and taps are hidden, so that the placed logic shows.
save_image -resolution 2.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Welltap false} $reports/3_place.png
