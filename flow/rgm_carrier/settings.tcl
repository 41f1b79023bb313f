# INPUTS
proc input_path {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set design rgm_carrier
set platform_dir [input_path PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set build_dir [input_path CARRIER_BUILD build/rgm_carrier]
set netlist [input_path CARRIER_NETLIST $build_dir/1_synth.v]
set sdc_func [input_path CARRIER_SDC constraints/rgm_carrier.func.sdc]
set report_dir $build_dir/reports

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set vt_list {LVT RVT SLVT}
set bank_master fakeregfile_128x64
set table_master fakeram_256x128
set macro_masters [list $bank_master $table_master]

# Corner name, Liberty corner tag. The SRAMs have a typical view only, read at every corner.
set corners {
    slow SS
    typical TT
    fast FF
}

# Every run uses exactly this many threads, so that it repeats exactly.
set threads 6

# FLOORPLAN
set target_utilization 0.62     ;# cells after the scan swap, taps and macros, over the core
set aspect_ratio 1.3            ;# die height over width
set core_margin 1.08            ;# four rows, and ten sites of 0.108 um

# Die sizes that mirror onto the same M5 and M6 tracks, and the same M6 reservation, in every
# instance: width = 0.024 mod 0.048, height = 0.096 mod 0.192.
set width_grid {0.048 0.024}
set height_grid {0.192 0.096}

set macro_halo 1.08             ;# rows kept back from every macro edge
set bank_rows 4                 ;# macros in one column
# A street between the banks of a column lets M2 and M4 cross it, where only M5 and M6 pass
# over a bank. Without them, nets that crossed a column near its middle were led round its end
# (a single-fanout net of 30 fF), and global routing timed 540 ps short.
set bank_gap 4.32               ;# between macros of a column, 16 rows
set array_south_share 0.5       ;# of the rows' height beside the bank array, left south of it
set table_channel 6.48          ;# between the two weight tables, both facing it
set pair_channel 13.5           ;# between the two columns of a bank pair
set middle_strip 28.08          ;# between the pairs: last rotator stage, operands, selects
# The eastern strip holds only the port registers, so it is kept narrow. Wider, it filled with
# corner-turn logic whose nets crossed the eastern column.
set east_strip 5.4              ;# between the eastern pair and the spine edge
set channel_region_margin 4.32  ;# fence of a pair channel beyond the ends of its columns

set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# TRACKS
# M6 keeps two tracks in three for the partition. The third (phase 2 of the platform's grid of
# 0.064 um from 0.016 um) is the top's, and no wire, strap or pin of the partition lies on it.
set m6_offset 0.016
set m6_pitch 0.064
set m6_reserved_phase 2

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6

# PINS
# Bottom to top along the east edge, in the southern half only. Each group is a list of port
# name patterns, and the ports of a bus go in ascending bit order.
set pin_groups {
    {lm_valid lm_ready lm_symbol_start lm_symbol_number* lm_slot_parity lm_slot_end lm_data*}
    {wt_valid wt_parity wt_high wt_address* wt_data*}
    {rst_n cfg_valid cfg_enable cfg_n_prb* cfg_round_shift* cfg_clear*}
    {beam_strobe beam_strobe_symbol* clk}
    {beam_ready beam_valid beam_symbol_start beam_symbol_number* beam_port* beam_bundle* beam_data*}
    {sts_*}
    {scan_en scan_mode scan_in* scan_out*}
}
# M6 alone: a height that mirrors the M6 tracks onto themselves leaves M4 half a pitch off in
# the instances flipped north to south.
set pin_layers {M6}
set pin_band {4.0 4.0}          ;# kept free at the south corner and below the edge's middle
set pin_length 0.24
set pin_group_gap 1             ;# empty pin places between groups

# POWER GRID
# M6 straps are single tracks of the partition's two, so the top's M6 tracks stay whole. VDD
# and VSS take phases 0 and 1 of every track group whose number is m6_strap_phase modulo
# m6_strap_groups, which is also where no M6 signal pin may go. At six groups (1.152 um) the
# straps take 233 of a column's 1,400 partition tracks. The core's M5 straps stand closer than
# the macros', because rows that end at a macro are fed from one side only.
set rail_width 0.018
set m5_strap {-width 0.12 -spacing 0.168 -pitch 1.44}
set m5_macro_strap {-width 0.12 -spacing 0.168 -pitch 2.16}
set m6_strap_width 0.032
set m6_strap_groups 6
set m6_strap_phase 0
set cut_pitch_m5_m6 {0.08 0.08}

# SCAN
set scan_swap {
    DFFHQNx1_ASAP7_75t_ SDFHx1_ASAP7_75t_
    DFFHQNx2_ASAP7_75t_ SDFHx2_ASAP7_75t_
    DFFHQNx3_ASAP7_75t_ SDFHx3_ASAP7_75t_
}
set scan_forbidden {DFFHQx4_* DFFLQx4_*}
set scan_chains 8
set scan_enable scan_en
set scan_clock clk
set scan_in_ports scan_in
set scan_out_ports scan_out
set scan_out_gate {AND2x2_ASAP7_75t_L scan_mode}   ;# scan_out is 0 in functional mode

# PLACEMENT
set place_density 0.62
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
set clock_period 678.0
set wns_goal -34.0              ;# 5% of the period

# CLOCK TREE AND ROUTING
set route_threads 8
set timing_corners {slow fast}
