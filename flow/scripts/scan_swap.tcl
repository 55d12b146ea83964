# SCAN FLOPS
# The kit has no working scan replacement, so each DFFHQNxN becomes the
# SDFHxN of its threshold here, before placement. Both have only QN, so a chain
# inverts at every stage. Until the chains are stitched each flop shifts into
# itself (SI on its own QN), which keeps the scan inputs short and timed.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> size flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {![dict exists $nets QN]} {
    dict set nets QN [odb::dbNet_create $block ${name}_qn]
    [$scan_flop findITerm QN] connect [dict get $nets QN]
  }
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr left
  }
}
utl::info FLW 901 "Scan: $swapped flops swapped for scan flops, $left flops left without a scan twin."
if {$left > 0} {
  error "scan_swap: $left flops have no scan twin"
}
