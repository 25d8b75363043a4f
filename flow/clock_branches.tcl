# clk_core clock sinks and branches, shared by the balancing after the tree
# (flow/clock_balance.tcl) and on the routed chip (flow/clock_balance_routed.tcl)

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
# SRAM clock pins are early on purpose and stay out of it, and so do the antenna diodes
# that routing puts on clock nets.
proc clock_sinks { net } {
  set sinks {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if { [string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] } {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set load_net [get_nets -quiet -of_objects $output]
        if { [llength $load_net] > 0 } {
          lappend sinks {*}[clock_sinks $load_net]
        }
      }
    } elseif { ![string match sg13g2_slgcp_* $master] && ![string match sg13g2_mux* $master]
               && ![string match RM_IHPSG13_* $master] && ![string match sg13g2_antenna* $master] } {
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
        set load_net [get_nets -quiet -of_objects $output]
        if { [llength $load_net] > 0 } {
          lappend gates {*}[clock_gates $load_net]
        }
      }
    } elseif { [string match sg13g2_slgcp_* $master] } {
      lappend gates $cell
    }
  }
  return $gates
}

# Branches: every clock gate of the clk_core tree, and every leaf buffer of its
# register tree, each as its clock input pin and the sinks below it. The gates of the
# other domains see clk_core only through the test clock muxes, and stay out.
proc clk_core_branches {} {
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
  return $branches
}
