# ---------------------------------------------------------------------------
# top_grid_estimate.tcl  Own supply-drop estimate for comparing top grids
# ---------------------------------------------------------------------------

# Not sign-off: it compares grids on one placed database. The grid of
# TRIAL_ODB is ripped up and built again from TRIAL_PDN (empty: kept), the
# instances get TT power from input activity 0.1 and placement parasitics,
# and analyze_power_grid solves VDD from the bump pins. M8 and M9 have no
# resistance in the kit's LEF, so they get 0.05 and 0.4 ohm a square here.
# Via-stack M6 pads taller than 640 nm and the supply shapes over each SRAM
# are counted first. Inputs: TRIAL_ODB, TRIAL_SDC, TRIAL_LIB (the
# partition's typical view), TRIAL_PDN, TRIAL_OUT (voltage CSV).
# Used for trial run top_pdn (runs/top_grid_trials.rst).

set libs /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach flavour {LVT SLVT RVT} {
  foreach lib [lsearch -all -inline -not [glob $libs/asap7sc7p5t_*_${flavour}_TT_nldm_*.lib*] *250407*] {
    if {[string match *FAKE* $lib]} continue
    read_liberty $lib
  }
}
read_liberty $libs/fakeram7_256x256.lib
read_liberty $libs/fakeregfile_64x64.lib
read_liberty $::env(TRIAL_LIB)
read_db $::env(TRIAL_ODB)
read_sdc $::env(TRIAL_SDC)
proc pdn_measure {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach netname {VDD VSS} {
    set net [$block findNet $netname]
    set tall 0; set total 0; set hmax 0
    foreach sw [$net getSWires] {
      foreach box [$sw getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL"} continue
        foreach vb [$via getBoxes] {
          if {[[$vb getTechLayer] getName] ne "M6"} continue
          incr total
          set h [expr {[$vb yMax] - [$vb yMin]}]
          if {$h > $hmax} {set hmax $h}
          if {$h > 640 * $dbu / 1000} {incr tall}
        }
      }
    }
    puts "PDN $netname M6 via pads $total, taller than 640 nm $tall, tallest [expr {$hmax/double($dbu)}]"
  }
  foreach inst [$block getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} continue
    set bb [$inst getBBox]
    foreach netname {VDD} {
      set cnt [dict create]
      foreach sw [[$block findNet $netname] getSWires] {
        foreach box [$sw getWires] {
          if {[$box xMax] < [$bb xMin] || [$box xMin] > [$bb xMax] || [$box yMax] < [$bb yMin] || [$box yMin] > [$bb yMax]} continue
          if {[$box isVia]} { dict incr cnt via } else { dict incr cnt [[$box getTechLayer] getName] }
        }
      }
      puts "SRAM [$inst getName] [[$inst getMaster] getName] $netname $cnt"
    }
  }
}
set tech [ord::get_db_tech]
[$tech findLayer M8] setResistance 0.05
[$tech findLayer M9] setResistance 0.4
if {$::env(TRIAL_PDN) ne ""} {
  pdngen -ripup
  pdngen -reset
  set ::env(TOP_MACRO_HALO) 2
  source $::env(TRIAL_PDN)
  pdngen
}
pdn_measure
source /opt/orfs/flow/platforms/asap7/setRC.tcl
estimate_parasitics -placement
set_power_activity -input -activity 0.1
report_power
analyze_power_grid -net VDD -voltage_file $::env(TRIAL_OUT)
