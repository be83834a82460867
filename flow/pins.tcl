# Pins by side: front end, LLRs and test on the west edge, decoded data and APB on the east

set west_order {
  fe_re_valid fe_re_ready fe_re_first fe_re_data
  fe_corr_valid fe_corr_ready fe_corr_ssb fe_corr_timing fe_corr_freq
  clk rst_n
  llr_valid llr_ready llr_first llr_last llr_data
  scan_en test_mode scan_in scan_out
}
set east_order {
  dec_valid dec_ready dec_last dec_crc_ok dec_keep dec_data
  pclk presetn
  apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr
}

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x1 [ord::dbu_to_microns [$die xMin]]
set die_x2 [ord::dbu_to_microns [$die xMax]]
set core_y1 [ord::dbu_to_microns [$core yMin]]
set core_y2 [ord::dbu_to_microns [$core yMax]]

# Bits of a bus go from the highest index at the top down to bit 0.
set ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
    dict lappend ports $base [list $index $name]
  } else {
    dict lappend ports $name [list 0 $name]
  }
}

proc place_side {order ports x core_y1 core_y2} {
  set names {}
  foreach base $order {
    if {![dict exists $ports $base]} {
      error "pins: no port $base"
    }
    foreach bit [lsort -integer -decreasing -index 0 [dict get $ports $base]] {
      lappend names [lindex $bit 1]
    }
  }
  set pitch [expr {($core_y2 - $core_y1) / ([llength $names] + 1)}]
  set y [expr {$core_y2 - $pitch}]
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x $y] -force_to_die_boundary
    set y [expr {$y - $pitch}]
  }
  return [llength $names]
}

set placed [place_side $west_order $ports $die_x1 $core_y1 $core_y2]
incr placed [place_side $east_order $ports $die_x2 $core_y1 $core_y2]
if {$placed != [llength [$block getBTerms]]} {
  error "pins: $placed of [llength [$block getBTerms]] ports have a side"
}
puts "pins: $placed ports placed on the west and east edges"
