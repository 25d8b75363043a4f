# Supply source points of the static IR-drop check, taken from a routed database
#
#   ODB_FILE=.../6_final.odb POWER_TOML=build/power/sources.toml \
#     openroad -no_init -exit -threads 1 scripts/power_sources.tcl

proc give_up { text } {
  puts "error: $text"
  exit 1
}

foreach name {ODB_FILE POWER_TOML} {
  if { ![info exists ::env($name)] } {
    give_up "$name is not set"
  }
}
if { ![file readable $::env(ODB_FILE)] } {
  give_up "missing input $::env(ODB_FILE)"
}
read_db $::env(ODB_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer TopMetal2]

# Supply pads
# The package has 8 core supply pads, numbered from 0 for each net, so a lost pad shows
# as a short count or a gap in the numbers.
set supply_pads 0
foreach pattern {u_pad_vdd_ u_pad_vss_} {
  set numbers {}
  foreach inst [$block getInsts] {
    if { [regexp "^${pattern}(\\d+)\$" [$inst getName] -> number] } {
      lappend numbers $number
    }
  }
  set numbers [lsort -integer $numbers]
  for { set i 0 } { $i < [llength $numbers] } { incr i } {
    if { [lindex $numbers $i] != $i } {
      give_up "supply pad $pattern$i is missing"
    }
  }
  incr supply_pads [llength $numbers]
}
if { $supply_pads != 8 } {
  give_up "$supply_pads core supply pads instead of 8"
}

# Pads by side
# Each pad goes to its nearest die edge and is listed along that edge.
set sides {west east south north}
foreach side $sides {
  dict set pads $side {}
}
foreach inst [$block getInsts] {
  if { ![string match u_pad_* [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  set gaps [list [expr { [$box xMin] - [$die xMin] }] [expr { [$die xMax] - [$box xMax] }] \
    [expr { [$box yMin] - [$die yMin] }] [expr { [$die yMax] - [$box yMax] }]]
  set side [lindex $sides [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]]
  set along [expr { $side in {west east} ? [$box yMin] : [$box xMin] }]
  dict lappend pads $side [list $along $inst]
}

# Straps of one net in one pad's span
# A strap is a TopMetal2 shape running across the pad's side into the pad, with its
# centre line inside the pad's span. Returns the source point on each strap, where its
# centre line crosses the given distance (dbu) from the die edge.
proc strap_points { net side pad edge } {
  global block dbu layer
  set pad_box [$pad getBBox]
  set points {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [$wire getTechLayer] ne $layer } {
        continue
      }
      if { [$wire xMax] <= [$pad_box xMin] || [$wire xMin] >= [$pad_box xMax] ||
           [$wire yMax] <= [$pad_box yMin] || [$wire yMin] >= [$pad_box yMax] } {
        continue
      }
      if { $side in {west east} } {
        set centre [expr { ([$wire yMin] + [$wire yMax]) / 2.0 }]
        set in_span [expr { [$wire getDX] > [$wire getDY] &&
          $centre >= [$pad_box yMin] && $centre <= [$pad_box yMax] }]
        set x $edge
        set y $centre
      } else {
        set centre [expr { ([$wire xMin] + [$wire xMax]) / 2.0 }]
        set in_span [expr { [$wire getDY] > [$wire getDX] &&
          $centre >= [$pad_box xMin] && $centre <= [$pad_box xMax] }]
        set x $centre
        set y $edge
      }
      if { !$in_span } {
        continue
      }
      if { $x < [$wire xMin] || $x > [$wire xMax] || $y < [$wire yMin] || $y > [$wire yMax] } {
        give_up [format "%s point (%s, %s) lies outside its strap at %s" \
          $net [expr { $x / $dbu }] [expr { $y / $dbu }] [$pad getName]]
      }
      lappend points [list [expr { $x / $dbu }] [expr { $y / $dbu }]]
    }
  }
  return $points
}

# Source points
# VDD enters through the straps in the two pads beside each VDD pad, VSS through the
# straps in each VSS pad's own span, at 300 um and 310 um from the die edge.
set rows {}
foreach {net pattern distance} {VDD u_pad_vdd_* 300.0 VSS u_pad_vss_* 310.0} {
  set count 0
  set offset [expr { $distance * $dbu }]
  set edges [list [expr { [$die xMin] + $offset }] [expr { [$die xMax] - $offset }] \
    [expr { [$die yMin] + $offset }] [expr { [$die yMax] - $offset }]]
  foreach side $sides edge $edges {
    set points {}
    set row [lsort -integer -index 0 [dict get $pads $side]]
    for { set i 0 } { $i < [llength $row] } { incr i } {
      set pad [lindex $row $i 1]
      if { ![string match $pattern [$pad getName]] } {
        continue
      }
      incr count
      set span_pads [list $pad]
      if { $net eq "VDD" } {
        set span_pads [list [lindex $row $i-1 1] [lindex $row $i+1 1]]
      }
      set found {}
      foreach span_pad $span_pads {
        if { $span_pad ne "" } {
          lappend found {*}[strap_points $net $side $span_pad $edge]
        }
      }
      if { $found eq {} } {
        give_up "[$pad getName] has no $net strap on TopMetal2"
      }
      lappend points {*}$found
    }
    set along [expr { $side in {west east} ? 1 : 0 }]
    foreach point [lsort -unique -real -index $along $points] {
      lappend rows $net $point
    }
  }
  if { $count == 0 } {
    give_up "no $net supply pad ($pattern)"
  }
}

# TOML fragment
set command "ODB_FILE=$::env(ODB_FILE) POWER_TOML=$::env(POWER_TOML)"
append command " openroad -no_init -exit -threads 1 scripts/power_sources.tcl"
set out [open $::env(POWER_TOML) w]
puts $out "# Generated by $command"
puts $out "# The core supplies enter only at their pads, and the pad ring takes them to the"
puts $out "# TopMetal2 straps between the pads and the core ring. VDD enters in the straps in"
puts $out "# the two pads beside each VDD pad, 300 um from the die edge, and VSS in those in"
puts $out "# each VSS pad, 310 um from the die edge."
puts $out ""
puts $out "\[power\]"
puts $out "mode = \"func\""
foreach net {VDD VSS} {
  puts $out "sources.$net = \["
  foreach {row_net point} $rows {
    if { $row_net eq $net } {
      puts $out [format "  \[\"TopMetal2\", %s, %s\]," {*}$point]
    }
  }
  puts $out "\]"
}
close $out
puts "[expr { [llength $rows] / 2 }] source points written to $::env(POWER_TOML)"
