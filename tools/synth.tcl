# gatesyn script: pgd_top at the slow corner, LVT with SLVT where timing needs it
# Usage, from the repository root: gatesyn tools/synth.tcl FILE_LIST OUT_DIR [FLOORPLAN_DEF]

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

# Cells
# DFFHQx4 has no scan twin and the layout flow swaps every DFFHQN for an SDFH, so
# plain positive-edge QN flops are the only registers allowed.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* SDF*}

# Registers
# Every register of the RTL keeps its name and polarity, so that the scan chains,
# the lane slices and the equivalence check find them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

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

# An earlier floorplan gives the wires to the macros, pins and lane slices their length.
if {$floorplan ne ""} {
  read_def $floorplan
}

read_sdc -read_dir /opt/signoff constraints/pgd_func.sdc

synthesize -stages $out_dir/stages

# Results
write_netlist $out_dir/pgd_top.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 5 > $out_dir/paths.txt
report_memories > $out_dir/memories.txt
