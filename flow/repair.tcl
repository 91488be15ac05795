# Repair settings
# The floorplan step repairs timing before any step sets the barred cells, so they are
# barred here, ahead of it.
set_dont_use $::env(DONT_USE_CELLS)
