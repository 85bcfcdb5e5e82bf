# Release 3.0's own settings, over flow/settings.tcl and release 2.0's (flow/settings_2.0.tcl): 2.0's function on
# a smaller outline, sized at 60% utilization, with the PLL's keep-out at 2.0's size (doc/floorplan.rst, Release 3.0)
# Plain "set NAME VALUE" lines only, as in settings.tcl.

# floorplan: outline
set CORE_UTILIZATION 0.60

# placement: 3.0 keeps the back end's density of 0.50, at which its layout is closed, over 2.0's 0.60
set PLACE_DENSITY 0.50

# floorplan: the PLL keeps its size, so the square is 2.0's side, not a share of the new height; the halo and the
# snap outwards are as before
set KEEPOUT_SIDE 556.69

# floorplan: macros. The history row has 199.5 um of edge west of the keep-out for its five channels, so the three
# between the macros are 42.78 um (93 sites) and the east channel takes the rest; the bin row keeps 60 um between
# the macros of a bank, and its APB gap is what the core's width leaves with 40 um channels at both ends.
set HISTORY_GAP 42.78
set APB_GAP 256.8

# pins: the history row's east channel runs out to the keep-out, so the clock entry lies in that channel
set CLOCK_ENTRY_OFFSET 0.0

# timing repair: the tree stage aims at +0.60 ns. On the global routes the repair sizes most cells of the design
# once an end misses its aim by more than a little, which at +0.60 ns cost 0.69 mW of logic power over 2.0, so it
# aims at +0.30 ns, under the +0.387 ns that the routes leave, and mends only the ends just over that. The routed
# repair stage then repairs setup on the extracted routes to +0.40 ns, for the sign-off goal of +0.50 ns
# (runs/flow_3_0.rst).
set SETUP_MARGIN 0.60
set ROUTE_SETUP_MARGIN 0.30
set ROUTED_SETUP_MARGIN 0.40
