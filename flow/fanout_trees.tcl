# Location-built buffer trees for the scan-enable and reset nets

proc fanout_tree_is_repair { inst } {
  if { ![regexp {^(place|rebuffer|split|wire|load_slew|max_length|fanout|repair)} [$inst getName]] } {
    return 0
  }
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  return [expr { $cell ne "NULL" && [$cell is_buffer] }]
}

proc fanout_tree_pin { inst output } {
  foreach iterm [$inst getITerms] {
    if { $output ? [$iterm isOutputSignal] : [$iterm isInputSignal] } {
      return $iterm
    }
  }
  utl::error FLW 9401 "[$inst getName] has no signal [expr { $output ? "output" : "input" }]"
}

proc fanout_tree_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# Loads below a net through its repair buffers, and the buffers
proc fanout_tree_walk { net loads_name buffers_name } {
  upvar 1 $loads_name loads $buffers_name buffers
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [fanout_tree_is_repair $inst] } {
      lappend buffers $inst
      set next [[fanout_tree_pin $inst 1] getNet]
      if { $next ne "NULL" } {
        fanout_tree_walk $next loads buffers
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      lappend loads $bterm
    }
  }
}

proc fanout_tree_fanout { net } {
  set fanout 0
  foreach iterm [$net getITerms] {
    incr fanout [$iterm isInputSignal]
  }
  foreach bterm [$net getBTerms] {
    incr fanout [expr { [$bterm getIoType] eq "OUTPUT" }]
  }
  return $fanout
}

proc fanout_tree_center { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Position along a Hilbert curve over the core, 2^16 steps a side
proc fanout_tree_hilbert { x y core } {
  set side 65536
  set x [expr { int(($x - [$core xMin]) * double($side - 1) / max(1, [$core dx])) }]
  set y [expr { int(($y - [$core yMin]) * double($side - 1) / max(1, [$core dy])) }]
  set x [expr { min(max($x, 0), $side - 1) }]
  set y [expr { min(max($y, 0), $side - 1) }]
  set distance 0
  for { set step [expr { $side / 2 }] } { $step > 0 } { set step [expr { $step / 2 }] } {
    set rx [expr { ($x & $step) > 0 }]
    set ry [expr { ($y & $step) > 0 }]
    incr distance [expr { $step * $step * ((3 * $rx) ^ $ry) }]
    if { !$ry } {
      if { $rx } {
        set x [expr { $side - 1 - $x }]
        set y [expr { $side - 1 - $y }]
      }
      lassign [list $y $x] x y
    }
  }
  return $distance
}

# Worst slew and load of a net against their Liberty limits, as fractions
proc fanout_tree_usage { net_name } {
  set net [get_nets -quiet $net_name]
  if { [llength $net] != 1 } {
    utl::error FLW 9402 "net $net_name not found in timing graph"
  }
  sta::redirect_string_begin
  report_check_types -net $net -max_slew -max_capacitance -verbose
  set text [sta::redirect_string_end]
  if { ![regexp -line {^max slew\s+([-0-9.e]+)} $text -> slew_limit]
       || ![regexp -line {^slew\s+([-0-9.e]+)} $text -> slew]
       || ![regexp -line {^max capacitance\s+([-0-9.e]+)} $text -> cap_limit]
       || ![regexp -line {^capacitance\s+([-0-9.e]+)} $text -> cap] } {
    utl::error FLW 9403 "no slew or capacitance check on $net_name:\n$text"
  }
  return [list [expr { $slew / $slew_limit }] [expr { $cap / $cap_limit }]]
}

# Settings
if { ![info exists ::env(FANOUT_TREE_NETS)] || [string trim $::env(FANOUT_TREE_NETS)] eq "" } {
  utl::error FLW 9404 "FANOUT_TREE_NETS is not set"
}
set patterns $::env(FANOUT_TREE_NETS)
set fanout_limit 8
set buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set slew_margin 0
set cap_margin 0
if { [info exists ::env(SLEW_MARGIN)] && $::env(SLEW_MARGIN) ne "" } {
  set slew_margin $::env(SLEW_MARGIN)
}
if { [info exists ::env(CAP_MARGIN)] && $::env(CAP_MARGIN) ne "" } {
  set cap_margin $::env(CAP_MARGIN)
}
set slew_target [expr { 1.0 - $slew_margin / 100.0 }]
set cap_target [expr { 1.0 - $cap_margin / 100.0 }]

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach size $buffer_sizes {
  set masters($size) [$db findMaster $size]
  if { $masters($size) eq "NULL" } {
    utl::error FLW 9405 "buffer $size not found"
  }
}

# Root nets
set roots {}
foreach pattern $patterns {
  set matched($pattern) 0
}
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set name [$net getName]
  set hit 0
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      incr matched($pattern)
      set hit 1
    }
  }
  if { !$hit } {
    continue
  }
  set driver [fanout_tree_driver $net]
  if { $driver ne "" && [fanout_tree_is_repair $driver] } {
    continue
  }
  lappend roots $net
}
foreach pattern $patterns {
  if { $matched($pattern) == 0 } {
    utl::error FLW 9406 "FANOUT_TREE_NETS pattern $pattern matches no net"
  }
}

# Macros and hard blockages, where a centroid must not stay
set obstacles {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend obstacles [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    lappend obstacles [$blockage getBBox]
  }
}

set count 0
set report {}
foreach net $roots {
  set root_name [$net getName]
  set loads {}
  set old_buffers {}
  fanout_tree_walk $net loads old_buffers
  set leaves [llength $loads]
  if { $leaves <= $fanout_limit } {
    continue
  }

  # Loads by location
  set items {}
  foreach load $loads {
    if { [string match "*dbBTerm*" $load] } {
      lassign [fanout_tree_center [$load getBBox]] x y
      $load disconnect
    } else {
      lassign [fanout_tree_center [[$load getInst] getBBox]] x y
      $load disconnect
    }
    lappend items [list $x $y $load]
  }

  # Old tree
  set old_area 0
  set old_nets {}
  foreach buffer $old_buffers {
    set old_area [expr { $old_area + [[$buffer getMaster] getWidth] * [[$buffer getMaster] getHeight] }]
    set output_net [[fanout_tree_pin $buffer 1] getNet]
    if { $output_net ne "NULL" } {
      lappend old_nets $output_net
    }
  }
  foreach buffer $old_buffers {
    odb::dbInst_destroy $buffer
  }
  foreach old_net $old_nets {
    odb::dbNet_destroy $old_net
  }

  # Levels of at most eight
  # Each full buffer takes eight pins for one, so the tree keeps every group full and
  # carries a partial remainder up a level. The last level buffers only as many
  # groups as the driver needs, which gives ceil((F-8)/7) buffers for F loads.
  set levels {}
  set new_buffers {}
  while { [llength $items] > $fanout_limit } {
    set keyed {}
    foreach item $items {
      lassign $item x y
      lappend keyed [list [fanout_tree_hilbert $x $y $core] {*}$item]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set total [llength $keyed]
    set groups [expr { min($total / $fanout_limit,
                           int(ceil(($total - $fanout_limit) / double($fanout_limit - 1)))) }]
    set next {}
    set level_buffers {}
    for { set group 0 } { $group < $groups } { incr group } {
      set members [lrange $keyed [expr { $group * $fanout_limit }] [expr { ($group + 1) * $fanout_limit - 1 }]]
      set sum_x 0
      set sum_y 0
      foreach member $members {
        incr sum_x [lindex $member 1]
        incr sum_y [lindex $member 2]
      }
      set x [expr { $sum_x / [llength $members] }]
      set y [expr { $sum_y / [llength $members] }]

      # A centroid inside a macro or keep-out goes to the nearest member instead
      foreach box $obstacles {
        if { $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax] } {
          set best ""
          foreach member $members {
            set distance [expr { abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y) }]
            if { $best eq "" || $distance < $best } {
              set best $distance
              set nearest $member
            }
          }
          set x [lindex $nearest 1]
          set y [lindex $nearest 2]
          break
        }
      }

      while { [$block findInst fanout_tree_$count] ne "NULL" || [$block findNet fanout_tree_$count] ne "NULL" } {
        incr count
      }
      set name fanout_tree_$count
      incr count
      set buffer [odb::dbInst_create $block $masters(sg13g2_buf_1) $name]
      set width [[$buffer getMaster] getWidth]
      set height [[$buffer getMaster] getHeight]
      $buffer setLocation [expr { $x - $width / 2 }] [expr { $y - $height / 2 }]
      $buffer setPlacementStatus PLACED
      set tree_net [odb::dbNet_create $block $name]
      [fanout_tree_pin $buffer 1] connect $tree_net
      foreach member $members {
        set pin [lindex $member 3]
        if { [string match "*dbInst*" $pin] } {
          set pin [fanout_tree_pin $pin 0]
        }
        $pin connect $tree_net
      }
      lappend next [list $x $y $buffer]
      lappend level_buffers $buffer
    }
    foreach member [lrange $keyed [expr { $groups * $fanout_limit }] end] {
      lappend next [lrange $member 1 end]
    }
    lappend levels $level_buffers
    set new_buffers [concat $new_buffers $level_buffers]
    set items $next
  }

  # Top of the tree on the original net
  foreach item $items {
    set pin [lindex $item 2]
    if { [string match "*dbInst*" $pin] } {
      set pin [fanout_tree_pin $pin 0]
    }
    $pin connect $net
  }
  lappend report [list $root_name $leaves [llength $old_buffers] [llength $new_buffers] \
                    [expr { int(ceil(($leaves - $fanout_limit) / double($fanout_limit - 1))) }] \
                    [llength $levels] $old_area $levels]
}

if { $report eq "" } {
  utl::warn FLW 9407 "no net of FANOUT_TREE_NETS has more than $fanout_limit loads"
  return
}

# Drive strength
# Buffers start at the smallest size and go up one step a pass where their net
# exceeds the flow's slew or load margin. A driver that cannot carry the top level
# gets one buffer beside it. Parasitics are estimated again every pass, because a
# master swap drops the estimate of the nets on that cell.
set passes 0
set changed 1
while { $changed } {
  if { [incr passes] > 8 } {
    utl::error FLW 9413 "buffer sizes still changing after 8 passes"
  }
  estimate_parasitics -placement
  set changed 0
  foreach entry $report {
    set root_name [lindex $entry 0]
    if { ![info exists root_buffer($root_name)] } {
      lassign [fanout_tree_usage $root_name] slew_use cap_use
      if { $slew_use > $slew_target || $cap_use > $cap_target } {
        set root [$block findNet $root_name]
        set driver [fanout_tree_driver $root]
        lassign [fanout_tree_center $core] x y
        if { $driver ne "" } {
          lassign [fanout_tree_center [$driver getBBox]] x y
          set x [expr { min(max($x, [$core xMin]), [$core xMax]) }]
          set y [expr { min(max($y, [$core yMin]), [$core yMax]) }]
        }
        while { [$block findInst fanout_tree_$count] ne "NULL" || [$block findNet fanout_tree_$count] ne "NULL" } {
          incr count
        }
        set name fanout_tree_$count
        incr count
        set buffer [odb::dbInst_create $block $masters(sg13g2_buf_1) $name]
        $buffer setLocation [expr { $x - [[$buffer getMaster] getWidth] / 2 }] \
          [expr { $y - [[$buffer getMaster] getHeight] / 2 }]
        $buffer setPlacementStatus PLACED
        set tree_net [odb::dbNet_create $block $name]
        foreach iterm [$root getITerms] {
          if { [$iterm isInputSignal] } {
            $iterm connect $tree_net
          }
        }
        [fanout_tree_pin $buffer 1] connect $tree_net
        [fanout_tree_pin $buffer 0] connect $root
        set root_buffer($root_name) $buffer
        set entry [lreplace $entry 7 7 [concat [lindex $entry 7] [list [list $buffer]]]]
        lset entry 3 [expr { [lindex $entry 3] + 1 }]
        lset entry 5 [expr { [lindex $entry 5] + 1 }]
        set report [lreplace $report [lsearch -exact -index 0 $report $root_name] \
                      [lsearch -exact -index 0 $report $root_name] $entry]
        set changed 1
        continue
      }
    }
    foreach level [lreverse [lindex $entry 7]] {
      foreach buffer $level {
        lassign [fanout_tree_usage [$buffer getName]] slew_use cap_use
        if { $slew_use <= $slew_target && $cap_use <= $cap_target } {
          continue
        }
        set size [lsearch -exact $buffer_sizes [[$buffer getMaster] getName]]
        if { $size + 1 < [llength $buffer_sizes] } {
          $buffer swapMaster $masters([lindex $buffer_sizes [expr { $size + 1 }]])
          set changed 1
        }
      }
    }
  }
}

# Buffers per net
set failures 0
puts [format "%-48s %7s %8s %7s %8s %7s %10s %10s" net loads before after minimum levels "old um2" "new um2"]
foreach entry $report {
  lassign $entry root_name leaves before after minimum depth old_area levels
  set new_area 0
  array unset sizes
  foreach level $levels {
    foreach buffer $level {
      set master [$buffer getMaster]
      set new_area [expr { $new_area + [$master getWidth] * [$master getHeight] }]
      incr sizes([$master getName])
    }
  }
  set micron2 [expr { double([$block getDbUnitsPerMicron]) ** 2 }]
  puts [format "%-48s %7d %8d %7d %8d %7d %10.1f %10.1f" $root_name $leaves $before $after $minimum $depth \
          [expr { $old_area / $micron2 }] [expr { $new_area / $micron2 }]]
  puts "  [lsort -stride 2 [array get sizes]]"

  # Fanout of the driver and of every new buffer
  if { [fanout_tree_fanout [$block findNet $root_name]] > $fanout_limit } {
    utl::warn FLW 9408 "$root_name drives more than $fanout_limit pins"
    incr failures
  }
  lassign [fanout_tree_usage $root_name] slew_use cap_use
  if { $slew_use > 1.0 || $cap_use > 1.0 } {
    utl::warn FLW 9409 [format "%s at %.0f%% of its slew and %.0f%% of its load limit" $root_name \
                          [expr { 100 * $slew_use }] [expr { 100 * $cap_use }]]
    incr failures
  }
  foreach level $levels {
    foreach buffer $level {
      set tree_net [[fanout_tree_pin $buffer 1] getNet]
      set fanout [fanout_tree_fanout $tree_net]
      if { $fanout > $fanout_limit } {
        utl::warn FLW 9410 "[$tree_net getName] drives $fanout pins"
        incr failures
      }
      lassign [fanout_tree_usage [$tree_net getName]] slew_use cap_use
      if { $slew_use > 1.0 || $cap_use > 1.0 } {
        utl::warn FLW 9411 [format "%s at %.0f%% of its slew and %.0f%% of its load limit" \
                              [$tree_net getName] [expr { 100 * $slew_use }] [expr { 100 * $cap_use }]]
        incr failures
      }
    }
  }
}

# Whole design
report_check_types -max_slew -max_capacitance -max_fanout -violators
if { $failures > 0 } {
  utl::error FLW 9412 "$failures fanout, slew or load violations in the rebuilt trees"
}
