# PLATFORM
if {[info exists ::env(FLOW_HOME)]} {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
    set platform_dir /opt/orfs/flow/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set macro_masters {fakeram_256x128 fakeram7_256x32}

# Threshold flavours. The RVT files come first, so their units (ps, fF) hold
# for every tool that reads the list.
set vt_flavours {R L SL}
set vt_names {R RVT L LVT SL SLVT}

proc corner_libs {corner} {
    global lib_dir vt_flavours vt_names macro_masters
    set libs {}
    foreach flavour $vt_flavours {
        set vt [dict get $vt_names $flavour]
        lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
        }
        lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach master $macro_masters {
        lappend libs $lib_dir/$master.lib
    }
    return $libs
}

set cell_lefs {}
foreach flavour $vt_flavours {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
    lappend cell_lefs $lef_dir/$master.lef
}

# Cells kept out of synthesis and repair. The low-drive xp cells crowd the
# pins, DFFHQx4 and the asynchronous or falling-edge flops have no scan twin,
# and scan flops only come in by the swap after the floorplan.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DFFASRHQNx1_* DHLx* DLLx*
    SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}
set clock_gate_cell ICGx1_ASAP7_75t_R

# FLOORPLAN
set site asap7sc7p5t
set start_utilisation 0.53
set core_size {159.678 159.57}       ;# um, fixed at RTL freeze from the 53% start
set max_aspect 1.2
set core_margin 1.08                 ;# four rows between die and core
set macro_channel 12.0               ;# data macro to check macro in a pair
set macro_halo 1.0                   ;# keep-out round each macro
set pair_gap 2.0                     ;# check macro to the next data macro, two halos
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set bank_patterns {factor *factor* rhs *rhs*}
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_gap 4.0                      ;# between the two stream buses at the middle of the north edge
set west_pins {tc_done 105.42 tc_error 105.516 clk 105.612 rst_n 105.708} ;# um, pin centres on the west edge

# POWER GRID
set strap_width 1.6
set straps_per_pair 5                ;# M9 straps of each net across one macro pair
set max_strap_pitch 20.0             ;# M9, for each net
set strap_inset 0.75                 ;# first VDD strap inside each check macro
set macro_grid_halo 0.1              ;# M8 straps stop this far outside each macro
set m8_pitch 9.72                    ;# over the macros, for each net
set m8_offset 2.0
set upper_cut_pitch 0.114            ;# via arrays up to M9, for the spacing of V6 and V8
set stack_columns 4                  ;# M7 pads of the via stacks stay under the 0.64 um width limit

# TIMING CORNERS
set timing_corners {slow SS fast FF}

# CLOCK TREE
# The platform prices clock wires at 51 ohm/um. The tree is estimated on
# M5 (19 ohm/um), one of the clock routing layers below.
set clock_wire_layer M5
set clock_max_skew 30                ;# ps
# Sign-off allows 60 ps of clock slew at TT, about 80 at SS. The leaves aim
# at 45 ps at SS, where release 1.7's tree aimed at 36: a leaf then drives
# more pins, the tree has fewer and smaller buffers, and its mean arrival
# stays within a few ps of release 1.7's.
set clock_max_slew 65                ;# ps at SS, clock pins
set clock_leaf_slew 45               ;# ps at SS, what the leaves aim at
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R
set hold_margin 10                   ;# ps, at FF
set eco_hold_margin 14               ;# ps, at FF on the routed wires
# The release's setup target is 15 ps at sign-off. On the first routed
# layout of release 1.8 (closure_1_8a) the flow's timer read bank paths up to
# 1.4 ps above sign-off, and the lane, gate-enable and other paths 2.1 ps or
# more below, so the margin by class is 16.4 ps for bank paths and 15 ps for
# the rest. Routing after the repair moved the flow's slack by up to 1.8 ps,
# so repair and recovery stop at 18 ps.
set eco_setup_margin 18              ;# ps, at SS on the routed wires
set vt_recover_above 28              ;# ps at SS, paths whose LVT and SLVT cells go back to RVT
set vt_recover_floor 18              ;# ps at SS, least slack that the recovery leaves
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R} ;# cells that hold repair may use beside buffers
set sram_clock_lead 60               ;# ps at FF, SRAM clock pins ahead of the registers' mean
set sram_buffer_delay 20             ;# ps at FF, the feed buffer of an SRAM gate and its wire
set sram_gate_delay 25               ;# ps at FF, the SRAM clock gate
set sram_gate_cell ICGx8DC_ASAP7_75t_R
set sram_lead_tolerance 10          ;# ps at FF short of sram_clock_lead before an SRAM feed moves up the tree
set port_clock_lead 30               ;# ps at FF, input port registers ahead of the registers' mean
set port_feed_delay {fast 23 slow 53} ;# ps, a port register feed buffer and its wire
set port_clock_window 40             ;# ps, port registers from the mean at every corner
set port_feed_fanout 7               ;# gates on one port register feed buffer
set port_slow_lead 12                ;# ps at SS in the placement estimate, which routing raises by about 25
set port_lead_tolerance 8            ;# ps at FF short of port_clock_lead before a feed moves up the tree
set port_move_gain 15                ;# ps, least gain of an ECO move of a port register's clock pin
# Every in_data bit feeds its skid register straight from the port buffer,
# and with the router abutting (budget 0) most bits were short of hold at
# FF. Their port buffers are delay cells, which give the delay that hold
# repair otherwise adds as a cell of its own behind the buffer.
set port_delay_buffers {in_data HB3xp67_ASAP7_75t_R}

# ROUTING
set signal_layers M1-M7
set route_layers M2-M7               ;# M1 holds the cells' pins and rails
set clock_layers M4-M7
set supply_layers {M8 M9}
set route_adjustment 0.25
set route_slack_floor -15            ;# ps, worst setup slack at global route

# FILL
# Each threshold flavour has its own implant, so each needs its own fillers.
# RVT decaps, most of the rows, keep the count of fill instances down.
set fill_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R}
foreach flavour $vt_flavours {
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# SCAN
set scan_chains 16
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable_fanout 32
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_port_buffer BUFx12f_ASAP7_75t_R ;# drives the tree's top level across the core
set async_inputs {rst_n}
set scan_lockup_cell DLLx1_ASAP7_75t_R
set scan_ring_width 5.0              ;# um, rings round a leaf's gate in the chain order
set port_register_inputs {in_data* in_valid out_ready}

# SPARE CELLS
# The kit of each group: kind, master and count. RVT throughout; the flops
# and the latch are those of the chains, the gate that of synthesis.
set spare_kit {
    flop  SDFHx1_ASAP7_75t_R  2
    latch DLLx1_ASAP7_75t_R   1
    gate  ICGx1_ASAP7_75t_R   1
    inv   INVx1_ASAP7_75t_R   2
    nand  NAND2x1_ASAP7_75t_R 2
    nor   NOR2x1_ASAP7_75t_R  2
    aoi   AOI22x1_ASAP7_75t_R 1
    oai   OAI22x1_ASAP7_75t_R 1
    xor   XOR2x1_ASAP7_75t_R  1
    buf   BUFx2_ASAP7_75t_R   1
    tiehi TIEHIx1_ASAP7_75t_R 1
    tielo TIELOx1_ASAP7_75t_R 1
}
set spare_row_pitch 17.0             ;# um between lattice rows; every point within this (x plus y)
set spare_column_pitch 34.0          ;# um between groups along a row; alternate rows offset by half
set spare_reach 20.0                 ;# um (x plus y), every functional register and gate to a group
set spare_origin_step 1.0            ;# um, grid of the lattice origins tried
set spare_sample 4.0                 ;# um along every eighth row, points of the standard-cell area
set spare_voters 16                  ;# nearest registers that choose a group's clock feed, with none within a pitch
set spare_free_share 0.15            ;# free-root share of the registers round a group (5.8% over the design) that puts its gate on the free root

# PLACEMENT
# Synthesis sets the share of SLVT cells, which must stay at or under 28%.
# Repair may size within a flavour or move to RVT and LVT, never to SLVT.
set layout_dont_use {*_ASAP7_75t_SL}
set place_density 0.65
set place_seed 1
set setup_margin 0                   ;# ps
