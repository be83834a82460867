# gatesyn script: cells, registers and area of pgd_top by unit, with the hierarchy kept
# Usage, from the repository root: gatesyn tools/synth_units.tcl FILE_LIST OUT_DIR [FLOORPLAN_DEF]

lassign $argv file_list out_dir floorplan
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
file mkdir $out_dir

set_thread_count 4

# Cell libraries, then the SRAM views
foreach vt {LVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
  }
}
set macros {fakeram_256x128 fakeram7_64x256 fakeram7_64x28}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# Physical views for the wire estimate
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
  read_lef $platform_dir/lef/$macro.lef
}

# Cells and registers as in the release synthesis
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* SDF*}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Every module keeps its borders, so each unit is counted as its own RTL builds it.
set_keep_hierarchy -all

# Sources
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
  lappend sources $line
}
close $list_file
read_rtl -top pgd_top {*}$sources

if {$floorplan ne ""} {
  read_def $floorplan
}

read_sdc -read_dir /opt/signoff constraints/pgd_func.sdc

synthesize

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
write_netlist $out_dir/pgd_top.v

# Units by instance path
# The first pattern that fits a cell's instance decides, so the clock gates and SRAM
# wrappers are taken before the units that hold them.
set units {
  "SRAM macros"                    {}
  "other"                          {(top) */u_gate */u_*_gate */u_re? */u_loop */u_app? */u_cn?}
  "decoder lanes"                  {u_pager/u_dec/g_lane* u_pager/u_dec/u_q_slots}
  "QSN"                            {u_pager/u_dec/u_qsn}
  "sequencer and scoreboard"       {u_pager/u_dec/u_sequencer* u_pager/u_dec/u_rotation
                                    u_pager/u_dec/u_early_stop u_pager/u_dec}
  "APP memory interface"           {u_pager/u_dec/u_app_mem}
  "check-node memory interface"    {u_pager/u_dec/u_cn_mem}
  "de-rate-matcher"                {u_pager/u_derate*}
  "output unit"                    {u_pager/u_output}
  "job check and control"          {u_pager/u_check u_pager}
  "SSB input and correlator"       {u_ssb/u_input u_ssb/u_estimator/u_gold u_ssb/u_estimator/u_correlator}
  "CORDIC and loops"               {u_ssb/u_estimator/u_cordic u_ssb/u_estimator/u_divider
                                    u_ssb/u_estimator/u_loop_update}
  "SSB estimator control and port" {u_ssb/u_estimator u_ssb}
  "APB and crossings"              {u_apb u_apb/*}
}

proc unit_of {instance is_macro} {
  if {$is_macro} {
    return "SRAM macros"
  }
  foreach {unit patterns} $::units {
    foreach pattern $patterns {
      if {[string match $pattern $instance]} {
        return $unit
      }
    }
  }
  return "other"
}

# Counts by instance, then by unit
set total_cells 0
set total_flops 0
set total_area 0.0
set areas {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  set name [get_full_name $cell]
  set slash [string last / $name]
  set instance [expr {$slash < 0 ? "(top)" : [string range $name 0 [expr {$slash - 1}]]}]
  set flop [string match DFF* [get_property $cell ref_name]]
  set area [get_property $cell area]
  foreach key [list instance,$instance unit,[unit_of $instance [get_property $cell is_macro]]] {
    dict incr cells $key
    dict incr flops $key $flop
    if {![dict exists $areas $key]} {
      dict set areas $key 0.0
    }
    dict set areas $key [expr {[dict get $areas $key] + $area}]
  }
  incr total_cells
  incr total_flops $flop
  set total_area [expr {$total_area + $area}]
}

# A unit without cells means that an instance was renamed, and its cells went elsewhere.
foreach {unit patterns} $units {
  if {![dict exists $cells unit,$unit]} {
    error "no cells in unit $unit"
  }
}

set out [open $out_dir/instances.txt w]
puts $out [format "%-60s %-30s %8s %8s %10s" instance unit cells flops area]
foreach key [lsort [dict keys $cells instance,*]] {
  set instance [string range $key 9 end]
  puts $out [format "%-60s %-30s %8d %8d %10.1f" $instance [unit_of $instance 0] \
    [dict get $cells $key] [dict get $flops $key] [dict get $areas $key]]
}
close $out

set out [open $out_dir/units.txt w]
puts $out [format "%-32s %8s %8s %10s" unit cells flops area]
foreach {unit patterns} $units {
  set key unit,$unit
  puts $out [format "%-32s %8d %8d %10.1f" $unit [dict get $cells $key] [dict get $flops $key] [dict get $areas $key]]
}
puts $out [format "%-32s %8d %8d %10.1f" total $total_cells $total_flops $total_area]
close $out
