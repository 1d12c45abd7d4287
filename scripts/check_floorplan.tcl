read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc fail {message} {
  upvar #0 failures failures
  lappend failures $message
}

# flow settings
set settings [dict create]
set config [open $::env(CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
foreach {name expected} {UTILIZATION_TARGET 53 MAX_ROUTING_LAYER Metal5 GPL_TIMING_DRIVEN 1} {
  if {![dict exists $settings $name] || [dict get $settings $name] ne $expected} {
    fail "setting $name is not $expected"
  }
}
if {[dict exists $settings CORE_UTILIZATION]} {
  fail "CORE_UTILIZATION is set, the outline must follow the synthesized area"
}
if {![dict exists $settings CTS_CLUSTER_SIZE] || [dict get $settings CTS_CLUSTER_SIZE] > 8} {
  fail "CTS_CLUSTER_SIZE must be 8 at most (fanout limit)"
}
set min_layer [expr {[dict exists $settings MIN_ROUTING_LAYER] ? [dict get $settings MIN_ROUTING_LAYER] : ""}]
if {$min_layer ni {Metal1 Metal2 Metal3}} {
  fail "MIN_ROUTING_LAYER $min_layer is outside Metal1 to Metal3"
}

# utilization: cells and macros over the core, 53 % within 3 points
# before the tree is built, the flow's allowance for trees and repair is added to the cells other than buffers,
# as the outline hook sizes the core, and buffers already placed count only where they exceed it
set die [$block getDieArea]
set core [$block getCoreArea]
set cells 0.0
set buffers 0.0
set macros_area 0.0
set tree_built 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macros_area [expr {$macros_area + $area}]
  } elseif {[string match sg13g2_buf_* [$master getName]]} {
    set buffers [expr {$buffers + $area}]
  } else {
    set cells [expr {$cells + $area}]
  }
  if {[string match clkbuf_* [$inst getName]]} {
    set tree_built 1
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cells + $buffers + $macros_area) / $core_area}]
puts [format "utilization %.1f %%" $utilization]
if {!$tree_built} {
  set allowance [expr {[dict exists $settings GROWTH_ALLOWANCE] ? [dict get $settings GROWTH_ALLOWANCE] : 0}]
  set grown [expr {max($cells * (1.0 + $allowance / 100.0), $cells + $buffers)}]
  set utilization [expr {100.0 * ($grown + $macros_area) / $core_area}]
  puts [format "utilization %.1f %% with the %s %% allowance for trees and repair, buffers %.0f um2 of it" \
    $utilization $allowance $buffers]
}
if {abs($utilization - 53.0) > 3.0} {
  fail [format "utilization %.1f %% is not within 3 points of 53 %%" $utilization]
}

# outline: 3:2 within 1 %, long side south
set ratio [expr {double([$die dx]) / [$die dy]}]
puts [format "die %.2f x %.2f um, ratio %.3f" [um [$die dx]] [um [$die dy]] $ratio]
if {abs($ratio - 1.5) > 0.015} {
  fail [format "outline ratio %.3f is not 3:2" $ratio]
}

# macros: two columns flush with the core edges, each lane's pair facing its channel
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"
      && [regexp {ring(\d)\..*(ram01|ram23)} [$inst getName] -> lane role]} {
    dict set macros $lane $role $inst
  }
}
set found 0
dict for {lane roles} $macros {
  incr found [dict size $roles]
}
if {$found != 8} {
  fail "$found lane macros found, 8 expected"
  set macros [dict create]
}
dict for {lane roles} $macros {
  set low [[dict get $roles ram01] getBBox]
  set high [[dict get $roles ram23] getBBox]
  if {[[dict get $roles ram01] getOrient] ne "MX" || [[dict get $roles ram23] getOrient] ne "R0"} {
    fail "lane $lane macros are not ram01 MX and ram23 R0"
  }
  set channel [um [expr {[$high yMin] - [$low yMax]}]]
  if {$channel < 75.0 || $channel > 90.0 || [$high xMin] != [$low xMin]} {
    fail [format "lane %d channel is %.2f um, 75 to 90 expected, with both macros aligned" $lane $channel]
  }
  if {$lane in {0 1} && [$low xMin] != [$core xMin]} {
    fail "lane $lane is not flush with the west core edge"
  }
  if {$lane in {2 3} && [$low xMax] != [$core xMax]} {
    fail "lane $lane is not flush with the east core edge"
  }
}
foreach {bottom top} {0 1 3 2} {
  if {![dict exists $macros $bottom]} {
    continue
  }
  set lower [[dict get $macros $bottom ram23] getBBox]
  set upper [[dict get $macros $top ram01] getBBox]
  set gap [um [expr {[$upper yMin] - [$lower yMax]}]]
  if {[[dict get $macros $bottom ram01] getBBox] ne "" && [[[dict get $macros $bottom ram01] getBBox] yMin] != [$core yMin]} {
    fail "lane $bottom is not at the bottom of its column"
  }
  if {$gap < 15.0 || $gap > 25.0} {
    fail [format "lanes %d and %d are %.2f um apart, 15 to 25 expected" $bottom $top $gap]
  }
}

# keep-outs: every macro inside a placement blockage 2 um wider on its open sides, no cell inside one
set blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]
set margin [expr {2 * $dbu}]
dict for {lane roles} $macros {
  dict for {role inst} $roles {
    set box [$inst getBBox]
    set x1 [expr {max([$core xMin], [$box xMin] - $margin)}]
    set y1 [expr {max([$core yMin], [$box yMin] - $margin)}]
    set x2 [expr {min([$core xMax], [$box xMax] + $margin)}]
    set y2 [expr {min([$core yMax], [$box yMax] + $margin)}]
    set covered 0
    foreach keepout $blockages {
      if {[$keepout xMin] <= $x1 && [$keepout yMin] <= $y1 && [$keepout xMax] >= $x2 && [$keepout yMax] >= $y2} {
        set covered 1
      }
    }
    if {!$covered} {
      fail "macro [$inst getName] has no keep-out of 2 um or more"
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $blockages {
    if {[$box xMin] < [$keepout xMax] && [$keepout xMin] < [$box xMax] && [$box yMin] < [$keepout yMax] && [$keepout yMin] < [$box yMax]} {
      fail "cell [$inst getName] lies in a keep-out"
      break
    }
  }
}

# pins: sides and order
proc pin_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set west_column [expr {[dict exists $macros 0] ? [[[dict get $macros 0 ram01] getBBox] xMax] : [$core xMin]}]
set east_column [expr {[dict exists $macros 3] ? [[[dict get $macros 3 ram01] getBBox] xMin] : [$core xMax]}]
set lane_range {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0 || [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    fail "pin $name is not placed"
    continue
  }
  lassign [pin_centre $bterm] x y
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 5} {
        fail "pin $name is above Metal5"
      }
    }
  }
  if {[regexp {^ant([0-3])_} $name -> lane]} {
    if {$y != [$die yMin] && $y > [$die yMin] + $dbu} {
      fail "pin $name is not on the south edge"
    }
    if {$x < $west_column || $x > $east_column} {
      fail "pin $name is not between the macro columns"
    }
    dict lappend lane_range $lane $x
  } else {
    if {$y < [$die yMax] - $dbu} {
      fail "pin $name is not on the north edge"
    }
    if {[string match mac_rx_* $name] && $x >= $centre} {
      fail "pin $name is not west of centre"
    }
    if {[string match mac_cfg_* $name] && $x <= $centre} {
      fail "pin $name is not east of centre"
    }
    if {$name in {core_clk core_rst_n} && abs($x - $centre) > 50 * $dbu} {
      fail "pin $name is not at the centre"
    }
    if {([string match *scan_* $name] || $name in {scan_en test_mode}) && $x < [$die xMax] - [$die dx] / 4} {
      fail "pin $name is not at the east end"
    }
  }
}
foreach lane {1 2 3} {
  if {[dict exists $lane_range $lane] && [dict exists $lane_range [expr {$lane - 1}]]
      && [tcl::mathfunc::min {*}[dict get $lane_range $lane]] <= [tcl::mathfunc::max {*}[dict get $lane_range [expr {$lane - 1}]]]} {
    fail "lane $lane pins are not east of lane [expr {$lane - 1}] pins"
  }
}

# routing layers: no signal wire above Metal5
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > 5} {
      fail "net [$net getName] is routed on [$layer getName]"
      break
    }
  }
}

# root gates within 50 um of their clock pins
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    set port [lindex [[[$inst findITerm CLK] getNet] getBTerms] 0]
    if {$port eq ""} {
      fail "root gate [$inst getName] is not driven from a port"
      continue
    }
    lassign [pin_centre $port] x y
    lassign [$inst getLocation] gate_x gate_y
    if {abs($gate_x - $x) + abs($gate_y - $y) > 50 * $dbu} {
      fail "root gate [$inst getName] is more than 50 um from [$port getName]"
    }
  }
}

# scan chains: count, domain, edge order and ends
proc clock_source {net} {
  set inverted 0
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list none 0]
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_inv_* {
        set inverted [expr {!$inverted}]
        set net [[$inst findITerm A] getNet]
      }
      sg13g2_buf_* -
      sg13g2_dlygate* {
        set net [[$inst findITerm A] getNet]
      }
      sg13g2_slgcp_* -
      sg13g2_lgcp_* {
        set net [[$inst findITerm CLK] getNet]
      }
      default {
        return [list none 0]
      }
    }
  }
  return [list [[lindex [$net getBTerms] 0] getName] $inverted]
}

# the pins and the ports that a net reaches through buffers
proc reached {net} {
  set pins {}
  set ports {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      } else {
        lappend pins $iterm
      }
    }
  }
  return [list $pins $ports]
}

proc next_flop {net} {
  foreach iterm [lindex [reached $net] 0] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return [$iterm getInst]
    }
  }
  return ""
}

set flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr flops
  }
}
set on_chains 0
set core_lengths {}
set chains 0
foreach bterm [$block getBTerms] {
  set scan_in [$bterm getName]
  if {![regexp {^(core|ant[0-3])_scan_in(\[\d\])?$} $scan_in -> domain index]} {
    continue
  }
  set port [expr {$domain eq "core" ? "core_clk" : "${domain}_clk"}]
  set scan_out [string map {scan_in scan_out} $scan_in]
  set net [$bterm getNet]
  set chain {}
  while {[set next [next_flop $net]] ne "" && [llength $chain] <= $flops} {
    lappend chain $next
    set net [[$next findITerm Q] getNet]
  }
  if {[llength $chain] == 0} {
    fail "$scan_in reaches no scan flop: the chains are not stitched"
    continue
  }
  incr chains
  incr on_chains [llength $chain]
  if {$scan_out ni [lindex [reached $net] 1]} {
    fail "chain from $scan_in does not end on $scan_out"
  }
  set rising_seen 0
  foreach flop $chain {
    lassign [clock_source [[$flop findITerm CLK] getNet]] source inverted
    if {$source ne $port} {
      fail "chain from $scan_in leaves its domain at [$flop getName] ($source)"
      break
    }
    if {$inverted && $rising_seen} {
      fail "chain from $scan_in has a falling-edge flop after a rising-edge one at [$flop getName]"
      break
    }
    if {!$inverted} {
      set rising_seen 1
    }
  }
  # a synchronizer stage that feeds another stage of its own synchronizer is not the last one
  set last [lindex $chain end]
  if {[regexp {^(.*_sync\.)} [$last getName] -> prefix]} {
    foreach iterm [[[$last findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [string first $prefix [[$iterm getInst] getName]] == 0} {
        fail "chain from $scan_in ends on a synchronizer's first stage [$last getName]"
      }
    }
  }
  if {$domain eq "core"} {
    lappend core_lengths [llength $chain]
  }
  puts "chain $scan_in: [llength $chain] flops"
}
if {$chains != 12} {
  fail "$chains scan chains, 12 expected (8 core, 4 lanes)"
}
if {$on_chains != $flops} {
  fail "[expr {$flops - $on_chains}] of $flops scan flops are on no chain"
}
if {[llength $core_lengths] == 8} {
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  set longest [tcl::mathfunc::max {*}$core_lengths]
  if {$longest > 1.05 * $shortest + 2} {
    fail "core chains from $shortest to $longest flops are not of about equal length"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: passed"
