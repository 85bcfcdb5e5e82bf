# Trial of the spare cells on release 2.0's copy, over flow/settings.tcl and flow/settings_2.0.tcl
# Plain "set NAME VALUE" lines only, as in settings.tcl.

# placement: spare cells on
set SPARE_CELLS 1
