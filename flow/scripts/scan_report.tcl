# SCAN CHAIN REPORT
# Traces each chain on the database from scan_in[k] to scan_out[k] through
# buffers and inverters, and writes the order and the inversions as JSON.
# Any break, branch, stray flop or chain over the limit stops with an error.
source $::env(FLOW_SCRIPTS)/scan_count.tcl
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set longest_chain 300

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

# Next stage from a net: the SI pins and scan outputs that it reaches through
# buffers and inverters, each with the inversion on the way.
proc scan_loads {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inverted]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$inverted ^ ($kind eq "INV" || $kind eq "CKINV")}]]
          }
        }
      }
    }
  }
  return $found
}

set planned [planned_scan_chains]
set inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend inputs [list $index $bterm]
  }
}
set inputs [lsort -integer -index 0 $inputs]
set own [lindex [own_scan_ports $block [lmap input $inputs {[lindex $input 1] getName}] {} $planned] 0]
set inputs [lrange $inputs 0 [expr {[llength $own] - 1}]]
if {[llength $inputs] != $planned} {
  error "scan_report: [llength $inputs] scan inputs, but the package plans $planned chains"
}

set flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr flops
  }
}

set chained {}
set records {}
foreach input $inputs {
  lassign $input index bterm
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "scan_report: scan_in\[$index\] drives nothing"
  }
  set stages {}
  set parity 0
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "scan_report: chain $index branches or breaks after [llength $stages] flops ([llength $loads] loads)"
    }
    lassign [lindex $loads 0] kind target inverted
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$index\]"} {
        error "scan_report: chain $index ends at $target"
      }
      set parity [expr {$parity ^ $inverted}]
      break
    }
    set name [$target getName]
    if {[dict exists $chained $name]} {
      error "scan_report: $name stands in two chains or a loop"
    }
    dict set chained $name 1
    set parity [expr {$parity ^ $inverted ^ 1}]
    lappend stages [format {{"flop": %s, "cell": %s, "si_inverted": %s, "inverts": %s}} \
      [json_string $name] [json_string [[$target getMaster] getName]] \
      [expr {$inverted ? "true" : "false"}] [expr {$inverted ? "false" : "true"}]]
    set net [[$target findITerm QN] getNet]
  }
  if {[llength $stages] > $longest_chain} {
    error "scan_report: chain $index holds [llength $stages] flops"
  }
  lappend records [format "    {\"chain\": %d, \"scan_in\": %s, \"scan_out\": %s, \"length\": %d, \"output_inverted\": %s, \"inverted\": %s,\n     \"stages\": \[\n      %s\n     \]}" \
    $index [json_string "scan_in\[$index\]"] [json_string "scan_out\[$index\]"] [llength $stages] \
    [expr {$inverted ? "true" : "false"}] [expr {$parity ? "true" : "false"}] [join $stages ",\n      "]]
}
if {[dict size $chained] != $flops} {
  error "scan_report: [dict size $chained] of $flops scan flops are chained"
}

set file [open $::env(SCAN_REPORT) w]
puts $file "{"
puts $file "  \"design\": [json_string [$block getName]],"
puts $file "  \"database\": [json_string $::env(LAYOUT_DB)],"
puts $file "  \"flops\": $flops,"
puts $file "  \"chains\": \["
puts $file [join $records ",\n"]
puts $file "  \]"
puts $file "}"
close $file
utl::info FLW 903 "Scan report: [llength $inputs] chains, $flops flops, written to $::env(SCAN_REPORT)."
