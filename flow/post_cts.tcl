# Timing repair after the clock tree

# Stray clock sinks
# The tree builder hangs a sink that no cluster took straight on a branch net, hundreds
# of microns from its buffer (312 ps of clock slew at the typical corner on
# u_eth_q0.b_ram_address[4], 0.2 ns after its neighbours). Each such sink moves to the
# nearest leaf net of its own tree that has room for it. Clock gates, muxes and SRAM
# clock pins stay where the builder put them.
set block [ord::get_db_block]
set leaves {}
foreach net [$block getNets] {
  if { [regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> tree] } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lassign [[$iterm getInst] getLocation] x y
        lappend leaves [list $tree $net $x $y]
      }
    }
  }
}
set moved 0
foreach net [$block getNets] {
  if { ![regexp {^clknet_\d+_\d+_\d+_(.+)$} [$net getName] -> tree] } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [$iterm isOutputSignal] || [string match clkload* [$inst getName]] \
        || !([string match sg13g2_*df* $master] || [string match sg13g2_inv_* $master]) } {
      continue
    }
    lassign [$inst getLocation] x y
    set best {}
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf leaf_tree leaf_net leaf_x leaf_y
      if { $leaf_tree != $tree || [llength [$leaf_net getITerms]] > 8 } {
        continue
      }
      set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
      if { $best == {} || $distance < $best_distance } {
        set best $leaf_net
        set best_distance $distance
      }
    }
    if { $best != {} } {
      $iterm disconnect
      $iterm connect $best
      incr moved
    }
  }
}
utl::info FLW 201 "$moved clock sinks moved from branch nets to leaf nets."

# Port budgets follow the built tree, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
source $::env(CLOCK_BALANCE_TCL)
if { [info exists ::env(TEST_CLOCK_TCL)] } {
  source $::env(TEST_CLOCK_TCL)
}
if { [info exists ::env(SCAN_RESTITCH_TCL)] } {
  source $::env(SCAN_RESTITCH_TCL)
}
estimate_parasitics -placement
if { [info exists ::env(PORT_REGISTER_TAP_TCL)] } {
  source $::env(PORT_REGISTER_TAP_TCL)
  estimate_parasitics -placement
}
repair_timing_helper

# Hold at the input pads
# repair_timing leaves the flops right behind some input pads short of hold (the RMII
# partner may change data at the clock edge, while the tree delays our capture clock by
# about 2 ns). A delay cell goes in front of each such flop until it meets hold.
for { set round 0 } { $round < 10 } { incr round } {
  set pins {}
  foreach path [find_timing_paths -path_delay min -from [all_inputs] -slack_max $::env(HOLD_SLACK_MARGIN) \
      -group_path_count 100] {
    set pin [get_full_name [get_property $path endpoint]]
    if { [llength [get_pins -quiet $pin]] > 0 } {
      lappend pins $pin
    }
  }
  if { [llength $pins] == 0 } {
    break
  }
  set index 0
  foreach pin [lsort -unique $pins] {
    set flop [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
    lassign [$flop getLocation] x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name input_hold_${round}_$index -net_name input_hold_${round}_$index
    incr index
  }
  estimate_parasitics -placement
}

detailed_placement
check_placement -verbose
global_connect
