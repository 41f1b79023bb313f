# INPUTS
proc input_path {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set platform_dir [input_path PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set build_dir [input_path TOP_BUILD build/llobregat_rgm]
set netlist [input_path TOP_NETLIST $build_dir/1_synth.v]
set sdc_func [input_path TOP_SDC constraints/llobregat_rgm.func.sdc]
set carrier_lef [input_path CARRIER_LEF build/rgm_carrier/views/rgm_carrier.lef]
set carrier_lib_slow [input_path CARRIER_LIB_SLOW build/rgm_carrier/views/rgm_carrier_slow.lib]
set carrier_lib_fast [input_path CARRIER_LIB_FAST build/rgm_carrier/views/rgm_carrier_fast.lib]

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set vt_list {LVT RVT SLVT}

set threads [input_path THREADS 4]

# FLOORPLAN
set top_module llobregat_rgm
set carrier_master rgm_carrier
set spine_width 16.0            ;# between the western and eastern partitions, at least
set channel_height 10.8         ;# between the northern and southern partitions, aimed at
set channel_limit 12.0
set foot_height 10.8            ;# aimed at
set head_height 10.8            ;# at least
set carrier_halo 1.08           ;# rows kept back from every partition edge

# The partitions stand on a grid that is common to the rows and to the tracks of the layers that
# their pins and reserved tracks use, so that every instance, mirrored or not, meets the same tracks.
set carrier_grid_layers {M4 M5 M6}

# instance, place, orientation
set carrier_places {
    u_carrier0 NW R0
    u_carrier1 NE MY
    u_carrier2 SW MX
    u_carrier3 SE R180
}

set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set signal_layers M2-M7
set clock_layers M4-M7

# STATIONS
# Each carrier's stations are fenced in the spine beside the partition pins that they meet, so
# that their bits stand in the order of those pins. A register stage further on stands midway
# between its station and the die edge that its bus leaves by.
set station_fill 0.5
# kind, instance patterns ({c} is the carrier), place (pins and their patterns, or between a
# kind and an edge)
set station_groups {
    layer_mapper {{u_input_dist.g_carrier\[{c}\].u_station.*}} {pins lm_*}
    weight {{u_weight_dist.g_carrier\[{c}\].*}} {pins wt_*}
    beam {{u_merger.g_carrier\[{c}\].station_*}} {pins beam_*}
    beam_fifo {{u_merger.g_carrier\[{c}\].fifo_*}} {between beam north}
}
# Input port registers, fenced in the foot under their pins by side: side, places.
set port_register_groups {
    west {NW SW}
    east {NE SE}
}
set port_register_pattern {u_input_dist.g_carrier\[{c}\].u_port_register.*}
# Registers that serve the whole head or foot: name, instance patterns, edge.
set edge_groups {
    north_reset {{u_north_reset_sync.*}} north
    south_reset {{u_south_reset_sync.*}} south
}

# Station registers and the partition pins that their bits follow: kind, name pattern with the
# carrier and the bit as its two groups, partition bus.
set station_order {
    layer_mapper {^u_input_dist\.g_carrier\[(\d+)\]\.u_station\.out_data\[(\d+)\]} lm_data
    weight {^u_weight_dist\.g_carrier\[(\d+)\]\.data_q\[(\d+)\]} wt_data
    beam {^u_merger\.g_carrier\[(\d+)\]\.station_beat\[(\d+)\]} beam_data
}

# PINS
set pin_layer M5
set pin_pitch_tracks 3

# POWER GRID
# Each rail's bumps stand on a square grid of this pitch, the two rails offset by half a pitch in
# both directions.
set bump_pitch 45.0
set bump_size 16.0
set bump_source_step 2.0        ;# feed points along the M9 strap under a bump
set supply_volts 0.63

set rail_width 0.018
set m5_strap {-width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0}
set m7_strap {width 0.544 pitch 5.4}
# M8 and M9 carry power alone, so their straps are as wide as the kit allows (2 um) less a margin,
# at 1.2 and 1.4 um gaps against the 1 um that a wide strap needs.
set m8_strap {width 1.8 pitch 6.0}
set m9_strap {width 1.8 per_bump 7}
set cut_pitch_m6_m7 0.08
set cut_pitch_m8_m9 0.114
set m8_resistance 10.0e-3       ;# kohm/um at 0.04 um, the kit's 0.4 ohm per square
set m9_resistance 10.0e-3
set carrier_power 0.0979        ;# W, the partition's own sign-off figure at the typical corner

# SCAN
# Plain flops and their scan twins, by name without the threshold suffix.
set scan_swap {
    DFFHQNx1_ASAP7_75t_ SDFHx1_ASAP7_75t_
    DFFHQNx2_ASAP7_75t_ SDFHx2_ASAP7_75t_
    DFFHQNx3_ASAP7_75t_ SDFHx3_ASAP7_75t_
}
# clock, chains (scan_in and scan_out bits)
set scan_chains {
    clk {32 33 34}
    pclk {35}
}
set scan_band 10.8               ;# row band of the serpentine order
set scan_not_last {*_sync.stage_q\[0\]*}
set scan_out_gate AND2x2_ASAP7_75t_L
set scan_place_density 0.6

# PLACEMENT
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
set place_density 0.60
# The insertion delay that the top balances the partitions' clock pins for. Until the top's tree
# exists its registers are ideal, so the partitions' clock pins are taken early by this much.
# It stands 15.7 ps above the partition's slow-corner mean of 324.1 ps, so the partitions'
# registers run that much early. This gives the paths from the partitions' beam outputs into
# the merger, which also carry hold buffers for the fast corner, the setup margin they lack
# with the tree balanced to the mean.
set carrier_clock_insertion 339.8 ;# ps
set wns_goal -34.0               ;# ps, 5% of the period

# Every port meets a buffer of its own, next to its pin.
set port_buffer BUFx4_ASAP7_75t_L

# The functional constraints hold the test controls constant, and the timer gives a constant net
# no slew, so its repair would leave them as they are. Each control net gets a tree planned from
# the places of its loads instead, and repair lifts the case on them.
set test_controls {scan_en scan_mode}
set control_buffer BUFx6f_ASAP7_75t_L
set control_fanout 16            ;# loads of one tree buffer, at most

# Repair keeps a fifth of every slew limit in hand for the wires of the routed design, which
# sign-off extracts apart from the flow.
set slew_margin 20               ;# percent

# CLOCK TREE
# LVT buffers only, as the flops.
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set carrier_clock_buffer BUFx4_ASAP7_75t_L
set carrier_clock_step 15.0      ;# ps, about one buffer stage at the slow corner
set carrier_clock_buffers_max 8
set cts_max_skew 20.0            ;# ps, within the 30 ps that port registers may stand from the mean
set hold_margin 5.0              ;# ps
# The repair on the routed wires aims this far above zero. On release 2.0's first top the flow's
# own extraction gave +0.8 ps on an input path (wt_valid to the weight distribution's beat
# register) that sign-off's extraction put at -1.4 ps. The stages before the detailed route keep
# no margin: one build that asked it of every repair moved the placement and the tree, and the
# global route then missed by 13 ps on the port registers of the input distribution.
set setup_margin 10.0            ;# ps

# ROUTING
# Capacity the global router takes off each layer. The second routed top's detailed route filled
# every track of its fullest gcells on M3 to M7 and about 70% on M2, where pin access takes the
# rest, so the router keeps only a twentieth back above M2. Over the partitions it filled all
# three reserved M6 tracks of a gcell. The router rounds a gcell's capacity down, so 0.6 leaves
# it those three where 0.67 would leave two.
set routing_adjustments {M2 0.30 M3 0.05 M4 0.05 M5 0.05 M6 0.05 M7 0.05}
set reserved_m6_adjustment 0.60
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set route_iterations 64          ;# the router's own bound; no wall-clock limit, so that runs repeat
