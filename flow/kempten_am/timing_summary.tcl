# Timing summary of a top stage, appended to its timing report: worst slack,
# total negative slack, the five worst setup paths at ss and hold paths at ff,
# and every pin over the slew, capacitance or fanout limit.
proc timing_summary {path} {
    save_report $path {report_worst_slack -max -digits 3}
    save_report $path {report_worst_slack -min -digits 3}
    save_report $path {report_tns -digits 3}
    save_report $path {report_checks -path_delay max -corner ss_100C_1v60 -group_path_count 5 -fields {slew capacitance} -digits 3}
    save_report $path {report_checks -path_delay min -corner ff_n40C_1v95 -group_path_count 5 -digits 3}
    save_report $path {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}
