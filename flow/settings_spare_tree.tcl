# Second trial of the spare cells, over flow/settings_spare.tcl: the same groups placed after the clock tree
# Plain "set NAME VALUE" lines only, as in settings.tcl.

# placement: spare cells after the tree
set SPARE_STAGE clock_tree
