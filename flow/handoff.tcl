# One corner a session: with two loaded, the fast view takes the slow corner's clock-to-output.
source [file dirname [info script]]/../scripts/handoff_libs.tcl
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_DIR)

read_handoff_libs $corner
read_db $::env(HANDOFF_ODB)

# constraints as built, without the port drivers
set ::clock_tree_built 1
set ::handoff_view 1
read_sdc $::env(HANDOFF_SDC)
# The port budgets time the block while the SDC is read, and the timer keeps the net models of that pass, so the parasitics are read afterwards.
read_spef $::env(HANDOFF_SPEF)

# the timing model
# write_timing_model sets the SDC's derates aside, so its figures are kinder than sign-off's. It gives the arcs, the pin capacitances and the output slews; scripts/handoff_liberty.py then sets every delay and constraint from sign-off's own paths.
set library [expr {$mode eq "func" ? "ibadan_cfr_$corner" : "ibadan_cfr_${mode}_$corner"}]
file mkdir $out/model
write_timing_model -library_name $library $out/model/$library.lib

if {$corner eq "ss" && $mode eq "func"} {
  # supply pins on M8 and M9
  # The grid puts its pins on M9 alone, so the M8 straps become pin shapes of VDD and VSS here, in this session only.
  set block [ord::get_db_block]
  set m8 [[ord::get_db_tech] findLayer M8]
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {"M8" in [lmap bpin [$bterm getBPins] { [[lindex [$bpin getBoxes] 0] getTechLayer] getName }]} continue
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M8"} continue
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m8 [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
        $bpin setPlacementStatus FIRM
      }
    }
  }
  write_abstract_lef -bloat_occupied_layers $out/ibadan_cfr.lef

  # netlist without the cells that have only supply pins (fill, decap, taps), as the flow writes it
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {!$signals} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/ibadan_cfr.v
}
