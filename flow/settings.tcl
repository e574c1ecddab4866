# CELLS
# Every flip-flop must be a DFFHQN, whose scan twin is SDFH. The D flip-flop with Q, the negative-edge,
# set/reset and latch cells stay out, as do the weak xp cells, which crowd the routing.
set dont_use_cells {DFFHQx4_* DFFLQ* DFFASR* DHL* DLL* SDFL* *x1p*_ASAP7* *xp*_ASAP7*}
set slvt_share_max 0.32               ;# of the placed cells

# FLOORPLAN
set site_name asap7sc7p5t
set core_aspect 1.4                   ;# width over height
set core_utilization 0.53             ;# cells and macros over the core less the keep-out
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
set mesh_pitch 12.96                  ;# both nets within every 19 um channel and the arm

# SCAN
set scan_chains 8
set sync_first_stage {*sync*stage1*}

# PLACEMENT
set channel_regions 1                  ;# way-group logic fenced into its macro channel
set signal_layers {M2 M7}
set clock_layers {M5 M7}
set place_density 0.65
set tap_distance 25
