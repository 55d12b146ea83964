# The stock floorplan and post-placement repair steps set no dont-use list.
set_dont_use $::env(DONT_USE_CELLS)

# A level may bar more cells of its own.
if {[info exists ::env(LEVEL_DONT_USE)] && $::env(LEVEL_DONT_USE) ne ""} {
  set_dont_use $::env(LEVEL_DONT_USE)
}
