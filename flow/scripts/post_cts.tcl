# the ring channels' core branches, with the channel macros' core clock pins (channel_clock.tcl)
set block [ord::get_db_block]
set joined [channel_build_branches $::macro_clock_pins]

# the other macro clock pins onto the register tree

proc tree_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set below 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]
          || [string match clkbuf_macro_* [$inst getName]]} {
        continue
      }
      # the tree builder's dummy loads are buffers that drive nothing
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
        set below 1
      }
    }
    if {!$below} {
      lappend leaves $net
    }
  }
  return $leaves
}

foreach entry $::macro_clock_pins {
  if {$entry in $joined} {
    continue
  }
  lassign $entry name pin root
  set iterm [[$block findInst $name] findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach net [tree_leaves [$block findNet $root]] {
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads >= 8} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 950 "no leaf of $root can take $name/$pin"
  }

  # a buffer of its own at the macro's clock pin, since the pin lies mid-edge on a 700 um macro
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_macro_[string map {. _} $name]_$pin]
  set net [odb::dbNet_create $block clknet_macro_[string map {. _} $name]_$pin]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $net
  $iterm connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
}

# clock nets over the fanout limit
# the tree builder leaves some roots with 16 or 32 loads, which are split into groups of eight by position,
# each behind a buffer of its own
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    } elseif {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {[llength $loads] <= 8 || $driver eq ""} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set groups [expr {([llength $loads] + 7) / 8}]
  set loads [lsort -integer -index 1 $loads]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set name [string map {. _} [$net getName]]_split$group
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_$name]
    set group_net [odb::dbNet_create $block clknet_$name]
    $group_net setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member iterm x y
      $iterm disconnect
      $iterm connect $group_net
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $group_net
    # halfway between the driver and the group's centre
    set x [expr {($driver_x + $sum_x / [llength $members]) / 2}]
    set y [expr {($driver_y + $sum_y / [llength $members]) / 2}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  incr split
}
utl::info FLW 951 "$split clock nets split to the fanout limit"

# registers left on upper tree nets
# a register more than 100 um from its upper-level driver breaks the clock slew limit, so it moves to the
# nearest leaf of its tree
proc tree_root {net} {
  while 1 {
    set upper ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set upper [[$inst findITerm A] getNet]
      }
    }
    if {$upper eq "" || $upper eq "NULL" || [$upper getSigType] ne "CLOCK"} {
      return $net
    }
    set net $upper
  }
}

set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[string match sg13g2_buf_* [$master getName]]} {
      incr buffers
    } elseif {![$master isBlock]} {
      lappend registers $iterm
    }
  }
  if {$driver eq "" || !$buffers || ![llength $registers]} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set leaves [tree_leaves [tree_root $net]]
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= 100 * $dbu} {
      continue
    }
    set best ""
    foreach leaf $leaves {
      if {[llength [$leaf getITerms]] - 1 >= 8} {
        continue
      }
      set gate 0
      foreach pin [$leaf getITerms] {
        if {[string match sg13g2_slgcp_* [[[$pin getInst] getMaster] getName]]} {
          set gate 1
        }
      }
      if {$gate} {
        continue
      }
      foreach pin [$leaf getITerms] {
        if {[$pin isOutputSignal]} {
          lassign [$pin getAvgXY] found leaf_x leaf_y
          set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
          }
        }
      }
    }
    if {$best ne "" && $best_distance < abs($x - $driver_x) + abs($y - $driver_y)} {
      $iterm disconnect
      $iterm connect $best
      incr moved
    }
  }
}
utl::info FLW 952 "$moved registers moved from upper tree nets to leaves"

# the channel entries onto the built tree (channel_clock.tcl)
channel_hang_entries

# buffers with far loads (net_span.tcl)
source [file join [file dirname [info script]] net_span.tcl]
set upsized [upsize_far_buffers [$block getInsts] sg13g2_buf_2]
utl::info FLW 953 "$upsized buffers with pins over 300 um apart take sg13g2_buf_2"

# port budgets against the built tree, then repair
# setup reads about 0.45 ns worse at global route than here and repair there is slow, so that gap is the margin
set ::env(SETUP_SLACK_MARGIN) $::env(CTS_SETUP_MARGIN)
set ::env(TNS_END_PERCENT) $::env(CTS_TNS_END_PERCENT)
set ::env(MATCH_CELL_FOOTPRINT) 0
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# supply pins of the tree and repair cells
global_connect
