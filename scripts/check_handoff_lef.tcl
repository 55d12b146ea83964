source [file dirname [info script]]/kit_lefs.tcl
source [file dirname [info script]]/check_items.tcl

set failed 0

proc unreadable {text} {
  puts "check_handoff_lef: cannot read $text"
  exit 2
}

proc result {status rule text} {
  global failed
  if {$status eq "FAIL"} {
    incr failed
  }
  puts [format "%-5s %-16s %s" $status $rule $text]
  check_item lef/$rule $status
}

proc box {shape} {
  list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $a 2] > [lindex $b 0] && [lindex $a 1] < [lindex $b 3] && [lindex $a 3] > [lindex $b 1]}
}

proc contains {outer inner} {
  expr {[lindex $outer 0] <= [lindex $inner 0] && [lindex $outer 1] <= [lindex $inner 1]
    && [lindex $outer 2] >= [lindex $inner 2] && [lindex $outer 3] >= [lindex $inner 3]}
}

proc area {box} {
  expr {wide([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}
}

# INPUTS
foreach name {CHECK_LEF CHECK_DEF CHECK_BLOCK_LEFS CHECK_KEEPOUT CHECK_PIN_LAYERS CHECK_OBS_LAYERS CHECK_SUPPLY_LAYERS PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    unreadable "the setting $name, which is empty"
  }
}
foreach lef [concat [kit_lefs $::env(PLATFORM_DIR)] $::env(CHECK_BLOCK_LEFS)] {
  if {![file readable $lef] || [catch {read_lef $lef} message]} {
    unreadable "$lef [expr {[info exists message] ? $message : ""}]"
  }
}
set libraries_before [llength [[ord::get_db] getLibs]]
if {![file readable $::env(CHECK_LEF)] || [catch {read_lef -library $::env(CHECK_LEF)} message]} {
  unreadable "$::env(CHECK_LEF) [expr {[info exists message] ? $message : ""}]"
}
set library [lindex [[ord::get_db] getLibs] end]
if {[llength [[ord::get_db] getLibs]] != $libraries_before + 1 || [llength [$library getMasters]] != 1} {
  unreadable "$::env(CHECK_LEF): one macro expected"
}
set master [lindex [$library getMasters] 0]
if {![file readable $::env(CHECK_DEF)] || [catch {read_def $::env(CHECK_DEF)} message]} {
  unreadable "$::env(CHECK_DEF) [expr {[info exists message] ? $message : ""}]"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [box [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set keepout [expr {round($::env(CHECK_KEEPOUT) * $dbu)}]
set keepout_box [list [expr {$die_x1 - $keepout}] [expr {$die_y1 - $keepout}] $die_x1 $die_y1]
puts "check_handoff_lef: [$master getName] in $::env(CHECK_LEF) against [$block getName] in $::env(CHECK_DEF)"

# OUTLINE
set size [list 0 0 [$master getWidth] [$master getHeight]]
if {[$master getName] ne [$block getName] || [$master getType] ne "BLOCK" || $size ne $die} {
  result FAIL outline "[$master getName] [$master getType] $size against [$block getName] $die"
} else {
  result PASS outline "[$master getName], BLOCK, [expr {($die_x1 - $die_x0) / double($dbu)}] x [expr {($die_y1 - $die_y0) / double($dbu)}] um as the die"
}

# PINS
# Each signal pin has the layout's shapes, direction and use, stands on the die
# edge and on a signal layer. The supply pins hold every supply pin shape of the
# layout, and their other shapes are its straps.
# Shapes of a pin of the abstract (getMPins, getGeometry) or of the layout
# (getBPins, getBoxes), as a sorted list of {layer xMin yMin xMax yMax}.
proc pin_shapes {term pins boxes} {
  set shapes {}
  foreach pin [$term $pins] {
    foreach shape [$pin $boxes] {
      lappend shapes [list [[$shape getTechLayer] getName] {*}[box $shape]]
    }
  }
  lsort $shapes
}

proc on_edge {shape} {
  global die_x0 die_y0 die_x1 die_y1
  lassign $shape layer x0 y0 x1 y1
  expr {$x0 == $die_x0 || $y0 == $die_y0 || $x1 == $die_x1 || $y1 == $die_y1}
}

# Supply wires of a net on the given layers, as {layer xMin yMin xMax yMax}.
proc supply_wires {net layers} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      set layer [[$sbox getTechLayer] getName]
      if {$layer in $layers} {
        lappend shapes [list $layer {*}[box $sbox]]
      }
    }
  }
  return $shapes
}

set lef_names [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
set def_names [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
set missing {}
foreach name $def_names {
  if {[$master findMTerm $name] eq "NULL"} {
    lappend missing $name
  }
}
set extra {}
foreach name $lef_names {
  if {[$block findBTerm $name] eq "NULL"} {
    lappend extra $name
  }
}
if {[llength $missing] || [llength $extra]} {
  result FAIL pin_names "[llength $lef_names] in the abstract, [llength $def_names] in the layout; missing [lrange $missing 0 4], extra [lrange $extra 0 4]"
} else {
  result PASS pin_names "[llength $lef_names] pins, the layout's"
}

set wrong {}
set signal_count 0
set obstructions {}
foreach shape [$master getObstructions] {
  dict lappend obstructions [[$shape getTechLayer] getName] [box $shape]
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} continue
  set use [$bterm getSigType]
  if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne $use} {
    lappend wrong "$name is [$mterm getIoType] [$mterm getSigType], [$bterm getIoType] $use in the layout"
    continue
  }
  set shapes [pin_shapes $mterm getMPins getGeometry]
  set layout_shapes [pin_shapes $bterm getBPins getBoxes]
  foreach shape $shapes {
    if {[overlaps [lrange $shape 1 4] $keepout_box]} {
      lappend wrong "$name has a shape in the keep-out: $shape"
    }
  }
  if {$use ni {POWER GROUND}} {
    incr signal_count
    if {$shapes ne $layout_shapes} {
      lappend wrong "$name has $shapes, the layout $layout_shapes"
      continue
    }
    foreach shape $shapes {
      if {[lindex $shape 0] ni $::env(CHECK_PIN_LAYERS) || ![on_edge $shape]} {
        lappend wrong "$name has $shape, off the edge or off the signal layers"
      }
    }
    continue
  }

  # Supply: the layout's pins, then straps of the same net.
  set straps [supply_wires [$bterm getNet] $::env(CHECK_SUPPLY_LAYERS)]
  foreach shape $layout_shapes {
    if {$shape ni $shapes} {
      lappend wrong "$name lacks the layout's pin shape $shape"
    }
  }
  foreach shape $shapes {
    if {[lindex $shape 0] ni $::env(CHECK_SUPPLY_LAYERS)} {
      lappend wrong "$name has $shape, off the supply layers"
    } elseif {$shape ni $layout_shapes && $shape ni $straps} {
      lappend wrong "$name has $shape, which is neither a pin nor a strap of the layout"
    }
  }
  set covered 0
  foreach strap $straps {
    set layer [lindex $strap 0]
    set inside [expr {$strap in $shapes}]
    if {!$inside && [dict exists $obstructions $layer]} {
      foreach box [dict get $obstructions $layer] {
        if {[contains $box [lrange $strap 1 4]]} {
          set inside 1
          break
        }
      }
    }
    if {$inside} {
      incr covered
    } else {
      lappend wrong "$name strap $strap is neither a pin nor an obstruction"
    }
  }
  set supply($name) "[llength $shapes] pin shapes, $covered of [llength $straps] straps on $::env(CHECK_SUPPLY_LAYERS) shown"
}
if {[llength $wrong]} {
  result FAIL pins "[llength $wrong] faults, such as: [join [lrange $wrong 0 2] {; }]"
} else {
  result PASS pins "$signal_count signal pins as laid, on the edge and on $::env(CHECK_PIN_LAYERS); [join [lmap {name text} [array get supply] { string cat $name ": " $text }] {, }]"
}

# OBSTRUCTIONS
# Each layer below the straps is closed over the die, and open over the keep-out.
foreach layer $::env(CHECK_OBS_LAYERS) {
  set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  set total 0
  set faults {}
  foreach box $boxes {
    if {[overlaps $box $keepout_box]} {
      lappend faults "[lrange $box 0 3] reaches into the keep-out"
    }
    if {![contains $die $box]} {
      lappend faults "[lrange $box 0 3] leaves the die"
    }
    incr total [area $box]
  }
  for {set i 0} {$i < [llength $boxes]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
      if {[overlaps [lindex $boxes $i] [lindex $boxes $j]]} {
        lappend faults "two obstructions overlap"
      }
    }
  }
  set open [expr {[area $die] - [area $keepout_box]}]
  if {$total != $open} {
    lappend faults [format "%.1f of %.1f um2 closed" [expr {$total / double($dbu * $dbu)}] [expr {$open / double($dbu * $dbu)}]]
  }
  if {[llength $faults]} {
    result FAIL obs/$layer [join $faults {; }]
  } else {
    result PASS obs/$layer "die closed but for the keep-out of $::env(CHECK_KEEPOUT) um"
  }
}

puts "check_handoff_lef: $failed failed"
write_check_items
exit [expr {$failed ? 1 : 0}]
