# Outline of the failing floorplan case, the plan's starting estimate
set SIZED_CELL_AREA 450000.0
set SIZED_MACRO_AREA 1525700.4
set CORE_WIDTH 2719.98
set CORE_HEIGHT 1700.0
