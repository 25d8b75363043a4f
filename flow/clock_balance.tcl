# clk_core branch balancing after the tree

# The tree builder balances each clock gate as a sink of its own, so the branches behind
# the 94 gates end up to 0.9 ns apart (2.78 ns behind the RMII counter gates, 3.66 ns
# behind the link receive word gate), against 3.05 to 3.42 ns at the ungated registers.
# Buffers go in front of each gate or leaf buffer whose registers see clk_core more than
# 0.45 ns before the latest register, one round at a time, until none is that early.

# With CLOCK_BALANCE_EARLY set, arrivals are the early ones at the fast corner, where
# hold is checked, rather than the late ones at the slow corner.
proc clock_rise_arrival { pin } {
  set early [info exists ::env(CLOCK_BALANCE_EARLY)]
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  set iterator [$vertex path_iterator rise [expr { $early ? "min" : "max" }]]
  set latest ""
  while { [$iterator has_next] } {
    set path [$iterator next]
    if { [regexp {clk_core \^ \(clock} [$path tag]] } {
      set arrival [sta::time_sta_ui [$path arrival]]
      if { $latest eq "" || ($early ? $arrival < $latest : $arrival > $latest) } {
        set latest $arrival
      }
    }
  }
  $iterator finish
  return $latest
}

# Clock pins of registers and the PHY below a clock net, through buffers and inverters.
# SRAM clock pins are early on purpose and stay out of it.
proc clock_sinks { net } {
  set sinks {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if { [string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] } {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend sinks {*}[clock_sinks [get_nets -of_objects $output]]
      }
    } elseif { ![string match sg13g2_slgcp_* $master] && ![string match sg13g2_mux* $master]
               && ![string match RM_IHPSG13_* $master] } {
      lappend sinks $pin
    }
  }
  return $sinks
}

# Clock gates fed by a clock net, through buffers and inverters
proc clock_gates { net } {
  set gates {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if { [string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] } {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend gates {*}[clock_gates [get_nets -of_objects $output]]
      }
    } elseif { [string match sg13g2_slgcp_* $master] } {
      lappend gates $cell
    }
  }
  return $gates
}

# Branches: every clock gate of the clk_core tree, and every leaf buffer of its
# register tree. The gates of the other domains see clk_core only through the test
# clock muxes, and stay out.
set root [get_nets -of_objects [get_pins -of_objects [get_cells u_pad_clk_core] -filter "direction == output"]]
set branches {}
foreach cell [clock_gates $root] {
  set input [get_pins -of_objects $cell -filter "direction == input && is_clock"]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  lappend branches [list $input [clock_sinks [get_nets -of_objects $output]]]
}
foreach cell [get_cells -quiet clkbuf_leaf_*_clk_core_trunk_*] {
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  lappend branches [list $input [clock_sinks [get_nets -of_objects $output]]]
}
utl::info FLW 203 "[llength $branches] clk_core branches: clock gates and register leaves."
if { [info exists ::env(CLOCK_GATE_RETAP_TCL)] } {
  source $::env(CLOCK_GATE_RETAP_TCL)
}

set balance_window 0.45
if { [info exists ::env(CLOCK_BALANCE_WINDOW)] } {
  set balance_window $::env(CLOCK_BALANCE_WINDOW)
}
for { set round 0 } { $round < 8 } { incr round } {
  estimate_parasitics -placement
  # the path iterators below read arrivals that only a report brings up to date
  report_worst_slack -max
  if { [info exists ::env(CLOCK_BALANCE_EARLY)] } {
    report_worst_slack -min
  }
  set latest 0.0
  set earliest {}
  foreach branch $branches {
    lassign $branch input sinks
    set low ""
    foreach sink $sinks {
      set arrival [clock_rise_arrival $sink]
      if { $arrival eq "" } {
        continue
      }
      set latest [expr { max($latest, $arrival) }]
      if { $low eq "" || $arrival < $low } {
        set low $arrival
      }
    }
    lappend earliest $low
  }
  set early {}
  foreach branch $branches low $earliest {
    if { $low ne "" && $low < $latest - $balance_window } {
      lappend early [lindex $branch 0]
    }
  }
  utl::info FLW 202 "Round $round: clk_core registers up to [format %.3f $latest] ns, [llength $early] branches more than $balance_window ns earlier."
  if { [llength $early] == 0 } {
    break
  }
  set index 0
  foreach input $early {
    set cell [sta::sta_to_db_inst [get_cells -of_objects $input]]
    lassign [$cell getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $input \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_balance_${round}_$index -net_name clock_balance_${round}_$index
    incr index
  }
}
