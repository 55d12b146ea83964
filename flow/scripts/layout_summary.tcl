# LAYOUT SUMMARY
# Figures of the loaded layout, written to $::env(REPORTS_DIR)/summary_STAGE.rpt.
proc layout_summary {stage} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  set cells 0
  set cell_area 0.0
  set tap_area 0.0
  set macros 0
  set macro_area 0.0
  set flops 0
  set scan_flops 0
  set clock_gates 0
  set hold_buffers 0
  set hold_area 0.0
  set flavour_count [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[string match TAPCELL* $name]} {
      set tap_area [expr {$tap_area + $area}]
      continue
    }
    if {[$master isFiller]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(SDF|DFF)} $name -> kind]} {
      incr flops
      if {$kind eq "SDF"} {
        incr scan_flops
      }
    }
    if {[string match ICG* $name]} {
      incr clock_gates
    }
    if {[string match hold* [$inst getName]]} {
      incr hold_buffers
      set hold_area [expr {$hold_area + $area}]
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
      dict incr flavour_count $flavour
    }
  }

  set file [open $::env(REPORTS_DIR)/summary_$stage.rpt w]
  puts $file [format "stage                %s" $stage]
  puts $file [format "core_um              %.2f x %.2f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
  puts $file [format "core_area_um2        %.1f" $core_area]
  puts $file [format "cells                %d" $cells]
  puts $file [format "cell_area_um2        %.1f" $cell_area]
  puts $file [format "tap_area_um2         %.1f" $tap_area]
  puts $file [format "macros               %d" $macros]
  puts $file [format "macro_area_um2       %.1f" $macro_area]
  puts $file [format "utilization_pct      %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  puts $file [format "utilization_taps_pct %.1f" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
  puts $file [format "flops                %d" $flops]
  puts $file [format "scan_flops           %d" $scan_flops]
  puts $file [format "clock_gates          %d" $clock_gates]
  puts $file [format "hold_buffers         %d (%.1f um2, %.2f%% of cell area)" $hold_buffers $hold_area \
    [expr {100 * $hold_area / $cell_area}]]
  foreach flavour {L R SL} {
    puts $file [format "cells_%-14s %d (%.1f%%)" ${flavour}VT [dict get $flavour_count $flavour] \
      [expr {$cells ? 100.0 * [dict get $flavour_count $flavour] / $cells : 0}]]
  }
  puts $file [format "setup_wns_ps         %.1f" [sta::worst_slack -max]]
  puts $file [format "setup_tns_ps         %.1f" [sta::total_negative_slack -max]]
  puts $file [format "hold_wns_ps          %.1f" [sta::worst_slack -min]]
  puts $file [format "hold_tns_ps          %.1f" [sta::total_negative_slack -min]]
  close $file
  if {$stage ne "floorplan" && $stage ne "place"} {
    set clock_file [open $::env(REPORTS_DIR)/clock_$stage.rpt w]
    foreach scene {slow fast} {
      with_output_to_variable latency { report_clock_latency -scenes $scene -digits 1 }
      with_output_to_variable setup_skew { report_clock_skew -scenes $scene -digits 1 }
      with_output_to_variable hold_skew { report_clock_skew -hold -scenes $scene -digits 1 }
      puts $clock_file "scene $scene\n$latency\n$setup_skew\n$hold_skew"
    }
    close $clock_file
  }
  report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $::env(REPORTS_DIR)/paths_$stage.rpt
  report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 \
    -digits 1 > $::env(REPORTS_DIR)/hold_paths_$stage.rpt
}
