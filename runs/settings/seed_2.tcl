# Scratch layout settings: release 1.0's flow, whose placement release 1.1 keeps, with a second global placement
# seed (runs/seed-1.rst). No released build reads this file.
set place_seed 2
