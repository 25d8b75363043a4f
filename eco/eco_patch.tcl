# Release 1.1 on release 1.0's routed chip: word mute, burst mute and the held interrupt pin

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../$::env(ECO_START_VARIANT)/6_final.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
source $::env(SCRIPTS_DIR)/util.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The global router marks nets for rerouting from the edits it sees, so it starts
# before the first one. Started after them, it kept release 1.0's guides on changed
# nets, and the detailed router took them over the SRAMs against the macro grid.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Start state
array set masters {}
foreach inst [$block getInsts] {
  set masters([$inst getName]) [[$inst getMaster] getName]
}
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
array set pins_before {}
foreach net [$block getNets] {
  set pins_before([$net getName]) [net_pins $net]
}

# Registers by their RTL name, without the suffix that synthesis appends
set registers [dict create]
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] != "NULL" } {
    set name [string map {\\ ""} [lindex [split [$inst getName] "\$"] 0]]
    dict set registers $name $inst
  }
}
proc register { name } {
  if { ![dict exists $::registers $name] } {
    error "register $name not found"
  }
  return [dict get $::registers $name]
}
proc pin_net { inst pin } {
  return [[$inst findITerm $pin] getNet]
}

proc add_cell { master name connections } {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if { $inst == "NULL" } {
    error "cannot create $name"
  }
  foreach { pin net } $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend ::new_cells $inst
  return $inst
}
proc add_net { name } {
  set net [odb::dbNet_create $::block $name]
  if { $net == "NULL" } {
    error "cannot create net $name"
  }
  return $net
}

# Gates are named after their output nets with a _gate suffix, since a netlist reader
# refuses a cell and a net of the same name.

# Moves a flop's D pin behind a new gate and returns the old D net
proc take_d { flop } {
  set iterm [$flop findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  return $old
}

set new_cells {}
set new_flops {}
array set anchor {}

# Flop outputs of release 1.0 that the change starts from
set rx_code_error [pin_net [register u_core.u_rx_framer.rx_code_error] Q]
set rx_hf_start [pin_net [register u_core.u_rx_framer.rx_hf_start] Q]
set dl_iq_clk [pin_net [register u_core.u_iq_downlink.dl_iq_clk] Q]
set error_count_4 [pin_net [register {u_core.u_l1_alarms.error_count[4]}] Q]
set code_los [pin_net [register u_core.u_l1_alarms.code_los] Q]

# Word mute
set word_error [add_net u_core.u_iq_downlink.word_error_q]
set word_error_keep [add_net eco11_word_error_keep]
set word_error_next [add_net eco11_word_error_next]
add_cell sg13g2_nand2b_1 eco11_word_error_keep_gate [list A_N $rx_hf_start B $dl_iq_clk Y $word_error_keep]
add_cell sg13g2_a21o_1 eco11_word_error_next_gate \
  [list A1 $word_error A2 $word_error_keep B1 $rx_code_error X $word_error_next]
set flop [add_cell sg13g2_sdfrbpq_1 {u_core.u_iq_downlink.word_error_q$_DFF_PN0_} \
  [list D $word_error_next Q $word_error]]
lappend new_flops [list $flop [register u_core.u_iq_downlink.phased_q]]

# Burst mute
set burst_mute [add_net u_core.dl_burst_mute]
set burst_mute_keep [add_net eco11_burst_mute_keep]
set burst_mute_next [add_net eco11_burst_mute_next]
add_cell sg13g2_nand2b_1 eco11_burst_mute_keep_gate [list A_N $code_los B $rx_hf_start Y $burst_mute_keep]
add_cell sg13g2_a21o_1 eco11_burst_mute_next_gate \
  [list A1 $burst_mute A2 $burst_mute_keep B1 $error_count_4 X $burst_mute_next]
set flop [add_cell sg13g2_sdfrbpq_1 {u_core.u_l1_alarms.burst_mute$_DFF_PN0_} \
  [list D $burst_mute_next Q $burst_mute]]
lappend new_flops [list $flop [register {u_core.u_l1_alarms.error_count[4]}]]

# Downlink output registers
# valid and frame clear on burst mute, data on either mute. Two gates share the data
# mute so that neither drives more than eight loads.
foreach half {0 1} {
  set data_mute($half) [add_net eco11_data_mute_$half]
  add_cell sg13g2_or2_1 eco11_data_mute_${half}_gate [list A $burst_mute B $word_error X $data_mute($half)]
}
foreach bit {valid frame} {
  set flop [register u_core.u_iq_downlink.dl_iq_$bit]
  set next [add_net eco11_dl_iq_${bit}_next]
  add_cell sg13g2_nor2b_1 eco11_dl_iq_${bit}_mute [list A $burst_mute B_N [take_d $flop] Y $next]
  set anchor(eco11_dl_iq_${bit}_mute) $flop
  [$flop findITerm D] connect $next
}
for { set bit 0 } { $bit < 16 } { incr bit } {
  set flop [register "u_core.u_iq_downlink.dl_iq_data\[$bit\]"]
  set next [add_net "eco11_dl_iq_data_next_$bit"]
  add_cell sg13g2_nor2b_1 eco11_dl_iq_data_mute_$bit \
    [list A $data_mute([expr { $bit / 8 }]) B_N [take_d $flop] Y $next]
  set anchor(eco11_dl_iq_data_mute_$bit) $flop
  [$flop findITerm D] connect $next
}

# Interrupt pin hold
# The pin's register resets to 1, so synthesis keeps it inverted (Q low while
# spi_irq_n is high, an inverter before the pad). The hold mux and the change
# detector are the same on the inverted values.
set irq_flop [register u_core.u_irq_ctrl.spi_irq_n]
set irq_inverted [pin_net $irq_flop Q]
set irq_next_inverted [take_d $irq_flop]
set irq_held [add_net u_core.u_irq_ctrl.irq_n_held_q]
set irq_change [add_net eco11_irq_n_change]
set irq_held_next [add_net eco11_irq_n_held_next]
set irq_hold [add_net eco11_irq_n_hold]
add_cell sg13g2_mux2_1 eco11_irq_n_hold_gate [list A0 $irq_next_inverted A1 $irq_inverted S $irq_held X $irq_hold]
[$irq_flop findITerm D] connect $irq_hold
add_cell sg13g2_xor2_1 eco11_irq_n_change_gate [list A $irq_next_inverted B $irq_inverted X $irq_change]
add_cell sg13g2_nor2b_1 eco11_irq_n_held_next_gate [list A $irq_held B_N $irq_change Y $irq_held_next]
set anchor(eco11_irq_n_hold_gate) $irq_flop
set anchor(eco11_irq_n_change_gate) $irq_flop
set flop [add_cell sg13g2_sdfrbpq_1 {u_core.u_irq_ctrl.irq_n_held_q$_DFF_PN0_} \
  [list D $irq_held_next Q $irq_held]]
lappend new_flops [list $flop $irq_flop]

# Targets of the new cells
# A gate in front of an old flop's D pin goes beside that flop, so that the old D net
# keeps its route. The others go to the mean of the cells they share a net with, new
# ones by their own target, found over a few rounds so that gates between new cells
# settle.
proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
array set target {}
for { set round 0 } { $round < 4 } { incr round } {
  foreach inst $new_cells {
    if { [info exists anchor([$inst getName])] } {
      set target([$inst getName]) [centre $anchor([$inst getName])]
      continue
    }
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if { $cell == $inst } {
          continue
        }
        set name [$cell getName]
        if { [info exists masters($name)] } {
          lassign [centre $cell] cx cy
        } elseif { [info exists target($name)] } {
          lassign $target($name) cx cy
        } else {
          continue
        }
        set x [expr { $x + $cx }]
        set y [expr { $y + $cy }]
        incr count
      }
    }
    if { $count > 0 } {
      set target([$inst getName]) [list [expr { $x / $count }] [expr { $y / $count }]]
    }
  }
}

# Clock, reset and scan enable of the new flops
# Each takes the nearest net of its neighbour's tree (traced through buffers to the
# same root) that keeps to the kit's fanout limit of 8.
proc load_count { net } {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}
proc root_net { net } {
  for { set depth 0 } { $depth < 50 } { incr depth } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      return $net
    }
    set master [[[$driver getInst] getMaster] getName]
    if { ![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master] } {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}
proc sink_centre { net } {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [centre [$iterm getInst]] cx cy
      set x [expr { $x + $cx }]
      set y [expr { $y + $cy }]
      incr count
    }
  }
  return [list [expr { $x / max(1, $count) }] [expr { $y / max(1, $count) }]]
}
array set tree_nets {}
proc tree_candidates { pin root } {
  set key "$pin [$root getName]"
  if { ![info exists ::tree_nets($key)] } {
    set nets [dict create]
    foreach flop [dict values $::registers] {
      set net [pin_net $flop $pin]
      if { $net != "NULL" && ![dict exists $nets [$net getName]] && [root_net $net] == $root } {
        dict set nets [$net getName] $net
      }
    }
    set ::tree_nets($key) [dict values $nets]
  }
  return $::tree_nets($key)
}
proc nearest_net { pin neighbour x y } {
  set root [root_net [pin_net $neighbour $pin]]
  set best "NULL"
  set best_distance 1e18
  foreach net [tree_candidates $pin $root] {
    if { [load_count $net] > 7 } {
      continue
    }
    lassign [sink_centre $net] cx cy
    set distance [expr { abs($cx - $x) + abs($cy - $y) }]
    if { $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    error "no $pin net of [$root getName] with room for another load"
  }
  return $best
}
foreach pair $new_flops {
  lassign $pair flop neighbour
  lassign $target([$flop getName]) x y
  foreach pin {CLK RESET_B SCE} {
    set net [nearest_net $pin $neighbour $x $y]
    [$flop findITerm $pin] connect $net
    utl::info FLW 401 "[$flop getName] $pin on [$net getName] ([load_count $net] loads)."
  }
}

# Scan chains
# Each chain is walked from its scan input pad through the buffers on its links.
proc scan_loads { net } {
  set pins {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { ([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])
           && [$inst findITerm X] != "NULL" && [[$inst findITerm X] getNet] != "NULL" } {
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend pins $iterm
      }
    }
  }
  return $pins
}
set chain_flops [dict create]
set chain_length [dict create]
for { set chain 0 } { $chain < $::env(SCAN_CHAINS) } { incr chain } {
  set net [[[$block findInst u_pad_ul_iq_data_$chain] findITerm p2c] getNet]
  set order {}
  while { 1 } {
    set next "NULL"
    foreach iterm [scan_loads $net] {
      if { [[$iterm getMTerm] getName] == "SCD" } {
        set next [$iterm getInst]
      }
    }
    if { $next == "NULL" } {
      break
    }
    lappend order $next
    set net [pin_net $next Q]
  }
  dict set chain_flops $chain $order
  dict set chain_length $chain [llength $order]
  utl::info FLW 402 "Scan chain $chain: [llength $order] flops before the ECO."
}

# Each new flop joins the nearest chain of the shortest length, in front of one of
# that chain's clk_core flops (not its head, whose scan input comes from the pad).
set used_chains {}
foreach pair $new_flops {
  lassign $pair flop neighbour
  lassign $target([$flop getName]) x y
  set clock_root [root_net [pin_net $flop CLK]]
  set shortest [tcl::mathfunc::min {*}[dict values $chain_length]]
  set best "NULL"
  set best_distance 1e18
  dict for { chain order } $chain_flops {
    if { [dict get $chain_length $chain] != $shortest || [lsearch $used_chains $chain] >= 0 } {
      continue
    }
    foreach candidate [lrange $order 1 end] {
      if { [root_net [pin_net $candidate CLK]] != $clock_root } {
        continue
      }
      lassign [centre $candidate] cx cy
      set distance [expr { abs($cx - $x) + abs($cy - $y) }]
      if { $distance < $best_distance } {
        set best $candidate
        set best_chain $chain
        set best_distance $distance
      }
    }
  }
  if { $best == "NULL" } {
    error "no scan chain for [$flop getName]"
  }
  set scan_in [pin_net $best SCD]
  [$best findITerm SCD] disconnect
  [$flop findITerm SCD] connect $scan_in
  [$best findITerm SCD] connect [pin_net $flop Q]
  lappend used_chains $best_chain
  dict incr chain_length $best_chain
  utl::info FLW 403 "[$flop getName] joins scan chain $best_chain in front of [$best getName]\
    ([format %.1f [expr { $best_distance / double($dbu) }]] um away)."
}

global_connect

# Fill index
# Rows of fill cells by their lower edge. A new cell takes the run of abutting fill
# cells nearest to its target, and the fill under it is removed. The gaps that are left
# over are filled again at the end.
set fill_masters $::env(FILL_CELLS)
set fill_rows [dict create]
foreach inst [$block getInsts] {
  if { [lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0 } {
    set box [$inst getBBox]
    dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set row_ys [lsort -integer [dict keys $fill_rows]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Rows between and beside the SRAMs are filled too, but a cell there is reached only
# over the macros, where Metal5 carries the macro grid and the router left shorts
# against its straps. Seats keep 20 um from every macro.
set macro_boxes {}
set keep_out [expr { 20 * $dbu }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr { [$box xMin] - $keep_out }] [expr { [$box yMin] - $keep_out }] \
      [expr { [$box xMax] + $keep_out }] [expr { [$box yMax] + $keep_out }]]
  }
}
proc near_macro { x0 y0 x1 y1 } {
  foreach box $::macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if { $x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1 } {
      return 1
    }
  }
  return 0
}
set removed_fill {}
array set seated {}

proc seat { inst x y } {
  global fill_rows row_ys row_orient site_width removed_fill seated
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set best ""
  set best_cost 1e18
  set by_distance [lsort -real -index 1 [lmap row_y $row_ys { list $row_y [expr { abs($row_y + $height / 2 - $y) }] }]]
  foreach pair $by_distance {
    lassign $pair row_y row_cost
    if { $row_cost >= $best_cost } {
      break
    }
    set fills [lsort -integer -index 0 [dict get $fill_rows $row_y]]
    set run_start -1
    set run_end -1
    foreach fill [concat $fills [list {-1 -1 NULL}]] {
      lassign $fill fx0 fx1
      if { $fx0 == $run_end } {
        set run_end $fx1
        continue
      }
      if { $run_end - $run_start >= $width } {
        set left [expr { min(max($x - $width / 2, $run_start), $run_end - $width) }]
        set left [expr { $run_start + (($left - $run_start) / $site_width) * $site_width }]
        set cost [expr { $row_cost + abs($left + $width / 2 - $x) }]
        if { $cost < $best_cost && ![near_macro $left $row_y [expr { $left + $width }] [expr { $row_y + $height }]] } {
          set best [list $row_y $left]
          set best_cost $cost
        }
      }
      set run_start $fx0
      set run_end $fx1
    }
  }
  if { $best eq "" } {
    error "no room for [$inst getName]"
  }
  lassign $best row_y left
  set right [expr { $left + $width }]
  set kept {}
  foreach fill [dict get $fill_rows $row_y] {
    lassign $fill fx0 fx1 fill_inst
    if { $fx1 > $left && $fx0 < $right } {
      lappend removed_fill [$fill_inst getName]
      odb::dbInst_destroy $fill_inst
    } else {
      lappend kept $fill
    }
  }
  dict set fill_rows $row_y $kept
  $inst setOrient [dict get $row_orient $row_y]
  $inst setLocation $left $row_y
  $inst setPlacementStatus PLACED
  set seated([$inst getName]) [$master getName]
  utl::info FLW 409 [format "%s (%s) at %.2f %.2f um." [$inst getName] [$master getName] \
    [expr { $left / double($::dbu) }] [expr { $row_y / double($::dbu) }]]
}

# Cells added since the start that have no seat of their own yet, or that changed
# size after taking one
proc seat_new_cells { } {
  global masters seated target
  # Seating removes fill, so the new cells are listed before any is seated
  set pending {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [info exists masters($name)] } {
      continue
    }
    if { [info exists seated($name)] && $seated($name) == [[$inst getMaster] getName] } {
      continue
    }
    lappend pending $inst
  }
  set count 0
  foreach inst $pending {
    set name [$inst getName]
    if { [info exists target($name)] } {
      lassign $target($name) x y
    } else {
      lassign [centre $inst] x y
    }
    seat $inst $x $y
    incr count
  }
  return $count
}

utl::info FLW 404 "[seat_new_cells] new cells placed in the gaps of removed fill."

# Repair
# Release 1.0's cells and nets are dont_touch here, so slew, load and hold are mended
# on the new nets alone, and no old cell is resized.
proc hold_old { value } {
  global masters pins_before
  foreach inst [[ord::get_db_block] getInsts] {
    if { [info exists masters([$inst getName])] } {
      $inst setDoNotTouch $value
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if { [info exists pins_before([$net getName])] && [$net getSigType] == "SIGNAL" } {
      $net setDoNotTouch $value
    }
  }
}

estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner [glob $::env(ECO_PARASITICS)/${corner}_*.spef]
}
puts "after the edits, before repair"
report_worst_slack -max
report_worst_slack -min

report_checks -path_delay max -fields {fanout cap slew} -digits 3

hold_old 1
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin 0.0 -skip_buffer_removal -max_passes 10
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0.0
hold_old 0
puts "after repair"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -fields {fanout cap slew} -digits 3

utl::info FLW 405 "[seat_new_cells] repair cells placed in the gaps of removed fill."

# Legalisation of the new cells only
array set locked {}
foreach inst [$block getInsts] {
  if { [info exists masters([$inst getName])] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    set locked([$inst getName]) 1
  }
}
detailed_placement
check_placement -verbose

# Wires of changed nets
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net getSigType] != "SIGNAL" && [$net getSigType] != "CLOCK" && [$net getSigType] != "RESET" && [$net getSigType] != "SCAN" } {
    continue
  }
  set changed [expr { ![info exists pins_before($name)] || $pins_before($name) != [net_pins $net] }]
  if { $changed && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 406 "$rerouted nets with changed pins lost their wires."
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/eco11_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Antennas on the new wires
# Diodes take the gaps of removed fill as the new cells did.
# repair_antennas cannot legalise its diodes with every old cell locked among fill, so
# each violating net gets a diode beside every input pin, seated in removed fill.
set diode [$db findMaster sg13g2_antennanp]
set diodes 0
for { set round 0 } { $round < 3 } { incr round } {
  set violating {}
  foreach net [$block getNets] {
    if { [$net getSigType] == "SIGNAL" && (![info exists pins_before([$net getName])]
         || $pins_before([$net getName]) != [net_pins $net]) && [check_antennas -net [$net getName]] } {
      lappend violating $net
    }
  }
  if { [llength $violating] == 0 } {
    break
  }
  global_route -start_incremental
  foreach net $violating {
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] == "sg13g2_antennanp" } {
        continue
      }
      set cell [add_cell sg13g2_antennanp eco11_antenna_$diodes [list A $net]]
      set target([$cell getName]) [centre [$iterm getInst]]
      incr diodes
    }
    odb::dbWire_destroy [$net getWire]
  }
  utl::info FLW 407 "[llength $violating] nets with antenna violations, [seat_new_cells] diodes placed."
  global_connect
  global_route -end_incremental
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco11_antennas.log

foreach inst [$block getInsts] {
  if { [info exists locked([$inst getName])] } {
    $inst setPlacementStatus PLACED
  }
}

# Fill and supplies
filler_placement -prefix ECO11_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
if { ![design_is_routed] } {
  error "ECO left unrouted nets."
}

set removed_file [open $::env(REPORTS_DIR)/eco11_removed_fill.txt w]
puts $removed_file [join [lsort $removed_fill] "\n"]
close $removed_file
utl::info FLW 408 "[llength $removed_fill] fill cells removed for new cells."

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
