# clk_core branch balancing after the tree

# The tree builder balances each clock gate as a sink of its own, so the branches behind
# the 94 gates end up to 0.9 ns apart (2.78 ns behind the RMII counter gates, 3.66 ns
# behind the link receive word gate), against 3.05 to 3.42 ns at the ungated registers.
# Buffers go in front of each gate or leaf buffer whose registers see clk_core more than
# 0.45 ns before the latest register, one round at a time, until none is that early.

source $::env(CLOCK_BRANCHES_TCL)

set branches [clk_core_branches]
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
