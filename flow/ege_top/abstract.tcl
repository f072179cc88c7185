# the top's hand-off views, one corner a session as for the partition, so that each view keeps its
# own delays (with several corners loaded the fast view took the slow clock-to-output)
source $::env(FLOW_DIR)/common/views.tcl
set corner $::env(ABSTRACT_CORNER)

source $platform_dir/liberty_suppressions.tcl
foreach file [concat [kit_libs [dict get {slow SS typical TT fast FF} $corner]] [list $::env(SHARD_LIB)]] {
  read_liberty $file
}
read_db $::env(BLOCK_ODB)

# the routed top with its clock tree and its own extraction; no driving cell, so that every arc is
# the block's own from its pins
set ::env(EGE_NO_DRIVER) 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(BLOCK_SPEF)

set handle [open $::env(ABSTRACT_DIR)/ege_top_$corner.insertion w]
foreach clock {core_clk hclk} {
  puts $handle [format "%s %.1f" $clock [mean_clock_arrival $clock]]
}
close $handle
write_timing_model -library_name ege_top_$corner $::env(ABSTRACT_DIR)/ege_top_$corner.lib

if {$corner eq "slow"} {
  # supply pins: the M8 and M9 straps over the whole die, where the chip's grid lands, in place of the
  # short pins at the die edge that the grid generator left
  set block [ord::get_db_block]
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "abstract: no supply pin $name"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set straps 0
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ni {M8 M9}} continue
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $bpin setPlacementStatus FIRM
        incr straps
      }
    }
    if {$straps == 0} {
      error "abstract: $name has no strap on M8 or M9"
    }
    puts "abstract: $name pins on $straps straps of M8 and M9"
  }

  # the obstructions cover the outline on M1 to M7; M8 and M9 hold only the supply straps, which are
  # the pins, so their obstructions are dropped
  set lef $::env(ABSTRACT_DIR)/ege_top.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set handle [open $lef]
  set text [read $handle]
  close $handle
  set dropped [regsub -all {    LAYER M[89] ;\n(     RECT [^\n]*\n)+} $text "" text]
  if {$dropped != 2} {
    error "abstract: expected obstructions on M8 and M9 in $lef, found $dropped"
  }
  set handle [open $lef w]
  puts -nonewline $handle $text
  close $handle
}
