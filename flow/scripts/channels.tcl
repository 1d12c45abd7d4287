# read-data cells into the channels
# a read-data cell left above its macro has nets across the macro, where Metal2 to Metal4 are blocked
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {8 * $dbu}]

set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {$inst eq $macro || ![$load isInputSignal] || [$inst isFixed]} {
        continue
      }
      # ram01 is mirrored with its pins on top, ram23 has them at the bottom
      if {[$macro getOrient] eq "MX"} {
        set target [expr {[$box yMax] + $clearance}]
      } else {
        set target [expr {[$box yMin] - $clearance - [[$inst getMaster] getHeight]}]
      }
      $inst setLocation [expr {int($x)}] $target
      incr moved

      # the tie cell of a flop without reset goes along, or its net would cross the macro instead
      foreach pin [$inst getITerms] {
        set tie_net [$pin getNet]
        if {![$pin isInputSignal] || $tie_net eq "NULL"} {
          continue
        }
        foreach other [$tie_net getITerms] {
          set tie [$other getInst]
          if {[$other isOutputSignal] && [string match sg13g2_tie* [[$tie getMaster] getName]]
              && [llength [$tie_net getITerms]] == 2} {
            $tie setLocation [expr {int($x)}] $target
            incr moved
          }
        }
      }
    }
  }
}
utl::info FLW 937 "$moved cells and their tie cells moved beside the SRAM outputs that drive them"
