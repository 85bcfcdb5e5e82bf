# Release 2.0's own settings, over flow/settings.tcl
# Plain "set NAME VALUE" lines only, as in settings.tcl.

# floorplan: rows end three sites short of the keep-out, since three CORDIC cells flush with it left met1
# spacing faults to its obstruction that the router could not clear
set KEEPOUT_ROW_GAP 1.38

# placement: the clock network's power follows how far apart the registers lie. At the back end's density of 0.50
# the tree's leaf clusters, held to 80 um (flow/6_settings.tcl), took 7.8 sinks each on average and the trees 518
# buffers, and the routed clock network read 24.65 mW, over the power plan's 24.5 mW. At 0.60 they take 9.4 and
# the trees 408 buffers, with setup and cell area better too (run record "Release 2.0's core view of the ADC
# resets after a core reset").
set PLACE_DENSITY 0.60
