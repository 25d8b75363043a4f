# Worst setup and hold of one mode at one corner (ODB_FILE, SPEF_FILE, MODE, CORNER)

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

# Liberty of the corner
# The kit characterises its SRAMs at -55 C, not at -40 C, for the fast corner.
set corner $::env(CORNER)
switch $corner {
  slow { set views {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C slow_1p08V_125C} }
  typ { set views {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C typ_1p20V_25C} }
  fast { set views {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m40C fast_1p32V_m55C} }
  default { error "unknown corner $corner" }
}
lassign $views cells pads phy memory
suppress_message STA 1212
read_liberty $platform/sg13g2_stdcell_$cells.lib
read_liberty $platform/sg13g2_io_$pads.lib
read_liberty views/serdes_phy_$phy.lib
read_liberty views/sg13g2_IOPadAnalog.lib
foreach sram $srams {
  read_liberty $sram_views/${sram}_$memory.lib
}

read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc constraints/amaryllis_$::env(MODE).sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "slack %s %s setup %.3f hold %.3f" $::env(MODE) $corner $setup $hold]
if { [info exists ::env(PATHS)] && $::env(PATHS) } {
  report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 3
  report_checks -path_delay min -format full_clock_expanded -fields {fanout cap slew} -digits 3
}

# Paths through the cells that a change added (ECO_CELLS, one name a line)
if { [info exists ::env(ECO_CELLS)] } {
  set file [open $::env(ECO_CELLS)]
  set names [split [string trim [read $file]] "\n"]
  close $file
  set pins [get_pins -of_objects [get_cells $names]]
  foreach { kind delay } {setup max hold min} {
    # one path for each path group, of which the worst counts
    set slack "none"
    set end ""
    foreach path [find_timing_paths -path_delay $delay -through $pins] {
      if { $slack eq "none" || [get_property $path slack] < $slack } {
        set slack [get_property $path slack]
        set end [get_full_name [get_property $path endpoint]]
      }
    }
    puts [format "new-cell paths %s %s %s %s %s" $::env(MODE) $corner $kind $slack $end]
  }
}
