# loads in one 30 um square share a tie cell, eight at most
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set square [expr {30 * $dbu}]

set removed 0
foreach master_name {sg13g2_tiehi sg13g2_tielo} {
  set squares [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq "" || [set net [$output getNet]] eq "NULL" || [llength [$net getBTerms]] > 0
        || [llength [$net getITerms]] != 2} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {$iterm ne $output} {
        set load $iterm
      }
    }
    lassign [[$load getInst] getLocation] x y
    dict lappend squares "[expr {$x / $square}] [expr {$y / $square}]" [list $inst $net $load $x $y]
  }

  dict for {key entries} $squares {
    for {set first 0} {$first < [llength $entries]} {incr first 8} {
      set members [lrange $entries $first [expr {$first + 7}]]
      lassign [lindex $members 0] keeper keeper_net
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member inst net load x y
        incr sum_x $x
        incr sum_y $y
        if {$inst eq $keeper} {
          continue
        }
        $load disconnect
        $load connect $keeper_net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      }
      $keeper setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    }
  }
}
utl::info FLW 938 "$removed tie cells removed, their loads share a neighbour's"
