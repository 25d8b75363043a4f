# Test clock trim on the routed chip

# The test clock taps are set on the placement estimate. With extracted wires the
# domain trees came out 0.15 to 0.29 ns after clk_core's latest register at the slow
# corner (run r12e), which put the test modes over the insertion and spread limits.
# Each late domain loses the buffers in front of its mux, one at a time, while the
# domain's latest register stays no earlier than half a buffer before clk_core's.

proc trim_arrival { pin } {
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  set iterator [$vertex path_iterator rise max]
  set latest ""
  while { [$iterator has_next] } {
    set path [$iterator next]
    if { [regexp {clk_core \^ \(clock} [$path tag]] } {
      set arrival [sta::time_sta_ui [$path arrival]]
      if { $latest eq "" || $arrival > $latest } {
        set latest $arrival
      }
    }
  }
  $iterator finish
  return $latest
}

# Latest rising clk_core arrival over the registers below a net
proc trim_latest { net } {
  set latest ""
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if { [string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
         || ([string match sg13g2_slgcp_* $master] && [get_property $pin lib_pin_name] eq "CLK") } {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set arrival [trim_latest [get_nets -of_objects $output]]
        if { $arrival ne "" && ($latest eq "" || $arrival > $latest) } {
          set latest $arrival
        }
      }
    } elseif { ![string match sg13g2_mux* $master] && ![string match RM_IHPSG13_* $master]
               && $master ne "serdes_phy" } {
      set arrival [trim_arrival $pin]
      if { $arrival ne "" && ($latest eq "" || $arrival > $latest) } {
        set latest $arrival
      }
    }
  }
  return $latest
}

set core_root [get_nets -of_objects [get_pins u_pad_clk_core/p2c]]
set trimmed 0
foreach mux [get_cells u_core.u_clock_reset.u_*_clock_mux.u_cell] {
  set input [get_pins -of_objects $mux -filter "lib_pin_name == A1"]
  set output [get_nets -of_objects [get_pins -of_objects $mux -filter "direction == output"]]
  set domain [lindex [split [get_full_name $output] .] end]
  for { set round 0 } { $round < 12 } { incr round } {
    report_worst_slack -max
    set offset [expr { [trim_latest $output] - [trim_latest $core_root] }]
    set driver [get_cells -quiet -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]]
    set name [get_full_name $driver]
    if { ![string match test_delay_* $name] } {
      utl::info FLW 311 [format "%s: offset %+.3f ns, no buffer left in front of its mux." $domain $offset]
      break
    }
    set delay [expr { [trim_arrival [get_pins $name/X]] - [trim_arrival [get_pins $name/A]] }]
    utl::info FLW 312 [format "%s: offset %+.3f ns, buffer %s of %.3f ns in front of its mux." $domain $offset $name $delay]
    if { $offset < $delay / 2.0 } {
      break
    }
    remove_buffers $driver
    set wire [[sta::sta_to_db_net [get_nets -of_objects $input]] getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    incr trimmed
  }
}
utl::info FLW 313 "$trimmed test clock buffers taken out."
