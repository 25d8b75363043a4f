# Port register tap after the clock tree

# A port register that takes the falling edge of its clock does so through an inverter
# at its leaf, and the clk_core pad's output falls 0.3 ns later than it rises at the
# slow corner. Sign-off's port skew check then found the spi_miso register 1.273 ns
# after the mean of the 53 port registers in shift and capture, against at most 1.2 ns
# (run r12h). Each clock pin in PORT_TAP_PINS, or the input of the inverter that drives
# it alone, moves up its tree one clock buffer at a time, onto the net in front of that
# buffer, until the buffers left behind add up to PORT_TAP_GAIN ns at the slow corner.
# This runs before routing: in the routed-database ECO the incremental route of the
# tapped net crossed an SRAM on Metal5 and left a short to VSS (run r12j).

proc tap_arrival { pin } {
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  set latest ""
  foreach transition {rise fall} {
    set iterator [$vertex path_iterator $transition max]
    while { [$iterator has_next] } {
      set path [$iterator next]
      if { [regexp {clk_core [\^v] \(clock} [$path tag]] } {
        set arrival [sta::time_sta_ui [$path arrival]]
        if { $latest eq "" || $arrival > $latest } {
          set latest $arrival
        }
      }
    }
    $iterator finish
  }
  return $latest
}

proc tap_driver { net } {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { [llength $drivers] != 1 } {
    return ""
  }
  return [lindex $drivers 0]
}

# The path iterators read arrivals that only a report brings up to date
report_worst_slack -max

set tap_gain 0.25
if { [info exists ::env(PORT_TAP_GAIN)] } {
  set tap_gain $::env(PORT_TAP_GAIN)
}
set tapped 0
foreach name $::env(PORT_TAP_PINS) {
  set clock_pin [get_pins $name]
  set move $clock_pin
  set driver [tap_driver [get_nets -of_objects $clock_pin]]
  if { $driver ne "" && [string match sg13g2_inv_* [get_property [get_cells -of_objects $driver] ref_name]]
       && [llength [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]] == 1 } {
    set move [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  }
  set move_name [get_full_name $move]
  set inst_name [get_full_name [get_cells -of_objects $move]]
  set before [tap_arrival $clock_pin]
  set gain 0.0
  set levels 0
  while { $gain < $tap_gain && $levels < 4 } {
    set net [get_nets -of_objects $move]
    set buffer_out [tap_driver $net]
    if { $buffer_out eq "" } {
      break
    }
    set buffer [get_cells -of_objects $buffer_out]
    if { ![string match sg13g2_buf_* [get_property $buffer ref_name]] } {
      break
    }
    set buffer_in [get_pins -of_objects $buffer -filter "direction == input"]
    set upper [get_nets -of_objects $buffer_in]
    set upper_out [tap_driver $upper]
    if { $upper_out eq "" || ![string match sg13g2_buf_* [get_property [get_cells -of_objects $upper_out] ref_name]] } {
      break
    }
    set step [expr { [tap_arrival $buffer_out] - [tap_arrival $upper_out] }]
    set iterm [[sta::sta_to_db_inst [get_cells -of_objects $move]] findITerm [get_property $move lib_pin_name]]
    $iterm disconnect
    $iterm connect [sta::sta_to_db_net $upper]
    set move [get_pins $move_name]
    set gain [expr { $gain + $step }]
    incr levels
    utl::info FLW 331 [format "%s: from %s onto %s, %.3f ns earlier by the buffer arrivals." \
      $move_name [get_full_name $net] [get_full_name $upper] $step]
  }
  if { $levels == 0 } {
    utl::error FLW 332 "$name: no clock buffer in front of it to step over."
  }
  set db_inst [sta::sta_to_db_inst [get_cells $inst_name]]
  set box [$db_inst getBBox]
  set source [[sta::sta_to_db_inst [get_cells -of_objects [tap_driver [get_nets -of_objects $move]]]] getBBox]
  set distance [expr { (abs([$box xMin] - [$source xMin]) + abs([$box yMin] - [$source yMin])) / 1000.0 }]
  utl::info FLW 333 [format "%s: %d levels up, %.3f ns by the buffer arrivals, %.1f um from its new driver; latest clk_core arrival %.3f ns before." \
    $name $levels $gain $distance $before]
  incr tapped
}
utl::info FLW 334 "$tapped port registers tapped earlier."
