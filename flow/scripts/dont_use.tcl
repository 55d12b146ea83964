# The stock floorplan and post-placement repair steps set no dont-use list.
set_dont_use $::env(DONT_USE_CELLS)
