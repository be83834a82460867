# Abstract LEF of the routed pgd_top, with the M7 bands left open for the top

read_db $::env(RESULTS_DIR)/6_final.odb

# Bands kept for the top
set bands {}
set record [open $::env(RESULTS_DIR)/m7_bands.txt]
foreach line [split [read $record] \n] {
  if {[regexp {^\s*([0-9.]+)\s+([0-9.]+)\s*$} $line -> x1 x2]} {
    lappend bands [list [ord::microns_to_dbu $x1] [ord::microns_to_dbu $x2]]
  }
}
close $record

# The bands are routing blockages in the database, and the abstract writer would copy them
# into OBS. They are taken out of this session's copy only, which is never written back.
set block [ord::get_db_block]
set die [$block getDieArea]
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M7"} continue
  foreach band $bands {
    lassign $band x1 x2
    if {abs([$box xMin] - $x1) <= 1 && abs([$box xMax] - $x2) <= 1
        && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      odb::dbObstruction_destroy $obstruction
      incr removed
      break
    }
  }
}
if {$removed != [llength $bands] || $removed == 0} {
  error "views: $removed M7 band blockages found for [llength $bands] bands in m7_bands.txt"
}

write_abstract_lef $::env(PGD_VIEW_DIR)/pgd_top.lef
puts "views: pgd_top.lef written, $removed M7 band blockages left out"
