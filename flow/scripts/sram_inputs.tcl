# buffers at the SRAM address and enable pins
# the SRAM Liberty sets max_transition on each address bus as a whole, and the timer does not pass it to the
# bus's pins, so repair would not see these slews
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set address_nets [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || ![regexp {_(ADDR|MEN|WEN|REN)} [[$iterm getMTerm] getName]]} {
      continue
    }
    dict lappend address_nets [$net getName] $iterm
  }
}

set buffered 0
dict for {name pins} $address_nets {
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $pins]}]
  set y [expr {$sum_y / [llength $pins]}]
  lassign [$driver getAvgXY] found driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) < 150 * $dbu} {
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] sram_address_$buffered]
  set pin_net [odb::dbNet_create $block sram_address_net_$buffered]
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $pin_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $pin_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr buffered
}
utl::info FLW 961 "$buffered SRAM address and enable nets buffered beside their macros"

# test mode net
# test_mode is constant in both modes, so its fanout is repaired here with the case analysis lifted
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design_helper
set_case_analysis 0 [get_ports test_mode]
