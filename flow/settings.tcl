# pcmp layout settings, by stage
# Plain "set NAME VALUE" lines only: the layout's Python scripts read this file too.

# platform
set PLACE_SITE unithd
set TAP_CELL_NAME sky130_fd_sc_hd__tapvpwrvgnd_1
set SRAM_MASTER sky130_sram_1kbyte_1rw1r_32x256_8
set POWER_NET VDD
set GROUND_NET VSS
set POWER_PINS {VPWR VPB vccd1}
set GROUND_PINS {VGND VNB vssd1}

# floorplan: outline
set CORE_UTILIZATION 0.46
set CORE_UTILIZATION_TOLERANCE 0.015
set CORE_ASPECT_RATIO 1.6
set CORE_MARGIN_X 10.12
set CORE_MARGIN_Y 10.88

# floorplan: PLL keep-out in the north-east corner, a square of the core height over the divisor plus its halo
set KEEPOUT_DIVISOR 3
set KEEPOUT_HALO 20.0
set KEEPOUT_LAYERS {met1 met2 met3 met4 met5}
set KEEPOUT_ROW_GAP 0.0

# floorplan: macros
set HISTORY_PATTERN {hist([0-9]+)}
set HISTORY_ORIENT R90
set BIN_PATTERN {bin_(even|odd)_(lo|hi)}
set BIN_ORDER {bin_even_lo bin_even_hi bin_odd_lo bin_odd_hi}
set BIN_ORIENT R0
set MACRO_CHANNEL 40.0
set MACRO_GAP 60.0
set APB_GAP 400.0
set MACRO_HALO 5.0
set ROW_MIN_WIDTH 14.0
set SRAM_TOP_PITCH 6.9
set SRAM_TOP_OFFSET 0.8

# pins
set PIN_ORDER_FILE flow/pin_order.cfg
set PIN_LAYER_HORIZONTAL met3
set PIN_LAYER_VERTICAL met2
set PIN_MARGIN 10.0

# taps
set TAP_DISTANCE 14

# power grid
set RAIL_LAYER met1
set RAIL_WIDTH 0.48
set STRAP_LAYER_VERTICAL met4
set STRAP_WIDTH_VERTICAL 1.6
set STRAP_PITCH_VERTICAL 27.6
set STRAP_OFFSET_VERTICAL 6.9
set STRAP_LAYER_HORIZONTAL met5
set STRAP_WIDTH_HORIZONTAL 1.6
set STRAP_SPACING_HORIZONTAL 1.8
set STRAP_PITCH_HORIZONTAL 27.2
set GRID_LAYERS {met1 met4 met5}

# routing
set MIN_ROUTING_LAYER met1
set MAX_ROUTING_LAYER met4

# scan
set SCAN_CHAINS 16
set SCAN_LOCKUP_CELL sky130_fd_sc_hd__dlxtn_1
set SCAN_OUT_BUFFER sky130_fd_sc_hd__buf_2
set SCAN_ENABLE_BUFFER sky130_fd_sc_hd__buf_4
set SCAN_ENABLE_TRUNK_BUFFER sky130_fd_sc_hd__buf_8
set SCAN_ENABLE_FANOUT 24
set SCAN_FIRST_STAGE_PATTERN {*.stage1*}
set CLOCK_MUX_PATTERN {*.mux}

# placement
set DONT_USE_CELLS {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set TIE_CELL sky130_fd_sc_hd__conb_1
set FIRST_PLACE_DENSITY 0.60
set PLACE_DENSITY 0.50

# placement: spare cells for metal-only ECOs, placed when a release sets SPARE_CELLS to 1 (doc/spare_cells.rst),
# after global placement (SPARE_STAGE legalize) or after the clock tree (clock_tree). A region is
# {name groups {register patterns}}, and a register joins the first region that matches it, so the history ports
# come before the rest of the engine.
set SPARE_CELLS 0
set SPARE_STAGE legalize
set SPARE_PREFIX spare_
set SPARE_GROUP {sky130_fd_sc_hd__sdfrtp_1 sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nor2_2 sky130_fd_sc_hd__nor2_2 sky130_fd_sc_hd__a21oi_1 sky130_fd_sc_hd__o21ai_1 sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__mux2_2 sky130_fd_sc_hd__xor2_1 sky130_fd_sc_hd__buf_4}
set SPARE_REGIONS {{fifo 4 {u_fifo_a.* u_fifo_b.*}} {datapath 16 {u_nco.* u_mixer_* u_dec_* u_cordic.*}} {phase 3 {u_phase_diff.*}} {history 4 {u_mtau.g_history* u_mtau.u_arbiter*}} {engine 16 {u_mtau.*}} {host 5 {u_apb.* u_bridge.* u_regs.* u_restart_gap.*}}}
