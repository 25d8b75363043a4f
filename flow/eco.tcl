# ECO on the routed chip: slew and hold repair with extracted parasitics

# The routed database of the base run comes in as this variant's 6_1_fill.odb, and the
# repaired one leaves under the same name for the final report and the GDS.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]

# Parasitics
# The extracted ones time every net that the ECO leaves alone. The placement estimate
# underneath is what the repairs use for the nets they make or change: without it they
# fall back to wire-load models, and a fanout split once drove an SRAM pin 340 um away
# from a buf_1 (1.65 ns of slew).
estimate_parasitics -placement
read_spef $::env(ECO_SPEF)

puts "before the ECO"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

set block [ord::get_db_block]

# Net names apart from cell names
# Yosys refuses a netlist in which a net bears a cell's name, and the fanout trees of
# release 1.2 name each buffer and its output net alike. Each such net takes a suffix.
if { [info exists ::env(ECO_RENAME_NETS)] } {
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if { [$block findInst $name] eq "NULL" } {
      continue
    }
    if { [$block findNet ${name}_net] ne "NULL" } {
      utl::error FLW 321 "Net $name shares a cell's name, and ${name}_net exists."
    }
    $net rename ${name}_net
    incr renamed
  }
  utl::info FLW 320 "$renamed nets renamed apart from cells of the same name."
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
if { [info exists ::env(TEST_CLOCK_TRIM_TCL)] } {
  source $::env(TEST_CLOCK_TRIM_TCL)
}
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
# The kit's input pins carry no transition limit, and sign-off holds them to the range
# of their delay tables (2.507 ns at the slow corner), so the ECO can set a limit of its
# own below that range.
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
  if { $changed && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 301 "$rerouted nets routed again after the ECO."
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
