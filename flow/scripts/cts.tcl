# root gates at their clock pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set port [lindex [[[$inst findITerm CLK] getNet] getBTerms] 0]
  set pin [$port getBBox]
  lassign [[$inst findITerm CLK] getAvgXY] found x y
  set distance [expr {(abs($x - ([$pin xMin] + [$pin xMax]) / 2) + abs($y - ([$pin yMin] + [$pin yMax]) / 2)) / double($dbu)}]
  if {$distance > 50.0} {
    utl::error FLW 940 [format "root gate %s is %.1f um from %s" [$inst getName] $distance [$port getName]]
  }
}

# a strong buffer at each root gate's output, because sg13g2_slgcp_1 cannot drive the trunk to the first tree buffer
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set gclk [$inst findITerm GCLK]
  set tree_net [$gclk getNet]
  set name [string map {. _} [$inst getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_root_$name]
  set gate_net [odb::dbNet_create $block clknet_root_$name]
  $gate_net setSigType CLOCK
  $gclk disconnect
  $gclk connect $gate_net
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm X] connect $tree_net
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# macro clock pins off the tree builder
# the builder would give the SRAMs a tree of their own with another insertion delay, so their clock pins join
# the register tree after it is built
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend ::macro_clock_pins [list [$inst getName] $pin [$net getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 941 "[llength $::macro_clock_pins] macro clock pins wait for the register tree"

# core registers in the ring channels off the builder, for the channel branches of post_cts.tcl
source [file join [file dirname [info script]] channel_clock.tcl]
channel_detach_core_sinks
