# CELLS
# Every flip-flop must be a DFFHQN, whose scan twin is SDFH. The D flip-flop with Q, the negative-edge,
# set/reset and latch cells stay out. The xp and x1p sizes stay out too, although the inverting gates
# among them place and route: with them synthesis breaks the wide AND-OR gates into chains of two- and
# three-input NAND and NOR gates. The small NAND, NOR and inverter sizes alone took the cells from
# 71,500 to 75,800 at global route, and other sets added 3,300 to 12,300 cells in synthesis.
set dont_use_cells {DFFHQx4_* DFFLQ* DFFASR* DHL* DLL* SDFL* *x1p*_ASAP7* *xp*_ASAP7*}
set slvt_share_max 0.32               ;# of the placed cells

# FLOORPLAN
set site_name asap7sc7p5t
set core_aspect 1.4                   ;# width over height
# The outline is fixed: the core that the 1.4:1 aspect at 53% starting utilization gave for the frozen
# netlist (5,482 sites by 784 rows), which the tile reserves for the slice. The floorplan no longer
# sizes the core from the netlist; it reports the utilization that the netlist reaches in it.
set core_size {296.028 211.68}        ;# um, width and height
set core_utilization 0.53             ;# cells and macros over the core less the keep-out, at the start
set utilization_growth 0.08           ;# scan, taps and repair after sizing
set core_margin 2.16                  ;# core to die, um
set keepout {150 135 170 155}         ;# monitor site in core coordinates, um
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}
set macro_channel 19.0                ;# between the tag and core-valid macros of a way group
set lru_gap 10.8                      ;# west quads to LRU0, LRU1 to east quads
set row_halo 1.08                     ;# rows to macros

# MACRO ROLES
# Macros are found by cell, and told apart by these patterns on their instance names.
set sram_cell fakeram_256x128
set lru_cell fakeregfile_128x64
set tag_pattern {*tag*}
set bank_pattern {bank\D{0,3}([01])}

# PINS
set pin_sides {
    bottom {req_* rsp_* inv_* ack_*}
    left   {mem_*}
    right  {dbk_*}
    top    {clk rst_* csr_* scan_* test_mode}
}
set clock_port clk
set pin_layer_horizontal M4
set pin_layer_vertical M5
set port_register_sides {bottom left}   ;# mesh and memory ports get their registers at the pin
set arm_register_ports {dbk_*}
set arm_register_reach 100.0           ;# from the east edge, um

# POWER
set rail_width 0.018
set strap_m5 {0.12 5.4}               ;# width, pitch
set strap_m6 {0.288 5.4}
set strap_m7 {0.544 10.8}
set mesh_width 1.6                    ;# M8 and M9
set mesh_pitch 12.0                   ;# VDD at 6 + 12k um, VSS at 12k um; both nets over every 19 um channel

# SCAN
set scan_chains 8
set scan_out_buffer BUFx4_ASAP7_75t_R
set reset_register_pattern {*_SDFF*}   ;# registers with a synchronous reset, as synthesis names them
set sync_first_stage {*sync*stage1*}
set core_reset_source {*u_core_sync.stage2*}   ;# its QN is the core reset

# PLACEMENT
set channel_regions 1                  ;# way-group logic fenced into its macro channel
set signal_layers {M2 M7}
set clock_layers {M5 M7}
set place_density 0.65
set max_slew 320                      ;# ps, the library's limit
set register_slew_share 0.8           ;# of it, above which a register is upsized before repair
set register_upsize_pattern {*g_group*} ;# the way groups' registered words, in their channels
set junction_density 20               ;# percent, around the LRU macros where the arms meet the column
set junction_reach 8.0                ;# um beyond the gap on either side of an LRU macro
set keepout_ring 4.0                  ;# um around the monitor keep-out
set keepout_ring_density 30           ;# percent in that ring
set tap_distance 25

# ROUTING
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# CLOCK TREE
# SLVT buffers: the corner macros set the tree's depth, and LVT ones put them near the insertion limit.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_skew_target 40               ;# ps, half the limit, for routing and the macros
set clock_pin_slew 45                  ;# ps at SS; wire sets most of it, and sign-off allows 60 at TT
set macro_clock_pins {clk rclk wclk}
set macro_clock_buffer BUFx8_ASAP7_75t_SL
set macro_clock_lead 20                ;# ps before the registers' mean, for hold at the macro inputs
set macro_tap_reach 100.0              ;# um from a macro buffer to the tree net that feeds it
set setup_margin 20                    ;# ps, repair aim before routing
set hold_margin 10                     ;# ps, at SS and FF
set routed_hold_margin 5               ;# ps, on the routed layout
