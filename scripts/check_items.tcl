# ITEMS FILE
# Each judged item as NAME STATUS FIGURE SENSE LIMIT UNIT, tab-separated, with
# - where an item has no figure, closed by a line "end" (scripts/pending.py
# reads it). The file is written only by a run that reached its end, into
# CHECK_ITEMS when that is set.
set check_items {}
if {[info exists ::env(CHECK_ITEMS)] && $::env(CHECK_ITEMS) ne ""} {
  file delete -force $::env(CHECK_ITEMS)
}

proc check_item {name status {figure -} {sense -} {limit -} {unit ""}} {
  global check_items
  lappend check_items [join [list $name $status $figure $sense $limit $unit] \t]
}

proc write_check_items {} {
  global check_items
  if {![info exists ::env(CHECK_ITEMS)] || $::env(CHECK_ITEMS) eq ""} {
    return
  }
  file mkdir [file dirname $::env(CHECK_ITEMS)]
  set channel [open $::env(CHECK_ITEMS).new w]
  foreach line $check_items {
    puts $channel $line
  }
  puts $channel end
  close $channel
  file rename -force $::env(CHECK_ITEMS).new $::env(CHECK_ITEMS)
}
