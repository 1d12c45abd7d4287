set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set centre [expr {($core_left + $core_right) / 2}]
set pitch 4.8

set macro_width 0.0
foreach lib [[ord::get_db] getLibs] {
  set master [$lib findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
  if {$master ne "NULL"} {
    set macro_width [expr {[$master getWidth] / double($dbu)}]
  }
}

proc place_row {names first_x y pitch} {
  set x $first_x
  foreach name $names {
    place_pin -pin_name $name -layer Metal4 -location [list $x $y] -pin_size {0.3 1.0} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# radio lanes, each centred in its quarter of the gap
set gap_left [expr {$core_left + $macro_width}]
set slot [expr {($core_right - $macro_width - $gap_left) / 4}]
foreach lane {0 1 2 3} {
  set data [bus ant${lane}_data 8]
  set names [list ant${lane}_rst_n ant${lane}_scan_in {*}[lrange $data 0 3] ant${lane}_clk {*}[lrange $data 4 7] ant${lane}_scan_out]
  set first [expr {$gap_left + ($lane + 0.5) * $slot - ([llength $names] - 1) * $pitch / 2}]
  place_row $names $first $die_bottom $pitch
}

# byte stream, west of centre
set names [list {*}[bus mac_rx_data 8] mac_rx_valid mac_rx_first mac_rx_last]
place_row $names [expr {$centre - 250.0}] $die_top $pitch

# core clock and reset, centre
place_row {core_rst_n core_clk} [expr {$centre - $pitch}] $die_top $pitch

# configuration link, east of centre
set names [list {*}[bus mac_cfg_data 8] mac_cfg_valid mac_cfg_ready]
place_row $names [expr {$centre + 200.0}] $die_top $pitch

# test ports, east end
set names [list scan_en test_mode {*}[bus core_scan_in 8] {*}[bus core_scan_out 8]]
place_row $names [expr {$core_right - 20.0 - [llength $names] * $pitch}] $die_top $pitch
