# Import and route settings of release 1.2

# Dead gates of the replaced cones stay in place, so that the start nets that fed them keep their loads and wires.
set SWEEP_DEAD 0

# New loads off the start nets on the slowest paths
set ISOLATE_SLACK 1.0
set ISOLATE_ROOM 0.3
set ISOLATE_DISTANCE 20
set ISOLATE_BUFFER sky130_fd_sc_hd__buf_2
set ISOLATE_COPIES sky130_fd_sc_hd__buf_*
