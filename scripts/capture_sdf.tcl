# SDF of the routed chip in capture mode at one corner, for scripts/capture_sim.sh
# Reads ODB_FILE, SPEF_FILE, TIMING_CORNER and CAPTURE_DIR. With CAPTURE_NETLIST set it
# also writes the netlist and the list of synchroniser crossings.

source scripts/timing_corner.tcl
set ::env(TIMING_SDC) constraints/amaryllis_capture.sdc
load_corner $::env(TIMING_CORNER)
set out $::env(CAPTURE_DIR)
set block [ord::get_db_block]
set netlist [expr { [info exists ::env(CAPTURE_NETLIST)] && $::env(CAPTURE_NETLIST) ne "" }]

# Flop that drives a net, through the buffers and hold delay cells on the way
proc driving_flop { net } {
  while { $net != "NULL" } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      return "NULL"
    }
    set master [[$driver getMaster] getName]
    if { [string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] } {
      set net [[$driver findITerm A] getNet]
    } elseif { [$driver findITerm CLK] != "NULL" && [$driver findITerm Q] != "NULL" } {
      return $driver
    } else {
      return "NULL"
    }
  }
  return "NULL"
}

# Synchroniser crossings
# The first stage of every synchroniser whose input comes from a flop. Reset
# synchronisers (tie cell) and the PHY status synchroniser (macro pin) drop out.
if { $netlist } {
  set crossings [open $out/crossings.txt w]
  set count 0
  foreach inst [$block getInsts] {
    if { ![string match *.stage1_q* [$inst getName]] || [$inst findITerm D] == "NULL" } {
      continue
    }
    set source [driving_flop [[$inst findITerm D] getNet]]
    if { $source != "NULL" } {
      puts $crossings "[$source getName] [$inst getName]"
      incr count
    }
  }
  close $crossings
  puts "$count synchroniser crossings"
}

# Plain instance names
# Icarus reads an SDF instance path as a hierarchy and splits it at every dot, so
# it cannot find the flat names that synthesis gives. Every instance whose name is
# not a plain identifier is renamed cell_N, and the pairs go to names.txt.
set names [open $out/names.txt w]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name] } {
    continue
  }
  set plain cell_[$inst getId]
  if { [$block findInst $plain] != "NULL" } {
    give_up "$plain exists already"
  }
  $inst rename $plain
  puts $names "$plain $name"
  incr renamed
}
close $names
puts "$renamed instances renamed"

write_sdf -divider / -digits 4 -no_timestamp $out/amaryllis.sdf
puts "wrote $out/amaryllis.sdf"

# Netlist without fill, decap and supply pad cells, which have no signal pins. The
# database file itself is not written.
if { !$netlist } {
  exit 0
}
set physical [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { ![dict exists $physical $name] } {
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    dict set physical $name [expr { $signals == 0 }]
  }
  if { [dict get $physical $name] } {
    odb::dbInst_destroy $inst
  }
}

# Groups of standard cells
# Icarus finds an SDF instance by a linear search among its parent's children, so
# annotating 34,000 cells side by side takes a quarter of an hour. The standard cells
# go into modules of at most 256 neighbours each, and pads, macros and the PHY stay
# at the top. Neighbours are taken along strips 40 um high, which keeps the ports of
# a group few. The SDF paths are rewritten to match (groups.txt, drivers.txt).
set group_size 256
set strip [expr { 40 * [$block getDbUnitsPerMicron] }]
set cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_* $master] && ![string match sg13g2_IOPad* $master] } {
    lassign [$inst getLocation] x y
    lappend cells [list [expr { $y / $strip }] $x $inst]
  }
}
set cells [lsort -integer -index 1 $cells]
set cells [lsort -integer -index 0 $cells]
set group_of [dict create]
set members [dict create]
set groups_file [open $out/groups.txt w]
set index 0
foreach cell $cells {
  set inst [lindex $cell 2]
  set group group_[expr { $index / $group_size }]
  dict set group_of $inst $group
  dict lappend members $group $inst
  puts $groups_file "[$inst getName] $group"
  incr index
}
close $groups_file

# Verilog name of a net at the top, and inside a group
proc net_name { net } {
  set bterms [$net getBTerms]
  if { [llength $bterms] > 0 } {
    return [[lindex $bterms 0] getName]
  }
  return n[$net getId]
}

# Pin connections of one instance, with bus pins joined MSB first
proc connections { inst inside } {
  set pins {}
  set buses [dict create]
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} && [regexp {^(.*)\[([0-9]+)\]$} [$mterm getName] -> base bit] } {
      if { ![dict exists $buses $base] || [dict get $buses $base] < $bit } {
        dict set buses $base $bit
      }
    }
  }
  set bits [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    set name [expr { $inside ? "n[$net getId]" : [net_name $net] }]
    set pin [[$iterm getMTerm] getName]
    if { [regexp {^(.*)\[([0-9]+)\]$} $pin -> base bit] } {
      dict set bits $base $bit $name
    } else {
      lappend pins ".$pin\($name\)"
    }
  }
  dict for {base top} $buses {
    set parts {}
    for { set bit $top } { $bit >= 0 } { incr bit -1 } {
      if { [dict exists $bits $base $bit] } {
        lappend parts [dict get $bits $base $bit]
      } else {
        lappend parts "unconnected_[$inst getId]_${base}_$bit"
      }
    }
    lappend pins ".$base\(\{[join $parts {, }]\}\)"
  }
  return [join $pins ", "]
}

# Nets of each group, with the group's own drivers
set drivers_file [open $out/drivers.txt w]
set group_nets [dict create]
set group_outputs [dict create]
set top_nets [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set users [dict create]
  foreach bterm [$net getBTerms] {
    dict set users top 1
    if { [$bterm getIoType] == "INPUT" } {
      puts $drivers_file "[$bterm getName] n[$net getId]"
    }
  }
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    set inst [$iterm getInst]
    set group [expr { [dict exists $group_of $inst] ? [dict get $group_of $inst] : "top" }]
    dict set users $group 1
    if { [$iterm getIoType] != "INPUT" } {
      puts $drivers_file "[$inst getName]/[[$iterm getMTerm] getName] n[$net getId]"
      if { $group != "top" } {
        dict set group_outputs $group $net 1
      }
    }
  }
  foreach group [dict keys $users] {
    if { $group != "top" } {
      dict lappend group_nets $group $net
    }
  }
  if { [dict size $users] > 1 || [dict exists $users top] } {
    dict set top_nets $net 1
  }
}
close $drivers_file

# Top module
set verilog [open $::env(CAPTURE_NETLIST) w]
set ports [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bit -1
  regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
  if { ![dict exists $ports $name] || [dict get $ports $name width] < $bit + 1 } {
    dict set ports $name width [expr { $bit + 1 }]
  }
  dict set ports $name direction [string tolower [$bterm getIoType]]
}
puts $verilog "// Generated by scripts/capture_sdf.tcl from [file tail $::env(ODB_FILE)]"
puts $verilog "module [$block getName] ([join [dict keys $ports] {, }]);"
dict for {name port} $ports {
  set range [expr { [dict get $port width] > 0 ? "\[[expr { [dict get $port width] - 1 }]:0\] " : "" }]
  puts $verilog "  [dict get $port direction] $range$name;"
}
dict for {net unused} $top_nets {
  if { [llength [$net getBTerms]] == 0 } {
    puts $verilog "  wire n[$net getId];"
  }
}
foreach inst [$block getInsts] {
  if { ![dict exists $group_of $inst] } {
    puts $verilog "  [[$inst getMaster] getName] [$inst getName] ([connections $inst 0]);"
  }
}
dict for {group nets} $group_nets {
  set pins {}
  foreach net $nets {
    if { [dict exists $top_nets $net] } {
      lappend pins ".n[$net getId]\([net_name $net]\)"
    }
  }
  puts $verilog "  $group $group ([join $pins {, }]);"
}
puts $verilog "endmodule"

# Group modules
dict for {group nets} $group_nets {
  set names {}
  set declarations {}
  foreach net $nets {
    set name n[$net getId]
    if { [dict exists $top_nets $net] } {
      lappend names $name
      set direction [expr { [dict exists $group_outputs $group $net] ? "output" : "input" }]
      lappend declarations "  $direction $name;"
    } else {
      lappend declarations "  wire $name;"
    }
  }
  puts $verilog "module $group ([join $names {, }]);"
  puts $verilog [join $declarations "\n"]
  foreach inst [dict get $members $group] {
    puts $verilog "  [[$inst getMaster] getName] [$inst getName] ([connections $inst 1]);"
  }
  puts $verilog "endmodule"
}
close $verilog
puts "wrote $::env(CAPTURE_NETLIST): [dict size $group_nets] groups of at most $group_size cells"
