# PHY and SRAM placement, keep-outs and channel blockages

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_y0 [expr { [$core yMin] / double($dbu) }]
set core_x1 [expr { [$core xMax] / double($dbu) }]
set core_y1 [expr { [$core yMax] / double($dbu) }]
set row_height 3.78
set site_width 0.48

proc find_macro { pattern } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      return $inst
    }
  }
  utl::error FLW 101 "No macro matches $pattern"
}

proc macro_size { inst } {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { [$master getWidth] / double($dbu) }] [expr { [$master getHeight] / double($dbu) }]]
}

proc on_rows { y } {
  upvar core_y0 core_y0 row_height row_height
  return [expr { $core_y0 + round(($y - $core_y0) / $row_height) * $row_height }]
}

proc on_sites { x } {
  upvar core_x0 core_x0 site_width site_width
  return [expr { $core_x0 + round(($x - $core_x0) / $site_width) * $site_width }]
}

# SerDes PHY
# It stands 50 um in from the east core edge, so that its keep-out ends at the core
# edge and the core ring outside it stays clear, with its analog pins level with the
# middle of its eight pads, so each analog net runs straight out to its pad.
set phy [find_macro u_phy]
lassign [macro_size $phy] phy_width phy_height
set pad_y 0.0
set pads [list u_pad_phy_avss_0 u_pad_phy_rxp u_pad_phy_rxn u_pad_phy_avdd_0 \
  u_pad_phy_avdd_1 u_pad_phy_txp u_pad_phy_txn u_pad_phy_avss_1]
foreach name $pads {
  set box [[$block findInst $name] getBBox]
  set pad_y [expr { $pad_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
}
set pad_y [expr { $pad_y / [llength $pads] }]
set keep_out_um 50.0
set phy_x [expr { $core_x0 + floor(($core_x1 - $keep_out_um - $phy_width - $core_x0) / $site_width) * $site_width }]
set phy_y [on_rows [expr { $pad_y - $phy_height / 2.0 }]]
place_macro -macro_name [$phy getName] -location [list $phy_x $phy_y] -orientation R0 -exact

# Ethernet queues
# Two pairs in a column by the west edge. In each pair the lower SRAM is mirrored, so
# both face the shared pin channel between them. The strip left of the column holds the
# RMII MAC at the channel mouths.
set west_strip 80.0
set channel [expr { 27 * $row_height }]
set back_gap [expr { 2 * $row_height }]
set queues {}
foreach index {0 1 2 3} {
  lappend queues [find_macro "*u_eth_q${index}_ram*"]
}
lassign [macro_size [lindex $queues 0]] queue_width queue_height
set column_height [expr { 4 * $queue_height + 2 * $channel + $back_gap }]
set column_x [on_sites [expr { $core_x0 + $west_strip }]]
set y [on_rows [expr { $core_y0 + ($core_y1 - $core_y0 - $column_height) / 2.0 }]]
foreach inst $queues orient {MX R0 MX R0} {
  place_macro -macro_name [$inst getName] -location [list $column_x $y] -orientation $orient -exact
  if { $orient == "MX" } {
    set y [on_rows [expr { $y + $queue_height + $channel }]]
  } else {
    set y [on_rows [expr { $y + $queue_height + $back_gap }]]
  }
}

# Control-word and HDLC memories
# Back-to-back pairs between the Ethernet column and the east edge, above the PHY and
# below the north band. The lower SRAM faces south and the upper one north.
set band 250.0
set cw_tx [find_macro "*u_cw_tx_ram*"]
set cw_rx [find_macro "*u_cw_rx_ram*"]
set hdlc_tx [find_macro "*u_hdlc_tx_ram*"]
set hdlc_rx [find_macro "*u_hdlc_rx_ram*"]
lassign [macro_size $cw_tx] cw_width cw_tx_height
lassign [macro_size $cw_rx] cw_width cw_rx_height
lassign [macro_size $hdlc_tx] hdlc_width hdlc_height
set region_x0 [expr { $column_x + $queue_width }]
set region_y0 [expr { $phy_y + $phy_height + 50.0 }]
set region_y1 [expr { $core_y1 - $band }]
set gap [expr { ($core_x1 - $region_x0 - $cw_width - $hdlc_width) / 3.0 }]
set middle [expr { ($region_y0 + $region_y1) / 2.0 }]

set x [on_sites [expr { $region_x0 + $gap }]]
set y [on_rows [expr { $middle - ($cw_tx_height + $back_gap + $cw_rx_height) / 2.0 }]]
place_macro -macro_name [$cw_tx getName] -location [list $x $y] -orientation R0 -exact
set y [on_rows [expr { $y + $cw_tx_height + $back_gap }]]
place_macro -macro_name [$cw_rx getName] -location [list $x $y] -orientation MX -exact

set x [on_sites [expr { $region_x0 + 2 * $gap + $cw_width }]]
set y [on_rows [expr { $middle - ($hdlc_height + $back_gap + $hdlc_height) / 2.0 }]]
place_macro -macro_name [$hdlc_tx getName] -location [list $x $y] -orientation R0 -exact
set y [on_rows [expr { $y + $hdlc_height + $back_gap }]]
place_macro -macro_name [$hdlc_rx getName] -location [list $x $y] -orientation MX -exact

# Channel blockages
# Soft blockages 40 um wide keep the global placer out of the channels beside each
# SRAM, which carry its pins' wiring on Metal1 to Metal4. Buffers may still go there.
set sram_halo [expr { 40.0 * $dbu }]
foreach inst [concat $queues [list $cw_tx $cw_rx $hdlc_tx $hdlc_rx]] {
  set box [$inst getBBox]
  set blockage [odb::dbBlockage_create $block \
    [expr { max([$core xMin], [$box xMin] - int($sram_halo)) }] \
    [expr { max([$core yMin], [$box yMin] - int($sram_halo)) }] \
    [expr { min([$core xMax], [$box xMax] + int($sram_halo)) }] \
    [expr { min([$core yMax], [$box yMax] + int($sram_halo)) }]]
  $blockage setSoft
}

# PHY keep-out
# No standard cell may lie within 50 um of the PHY, so this blockage is hard.
set keep_out [expr { int($keep_out_um * $dbu) }]
set box [$phy getBBox]
set ko_x0 [expr { [$box xMin] - $keep_out }]
set ko_y0 [expr { [$box yMin] - $keep_out }]
set ko_x1 [expr { [$box xMax] + $keep_out }]
set ko_y1 [expr { [$box yMax] + $keep_out }]
if { $ko_x0 < [$core xMin] || $ko_y0 < [$core yMin] || $ko_x1 > [$core xMax] || $ko_y1 > [$core yMax] } {
  utl::error FLW 102 "The PHY keep-out leaves the core"
}
odb::dbBlockage_create $block $ko_x0 $ko_y0 $ko_x1 $ko_y1

# PHY routing blockages
# Signals stay off the PHY except at its pin strips (5 um on the west edge, 6 um on the
# east edge); the supply grid reaches only the 40 um strip that holds its VDD and VSS.
set tech [ord::get_db_tech]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [expr { [$box xMin] + int(5 * $dbu) }] [$box yMin] \
    [expr { [$box xMax] - int(6 * $dbu) }] [$box yMax]
}
foreach layer {TopMetal1 TopMetal2} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [expr { [$box xMin] + int(40 * $dbu) }] [$box yMin] [$box xMax] [$box yMax]
}

# Keep-out routing blockages
# Metal1 to Metal5 are blocked over the keep-out, so no signal passes the PHY. The west
# band keeps a Metal3 lane level with the signal pins and the east band one level with
# the analog pins. Each lane ends at the PHY, so it draws no other net. The grid's
# layers are cut in the pdn step.
set pin_y0 [expr { [$box yMin] + int(175 * $dbu) }]
set pin_y1 [expr { [$box yMin] + int(465 * $dbu) }]
set analog_y0 [expr { [$box yMin] + int(30 * $dbu) }]
set analog_y1 [expr { [$box yMin] + int(610 * $dbu) }]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set layer_obj [$tech findLayer $layer]
  odb::dbObstruction_create $block $layer_obj $ko_x0 [$box yMax] $ko_x1 $ko_y1
  odb::dbObstruction_create $block $layer_obj $ko_x0 $ko_y0 $ko_x1 [$box yMin]
  if { $layer == "Metal3" } {
    odb::dbObstruction_create $block $layer_obj $ko_x0 [$box yMin] [$box xMin] $pin_y0
    odb::dbObstruction_create $block $layer_obj $ko_x0 $pin_y1 [$box xMin] [$box yMax]
    odb::dbObstruction_create $block $layer_obj [$box xMax] [$box yMin] $ko_x1 $analog_y0
    odb::dbObstruction_create $block $layer_obj [$box xMax] $analog_y1 $ko_x1 [$box yMax]
  } else {
    odb::dbObstruction_create $block $layer_obj $ko_x0 [$box yMin] [$box xMin] [$box yMax]
    odb::dbObstruction_create $block $layer_obj [$box xMax] [$box yMin] $ko_x1 [$box yMax]
  }
}
