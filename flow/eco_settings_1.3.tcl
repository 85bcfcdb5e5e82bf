# Import and route settings of release 1.3, a timing ECO with release 1.2's RTL (doc/eco.rst, release 1.3; run record
# runs/eco_route_1_3.rst)

# Nothing is swept: the import brings no cone.
set SWEEP_DEAD 0

# Cells that releases 1.1 and 1.2 added, with under 1.5 ns of setup slack, are free to move and to be sized (the cause
# report: 359 such cells). The buffers among them are removed, and those that a trial at the weighted means of their
# connections takes 300 um or more are placed there: the cells that lie off their critical paths, such as the chain at
# FIFO A's corner on the worst path. A connection near a cell's worst slack weighs up to 21 times one with slack to
# spare. Moving all 359 cells packed them into the slot counter's corner and overflowed its routes.
set MOVE_SLACK 1.5
set MOVE_DISTANCE 300
set MOVE_WEIGHT 20.0

# Setup repair on the free and new cells works up to 0.80 ns, under release 1.0's own worst end (+0.8425 ns). On the
# extracted routes it works only on misses, as in the release flow: with the high margin there, the repair sized cells
# on estimates that the route then lost.
set SETUP_MARGIN 0.80
set ROUTED_SETUP_MARGIN 0.05

# Hold repair pads the ends under 0.10 ns: release 1.2 has one, scan_in[0] at shift ff (+0.0936 ns).
set HOLD_MARGIN 0.10

# An unchanged net that the moved cells ahead of it slow past its slew limit is repaired, not held.
set REPAIR_HELD_MISSES 1

# The moved cells' nets cross up to 3 gcell edges that the routes around them fill (capacity 0, one net): the detailed
# router takes them, and its rule check judges the result.
set GLOBAL_BLOCKED_CROSSINGS 5
