# Tree drivers sized by the slew at their loads

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The tree builder aims its slew at the register clock pins with its own wire estimate, and on
# release 2.0's layout its inner nets of twenty or more leaf buffers came out up to 77 ps at SS
# once routed. Each tree buffer whose loads read over PGD_CLOCK_SIZING_SLEW at the slow corner
# takes the next size, in rounds, since a larger buffer loads the net above it more. An inner net
# of many tree buffers is split in two by position instead, each half with its own copy of the
# driver beside the first, which adds no stage. Made larger, such a driver loaded the net above
# over the limit, and copies moved to the centres of their halves lengthened the net above.
# Slews are read from a global route: the placement estimate read those inner nets 20 ps under
# their routed slew, and the global route 2 to 6 ps over it.
proc tree_estimate {routed} {
  detailed_placement
  if {$routed} {
    global_route -end_incremental
  } else {
    global_route -allow_congestion
  }
  estimate_parasitics -global_routing
}
proc split_tree_net {net stage} {
  set block [$net getBlock]
  set driver [driver_inst $net]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y $iterm]
    }
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set loads [lsort -integer -index $axis $loads]
  set half [expr {[llength $loads] / 2}]

  set name "[$driver getName]_${stage}_split"
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  set copy_net [odb::dbNet_create $block "${name}_net"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach load [lrange $loads $half end] {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $copy_net
  }
  lassign [$driver getLocation] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  return [llength $loads]
}

proc pgd_size_tree {stage} {
  set block [ord::get_db_block]
  set sizes $::env(PGD_CLOCK_SIZES)
  set routed [expr {$stage eq "grt"}]
  if {$routed} {
    estimate_parasitics -global_routing
  } else {
    tree_estimate 0
  }
  for {set round 1} {$round <= 4} {incr round} {
    if {$routed} {
      global_route -start_incremental
    }
    set resized 0
    set split 0
    set over {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver [driver_inst $net]
      if {$driver eq "NULL"} continue
      set size [lsearch -exact $sizes [[$driver getMaster] getName]]
      if {$size < 0} continue
      set worst 0.0
      foreach load [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $load slew_max])}]
      }
      if {$worst > $::env(PGD_CLOCK_SIZING_SLEW)} {
        lappend over [list $net $size]
      }
    }
    foreach entry $over {
      lassign $entry net size
      set inner 1
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match "BUF*" [[[$iterm getInst] getMaster] getName]]} {
          set inner 0
        }
      }
      if {$inner && [llength [$net getITerms]] > $::env(PGD_CLOCK_SPLIT_LOADS)} {
        set count [split_tree_net $net $stage]
        puts "$stage: [$net getName] split, $count loads"
        incr split
      } elseif {$size < [llength $sizes] - 1} {
        replace_cell [[driver_inst $net] getName] [lindex $sizes [expr {$size + 1}]]
        incr resized
      }
    }
    puts "$stage: tree sizing round $round, $resized buffers made larger, $split nets split"
    if {$resized + $split == 0 && !$routed} break
    tree_estimate $routed
    if {$resized + $split == 0} break
  }
}
