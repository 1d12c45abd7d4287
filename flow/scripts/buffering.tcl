# buffers sized to their loads from the start
# The flow's fanout repair splits a large net into trees of the smallest buffer (sg13g2_buf_1), ten deep
# on the synchronized core reset, and timing repair cannot recover them later. Early sizing gives each
# new buffer and gate a drive that matches its load.
set_opt_config -set_early_sizing_cap_ratio $::env(DRX_SIZING_RATIO) -set_early_buffer_sizing_cap_ratio $::env(DRX_SIZING_RATIO)

# repair may resize across footprints
# the platform holds placement and tree repair to cells of the same footprint, and every drive strength here has
# its own, so repair could neither upsize a gate nor a buffer it had placed (a chain of sg13g2_buf_1 took 2.3 ns
# on the combiner's state fanout at the eighth pass). the rows are half empty, so legalization has room.
set ::env(MATCH_CELL_FOOTPRINT) 0

# read-data registers with far loads
# a register beside its macro's read port drove up to 700 um of wire to the branch logic, 310 to 380 fF once
# routed against the 300 fF that sg13g2_sdfrbpq_1 allows, while global routing had estimated it under the
# repair target. such registers get the stronger flop (600 fF).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stronger [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
set upsized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
    continue
  }
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm Q] getNet]
  if {$data eq "NULL" || $output eq "NULL"} {
    continue
  }
  set from_macro 0
  foreach iterm [$data getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set from_macro 1
    }
  }
  if {!$from_macro} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$output getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
  if {$span > 300.0} {
    $inst swapMaster $stronger
    incr upsized
  }
}
utl::info FLW 930 "$upsized read-data registers with loads over 300 um away take sg13g2_sdfrbpq_2"
