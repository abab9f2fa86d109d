# ============================================================================
# views_check.tcl  Hand-off views timed alone against sign-off
# ============================================================================

# Only the kit's LEF, the kit's Liberty and the views are read here. No flow
# script and no file of constraints/ is sourced, so the SDC must stand alone.

set mode    $::env(CHECK_MODE)
set corner  $::env(CHECK_CORNER)
set name    $::env(DESIGN_NAME)
set views   [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$::env(BUILD_DIR)/views"}]
set reports $::env(BUILD_DIR)/reports/views_check
set signoff $::env(BUILD_DIR)/signoff_full/timing

# Same netlist, Liberty, parasitics and constraints as sign-off, so only the
# rounding of the written SPEF and SDC may move a slack. 10 ps is a fifth of
# the 50 ps hold uncertainty, the smallest margin in the SDC, so a constraint
# lost in writing shows.
set tolerance 0.010

proc fail {message} {
  global mode corner
  puts "VIEWS FAIL $mode $corner: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs of the corner
# ----------------------------------------------------------------------------

if {$mode ni {func shift} || $corner ni {slow fast}} {
  fail "no such mode or corner"
}
set check   [dict get {slow setup fast hold} $corner]
set delay   [dict get {slow max fast min} $corner]
set library [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set extra   [dict get [list slow $::env(ADDITIONAL_SLOW_LIBS) fast $::env(ADDITIONAL_FAST_LIBS)] $corner]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set lefs [concat $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $::env(ADDITIONAL_LEFS)]
set libs [concat $platform/lib/sg13g2_stdcell_$library.lib $extra]
set netlist $views/$name.v
set spef    $views/${name}_$corner.spef
set sdc     $views/${name}_$mode.sdc
set golden  $signoff/$mode/$library/$check.rpt

foreach file [concat $lefs $libs [list $netlist $spef $sdc $golden]] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
file mkdir $reports

# ----------------------------------------------------------------------------
# Stand-alone SDC
# ----------------------------------------------------------------------------

# write_sdc output is flat. A source, or a call of sign-off's clock arrival
# helpers, would tie the SDC to files outside the views.
set input [open $sdc]
set number 0
foreach line [split [read $input] \n] {
  incr number
  if {[regexp {^\s*(source|read_sdc|include)\s} $line]
      || [regexp {mean_clock_arrival|at_mean_arrival|clock_arrival::} $line]} {
    fail "[file tail $sdc]:$number reads outside the views: [string trim $line]"
  }
}
close $input

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# OpenROAD links a netlist only against LEF masters, so the kit's LEF is
# read as well. It carries no timing.
if {[catch {
  foreach lef $lefs {
    read_lef $lef
  }
  foreach lib $libs {
    read_liberty $lib
  }

  # Pad fillers, corners and bond pads are layout only and have no Liberty
  # view (ORD-2011). Every other message of the link is a failure.
  utl::teeStringBegin
  read_verilog $netlist
  link_design $name
  set linked [utl::teeStringEnd]

  utl::teeStringBegin
  read_spef $spef
  set annotated [utl::teeStringEnd]

  utl::teeStringBegin
  read_sdc $sdc
  set constrained [utl::teeStringEnd]
} message]} {
  fail "reading the views stopped: $message"
}

foreach line [split $linked \n] {
  if {[regexp {\[(WARNING|ERROR) } $line] && ![regexp {\[WARNING ORD-2011\]} $line]} {
    fail "netlist: $line"
  }
}
foreach line [split $annotated \n] {
  if {[regexp {\[(WARNING|ERROR) } $line]} {
    fail "SPEF: $line"
  }
}
foreach line [split $constrained \n] {
  if {[regexp {\[(WARNING|ERROR) } $line]} {
    fail "SDC: $line"
  }
}

# A driver without parasitics may only drive nothing, or a port through its
# pad, as the bond pad nets are not routed
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
  fail "no parasitic annotation report"
}
set bare 0
foreach line [lrange [split $text \n] 1 end] {
  set pin [string trim $line]
  if {$pin eq "" || [string match Found* $pin]} continue
  set object [get_pins -quiet $pin]
  if {$object ne ""} {
    set net [get_nets -quiet -of_objects $object]
  } elseif {[llength [get_ports -quiet $pin]]} {
    set net [get_nets -quiet $pin]
  } else {
    fail "unannotated driver $pin is neither a pin nor a port"
  }
  if {$net in {"" NULL}} {
    incr bare
    continue
  }
  if {[llength [get_ports -quiet -of_objects $net]]} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    fail "SPEF leaves out [get_full_name $net], driven by $pin"
  }
  incr bare
}
puts "views_check: $count drivers without parasitics, $bare of them drive nothing"

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set report $reports/${mode}_${corner}_$check.rpt
report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 4 > $report

# Paths of a report as a dictionary of group to {endpoint slack} pairs, worst
# first. Every path must give its endpoint, group, type and slack.
proc read_paths {file type} {
  if {![file readable $file]} {
    fail "missing $file"
  }
  set input [open $file]
  set lines [split [read $input] \n]
  close $input

  set paths {}
  set path {}
  set number 0
  foreach line $lines {
    incr number
    if {[regexp {^Startpoint: } $line]} {
      if {[llength $path]} {
        fail "[file tail $file]:$number: path without a slack"
      }
      set path [dict create start $number]
    } elseif {[regexp {^Endpoint: (\S+)} $line -> endpoint]} {
      dict set path endpoint $endpoint
    } elseif {[regexp {^Path Group: (.+)$} $line -> group]} {
      dict set path group [string trim $group]
    } elseif {[regexp {^Path Type: (\S+)} $line -> found]} {
      if {$found ne $type} {
        fail "[file tail $file]:$number: path type $found, $type expected"
      }
      dict set path type $found
    } elseif {[regexp {slack} $line]} {
      if {![regexp {^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)\s*$} $line -> slack]} {
        fail "[file tail $file]:$number: unparsed slack line '[string trim $line]'"
      }
      foreach key {endpoint group type} {
        if {![dict exists $path $key]} {
          fail "[file tail $file]:$number: slack of a path without its $key"
        }
      }
      dict lappend paths [dict get $path group] [list [dict get $path endpoint] $slack]
      set path {}
    }
  }
  if {[llength $path]} {
    fail "[file tail $file]: last path without a slack"
  }
  if {![dict size $paths]} {
    fail "[file tail $file]: no paths"
  }
  return $paths
}

proc slack_of {paths endpoint} {
  foreach pair $paths {
    if {[lindex $pair 0] eq $endpoint} {
      return [lindex $pair 1]
    }
  }
  return ""
}

set expected [read_paths $golden $delay]
set found    [read_paths $report $delay]

# ----------------------------------------------------------------------------
# Comparison by path group
# ----------------------------------------------------------------------------

# Two endpoints whose slacks lie within the tolerance may trade places. That
# is a tie, if each report lists the other's endpoint that close to its worst.
set failures {}
foreach group [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
  if {![dict exists $expected $group]} {
    lappend failures "group '$group' is not in sign-off's $check.rpt"
    continue
  }
  if {![dict exists $found $group]} {
    lappend failures "group '$group' of sign-off is missing"
    continue
  }
  lassign [lindex [dict get $expected $group] 0] signoff_end signoff_slack
  lassign [lindex [dict get $found $group] 0] views_end views_slack
  set difference [expr {$views_slack - $signoff_slack}]
  set verdict match
  if {abs($difference) > $tolerance} {
    set verdict slack
  } elseif {$views_end ne $signoff_end} {
    set verdict tie
    set crossed [slack_of [dict get $expected $group] $views_end]
    set back    [slack_of [dict get $found $group] $signoff_end]
    if {$crossed eq "" || $back eq ""
        || abs($crossed - $signoff_slack) > $tolerance || abs($back - $views_slack) > $tolerance} {
      set verdict endpoint
    }
  }
  puts [format "group %-5s %-5s %-4s %-12s signoff %8.4f %-s views %8.4f %-s diff %+.1f ps %s" \
    $mode $check $corner '$group' $signoff_slack $signoff_end $views_slack $views_end \
    [expr {$difference * 1000}] $verdict]
  if {$verdict ni {match tie}} {
    lappend failures "group '$group': $verdict differs"
  }
}

if {[llength $failures]} {
  fail [join $failures "; "]
}
puts "VIEWS PASS $mode $corner $check"
