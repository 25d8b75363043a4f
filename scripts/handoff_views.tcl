# Hand-off views of the routed chip: SPEF and Liberty at each corner, abstract LEF, pad list
#
#   ODB_FILE=.../6_final.odb HANDOFF_DIR=build/handoff \
#     openroad -no_init -exit -threads 2 scripts/handoff_views.tcl
#
# Each extraction and each corner's timing model runs in a session of its own, since
# with several corners loaded the fast view takes the slow corner's clock-to-output.

source scripts/timing_corner.tcl

set handoff [expr { [info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff" }]
file mkdir $handoff
set database [expr { [info exists ::env(ODB_FILE)] ? $::env(ODB_FILE) : "$results/6_final.odb" }]
if { ![file readable $database] } {
  give_up "missing input $database"
}

# Extraction corners
# The kit's reference rules are nominal only, so the slow and fast corners scale that
# extraction by 11%, the spread that sign-off takes for max and min RC. The kit's open
# min and max rule sets are left out, because their nominal gives 2.6 times the
# reference capacitance on this chip.
set rc_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set rc_factors [dict create slow_1p08V_125C 1.11 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.89]

if { [info exists ::env(EXTRACT_CORNER)] } {
  set corner $::env(EXTRACT_CORNER)
  set factor [dict get $rc_factors $corner]
  read_db $database
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rc_rules
  adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
  write_spef $handoff/amaryllis_chip_$corner.spef
  exit 0
}

if { [info exists ::env(TIMING_CORNER)] } {
  load_corner $::env(TIMING_CORNER)
  set name [dict get [dict get $corners $::env(TIMING_CORNER)] name]
  write_timing_model -library_name amaryllis_chip_$name $handoff/amaryllis_chip_$name.lib
  exit 0
}

proc run_session { variable value } {
  set ::env($variable) $value
  if { [catch { exec openroad -no_init -no_splash -exit -threads 2 [info script] >@ stdout 2>@ stderr }] } {
    give_up "$variable=$value session failed"
  }
  unset ::env($variable)
}

# SPEF, one session a corner
dict for {corner factor} $rc_factors {
  run_session EXTRACT_CORNER $corner
}

# Liberty from each corner's own SPEF
set ::env(SPEF_FILE) "$handoff/amaryllis_chip_{corner}.spef"
foreach corner {slow fast} {
  run_session TIMING_CORNER $corner
}

# Abstract
read_db $database
write_abstract_lef $handoff/amaryllis_chip.lef

# Pads by side, from the nearest die edge
set block [ord::get_db_block]
set die [$block getDieArea]
set sides [dict create west {} south {} east {} north {}]
foreach inst [$block getInsts] {
  if { ![string match sg13g2_IOPad* [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
  set distances [dict create \
    west [expr { $x - [$die xMin] }] east [expr { [$die xMax] - $x }] \
    south [expr { $y - [$die yMin] }] north [expr { [$die yMax] - $y }]]
  set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  set along [expr { $side in {north south} ? $x : -$y }]
  dict lappend sides $side [list $along $inst]
}

# Sites count from the west on north and south and from the north on east and west,
# as in the specification's pad table. Leads run counter-clockwise seen from the top,
# lead 1 at the north end of the west side.
set first_lead [dict create west 1 south 21 east 60 north 80]
set lead_step [dict create west 1 south 1 east -1 north -1]
set rows {}
dict for {side entries} $sides {
  if { [llength $entries] != 20 } {
    give_up "[llength $entries] pads on the $side side, 20 expected"
  }
  set site 0
  foreach entry [lsort -real -index 0 $entries] {
    incr site
    set inst [lindex $entry 1]
    set master [$inst getMaster]
    set name [$inst getName]
    set lead [expr { [dict get $first_lead $side] + ($site - 1) * [dict get $lead_step $side] }]

    set bond [$block findInst IO_BOND_$name]
    if { $bond eq "NULL" } {
      give_up "no bond pad on $name"
    }
    set net [[$bond findITerm pad] getNet]
    if { $net eq "NULL" } {
      give_up "bond pad of $name is not connected"
    }

    set pins [dict create]
    foreach term [$inst getITerms] {
      set pin_net [$term getNet]
      dict set pins [[$term getMTerm] getName] [expr { $pin_net eq "NULL" ? "" : [$pin_net getName] }]
    }

    # Direction from the port, supplies from the net's type
    set signal_type [$net getSigType]
    if { $signal_type in {POWER GROUND} } {
      set direction [string tolower $signal_type]
    } elseif { [llength [$net getBTerms]] == 1 } {
      set direction [string tolower [[lindex [$net getBTerms] 0] getIoType]]
    } else {
      give_up "net [$net getName] at $name has no single port"
    }

    # Drive and supply domain from the cell's pins
    set io_domain "[dict get $pins iovdd]/[dict get $pins iovss]"
    set core_domain "[dict get $pins vdd]/[dict get $pins vss]"
    if { [dict exists $pins padres] } {
      set drive analog
      set domain "PHY analog"
    } elseif { [dict exists $pins c2p] } {
      if { ![regexp {(\d+)mA$} [$master getName] -> current] } {
        give_up "no drive strength in [$master getName]"
      }
      set drive "$current mA"
      set domain $io_domain
    } elseif { [dict exists $pins p2c] } {
      set drive input
      set domain $io_domain
    } else {
      set drive supply
      set domain [expr { [$net getName] in [list [dict get $pins vdd] [dict get $pins vss]] ? $core_domain : $io_domain }]
    }

    lappend rows [list $lead $side $site $name [$master getName] [$net getName] $direction $drive $domain]
  }
}

set pads [open $handoff/amaryllis_chip_pads.csv w]
puts $pads "lead,side,site,instance,cell,signal,direction,drive,supply"
foreach row [lsort -integer -index 0 $rows] {
  puts $pads [join $row ,]
}
close $pads
puts "views written to $handoff"
