# half perimeter of a net's pins in um
proc ::net_span {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
}

# weak buffers with far loads
# repair sizes a buffer from the placement's or the global routes' estimate of its net, so an sg13g2_buf_1 whose
# pins lie more than 300 um apart breaks the slew limit at its far loads once routed; each such buffer among the
# given instances, on any net but a clock's, takes the given master. Returns how many did.
proc ::upsize_far_buffers {instances master} {
  set stronger [[ord::get_db] findMaster $master]
  set upsized 0
  foreach inst $instances {
    if {[[$inst getMaster] getName] ne "sg13g2_buf_1"} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [$output getSigType] eq "CLOCK"} {
      continue
    }
    if {[net_span $output] > 300.0} {
      $inst swapMaster $stronger
      incr upsized
    }
  }
  return $upsized
}
