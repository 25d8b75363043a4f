# Power grid: core ring and straps on TopMetal1 and TopMetal2, Metal1 rails,
# Metal5 straps over the SRAMs

# Supply pins
add_global_connection -net {VDD} -pin_pattern {^VDD$} -power
add_global_connection -net {VDD} -pin_pattern {^VDD!$}
add_global_connection -net {VDD} -pin_pattern {^VDDARRAY!$}
add_global_connection -net {VSS} -pin_pattern {^VSS$} -ground
add_global_connection -net {VSS} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# PHY keep-out
# pdngen cuts its straps at these blockages, so TopMetal1 and TopMetal2 stay out of
# the 50 um around the PHY. Only the TopMetal2 straps level with the PHY's own VDD and
# VSS pins cross the west band, to land on them.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set box [[$block findInst u_phy] getBBox]
set keep_out [expr { int(50.0 * $dbu) }]
set ko_x0 [expr { [$box xMin] - $keep_out }]
set ko_y0 [expr { [$box yMin] - $keep_out }]
set ko_x1 [expr { [$box xMax] + $keep_out }]
set ko_y1 [expr { [$box yMax] + $keep_out }]
set pins_y0 [expr { [$box yMin] + int(5 * $dbu) }]
set pins_y1 [expr { [$box yMax] - int(5 * $dbu) }]
foreach layer {TopMetal1 TopMetal2} {
  set layer_obj [$tech findLayer $layer]
  odb::dbObstruction_create $block $layer_obj $ko_x0 [$box yMax] $ko_x1 $ko_y1
  odb::dbObstruction_create $block $layer_obj $ko_x0 $ko_y0 $ko_x1 [$box yMin]
  odb::dbObstruction_create $block $layer_obj [$box xMax] [$box yMin] $ko_x1 [$box yMax]
}
set layer_obj [$tech findLayer TopMetal1]
odb::dbObstruction_create $block $layer_obj $ko_x0 [$box yMin] [$box xMin] [$box yMax]
set layer_obj [$tech findLayer TopMetal2]
odb::dbObstruction_create $block $layer_obj $ko_x0 [$box yMin] [$box xMin] $pins_y0
odb::dbObstruction_create $block $layer_obj $ko_x0 $pins_y1 [$box xMin] [$box yMax]

# Core grid
# The ring's lines are 8 um wide, so the kit's TM2.bR asks for 5 um between its two
# TopMetal2 lines, which run side by side over the whole north and south sides.
define_pdn_grid -name {core} -voltage_domains {CORE}
add_pdn_ring -grid {core} -layers {TopMetal1 TopMetal2} -widths {8.0} -spacings {5.0} \
  -core_offsets {4.5} -connect_to_pads
add_pdn_stripe -grid {core} -layer {Metal1} -width {0.44} -followpins -extend_to_core_ring
add_pdn_stripe -grid {core} -layer {TopMetal1} -width {2.2} -pitch {75.6} -offset {13.6} \
  -extend_to_core_ring
add_pdn_stripe -grid {core} -layer {TopMetal2} -width {2.2} -pitch {75.6} -offset {13.6} \
  -extend_to_core_ring
add_pdn_connect -grid {core} -layers {Metal1 TopMetal1}
add_pdn_connect -grid {core} -layers {TopMetal1 TopMetal2}

# SRAMs
# Their supply pins run upright on Metal4, which no core strap reaches. Metal5 straps
# across each SRAM pick them up and meet the TopMetal1 straps above.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match RM_IHPSG13_* $master] && [lsearch $srams $master] < 0 } {
    lappend srams $master
  }
}
define_pdn_grid -name {sram} -macro -cells $srams -voltage_domains {CORE} -halo {2.0}
add_pdn_stripe -grid {sram} -layer {Metal5} -width {2.2} -pitch {40.0} -offset {10.0}
add_pdn_connect -grid {sram} -layers {Metal4 Metal5}
add_pdn_connect -grid {sram} -layers {Metal5 TopMetal1}

# SerDes PHY
# Its VDD and VSS are TopMetal1 stripes along its west edge. Only the TopMetal2 straps
# that cross the west band join them, and nothing else of the grid enters the PHY.
define_pdn_grid -name {phy} -macro -cells {serdes_phy} -voltage_domains {CORE} \
  -grid_over_pg_pins
add_pdn_connect -grid {phy} -layers {TopMetal1 TopMetal2}
