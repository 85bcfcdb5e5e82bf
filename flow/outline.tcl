# Starting estimate of the plan's floorplan section, until scripts/floorplan.py size replaces it from the first netlist
set SIZED_CELL_AREA 450000.0
set SIZED_MACRO_AREA 1525700.4
set CORE_WIDTH 2719.98
set CORE_HEIGHT 1700.0
