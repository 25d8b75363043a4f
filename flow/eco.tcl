# ECO on the routed chip: clock balance, slew and hold repair with extracted parasitics

# flow/eco_extract.tcl has renamed the nets of the base run's routed database, written
# it as this variant's 6_1_fill.odb and extracted it into ECO_SPEF. The repaired
# database leaves under the same name for the final report and the GDS.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Parasitics
# Sign-off extracts with the same rules and scales the capacitance by 1.12 at the slow
# corner (maximum RC) and by 0.88 at the fast one (minimum RC), so each corner here
# reads a copy of ECO_SPEF scaled in the same way. At nominal capacitance a nand3_1
# that drives 374 um round the HDLC SRAMs reads 2.49 ns of slew, and sign-off 2.834 ns,
# over the delay tables' 2.507 ns (run r12l).
# The repairs estimate each net that they make or change from global routing, which
# follows a net round the SRAMs. The placement estimate takes its Steiner tree across
# them, and judged that nand3_1's net at 1.00 ns once a load of it had been upsized.
estimate_parasitics -global_routing
foreach corner {slow fast} scale [list $::env(ECO_CAP_SCALE_SLOW) $::env(ECO_CAP_SCALE_FAST)] {
  set scaled $::env(RESULTS_DIR)/6_0_eco_$corner.spef
  exec sed "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $scale PF/" $::env(ECO_SPEF) > $scaled
  if { [catch { exec grep -m 1 -c "^\\*C_UNIT $scale PF\$" $scaled }] } {
    utl::error FLW 330 "$::env(ECO_SPEF) has no C_UNIT line of 1 PF to scale."
  }
  read_spef -corner $corner $scaled
}

puts "before the ECO"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# The detailed placer places each buffer that the repairs insert, and is set up here
# with every cell locked, so that nothing moves.
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Cells and nets before the edits
array set masters {}
foreach inst [$block getInsts] {
  set masters([$inst getName]) [[$inst getMaster] getName]
}
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
array set pins_before {}
foreach net [$block getNets] {
  set pins_before([$net getName]) [net_pins $net]
}

# Repairs
if { [info exists ::env(CLOCK_BALANCE_ROUTED_TCL)] } {
  source $::env(CLOCK_BALANCE_ROUTED_TCL)
}
if { [info exists ::env(TEST_CLOCK_TRIM_TCL)] } {
  source $::env(TEST_CLOCK_TRIM_TCL)
}
# The kit's input pins carry no transition limit, and sign-off holds them to the range
# of their delay tables (2.507 ns at the slow corner).
if { [info exists ::env(ECO_MAX_TRANSITION)] } {
  set_max_transition $::env(ECO_MAX_TRANSITION) [current_design]
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0.0

# Functional bounds against the test modes' hold buffers
# With the test pins free, the flow fixes hold in shift and capture, where clk_core
# reaches the other domains' registers through the test clock muxes. OpenSTA then folds
# the functional crossing bound of those registers into longer paths and never reports
# it, and hold repair once stacked 12 delay cells on an Ethernet queue's length mux
# (7.7 ns against the 8 ns bound in func). On each func path within 0.15 ns of its
# bound (sign-off's maximum RC reads 0.07 ns worse there than the flow's extraction),
# the latest delay cell becomes a buffer, as long as capture-mode hold stays met.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set capture_hold [sta::worst_slack -min]
set_case_analysis 0 [get_ports test_mode]
set swapped 0
for { set round 0 } { $round < 200 } { incr round } {
  set ends [find_timing_paths -path_delay max -slack_max 0.15 -group_path_count 1]
  if { [llength $ends] == 0 } {
    break
  }
  set delay_cell ""
  foreach point [get_property [lindex $ends 0] points] {
    set cell [get_cells -of_objects [get_property $point pin]]
    if { [string match sg13g2_dlygate* [get_property $cell ref_name]] } {
      set delay_cell $cell
    }
  }
  if { $delay_cell eq "" } {
    break
  }
  set master [get_property $delay_cell ref_name]
  replace_cell $delay_cell sg13g2_buf_2
  set_case_analysis 1 [get_ports test_mode]
  set hold [sta::worst_slack -min]
  set_case_analysis 0 [get_ports test_mode]
  if { $hold < min(0.0, $capture_hold) } {
    replace_cell $delay_cell $master
    break
  }
  incr swapped
}
utl::info FLW 302 "$swapped delay cells on func paths near their bound became buffers."
report_worst_slack -max
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# Pins that the repairs leave over their slew limit
# repair_design mends a load's slew by shortening the wire to it, and so leaves a pin
# whose slew comes from a weak driver or a slow input on a short net, such as an SRAM
# address pin behind an o21ai_1 at 0.608 ns against its 0.5952 ns (run r12n). After
# the repairs, every pin over its limit at any corner, other than a pad's or a port,
# takes a buffer: an input right in front of it, a driver right after it. The
# extraction still times every net that the repairs left alone.
proc eco_slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if { ![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { [llength $pin] == 0 } {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if { [llength $pin] == 0 } {
      if { [llength [get_ports -quiet $name]] == 0 } {
        utl::error FLW 352 "Slew violator $name is neither a pin nor a port."
      }
      continue
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if { [string match sg13g2_IOPad* $master] || [string match bondpad* $master] } {
      continue
    }
    lappend pins $pin
  }
  return [lsort -unique $pins]
}
set slew_buffers 0
for { set round 0 } { $round < 3 } { incr round } {
  set violators [eco_slew_violators]
  utl::info FLW 350 "Slew round $round: [llength $violators] pins over their limit."
  if { [llength $violators] == 0 } {
    break
  }
  set index 0
  foreach pin $violators {
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set location [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
      [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
    set name eco_slew_${round}_$index
    utl::info FLW 351 "[get_full_name $pin] ([get_property $pin direction]) takes buffer $name."
    if { [get_property $pin direction] eq "output" } {
      insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets -of_objects $pin] -location $location \
        -buffer_name $name -net_name $name
    } else {
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin -location $location \
        -buffer_name $name -net_name $name
    }
    incr index
    incr slew_buffers
  }
}
utl::info FLW 353 "$slew_buffers buffers for pins over their slew limit."

# Legalisation of new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [info exists masters($name)]
       && $masters($name) == [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of changed nets
# A net whose pins changed, or that reaches a new or resized cell, is routed again.
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
    continue
  }
  set changed [expr { ![info exists pins_before($name)] || $pins_before($name) != [net_pins $net] }]
  if { !$changed } {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![info exists masters([$inst getName])] || $masters([$inst getName]) != [[$inst getMaster] getName] } {
        set changed 1
        break
      }
    }
  }
  if { $changed } {
    incr rerouted
    # incremental global routing may have taken the wire off already
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
utl::info FLW 301 "$rerouted nets changed by the ECO are routed again."
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Antennas on the new wires, with diodes as in the flow's routing stage
for { set round 0 } { $round < 3 && [check_antennas] } { incr round } {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if { ![design_is_routed] } {
  error "ECO left unrouted nets."
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
