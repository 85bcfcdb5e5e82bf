# Release 2.0's own settings, over flow/settings.tcl
# Plain "set NAME VALUE" lines only, as in settings.tcl.

# floorplan: rows end three sites short of the keep-out, since three CORDIC cells flush with it left met1
# spacing faults to its obstruction that the router could not clear
set KEEPOUT_ROW_GAP 1.38
