# Repair cells, hold paths through the delay cells and clock arrivals of one mode at one corner

set root [file normalize [file join [file dirname [info script]] ..]]

proc give_up { text } {
  puts stderr "error: $text"
  exit 1
}

# Inputs
foreach name {ODB_FILE MODE CORNER OUT REF_NETLIST} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    give_up "$name is not set"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
if { [lsearch -exact {func shift capture} $mode] < 0 } {
  give_up "unknown mode $mode"
}
set constraints $root/constraints/amaryllis_$mode.sdc
if { [info exists ::env(SDC_FILE)] && $::env(SDC_FILE) ne "" } {
  set constraints $::env(SDC_FILE)
}
set inputs [list $::env(ODB_FILE) $::env(REF_NETLIST) $constraints]
set spef ""
if { [info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne "" } {
  set spef $::env(SPEF_FILE)
  lappend inputs $spef
}
foreach file $inputs {
  if { ![file readable $file] } {
    give_up "missing input $file"
  }
}

# Liberty of the corner
# The kit characterises its SRAMs at -55 C, not at -40 C, for the fast corner.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
switch $corner {
  slow {
    set views {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C slow_1p08V_125C}
    set capacitance_unit 1.12
  }
  fast {
    set views {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m40C fast_1p32V_m55C}
    set capacitance_unit 0.88
  }
  default { give_up "unknown corner $corner" }
}
lassign $views cells pads phy memory
suppress_message STA 1212
read_liberty $platform/sg13g2_stdcell_$cells.lib
read_liberty $platform/sg13g2_io_$pads.lib
read_liberty $root/views/serdes_phy_$phy.lib
read_liberty $root/views/sg13g2_IOPadAnalog.lib
foreach sram $srams {
  read_liberty $sram_views/${sram}_$memory.lib
}

read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# Parasitics
# Sign-off scales one extraction's capacitance per corner, so the SPEF is read from a
# scaled copy in the temporary folder.
if { $spef ne "" } {
  set temporary [expr { [info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp" }]
  set scaled [file join $temporary repair_report_[pid]_$corner.spef]
  exec sed "0,/^\\*C_UNIT/s/^\\*C_UNIT .*/*C_UNIT $capacitance_unit PF/" $spef > $scaled
  if { [catch { exec grep -m 1 -c "^\\*C_UNIT $capacitance_unit PF" $scaled }] } {
    file delete $scaled
    give_up "no C_UNIT line in $spef"
  }
  read_spef $scaled
  file delete $scaled
  set parasitics "$spef, C_UNIT $capacitance_unit"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set out [open $::env(OUT) w]
proc record { args } {
  puts $::out [join $args "\t"]
}
record session $mode $corner $::env(ODB_FILE) $parasitics

# Constraints that match the design
set clk_core [get_clocks -quiet clk_core]
if { [llength $clk_core] == 0 || [llength [get_property $clk_core sources]] == 0 } {
  give_up "$constraints defines no clk_core on a pin of this design"
}
if { [llength [all_registers -clock clk_core -clock_pins]] == 0 } {
  give_up "no register is clocked by clk_core"
}
set hold [sta::worst_slack -min]
set setup [sta::worst_slack -max]
if { $hold > 1e20 || $setup > 1e20 } {
  give_up "no constrained path"
}
record worst hold [format %.4f $hold] setup [format %.4f $setup]

# Reference netlist
# Synthesis writes escaped flat names; the database keeps the brackets escaped.
set file [open $::env(REF_NETLIST)]
set text [read $file]
close $file
set reference [dict create]
foreach { line master name } [regexp -all -inline -line {^\s*((?:sg13g2|RM_IHPSG13)_\w+)\s+\\?(\S+)\s+\($} $text] {
  dict set reference $name $master
}
unset text
if { [dict size $reference] == 0 } {
  give_up "no cells in $::env(REF_NETLIST)"
}

# Cells by origin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc master_area { master } {
  return [expr { [$master getWidth] * [$master getHeight] / double($::dbu * $::dbu) }]
}
proc prefix { name } {
  regexp {^[A-Za-z_]*} $name label
  set label [string trimright $label _]
  return [expr { $label eq "" ? "numbered" : $label }]
}
array set groups {}
array set resized {}
array set standard {}
set present [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set type [$master getType]
  set area [master_area $master]
  set name [string map {\\ ""} [$inst getName]]
  dict set present $name 1

  # placed standard cells
  set kind ""
  if { $type eq "CORE_SPACER" || $type eq "BLOCK" || [string match PAD* $type] || $type eq "COVER" } {
    set kind ""
  } elseif { $type eq "CORE_ANTENNACELL" } {
    set kind antenna
  } elseif { $type eq "CORE_WELLTAP" || $type eq "ENDCAP" || [string match ENDCAP* $type] } {
    set kind tap
  } elseif { [string match CORE* $type] } {
    set kind logic
  }
  if { $kind eq "" || ![$inst isPlaced] } {
    continue
  }
  foreach key [list count,$kind area,$kind] value [list 1 $area] {
    if { ![info exists standard($key)] } {
      set standard($key) 0
    }
    set standard($key) [expr { $standard($key) + $value }]
  }

  # cells that synthesis made
  if { [dict exists $reference $name] } {
    set before [dict get $reference $name]
    if { $before ne $master_name && $kind eq "logic"
         && !([regexp {^sg13g2_dfrbp} $before] && [regexp {^sg13g2_sdfrbp} $master_name])
         && ![regexp {^sg13g2_(tie|fill|decap|antenna)} $master_name] } {
      set before_area [master_area [[ord::get_db] findMaster $before]]
      lappend resized($before,$master_name) [list $area [expr { $area - $before_area }]]
    }
    continue
  }

  # added cells
  set label [prefix $name]
  if { [regexp {^(clkbuf|clkload|clk_core_trunk|clock_balance)} $name] } {
    set group clock
  } elseif { [string match sg13g2_dlygate* $master_name] } {
    set group delay
  } elseif { [regexp {^(place|hold|input_hold|rebuffer|split|wire|load_slew|max_length|fanout|repair)} $name]
             && [regexp {^sg13g2_(buf|inv)} $master_name] } {
    set group buffer
  } elseif { [string match eco11_* $name] || [regexp {^sg13g2_s?df} $master_name] } {
    # only an ECO adds registers after synthesis
    set group eco
  } elseif { $kind eq "antenna" } {
    set group antenna
  } elseif { [regexp {^sg13g2_tie} $master_name] } {
    set group tie
  } elseif { [string match scan_* $name] } {
    set group scan
  } else {
    set group other
  }
  lappend groups($group,$label,$master_name) $area
}
foreach key [lsort [array names groups]] {
  set total 0.0
  foreach area $groups($key) {
    set total [expr { $total + $area }]
  }
  record added {*}[split $key ,] [llength $groups($key)] [format %.2f $total]
}
foreach key [lsort [array names resized]] {
  set total 0.0
  set delta 0.0
  foreach pair $resized($key) {
    set total [expr { $total + [lindex $pair 0] }]
    set delta [expr { $delta + [lindex $pair 1] }]
  }
  record resized {*}[split $key ,] [llength $resized($key)] [format %.2f $total] [format %.2f $delta]
}
foreach kind {logic antenna tap} {
  set count [expr { [info exists standard(count,$kind)] ? $standard(count,$kind) : 0 }]
  set area [expr { [info exists standard(area,$kind)] ? $standard(area,$kind) : 0.0 }]
  record standard $kind $count [format %.2f $area]
}
array set removed {}
dict for {name master} $reference {
  if { ![dict exists $present $name] } {
    lappend removed($master) $name
  }
}
foreach master [lsort [array names removed]] {
  set area [master_area [[ord::get_db] findMaster $master]]
  record removed $master [llength $removed($master)] [format %.2f [expr { $area * [llength $removed($master)] }]]
}
unset present

# Clock trees
# Every domain register sees clk_core through its test clock mux, so the tree of a
# register is found by tracing the clock nets from the clk_core pad and from each mux
# output, through buffers, inverters and clock gates, never by the STA clock name.
set muxes [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^u_core\.u_clock_reset\.u_(\w+)_clock_mux\.} [$inst getName] -> tree]
       && [string match sg13g2_mux2* [[$inst getMaster] getName]] } {
    dict set muxes [$inst getName] $tree
  }
}
if { [dict size $muxes] != 4 } {
  give_up "expected 4 test clock muxes, found [dict size $muxes]: [dict keys $muxes]"
}
set pad [$block findInst u_pad_clk_core]
if { $pad eq "NULL" } {
  give_up "no clk_core pad u_pad_clk_core"
}
set roots [list core [[$pad findITerm p2c] getNet]]
dict for {name tree} $muxes {
  lappend roots $tree [[[$block findInst $name] findITerm X] getNet]
}
set register_tree [dict create]
set register_pins {}
set sram_pins {}
set sram_tree [dict create]
set phy_tree [dict create]
set gate_tree [dict create]
foreach { tree net } $roots {
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if { $net eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      set name [string map {\\ ""} [$load getName]]
      set pin [[$iterm getMTerm] getName]
      set master [[$load getMaster] getName]
      if { [dict exists $muxes [$load getName]] } {
        continue
      }
      if { [regexp {^sg13g2_(buf|inv|clkbuf|dlygate)} $master]
           || ([string match sg13g2_slgcp_* $master] && $pin eq "CLK") } {
        if { [string match sg13g2_slgcp_* $master] } {
          dict set gate_tree $name $tree
        }
        foreach output [$load getITerms] {
          if { [$output isOutputSignal] } {
            lappend nets [$output getNet]
          }
        }
      } elseif { [regexp {^sg13g2_s?df} $master] && $pin eq "CLK" } {
        dict set register_tree $name $tree
        lappend register_pins [$load getName]/CLK $tree
      } elseif { [string match RM_IHPSG13_* $master] } {
        dict set sram_tree $name/$pin $tree
        lappend sram_pins [$load getName]/$pin $tree
      } elseif { $name eq "u_phy" } {
        dict set phy_tree $name/$pin $tree
      }
    }
  }
}
set flops 0
foreach inst [$block getInsts] {
  if { [regexp {^sg13g2_s?df} [[$inst getMaster] getName]] } {
    incr flops
  }
}
set counts [dict create]
dict for {name tree} $register_tree {
  dict incr counts $tree
}
dict for {tree count} $counts {
  record registers $tree $count
}
record registers untraced [expr { $flops - [dict size $register_tree] }]
if { ![dict exists $counts core] } {
  give_up "no register traced from the clk_core pad"
}

# Tree of the register, SRAM port, clock gate or PHY at one end of a path
proc pin_tree { pin } {
  if { [get_property $pin is_port] } {
    return port
  }
  set inst [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]]
  foreach table [list $::register_tree $::gate_tree] {
    if { [dict exists $table $inst] } {
      return [dict get $table $inst]
    }
  }
  set port [string index [get_property $pin lib_pin_name] 0]
  foreach key [list $inst/${port}_CLK $inst/CLK] {
    if { [dict exists $::sram_tree $key] } {
      return [dict get $::sram_tree $key]
    }
  }
  if { $inst eq "u_phy" && [dict exists $::phy_tree u_phy/tx_clk] } {
    return [dict get $::phy_tree u_phy/tx_clk]
  }
  return unknown
}

proc path_class { path } {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  if { $start_name eq "scan_en" } {
    return [list "scan_en" port [pin_tree $end]]
  }
  if { [get_property $start is_port] || [string match u_phy/* $start_name] } {
    return [list "port/PHY input" port [pin_tree $end]]
  }
  set start_tree [pin_tree $start]
  set end_tree [pin_tree $end]
  if { $start_tree eq "unknown" || $end_tree eq "unknown" } {
    set class "unknown"
  } elseif { $start_tree eq $end_tree || $end_tree eq "port" } {
    set class "same tree"
  } elseif { [get_property $end lib_pin_name] eq "SCD" } {
    set class "chain hop"
  } elseif { $start_tree eq "core" } {
    set class "crossing core->domain"
  } elseif { $end_tree eq "core" } {
    set class "crossing domain->core"
  } else {
    set class "crossing domain->domain"
  }
  return [list $class $start_tree $end_tree]
}

# Worst hold path through each delay cell
set delay_cells [get_cells -quiet -filter "ref_name =~ sg13g2_dlygate*"]
set timed 0
foreach cell $delay_cells {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set worst ""
  foreach path [find_timing_paths -path_delay min -through $output -group_path_count 1] {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < [lindex $worst 0] } {
      set worst [concat $slack [path_class $path] [list [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] [get_name [get_property $path startpoint_clock]] \
        [get_name [get_property $path endpoint_clock]]]]
    }
  }
  set area [format %.2f [master_area [[ord::get_db] findMaster $master]]]
  if { $worst eq "" } {
    record delay $name $master $area [prefix $name] none
    continue
  }
  incr timed
  lassign $worst slack class start_tree end_tree start end start_clock end_clock
  record delay $name $master $area [prefix $name] [format %.4f $slack] $start $end $start_clock $end_clock \
    $start_tree $end_tree $class
}
record delaycheck [llength $delay_cells] $timed
if { [llength $delay_cells] > 0 && $timed == 0 } {
  give_up "no hold path through any of [llength $delay_cells] delay cells"
}

# Clock arrivals
# Late rise arrival at each clock pin from the clock's source, with the constraints'
# derates. A pin behind an odd number of inverters counts from the falling edge, and
# is listed apart because its offset includes the pad's rise and fall difference.
proc clock_arrival { pin clock } {
  set fall_time [sta::time_sta_ui [lindex [$clock waveform] 1]]
  set best ""
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  set iterator [$vertex path_iterator rise max]
  while { [$iterator has_next] } {
    set path [$iterator next]
    if { ![regexp { (\S+) ([\^v]) \(clock} [$path tag] -> tag_clock edge] || $tag_clock ne [get_name $clock] } {
      continue
    }
    set arrival [sta::time_sta_ui [$path arrival]]
    if { $edge eq "v" } {
      set arrival [expr { $arrival - $fall_time }]
    }
    if { $best eq "" || $arrival > [lindex $best 0] } {
      set best [list $arrival $edge]
    }
  }
  $iterator finish
  return $best
}

set own_clock {core clk_core rx rx_clk ul ul_iq_clk rmii rmii_ref_clk spi spi_sclk}
proc tree_clock { tree } {
  if { $::mode eq "func" } {
    return [get_clocks [dict get $::own_clock $tree]]
  }
  return $::clk_core
}

array set tree_arrivals {}
set missing 0
foreach { pin tree } $register_pins {
  set arrival [clock_arrival [get_pins $pin] [tree_clock $tree]]
  if { $arrival eq "" } {
    incr missing
  } elseif { [lindex $arrival 1] eq "v" } {
    record falling [string map {\\ ""} $pin] $tree [format %.4f [lindex $arrival 0]]
  } else {
    lappend tree_arrivals($tree) [lindex $arrival 0]
    record arrival $tree [string map {\\ ""} $pin] [format %.4f [lindex $arrival 0]]
  }
}
foreach tree {core rx ul rmii spi} {
  if { ![info exists tree_arrivals($tree)] } {
    give_up "no clock arrival at the registers of tree $tree"
  }
  set values [lsort -real $tree_arrivals($tree)]
  set sum 0.0
  foreach value $values {
    set sum [expr { $sum + $value }]
  }
  record tree $tree [get_name [tree_clock $tree]] [llength $values] \
    [format %.4f [lindex $values 0]] [format %.4f [lindex $values end]] [format %.4f [expr { $sum / [llength $values] }]]
}
record treecheck missing $missing
foreach { table kind } [list $sram_pins sram $phy_tree phy] {
  foreach { pin tree } $table {
    set arrival [clock_arrival [get_pins $pin] [tree_clock $tree]]
    record $kind $pin $tree [expr { $arrival eq "" ? "none" : [format %.4f [lindex $arrival 0]] }]
  }
}

record end
close $out
