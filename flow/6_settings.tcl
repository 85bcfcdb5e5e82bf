# pcmp back-end settings, by stage
# Plain "set NAME VALUE" lines only, as in settings.tcl.

# corners and modes: setup at the slow corner, hold at all three, both modes
set SCENE_CORNERS {ss tt ff}
set SCENE_MODES {func shift}

# cells left out beside the placement's own list
# and2_0 breaks npc.2 against the cell to its left (o21ai, buf_1) in the sign-off's rule deck, and and2_1
# has the same footprint.
set BACKEND_DONT_USE {sky130_fd_sc_hd__and2_0}
set BACKEND_SWAPS {sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__and2_1}

# ports
set PORT_BUFFER sky130_fd_sc_hd__buf_4

# clock muxes and the core clock's trunk
set CORE_CLOCK_MUX u_core_clock_mux.mux
set CORE_CLOCK_MUX_CELL sky130_fd_sc_hd__mux2_8
set DOMAIN_CLOCK_MUXES {u_adc_a_clock_mux.mux u_adc_b_clock_mux.mux u_pclk_mux.mux}
set TRUNK_BUFFER sky130_fd_sc_hd__clkbuf_16
set TRUNK_SPACING 2000.0
set TRUNK_INSET 12.0

# clock gates split into clones amid their loads, and the clock tree
# A clone drives its loads without a buffer. The sign-off's limit of 0.15 ns on register clock pins at tt binds
# before the SDC's 0.5 ns at ss: on estimated wires an sdlclkp_4 stage takes about 0.02 ns, plus 7.3 ps a load and
# 0.5 ps an um of its cluster's half perimeter, with up to 0.045 ns more on odd clusters. Clones of eight loads
# within 60 um routed at up to 0.151 ns at tt on the netlist with the restart records, so the clones take six
# loads within 50 um, about 0.025 ns less (two loads and 20 um of half perimeter). A clkbuf_16 leaf takes 20 loads within 80 um (about 95 fF) at about the same
# slew at tt and at the tree's own aim at ss, so the leaf clusters of the other sinks are held to that.
set GATE_CLONE_CLOCKS {core_clk adc_a_clk adc_b_clk pclk}
set GATE_CLONE_LOADS 6
set GATE_CLONE_SPAN 50.0
set CLOCK_CLUSTER_SIZE 20
set CLOCK_CLUSTER_DIAMETER 80.0
set CLOCK_BUFFERS {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
set CLOCK_MAX_SKEW 0.25
set CLOCK_LAYERS met3-met4

# timing repair after the tree
set SETUP_MARGIN 0.05
set HOLD_MARGIN 0.05

# scan enable tree, repaired with the port free
set SCAN_ENABLE_PORT scan_en

# global route and antennas
set MACRO_INPUT_LAYERS met1-met3
set ANTENNA_DIODE sky130_fd_sc_hd__diode_2
set ANTENNA_ITERATIONS 5
set ANTENNA_MARGIN 30
# Detailed routing starts only from a route without overflow whose timing is this close to met in every scene.
set ROUTE_SETUP_LIMIT -0.12
set ROUTE_HOLD_LIMIT -0.02

# detailed route and fill
set FILL_CELLS {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
