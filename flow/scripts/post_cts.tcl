# macro clock pins onto the register tree
# each pin gets a buffer on the nearest leaf net below its old root that still drives fewer than eight pins (the fanout limit).
set block [ord::get_db_block]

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

  # a buffer of its own at the macro's clock pin
  # the pin sits mid-edge on a 700 um macro, and a leaf that drove it over that distance broke the clock slew limit.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_macro_[string map {. _} $name]_$pin]
  set net [odb::dbNet_create $block clknet_macro_[string map {. _} $name]_$pin]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $net
  $iterm connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
}

# port budgets against the built tree, then repair
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# supply pins of the tree and repair cells
global_connect
