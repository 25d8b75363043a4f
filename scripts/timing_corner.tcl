# Timing session of the chip at one corner, shared by the clock-tree and PHY reports

set results build/flow/results/ihp-sg13g2/amaryllis/base
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

# Liberty of each corner, as in flow/config.mk
# The kit characterises its SRAMs at -55 C, not at -40 C, for the fast corner.
set phy_views [expr { [info exists ::env(PHY_VIEWS)] ? $::env(PHY_VIEWS) : "views" }]
set slow_libs [list $platform/sg13g2_stdcell_slow_1p08V_125C.lib $platform/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $phy_views/serdes_phy_slow_1p08V_125C.lib views/sg13g2_IOPadAnalog.lib]
set fast_libs [list $platform/sg13g2_stdcell_fast_1p32V_m40C.lib $platform/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $phy_views/serdes_phy_fast_1p32V_m40C.lib views/sg13g2_IOPadAnalog.lib]
foreach sram $srams {
  lappend slow_libs $sram_views/${sram}_slow_1p08V_125C.lib
  lappend fast_libs $sram_views/${sram}_fast_1p32V_m55C.lib
}
# Sign-off scales one extraction's capacitance by 1.12 at the slow corner (maximum RC)
# and by 0.88 at the fast one (minimum RC).
set corners [dict create \
  slow [dict create name slow_1p08V_125C libs $slow_libs capacitance_unit 1.12] \
  fast [dict create name fast_1p32V_m40C libs $fast_libs capacitance_unit 0.88]]

# Each corner runs in an openroad session of its own, because with several corners
# loaded OpenSTA mixes their latencies on generated clocks. The parent only collects
# the verdicts.
proc run_each_corner { title script } {
  set failed 0
  foreach corner {slow fast} {
    set ::env(TIMING_CORNER) $corner
    if { [catch { exec openroad -no_init -no_splash -exit -threads 2 $script >@ stdout 2>@ stderr }] } {
      set failed 1
    }
    puts ""
  }
  if { $failed } {
    puts "$title FAIL"
    exit 1
  }
  puts "$title PASS"
  exit 0
}

proc give_up { text } {
  puts "error: $text"
  exit 1
}

proc load_corner { corner } {
  global corners results

  if { ![dict exists $corners $corner] } {
    give_up "unknown corner $corner"
  }
  set database [expr { [info exists ::env(ODB_FILE)] ? $::env(ODB_FILE) : "$results/4_cts.odb" }]
  set constraints [expr { [info exists ::env(TIMING_SDC)] ? $::env(TIMING_SDC) : "constraints/amaryllis_func.sdc" }]
  set inputs [concat [dict get $corners $corner libs] [list $database $constraints]]
  # "{corner}" in SPEF_FILE stands for the corner's name, for one extraction a corner,
  # read as it stands. A single extraction is read from a copy scaled as sign-off
  # scales it.
  set parasitics "placement estimate"
  set scale 0
  if { [info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne "" } {
    set parasitics [string map [list "{corner}" [dict get $corners $corner name]] $::env(SPEF_FILE)]
    set scale [expr { $parasitics eq $::env(SPEF_FILE) }]
    lappend inputs $parasitics
  }
  foreach file $inputs {
    if { ![file readable $file] } {
      give_up "missing input $file"
    }
  }

  # Timing group from the output rx_clk: that is how the PHY view launches rx_data.
  suppress_message STA 1212
  foreach library [dict get $corners $corner libs] {
    read_liberty $library
  }
  read_db $database
  set ::clock_tree_built 1
  read_sdc $constraints
  set_propagated_clock [all_clocks]

  # Parasitics after the constraints, or the board loads are timed wrongly
  if { $parasitics eq "placement estimate" } {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
  } elseif { $scale } {
    set unit [dict get $corners $corner capacitance_unit]
    set temporary [expr { [info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp" }]
    set scaled [file join $temporary timing_corner_[pid]_$corner.spef]
    exec sed "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $unit PF/" $parasitics > $scaled
    if { [catch { exec grep -m 1 -c "^\\*C_UNIT $unit PF\$" $scaled }] } {
      file delete $scaled
      give_up "no C_UNIT line of 1 PF in $parasitics"
    }
    read_spef $scaled
    file delete $scaled
    set parasitics "$parasitics, capacitance scaled by $unit"
  } else {
    read_spef $parasitics
  }

  puts "[dict get $corners $corner name]: $database, parasitics from $parasitics"
}
