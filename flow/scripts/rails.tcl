# rails clear of the macros
# pdngen draws the first row's top rail through the two macros on the core's bottom edge, where it touches
# their Metal1, so it is cut back to the macros' halo
set block [ord::get_db_block]
set halo [expr {int(1.0 * [$block getDbUnitsPerMicron])}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}

set cut 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    set pending [$swire getWires]
    while {[llength $pending]} {
      set box [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal1"} {
        continue
      }
      foreach macro $macros {
        set left [expr {[$macro xMin] - $halo}]
        set right [expr {[$macro xMax] + $halo}]
        if {[$box xMax] <= $left || [$box xMin] >= $right || [$box yMax] <= [$macro yMin] || [$box yMin] >= [$macro yMax]} {
          continue
        }
        set layer [$box getTechLayer]
        set shape [$box getWireShapeType]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        odb::dbSBox_destroy $box
        if {$x1 < $left} {
          lappend pending [odb::dbSBox_create $swire $layer $x1 $y1 $left $y2 $shape]
        }
        if {$x2 > $right} {
          lappend pending [odb::dbSBox_create $swire $layer $right $y1 $x2 $y2 $shape]
        }
        incr cut
        break
      }
    }
  }
}
utl::info FLW 970 "$cut Metal1 rails cut back from the macros"
