# core clock branches into the ring channels
# Each lane's two macros face each other across the lane's channel, which the macros close above and below
# and the core edge closes at its outer end, so a channel can be entered only through its inner mouth in
# the gap. The tree builder clusters sinks by position and reached ring 3's channel across lane 3's upper
# macro, so the core sinks of each channel are taken off the tree before it is built (channel_detach_core_sinks,
# called by cts.tcl), and after it is built each channel gets a branch of its own that starts with two entry
# buffers at its mouth (channel_build_branches, called by post_cts.tcl). Each entry is then fed from the built
# tree, through a tap and a repeater, at the net whose arrival, plus the feed and the branch's own delay, meets
# the middle of the other core sinks' latencies (channel_hang_entries).
# Channels, macros, mouths and the core tree are all found by query, so no coordinate is written here.

# channels as dicts: name, lower and upper macro, box {x_lo y_lo x_hi y_hi} and mouth {x y} in database units
proc ::channel_list {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set channels {}
  foreach lower $macros {
    # the lower macro of a channel is mirrored, with its pins up
    if {[$lower getOrient] ne "MX"} {
      continue
    }
    set lower_box [$lower getBBox]
    set upper ""
    foreach other $macros {
      set box [$other getBBox]
      if {$other eq $lower || [$box xMin] >= [$lower_box xMax] || [$box xMax] <= [$lower_box xMin]
          || [$box yMin] < [$lower_box yMax]} {
        continue
      }
      if {$upper eq "" || [$box yMin] < [[$upper getBBox] yMin]} {
        set upper $other
      }
    }
    if {$upper eq "" || [$upper getOrient] ne "R0"} {
      utl::error FLW 960 "macro [$lower getName] faces no macro with its pins down across a channel"
    }
    set upper_box [$upper getBBox]
    # the channel is named by the hierarchy that the two macros share, their ring
    set common {}
    foreach a [split [$lower getName] .] b [split [$upper getName] .] {
      if {$a ne $b} {
        break
      }
      lappend common $a
    }
    if {![llength $common]} {
      utl::error FLW 961 "macros [$lower getName] and [$upper getName] face each other but share no ring"
    }
    set name [join $common .]
    set x_lo [expr {max([$lower_box xMin], [$upper_box xMin])}]
    set x_hi [expr {min([$lower_box xMax], [$upper_box xMax])}]
    set y_lo [$lower_box yMax]
    set y_hi [$upper_box yMin]
    # the mouth is the channel's end towards the middle of the core
    set mouth_x [expr {($x_lo + $x_hi) / 2 < $core_middle ? $x_hi : $x_lo}]
    lappend channels [dict create name $name lower $lower upper $upper box [list $x_lo $y_lo $x_hi $y_hi] \
      mouth [list $mouth_x [expr {($y_lo + $y_hi) / 2}]]]
  }
  if {![llength $channels]} {
    utl::error FLW 962 "no ring channel found between the macros"
  }
  return [lsort -command {apply {{a b} {string compare [dict get $a name] [dict get $b name]}}} $channels]
}

# the net that the core clock's root gate drives through its root buffer, which the builder turns into the core tree
proc ::core_tree_net {} {
  set block [ord::get_db_block]
  set port [$block findBTerm [get_full_name [lindex [get_property [get_clocks core] sources] 0]]]
  foreach iterm [[$port getNet] getITerms] {
    set gate [$iterm getInst]
    if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} {
      continue
    }
    set net [[$gate findITerm GCLK] getNet]
    # cts.tcl puts a root buffer between the gate and the tree
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
        set net [[[$load getInst] findITerm X] getNet]
      }
    }
    return $net
  }
  utl::error FLW 963 "no root gate on the core clock port [$port getName]"
}

proc ::inside {x y box} {
  lassign $box x_lo y_lo x_hi y_hi
  return [expr {$x >= $x_lo && $x <= $x_hi && $y >= $y_lo && $y <= $y_hi}]
}

# before the builder: the core registers in each channel leave the core tree net
proc ::channel_detach_core_sinks {} {
  set block [ord::get_db_block]
  set tree [core_tree_net]
  set ::channel_core_net [$tree getName]
  set ::channel_sinks [dict create]
  foreach channel [channel_list] {
    set pins {}
    foreach iterm [$tree getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {[inside $x $y [dict get $channel box]]} {
        lappend pins $iterm
      }
    }
    foreach iterm $pins {
      $iterm disconnect
    }
    dict set ::channel_sinks [dict get $channel name] \
      [lmap iterm $pins {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    utl::info FLW 942 "[llength $pins] core sinks in the channel of [dict get $channel name] wait for its branch"
  }
}

proc ::new_clock_buffer {name net_name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  set master [$buffer getMaster]
  $buffer setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# loads as {iterm x y}, split by x into groups of at most eight, each group behind a buffer at its centre
# with a place {x y}, every group's buffer stands there instead
proc ::buffer_groups {loads prefix minimum {place {}}} {
  set groups [expr {max($minimum, ([llength $loads] + 7) / 8)}]
  set loads [lsort -integer -index 1 $loads]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set buffers {}
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    if {![llength $members]} {
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
    if {[llength $place]} {
      lassign $place x y
    }
    set buffer [new_clock_buffer clkbuf_${prefix}$group clknet_${prefix}$group $x $y]
    set net [[$buffer findITerm X] getNet]
    foreach member $members {
      set iterm [lindex $member 0]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
    lassign [[$buffer findITerm A] getAvgXY] found buffer_x buffer_y
    lappend buffers [list [$buffer findITerm A] $buffer_x $buffer_y]
  }
  return $buffers
}

# after the builder: each channel's branch, two entries at the mouth, one for each half of the channel, leaves of
# eight sinks, and the channel's macro core clock pins behind buffers of their own on the entry nets
proc ::channel_build_branches {macro_pins} {
  set block [ord::get_db_block]
  set ::channel_entries {}
  set joined {}
  foreach channel [channel_list] {
    set name [dict get $channel name]
    set tag [string map {. _} $name]
    set sinks {}
    foreach pin [dict get $::channel_sinks $name] {
      set iterm [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]]
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
    set halves [buffer_groups $sinks channel_${tag}_leaf 1]
    set joined_before [llength $joined]

    foreach macro [list [dict get $channel lower] [dict get $channel upper]] {
      foreach entry $macro_pins {
        lassign $entry macro_name pin root
        if {$macro_name ne [$macro getName] || $root ne $::channel_core_net} {
          continue
        }
        set iterm [$macro findITerm $pin]
        lassign [$iterm getAvgXY] found x y
        set buffer [new_clock_buffer clkbuf_macro_[string map {. _} $macro_name]_$pin \
          clknet_macro_[string map {. _} $macro_name]_$pin $x $y]
        $iterm connect [[$buffer findITerm X] getNet]
        lassign [[$buffer findITerm A] getAvgXY] found x y
        lappend halves [list [$buffer findITerm A] $x $y]
        lappend joined $entry
      }
    }
    set macros_joined [expr {[llength $joined] - $joined_before}]
    if {$macros_joined != 2} {
      utl::error FLW 965 "the channel of $name has $macros_joined macro core clock pins, two expected"
    }
    # one entry for each half of the channel, both at the mouth, so that the branch is two buffers deep
    lassign [dict get $channel mouth] x y
    set entries [buffer_groups $halves channel_${tag}_entry 2 [list $x $y]]
    # the entry whose loads lie nearer the mouth feeds the inner half
    set ranked {}
    foreach entry $entries {
      set inst [[lindex $entry 0] getInst]
      set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lindex [$iterm getAvgXY] 1
      }]
      lappend ranked [list $inst [expr {abs([tcl::mathop::+ {*}$loads] / [llength $loads] - $x)}]]
    }
    set half 0
    foreach item [lsort -real -index 1 $ranked] {
      lappend ::channel_entries [list "$name [lindex {inner outer} $half]" [lindex $item 0] $channel]
      incr half
    }
    set dbu [$block getDbUnitsPerMicron]
    utl::info FLW 943 [format "channel of %s: %d core sinks in %d leaves, %d macro clock pins, %d entries at (%.1f, %.1f) um" \
      $name [llength $sinks] [expr {[llength $halves] - $macros_joined}] $macros_joined [llength $entries] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  return $joined
}

# rising latency at a sink, less the time of the port edge that caused it, in ns; "" where no clock arrives
proc ::rise_latency {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [expr {([$path arrival] - [[$path start_path] arrival]) * 1e9}]
}

proc ::iterm_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# the builder's core tree below its root net, as {net driver_iterm}, the channel branches left out
proc ::core_tree_nets {} {
  set nets {}
  set pending [list $::channel_root_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]
          || [string match clkbuf_macro_* [$inst getName]] || [string match clkbuf_channel_* [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
    if {$driver ne ""} {
      lappend nets [list $net $driver]
    }
  }
  return $nets
}

# latencies of the core sinks outside the channel branches, as {min max count earliest_pin latest_pin}
proc ::other_core_latencies {} {
  set latencies {}
  foreach pin [all_registers -clock [get_clocks core] -clock_pins] {
    if {"core" ni [lmap clock [get_property $pin clocks] {get_property $clock name}]
        || [dict exists $::channel_branch_sinks [get_full_name $pin]]} {
      continue
    }
    set latency [rise_latency $pin]
    if {$latency ne ""} {
      lappend latencies [list $latency [get_full_name $pin]]
    }
  }
  set latencies [lsort -real -index 0 $latencies]
  return [list [lindex $latencies 0 0] [lindex $latencies end 0] [llength $latencies] [lindex $latencies 0 1] \
    [lindex $latencies end 1]]
}

# the sink pins behind an entry
proc ::branch_sinks {entry} {
  set sinks {}
  set pending [list [[$entry findITerm X] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match clkbuf_* [$inst getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# latencies of a channel's sinks behind its entry, as {min max}
proc ::branch_latencies {entry} {
  set latencies [lmap iterm [branch_sinks $entry] {rise_latency [iterm_pin $iterm]}]
  return [list [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
}

# an entry hangs on a net whose driver lies within this many um of the mouth; the feed to the mouth has a tap
# buffer beside that driver and a repeater halfway, so that no feed wire is longer than the builder's 500 um
set ::channel_reach 1000.0

# each entry onto the tree net whose driver's arrival, plus the feed to the mouth and the branch's own delay, meets
# the middle of the other core sinks' latencies
# The feed's tap stands beside the net's driver, so that the tree's own sinks under that net see one more buffer
# input rather than the wire. The driver lies on the gap's side of the mouth, so the feed stays out of the columns,
# a net takes two taps at most, and the fanout limit of eight holds.
proc ::channel_hang_entries {} {
  set block [ord::get_db_block]
  set ::channel_root_net [$block findNet $::channel_core_net]
  set dbu [$block getDbUnitsPerMicron]
  set ::clock_tree_built 1
  read_sdc $::env(FUNC_SDC)
  # the trees' own delays, as the clock-tree check reads them; the repair that follows reads the constraints again
  unset_timing_derate

  set boxes [lmap channel [channel_list] {dict get $channel box}]
  set ::channel_branch_sinks [dict create]
  set taps [dict create]
  set repeaters [dict create]
  foreach item $::channel_entries {
    lassign $item name entry channel
    foreach iterm [branch_sinks $entry] {
      dict set ::channel_branch_sinks [get_full_name [iterm_pin $iterm]] 1
    }
    lassign [dict get $channel mouth] x y
    set tap [new_clock_buffer [$entry getName]_tap [string map {clkbuf_ clknet_} [$entry getName]]_tap $x $y]
    set repeater [new_clock_buffer [$entry getName]_feed [string map {clkbuf_ clknet_} [$entry getName]]_feed $x $y]
    [$repeater findITerm A] connect [[$tap findITerm X] getNet]
    [$entry findITerm A] connect [[$repeater findITerm X] getNet]
    dict set taps $name $tap
    dict set repeaters $name $repeater
  }
  estimate_parasitics -placement
  sta::find_timing

  # first guesses: a branch of two buffers, and a feed of two buffers and 0.2 ps for each um to the mouth
  set branch_delay [dict create]
  set feed_delay [dict create]
  set wire_per_um 0.0002
  foreach item $::channel_entries {
    dict set branch_delay [lindex $item 0] 0.35
    dict set feed_delay [lindex $item 0] 0.2
  }
  set hung [dict create]
  for {set round 0} {$round < 6} {incr round} {
    lassign [other_core_latencies] earliest latest
    set target [expr {($earliest + $latest) / 2}]
    # the tree's nets that can take a tap, with their drivers' places and arrivals
    set candidates {}
    foreach candidate [core_tree_nets] {
      lassign $candidate net driver
      lassign [$driver getAvgXY] found x y
      if {[lsearch -exact [lmap box $boxes {inside $x $y $box}] 1] >= 0} {
        continue
      }
      set arrival [rise_latency [iterm_pin $driver]]
      if {$arrival ne ""} {
        lappend candidates [list $net $x $y $arrival]
      }
    }
    set changed 0
    foreach item $::channel_entries {
      lassign $item name entry channel
      set tap [dict get $taps $name]
      lassign [dict get $channel mouth] mouth_x mouth_y
      lassign [dict get $channel box] x_lo y_lo x_hi y_hi
      set gap_side [expr {$mouth_x == $x_hi ? 1 : -1}]
      set wanted [expr {$target - [dict get $branch_delay $name] - [dict get $feed_delay $name]}]
      set best ""
      foreach candidate $candidates {
        lassign $candidate net x y arrival
        set loads [expr {[llength [$net getITerms]] - 1}]
        set others 0
        dict for {other other_net} $hung {
          if {$other_net eq $net} {
            if {$other eq $name} {
              incr loads -1
            } else {
              incr others
            }
          }
        }
        set distance [expr {(abs($x - $mouth_x) + abs($y - $mouth_y)) / double($dbu)}]
        if {$loads >= 8 || $others >= 2 || ($x - $mouth_x) * $gap_side < 0 || $distance > $::channel_reach} {
          continue
        }
        set miss [expr {abs($arrival + $wire_per_um * $distance - $wanted)}]
        # the net it hangs on keeps it unless another is better by more than 30 ps, so that the rounds settle
        if {[dict exists $hung $name] && [dict get $hung $name] eq $net} {
          set miss [expr {$miss - 0.03}]
        }
        if {$best eq "" || $miss < $best_miss} {
          set best $net
          set best_x $x
          set best_y $y
          set best_miss $miss
        }
      }
      if {$best eq ""} {
        utl::error FLW 964 "no net of the core tree can take the entry of the channel of $name"
      }
      set input [$tap findITerm A]
      if {[$input getNet] ne $best} {
        if {[$input getNet] ne "NULL"} {
          $input disconnect
        }
        $input connect $best
        set master [$tap getMaster]
        $tap setLocation [expr {int($best_x - [$master getWidth] / 2)}] [expr {int($best_y - [$master getHeight] / 2)}]
        [dict get $repeaters $name] setLocation [expr {int(($best_x + $mouth_x) / 2 - [$master getWidth] / 2)}] \
          [expr {int(($best_y + $mouth_y) / 2 - [$master getHeight] / 2)}]
        dict set hung $name $best
        set changed 1
      }
    }
    estimate_parasitics -placement
    sta::find_timing
    # the branch's own delay and the feed's, as they now stand
    foreach item $::channel_entries {
      lassign $item name entry channel
      set tap [dict get $taps $name]
      set driver_arrival ""
      foreach iterm [[[$tap findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver_arrival [rise_latency [iterm_pin $iterm]]
        }
      }
      set input [rise_latency [iterm_pin [$entry findITerm A]]]
      lassign [branch_latencies $entry] low high
      dict set branch_delay $name [expr {($low + $high) / 2 - $input}]
      lassign [[$tap findITerm A] getAvgXY] found x y
      lassign [dict get $channel mouth] mouth_x mouth_y
      set distance [expr {(abs($x - $mouth_x) + abs($y - $mouth_y)) / double($dbu)}]
      dict set feed_delay $name [expr {$input - $driver_arrival - $wire_per_um * $distance}]
    }
    if {!$changed && $round > 0} {
      break
    }
  }

  lassign [other_core_latencies] earliest latest count earliest_pin latest_pin
  utl::info FLW 944 [format "core sinks outside the channels: %d, latency %.3f ns (%s) to %.3f ns (%s), placement estimate" \
    $count $earliest $earliest_pin $latest $latest_pin]
  foreach item $::channel_entries {
    lassign $item name entry channel
    set tap [dict get $taps $name]
    lassign [[$tap findITerm A] getAvgXY] found x y
    lassign [branch_latencies $entry] low high
    utl::info FLW 945 [format "channel of %s: tap on %s at (%.1f, %.1f) um, arrival %.3f ns at the entry, branch %.3f ns, sinks %.3f to %.3f ns" \
      $name [[[$tap findITerm A] getNet] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [rise_latency [iterm_pin [$entry findITerm A]]] [dict get $branch_delay $name] $low $high]
  }
  utl::info FLW 946 [format "middle of the other core sinks: %.3f ns" [expr {($earliest + $latest) / 2}]]
}
