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

# Cells and nets before the edits
set block [ord::get_db_block]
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
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0.0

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
