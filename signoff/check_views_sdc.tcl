# Reads one hand-off SDC alone in a plain timer and fails unless every port and endpoint is constrained

set sdc [expr {[info exists ::env(PGD_SDC)] ? $::env(PGD_SDC) : ""}]

proc fail {reason} {
  puts "check_views_sdc FAILED: $::sdc: $reason"
  exit 1
}

foreach name {PGD_SDC PGD_LIBS PGD_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $sdc $::env(PGD_LIBS) $::env(PGD_NETLIST)] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# Block and its macros
suppress_msg 1212
if {[catch {
  foreach lib $::env(PGD_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(PGD_NETLIST)
  link_design pgd_top
} message]} {
  fail "the block could not be read: $message"
}

# Text
# A source, a proc or an environment variable in a branch that is not taken here would be
# missed while reading, so the text is searched as well.
set stream [open $sdc]
set number 0
set findings {}
while {[gets $stream line] >= 0} {
  incr number
  if {[regexp {^\s*#} $line]} continue
  if {[regexp {(^|[;\[\{])\s*(source|proc|package|load)\M} $line -> - word]} {
    lappend findings "line $number: '$word' has no place in a view SDC"
  }
  if {[regexp {::env|\$env\M|\menv\(} $line]} {
    lappend findings "line $number: environment variable"
  }
}
close $stream
if {[llength $findings]} {
  fail [join $findings ", "]
}

# Reading
# Each file, variable and command must come from the SDC itself, so source, the environment
# and unknown commands raise errors while it is read. Warnings count as failures, because the
# timer drops a constraint whose object it can't find with a warning alone.
rename ::source ::check_views_sdc_source
proc ::source {args} {
  error "source $args: a view SDC must be complete in itself"
}
rename ::unknown ::check_views_sdc_unknown
proc ::unknown {args} {
  error "unknown command '[lindex $args 0]'"
}
proc refuse_env {name index operation} {
  error "environment variable $index"
}
trace add variable ::env read refuse_env

sta::redirect_string_begin
set code [catch {read_sdc $sdc} message]
set output [sta::redirect_string_end]

trace remove variable ::env read refuse_env
rename ::source {}
rename ::check_views_sdc_source ::source
rename ::unknown {}
rename ::check_views_sdc_unknown ::unknown

puts -nonewline $output
if {$code} {
  fail [lindex [split $message \n] 0]
}
foreach line [split $output \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    fail "reading gave '$line'"
  }
}
if {![llength [all_clocks]]} {
  fail "no clock"
}

# Port delays
# Every input but the clock ports needs an input delay and every output an output delay, at
# rise and fall for both min and max, as the constraints read back show them.
close [file tempfile written .sdc]
write_sdc $written
set stream [open $written]
set readback [read $stream]
close $stream
file delete $written

set delays {}
foreach line [split $readback \n] {
  if {![regexp {^set_(input|output)_delay } $line -> way]} continue
  if {![regexp {\[get_ports \{([^\}]*)\}\]$} $line -> ports]} {
    fail "unparsed line of the read-back constraints: $line"
  }
  set edges [expr {[regexp { -rise } $line] ? "rise" : [regexp { -fall } $line] ? "fall" : "rise fall"}]
  set sides [expr {[regexp { -min } $line] ? "min" : [regexp { -max } $line] ? "max" : "min max"}]
  foreach port $ports {
    foreach edge $edges {
      foreach side $sides {
        dict set delays $way $port $edge,$side 1
      }
    }
  }
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set missing {}
foreach {way ports} [list input [all_inputs] output [all_outputs]] {
  foreach port $ports {
    set name [get_full_name $port]
    if {$way eq "input" && $name in $clock_ports} continue
    foreach key {rise,min rise,max fall,min fall,max} {
      if {![dict exists $delays $way $name $key]} {
        lappend missing "$name ($way $key)"
        break
      }
    }
  }
}
set problems {}
if {[llength $missing]} {
  lappend problems "[llength $missing] ports without a delay, first [lrange $missing 0 4]"
}

# Endpoints and setup
# Recovery, removal and clock gating checks are on, as at sign-off, so that the reset and
# gate enable endpoints count as constrained.
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
sta::redirect_string_begin
set code [catch {check_setup -verbose} message]
set report [sta::redirect_string_end]
if {$code} {
  fail "check_setup: $message"
}
if {[string trim $report] ne ""} {
  puts $report
  set warnings [lsearch -all -inline -regexp [split $report \n] {^Warning}]
  if {![llength $warnings]} {
    set warnings [list [lindex [split [string trim $report] \n] 0]]
  }
  foreach line $warnings {
    lappend problems "check_setup: $line"
  }
}
if {[llength $problems]} {
  fail [join $problems ", "]
}

set port_count [expr {[dict size [dict get $delays input]] + [dict size [dict get $delays output]]}]
puts [format "check_views_sdc: %s PASSED, %d clocks, %d port delays, check_setup clean" \
  $sdc [llength [all_clocks]] $port_count]
