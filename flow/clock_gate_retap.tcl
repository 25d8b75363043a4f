# Late clock gates moved to an earlier clk_core tap

# The balance rounds bring every branch to within the window of the latest register.
# One gate whose registers lie far apart can set that latest on its own: the link
# receive word gate drives 32 registers in two groups 600 um apart, behind five levels
# of its own tree, and reached 3.93 ns against 3.56 ns at the latest leaf (release
# 1.2's placement). Every other branch then got up to eight balance buffers, 1,033 in
# all, and the clock tree drew 1.7 mW more than release 1.1's. Such a gate takes its
# clock from an earlier tap instead, so that its registers end level with the leaves.

set retap_tolerance 0.05
set retap_spare 0.3

proc retap_branch_latest { sinks } {
  set latest ""
  foreach sink $sinks {
    set arrival [clock_rise_arrival $sink]
    if { $arrival ne "" && ($latest eq "" || $arrival > $latest) } {
      set latest $arrival
    }
  }
  return $latest
}

estimate_parasitics -placement
report_worst_slack -max

# Latest register behind a leaf buffer
set leaf_latest ""
set late_gates {}
foreach branch $branches {
  lassign $branch input sinks
  if { ![string match clkbuf_leaf_* [get_full_name [get_cells -of_objects $input]]] } {
    continue
  }
  set latest [retap_branch_latest $sinks]
  if { $latest ne "" && ($leaf_latest eq "" || $latest > $leaf_latest) } {
    set leaf_latest $latest
  }
}
if { $leaf_latest eq "" } {
  utl::error FLW 221 "No register arrival behind the clk_core leaf buffers."
}

foreach branch $branches {
  lassign $branch input sinks
  set cell [get_cells -of_objects $input]
  if { ![string match sg13g2_slgcp_* [get_property $cell ref_name]] } {
    continue
  }
  set latest [retap_branch_latest $sinks]
  if { $latest ne "" && $latest > $leaf_latest + $retap_tolerance } {
    lappend late_gates [list $input [expr { $latest - $leaf_latest }]]
  }
}
utl::info FLW 220 [format "%d clock gates later than the leaves' latest register (%.3f ns)." \
  [llength $late_gates] $leaf_latest]

# Nearest tap that is early enough and has room under the fanout limit of 8
foreach late $late_gates {
  lassign $late input excess
  set gate [sta::sta_to_db_inst [get_cells -of_objects $input]]
  lassign [$gate getLocation] gate_x gate_y
  set input_arrival [clock_rise_arrival $input]
  set target [expr { $input_arrival - $excess }]
  set best ""
  set best_distance 0
  foreach tap_cell [get_cells -quiet {clk_core_trunk_* clkbuf_*_clk_core_trunk_net_*}] {
    set output [get_pins -of_objects $tap_cell -filter "direction == output"]
    set arrival [clock_rise_arrival $output]
    if { $arrival eq "" || $arrival > $target || $target - $arrival > $retap_spare } {
      continue
    }
    set net [get_nets -of_objects $output]
    if { [llength [get_pins -of_objects $net -filter "direction == input"]] >= 8 } {
      continue
    }
    lassign [[sta::sta_to_db_inst $tap_cell] getLocation] x y
    set distance [expr { abs($x - $gate_x) + abs($y - $gate_y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  set gate_name [get_full_name [get_cells -of_objects $input]]
  if { $best eq "" } {
    utl::warn FLW 222 [format "%s: no tap between %.3f and %.3f ns with room, left in place." \
      $gate_name [expr { $target - $retap_spare }] $target]
    continue
  }
  disconnect_pin [get_full_name [get_nets -of_objects $input]] $input
  connect_pin [get_full_name $best] $input
  utl::info FLW 223 [format "%s: %.3f ns late, clock input moved from %.3f ns to %s (%.0f um away)." \
    $gate_name $excess $input_arrival [get_full_name $best] [ord::dbu_to_microns $best_distance]]
}
