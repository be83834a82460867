# Router commands of laypnr that the ECO stages need and OpenROAD lacks, behind procs of our own

# Layer range of the nets that an ECO reroutes
proc pgd_route_layers {nets range} {
  set_net_routing -layers $range $nets
}

# Opens, dead ends, rings and joints of the wiring, by metal alone; returns their count
proc pgd_wiring_faults {} {
  return [check_wiring]
}
