# Timing report of a stage, on whatever parasitics the stage has set

proc report_stage_timing {name} {
    set timing_report $::env(RESULTS_DIR)/${name}_timing.rpt
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
        > $timing_report
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $timing_report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
    report_clock_skew >> $timing_report
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
