set check_name "PATH CAUSES"
source [file join [file dirname [file normalize [info script]]] corner_session.tcl]
require_database
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set path_delay [expr {[info exists ::env(DELAY)] ? $::env(DELAY) : "max"}]
set spef_variable SPEF_[string toupper $corner]
if {![info exists ::env($spef_variable)] || ![file exists $::env($spef_variable)]} {
  fail_early "$spef_variable does not name an existing parasitics file"
}
if {$path_delay ni {max min}} {
  fail_early "DELAY is $path_delay, not max or min"
}
set count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 20}]

read_libraries $corner
read_design
read_spef $::env($spef_variable)
propagate_built_clocks
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

sta::redirect_string_begin
report_checks -path_delay $path_delay -group_path_count $count -endpoint_path_count 1 -fields {input_pins fanout} \
  -digits 4 -format full
set report [sta::redirect_string_end]

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc location {pin} {
  set inst [$::block findInst [escaped [join [lrange [split $pin /] 0 end-1] /]]]
  if {$inst eq "NULL"} {
    return ""
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# one row a path: the data part runs from the startpoint's clock pin to the data arrival line
set rows {}
set start ""
set data 0
foreach line [split $report \n] {
  if {[regexp {^Startpoint: (\S+)} $line -> start]} {
    set end ""
    set data 0
    set cell 0.0
    set wire 0.0
    set levels 0
    set fanout 0
    set hops 0.0
    set previous ""
    set first ""
    continue
  }
  if {[regexp {^Endpoint: (\S+)} $line -> end]} {
    continue
  }
  if {$start eq ""} {
    continue
  }
  if {!$data && [regexp {\s[\^v] (\S+)/CLK \(} $line -> name] && $name eq $start} {
    set data 1
    continue
  }
  if {$data && [regexp {data arrival time} $line]} {
    set data 2
    continue
  }
  if {$data == 1 && [regexp {^\s*(\d*)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v] (\S+) \(} $line -> fo delay time pin]} {
    set object [get_pins -quiet [escaped $pin]]
    if {$object eq ""} {
      continue
    }
    set direction [get_property $object direction]
    if {$direction eq "output"} {
      set cell [expr {$cell + $delay}]
      incr levels
      if {$fo ne "" && $fo > $fanout} {
        set fanout $fo
      }
    } else {
      set wire [expr {$wire + $delay}]
    }
    set here [location $pin]
    if {$here ne ""} {
      if {$first eq ""} {
        set first $here
      }
      if {$previous ne ""} {
        set hops [expr {$hops + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
      }
      set previous $here
    }
    continue
  }
  if {$data == 2 && [regexp {^\s*(-?[\d.]+)\s+slack} $line -> slack]} {
    set span 0.0
    if {$first ne "" && $previous ne ""} {
      set span [expr {abs([lindex $previous 0] - [lindex $first 0]) + abs([lindex $previous 1] - [lindex $first 1])}]
    }
    lappend rows [list $slack $cell $wire $levels $fanout [expr {$hops / $dbu}] [expr {$span / $dbu}] $start $end]
    set start ""
  }
}
if {![llength $rows]} {
  puts "$check_name FAIL: no path parsed from the timing report"
  exit 1
}

# the worst paths over all groups
puts [format "%9s %6s %6s %6s %4s %7s %7s  %s" slack_ns cell_ns wire_ns levels fo path_um span_um "startpoint -> endpoint"]
foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {
  lassign $row slack cell wire levels fanout hops span start end
  puts [format "%9.4f %6.3f %6.3f %6d %4d %7.0f %7.0f  %s -> %s" $slack $cell $wire $levels $fanout $hops $span $start $end]
}
# every endpoint within 0.3 ns of zero, for comparing runs
if {[info exists ::env(ENDPOINTS)]} {
  sta::redirect_file_begin $::env(ENDPOINTS)
  report_checks -path_delay $path_delay -slack_max 0.3 -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 4
  sta::redirect_file_end
}
puts "$check_name: $corner corner, $path_delay delay, [llength $rows] paths read, the worst $count listed"
