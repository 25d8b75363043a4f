# clk_core branch balancing on the routed chip

# After the tree, flow/clock_balance.tcl brings every clk_core branch, the clock gate in
# front of the PHY's tx_clk among them, within 0.45 ns of the latest register on the
# placement estimate. The routed tree does not keep that order: on run r12m the estimate
# gave the registers 3.088 to 3.574 ns and tx_clk 3.176 ns, and sign-off's extraction
# gave 2.709 to 3.336 ns and 2.508 ns, since the estimate misjudges the wires of each
# branch by a different amount (0.67 ns on the PHY's, 0.24 ns on the latest leaf's).
# The skew rule holds over the routed tree, so the same branches are measured here on
# the extracted wires at the slow corner, and each branch whose earliest sink is more
# than CLOCK_BALANCE_ROUTED_WINDOW ahead of the latest register takes a buffer in front
# of its clock input, one round at a time. A branch whose latest sink would then pass
# the latest register is left as it is and named.

source $::env(CLOCK_BRANCHES_TCL)

set routed_window $::env(CLOCK_BALANCE_ROUTED_WINDOW)
set routed_buffer sg13g2_buf_2
# A buffer of that kind in front of a branch input adds about 0.15 ns at the slow
# corner; each round measures it again on the buffers that it put in.
set routed_delay 0.15

set branches [clk_core_branches]
set sink_count 0
foreach branch $branches {
  incr sink_count [llength [lindex $branch 1]]
}
# Every register and PHY clock pin below the clk_core pad, through buffers, inverters
# and clock gates, must lie below a branch.
set root [get_nets -of_objects [get_pins -of_objects [get_cells u_pad_clk_core] -filter "direction == output"]]
set reachable [clock_sinks $root]
foreach gate [clock_gates $root] {
  lappend reachable {*}[clock_sinks [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]]
}
utl::info FLW 340 "[llength $branches] clk_core branches with $sink_count sinks, of [llength $reachable] clock pins below the pad."
if { $sink_count != [llength $reachable] } {
  utl::error FLW 341 "The clk_core branches hold $sink_count sinks, not [llength $reachable]."
}

set inserted 0
set skipped {}
for { set round 0 } { $round < 8 } { incr round } {
  # the path iterators below read arrivals that only a report brings up to date
  report_worst_slack -max
  set latest 0.0
  set spans {}
  foreach branch $branches {
    lassign $branch input sinks
    set low ""
    set high ""
    foreach sink $sinks {
      set arrival [clock_rise_arrival $sink]
      if { $arrival eq "" } {
        utl::error FLW 342 "No clk_core arrival at [get_full_name $sink]."
      }
      set latest [expr { max($latest, $arrival) }]
      if { $low eq "" || $arrival < $low } {
        set low $arrival
      }
      if { $high eq "" || $arrival > $high } {
        set high $arrival
      }
    }
    lappend spans [list $low $high]
  }
  if { $round > 0 } {
    # delay of this round's buffers, from their inputs to their outputs
    set total 0.0
    foreach name $round_buffers {
      set total [expr { $total + [clock_rise_arrival [get_pins $name/X]] - [clock_rise_arrival [get_pins $name/A]] }]
    }
    set routed_delay [expr { $total / [llength $round_buffers] }]
  }
  set early {}
  foreach branch $branches span $spans {
    lassign $span low high
    # a leaf buffer that drives only the tree builder's dummy loads
    if { $low eq "" } {
      continue
    }
    if { $low < $latest - $routed_window } {
      if { $high + $routed_delay <= $latest } {
        lappend early [lindex $branch 0]
      } elseif { [lsearch -exact $skipped [get_full_name [lindex $branch 0]]] < 0 } {
        lappend skipped [get_full_name [lindex $branch 0]]
        utl::warn FLW 343 [format "%s: sinks %.3f to %.3f ns against the latest %.3f ns, too wide for a buffer in front." \
          [get_full_name [lindex $branch 0]] $low $high $latest]
      }
    }
  }
  utl::info FLW 344 [format "Routed round %d: clk_core sinks up to %.3f ns, %d branches more than %.2f ns earlier take a buffer of about %.3f ns." \
    $round $latest [llength $early] $routed_window $routed_delay]
  if { [llength $early] == 0 } {
    break
  }
  set round_buffers {}
  set index 0
  foreach input $early {
    set cell [sta::sta_to_db_inst [get_cells -of_objects $input]]
    lassign [$cell getLocation] x y
    set name clock_balance_routed_${round}_$index
    insert_buffer -buffer_cell $routed_buffer -load_pins $input \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $name -net_name $name
    # the names may take a suffix, so the buffer is found from the branch input
    set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    lappend round_buffers [get_full_name [get_cells -of_objects $driver]]
    incr index
    incr inserted
  }
}
utl::info FLW 345 "$inserted clock buffers in front of clk_core branches on the routed chip."
