# Outline of the small bad case: core of 210 sites by 22 rows
set CORE_WIDTH 96.6
set CORE_HEIGHT 59.84
