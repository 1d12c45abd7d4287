# abstract and netlist
if {[info exists ::env(LEF)]} {
  read_db $::env(DATABASE)
  set block [ord::get_db_block]

  # supply pins and straps on TopMetal1
  set pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "TopMetal1"} {
          lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set straps 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
          continue
        }
        incr straps
        set inside 0
        foreach pin $pins {
          lassign $pin left bottom right top
          if {[$box xMin] >= $left && [$box yMin] >= $bottom && [$box xMax] <= $right && [$box yMax] <= $top} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          error "a TopMetal1 shape of [$net getName] at ([$box xMin] [$box yMin]) lies in no pin"
        }
      }
    }
  }
  puts "TopMetal1: $straps strap shapes, [llength $pins] pin shapes"

  # the writer obstructs TopMetal1 too, which would hide the supply pins from the chip
  write_abstract_lef -bloat_occupied_layers $::env(LEF).whole
  set channel [open $::env(LEF).whole]
  set lef [read $channel]
  close $channel
  set start [string first "\n  OBS\n" $lef]
  set obstructions [string range $lef $start end]
  if {$start < 0 || ![regsub {\n *LAYER TopMetal1 ;\n *RECT [^;]*;} $obstructions {} obstructions]} {
    error "the abstract has no TopMetal1 obstruction to take out"
  }
  set lef "# written by make views (flow/scripts/views.tcl)\n[string range $lef 0 $start-1]$obstructions"
  set channel [open $::env(LEF) w]
  puts -nonewline $channel $lef
  close $channel
  file delete $::env(LEF).whole

  # netlist without the fill
  # the antenna diodes stay, because the extracted parasitics connect to their pins
  set spacers {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] eq "CORE_SPACER"} {
        lappend spacers [$master getName]
      }
    }
  }
  write_verilog -remove_cells $spacers $::env(NETLIST)
  exit
}

# only this corner's cells, macros and parasitics are loaded, so that no arc takes another corner's delay
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corners {slow {stdcell_slow_1p08V_125C RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C}
  typ {stdcell_typ_1p20V_25C RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C}
  fast {stdcell_fast_1p32V_m40C RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C}}
lassign [dict get $corners $::env(CORNER)] cells macro
read_liberty $kit/lib/sg13g2_$cells.lib
read_liberty $sram/lib/$macro.lib
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# no driving cells, since the timing model would count the clock ports' driving cell into every arc
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name drx_$::env(CORNER) -cell_name drx $::env(LIBERTY).model
set channel [open $::env(LIBERTY).model]
set model [read $channel]
close $channel
if {![regsub {comment *: "";} $model {comment : "written by make views (flow/scripts/views.tcl)";} model]} {
  error "the timing model has no comment to fill in"
}

# timing groups of each pin by related pin, timing type and sense
# write_timing_model orders them differently from run to run, and the rebuilt views must equal the committed ones
set lines [split $model "\n"]
set sorted {}
set groups {}
set count [llength $lines]
for {set index 0} {$index <= $count} {incr index} {
  set line [lindex $lines $index]
  if {$index < $count && [regexp {^( *)timing\(\) \{$} $line -> indent]} {
    set group [list $line]
    set depth 1
    while {$depth > 0} {
      incr index
      if {$index >= $count} {
        error "a timing group of the model does not close"
      }
      set line [lindex $lines $index]
      lappend group $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    }
    if {$line ne "${indent}\}"} {
      error "a timing group of the model closes at an unexpected indent: $line"
    }
    set body [join $group "\n"]
    set key {}
    foreach attribute {related_pin timing_type timing_sense} {
      set value ""
      regexp "\n *$attribute : (\[^;\]*);" $body -> value
      lappend key $value
    }
    lappend groups [list $key $body]
    continue
  }
  foreach group [lsort -index 0 [lsort -index 1 $groups]] {
    lappend sorted [lindex $group 1]
  }
  set groups {}
  if {$index < $count} {
    lappend sorted $line
  }
}
set model [join $sorted "\n"]

set channel [open $::env(LIBERTY) w]
puts -nonewline $channel $model
close $channel
file delete $::env(LIBERTY).model
