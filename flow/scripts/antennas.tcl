# supply rails first
source [file join [file dirname [info script]] rails.tcl]
source [file join [file dirname [info script]] route_repair.tcl]
source [file join [file dirname [info script]] sram_inputs.tcl]

# antenna diodes at the macros
# the SRAM abstract has no antenna values, so check_antennas passes nets across a macro edge that break the rule
# tied inputs get one too, because a shared tie cell can reach its pins on Metal5 alone
set block [ord::get_db_block]

proc add_diode {name net x y} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set added 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_diode macro_antenna_$added $net $x $y
      incr added
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $macro} {
          lassign [$load getAvgXY] found x y
          add_diode macro_antenna_$added $net $x $y
          incr added
        }
      }
    }
  }
}
utl::info FLW 960 "$added antenna diodes at macro pins"

global_connect
detailed_placement
