# Stage figures at both corners: slack, skew and area

proc pgd_stage_report {stage} {
  set path $::env(REPORTS_DIR)/pgd_${stage}.rpt
  set out [open $path w]
  foreach side {max min} {
    with_output_to_variable worst { report_worst_slack -$side }
    with_output_to_variable total { report_tns -$side }
    puts $out "$stage $side [string trim $worst] [string trim $total]"
  }
  foreach corner $::env(CORNERS) {
    foreach side {max min} {
      with_output_to_variable paths {
        report_checks -path_delay $side -scenes $corner -format end -group_path_count 3
      }
      puts $out "== $stage $corner $side\n$paths"
    }
    with_output_to_variable skew { report_clock_skew -scenes $corner }
    puts $out "== $stage $corner skew\n$skew"
  }
  with_output_to_variable area { report_design_area }
  puts $out $area
  close $out
  puts "stage report: $path"
}
