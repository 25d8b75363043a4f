# Test clocks: each domain tree balanced, and fed from clk_core at matching latency

# In shift and capture the four domain trees hang on clk_core behind their test clock
# muxes. The tree builder took each mux input for a leaf of clk_core, so the domain
# registers came out up to 1.3 ns after clk_core's own (run r12_baseline), and hold
# repair padded every crossing and chain hop for it. Here each domain's branches are
# balanced first, as clk_core's are, and then each mux's clk_core input is moved to the
# clk_core net whose latency, plus the domain's own depth, puts the domain's latest
# register level with clk_core's latest. Buffers in front of the mux make up the rest.
# The functional clocks pass the muxes' other input and keep their trees.

# Registers below a clock net, through buffers, inverters and clock gates
proc test_tree_registers { net } {
  set registers {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if { [string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
         || [string match sg13g2_dlygate* $master]
         || ([string match sg13g2_slgcp_* $master] && [get_property $pin lib_pin_name] eq "CLK") } {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend registers {*}[test_tree_registers [get_nets -of_objects $output]]
      }
    } elseif { ![string match sg13g2_mux* $master] && ![string match RM_IHPSG13_* $master]
               && $master ne "serdes_phy" } {
      lappend registers $pin
    }
  }
  return $registers
}

# Earliest and latest rising clk_core arrival over a list of pins
proc test_tree_span { pins } {
  set earliest ""
  set latest ""
  foreach pin $pins {
    set arrival [clock_rise_arrival $pin]
    if { $arrival eq "" } {
      continue
    }
    if { $earliest eq "" || $arrival < $earliest } {
      set earliest $arrival
    }
    if { $latest eq "" || $arrival > $latest } {
      set latest $arrival
    }
  }
  return [list $earliest $latest]
}

proc test_timing_update {} {
  estimate_parasitics -placement
  report_worst_slack -max
  report_worst_slack -min
}

set block [ord::get_db_block]
set test_window $balance_window
set muxes [get_cells u_core.u_clock_reset.u_*_clock_mux.u_cell]
set core_root [get_nets -of_objects [get_pins -of_objects [get_cells u_pad_clk_core] -filter "direction == output"]]

# Domain branches
# As for clk_core, a branch is a clock gate or a leaf buffer, and each branch whose
# registers are more than the window ahead of the domain's latest gets a buffer in
# front, one round at a time.
foreach mux $muxes {
  set root [get_nets -of_objects [get_pins -of_objects $mux -filter "direction == output"]]
  set root_name [get_full_name $root]
  set domain [lindex [split $root_name .] end]
  set branches {}
  foreach cell [concat [clock_gates $root] [get_cells -quiet "clkbuf_leaf_*_${root_name}*"]] {
    set input [get_pins -of_objects $cell -filter "direction == input && is_clock"]
    if { [llength $input] == 0 } {
      set input [get_pins -of_objects $cell -filter "direction == input"]
    }
    set output [get_pins -of_objects $cell -filter "direction == output"]
    lappend branches [list $input [test_tree_registers [get_nets -of_objects $output]]]
  }
  for { set round 0 } { $round < 8 } { incr round } {
    test_timing_update
    set latest [lindex [test_tree_span [test_tree_registers $root]] 1]
    set early {}
    foreach branch $branches {
      lassign $branch input sinks
      set low [lindex [test_tree_span $sinks] 0]
      if { $low ne "" && $low < $latest - $test_window } {
        lappend early $input
      }
    }
    utl::info FLW 211 "$domain round $round: registers up to [format %.3f $latest] ns, [llength $early] of [llength $branches] branches more than $test_window ns earlier."
    if { [llength $early] == 0 } {
      break
    }
    set index 0
    foreach input $early {
      set cell [sta::sta_to_db_inst [get_cells -of_objects $input]]
      lassign [$cell getLocation] x y
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $input \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name test_balance_${domain}_${round}_$index -net_name test_balance_${domain}_${round}_$index
      incr index
    }
  }
}

# clk_core taps
# Every output of the trunk and of clk_core's own tree is a candidate tap.
proc test_taps {} {
  set taps {}
  foreach cell [get_cells -quiet {clk_core_trunk_* clkbuf_*_clk_core_trunk_net_*}] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set arrival [clock_rise_arrival $output]
    if { $arrival ne "" } {
      lappend taps [list [get_nets -of_objects $output] $arrival [sta::sta_to_db_inst $cell]]
    }
  }
  return $taps
}

proc test_distance { inst_a inst_b } {
  lassign [$inst_a getLocation] xa ya
  lassign [$inst_b getLocation] xb yb
  return [ord::dbu_to_microns [expr { abs($xa - $xb) + abs($ya - $yb) }]]
}

# Each round measures every domain against clk_core's latest register. A late domain
# moves to an earlier tap: the nearest one that is early enough and less than 0.5 ns
# earlier than needed, or else the latest one that is early enough. An early domain
# gets one more buffer in front of its mux, as long as that brings it nearer.
set test_tolerance 0.05
set moved {}
for { set round 0 } { $round < 24 } { incr round } {
  test_timing_update
  set core_latest [lindex [test_tree_span [test_tree_registers $core_root]] 1]
  set changes 0
  foreach mux $muxes {
    set input [get_pins -of_objects $mux -filter "lib_pin_name == A1"]
    set output [get_pins -of_objects $mux -filter "direction == output"]
    set domain [lindex [split [get_full_name [get_nets -of_objects $output]] .] end]
    lassign [test_tree_span [test_tree_registers [get_nets -of_objects $output]]] earliest latest
    set offset [expr { $latest - $core_latest }]
    set input_arrival [clock_rise_arrival $input]
    utl::info FLW 212 [format "%s round %d: registers %.3f to %.3f ns against clk_core's latest %.3f, offset %+.3f ns, mux input at %.3f ns." \
      $domain $round $earliest $latest $core_latest $offset $input_arrival]
    set mux_inst [sta::sta_to_db_inst $mux]
    if { $offset > $test_tolerance && [lsearch $moved $domain] < 0 && ![info exists added($domain)] } {
      set target [expr { $input_arrival - $offset }]
      set best {}
      set best_score 0
      foreach tap [test_taps] {
        lassign $tap net arrival inst
        if { $arrival > $target } {
          continue
        }
        set distance [test_distance $inst $mux_inst]
        if { $target - $arrival < 0.5 } {
          set score $distance
        } else {
          set score [expr { 1e6 + ($target - $arrival) * 1e3 }]
        }
        if { $best == {} || $score < $best_score } {
          set best $net
          set best_score $score
        }
      }
      if { $best != {} } {
        disconnect_pin [get_full_name [get_nets -of_objects $input]] $input
        connect_pin [get_full_name $best] $input
        test_timing_update
        utl::info FLW 213 "$domain: mux clk_core input moved to [get_full_name $best]."
        lappend moved $domain
        incr changes
      }
    } elseif { $offset < -$test_tolerance } {
      lassign [$mux_inst getLocation] x y
      set name test_delay_${domain}_$round
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $input \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $name -net_name $name
      lappend added($domain) $name
      incr changes
    }
  }
  if { $changes == 0 } {
    break
  }
}

# A buffer that left its domain later than it found it is taken out again.
foreach mux $muxes {
  set output [get_pins -of_objects $mux -filter "direction == output"]
  set domain [lindex [split [get_full_name [get_nets -of_objects $output]] .] end]
  if { ![info exists added($domain)] } {
    continue
  }
  test_timing_update
  set core_latest [lindex [test_tree_span [test_tree_registers $core_root]] 1]
  set latest [lindex [test_tree_span [test_tree_registers [get_nets -of_objects $output]]] 1]
  set before [expr { $latest - $core_latest }]
  set last [lindex $added($domain) end]
  if { $before > $test_tolerance } {
    set buffer [$block findInst $last]
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm X] getNet]
    set loads [get_pins -of_objects [get_nets [$output_net getName]] -filter "direction == input"]
    foreach pin $loads {
      disconnect_pin [$output_net getName] $pin
    }
    disconnect_pin [$input_net getName] $last/A
    disconnect_pin [$output_net getName] $last/X
    delete_instance $last
    delete_net [$output_net getName]
    foreach pin $loads {
      connect_pin [$input_net getName] $pin
    }
    test_timing_update
    utl::info FLW 214 [format "%s: last test delay buffer taken out (offset %+.3f ns with it)." $domain $before]
  }
}
test_timing_update
