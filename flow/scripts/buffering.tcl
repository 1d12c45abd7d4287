# buffers sized to their loads from the start
# fanout repair otherwise builds deep trees of sg13g2_buf_1 that timing repair cannot recover later
set_opt_config -set_early_sizing_cap_ratio $::env(DRX_SIZING_RATIO) -set_early_buffer_sizing_cap_ratio $::env(DRX_SIZING_RATIO)

# repair may resize across footprints
# every drive strength in the kit has a footprint of its own, so the platform's setting would forbid any upsizing
set ::env(MATCH_CELL_FOOTPRINT) 0

# read-data registers with far loads
# global routing underestimates these nets, which exceed the 300 fF of sg13g2_sdfrbpq_1 once routed
source [file join [file dirname [info script]] net_span.tcl]
set block [ord::get_db_block]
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
  if {[net_span $output] > 300.0} {
    $inst swapMaster $stronger
    incr upsized
  }
}
utl::info FLW 930 "$upsized read-data registers with loads over 300 um away take sg13g2_sdfrbpq_2"
