# Scan chains ordered by clock leaf after the tree

# The chains were stitched by location before the tree existed, so neighbours in a
# chain often hang on different leaves, and every hop onto a later leaf needs hold
# delay in shift. Each chain keeps its flops, its head and its end, but within bands
# of SCAN_BAND um along its strip the flops are taken leaf by leaf, latest leaf first,
# so that a hop inside a band goes onto an earlier leaf or stays on its own.

# Next load on the chain: a scan input or the output mux, through placement buffers
proc scan_next { net } {
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { $pin eq "SCD" } {
        return [list flop $inst]
      }
      if { $pin eq "A1" && [string match scan_out_mux_* [$inst getName]] } {
        return [list end $inst]
      }
      if { $pin eq "A" && [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return {}
}

proc scan_unit_order { a b } {
  lassign $a band_a arrival_a leaf_a y_a
  lassign $b band_b arrival_b leaf_b y_b
  if { $band_a != $band_b } {
    return [expr { $band_a < $band_b ? -1 : 1 }]
  }
  if { $leaf_a ne $leaf_b } {
    if { $arrival_a != $arrival_b } {
      return [expr { $arrival_a > $arrival_b ? -1 : 1 }]
    }
    return [string compare $leaf_a $leaf_b]
  }
  return [expr { $y_a < $y_b ? -1 : ($y_a > $y_b ? 1 : 0) }]
}

proc scan_reconnect { pin net } {
  disconnect_pin [get_nets -of_objects $pin] $pin
  connect_pin $net $pin
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr { int($::env(SCAN_BAND) * $dbu) }]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

for { set chain 0 } { $chain < $::env(SCAN_CHAINS) } { incr chain } {
  set net [[[$block findInst u_pad_ul_iq_data_$chain] findITerm p2c] getNet]
  set members {}
  while { 1 } {
    lassign [scan_next $net] kind inst
    if { $kind eq "" } {
      utl::error FLW 131 "Scan chain $chain breaks after [llength $members] flops at net [$net getName]."
    }
    if { $kind eq "end" } {
      set end $inst
      break
    }
    lappend members $inst
    set net [[$inst findITerm Q] getNet]
  }

  # Units: each flop, with a synchroniser's two stages kept together
  set head [lindex $members 0]
  set units {}
  set leaf_arrival [dict create]
  for { set index 1 } { $index < [llength $members] } { incr index } {
    set unit [list [lindex $members $index]]
    if { [string first stage1_q [[lindex $unit 0] getName]] >= 0 && $index + 1 < [llength $members] } {
      incr index
      lappend unit [lindex $members $index]
    }
    set first [lindex $unit 0]
    set leaf [[[$first findITerm CLK] getNet] getName]
    if { ![dict exists $leaf_arrival $leaf] } {
      set arrival [clock_rise_arrival [get_pins "[$first getName]/CLK"]]
      dict set leaf_arrival $leaf [expr { $arrival eq "" ? 0.0 : $arrival }]
    }
    lassign [$first getLocation] x y
    lappend units [list [expr { $y / $band }] [dict get $leaf_arrival $leaf] $leaf $y $unit]
  }

  set previous [get_nets -of_objects [get_pins "[$head getName]/Q"]]
  foreach unit [lsort -command scan_unit_order $units] {
    foreach inst [lindex $unit 4] {
      scan_reconnect [get_pins "[$inst getName]/SCD"] $previous
      set previous [get_nets -of_objects [get_pins "[$inst getName]/Q"]]
    }
  }
  scan_reconnect [get_pins "[$end getName]/A1"] $previous
  utl::info FLW 130 "Scan chain $chain: [llength $members] flops on [dict size $leaf_arrival] leaves ordered in bands of $::env(SCAN_BAND) um."
}
estimate_parasitics -placement
