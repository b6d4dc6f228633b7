source flow/load.tcl
read_stage placed

# timed as sign-off's func mode, with the SDC's derates and uncertainty and placement parasitics
read_sdc constraints/func.sdc
estimate_parasitics -placement

set report $flow_out/placed_timing.rpt
# setup binds at the slow corner and hold at the fast one, so the worst of both corners is reported
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 >> $report
