# TIMING AND AREA REPORTS
proc flow_reports {stage} {
  set prefix $::env(REPORTS)/${stage}
  report_wns > ${prefix}_wns.txt
  report_tns > ${prefix}_tns.txt
  report_worst_slack -min > ${prefix}_hold.txt
  report_checks -path_delay max -group_path_count 10 -fields {slew cap input fanout} -format full_clock_expanded > ${prefix}_setup_paths.txt
  report_checks -path_delay min -group_path_count 3 > ${prefix}_hold_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.txt
  report_design_area > ${prefix}_area.txt
  report_cell_usage > ${prefix}_cells.txt
  check_placement -verbose -report_file_name ${prefix}_placement.txt

  set scan_en [get_nets -quiet scan_en]
  set fanout [expr {[llength $scan_en] ? [llength [get_pins -quiet -of_objects $scan_en -filter "direction == input"]] : 0}]
  set summary [open ${prefix}_summary.txt w]
  puts $summary "wns_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
  puts $summary "tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]"
  puts $summary "hold_ps [sta::format_time [sta::worst_slack_cmd min] 1]"
  puts $summary "scan_en_port_fanout $fanout"
  close $summary
  foreach name {wns tns hold area summary} {
    puts [string trim [read [set channel [open ${prefix}_${name}.txt]]]]
    close $channel
  }
}
