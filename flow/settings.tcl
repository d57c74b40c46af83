# floorplan
set site asap7sc7p5t
set site_width 0.054
set row_height 0.270
set core_sites 4921
set core_rows 394
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
# a margin of 2.16 um keeps the core origin on both the row and the M4 track grid
set core_margin 2.160
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

# macros
set macro_master fakeregfile_64x64
set macro_halo 2.0
set macro_channel 10.0
set queue_pattern {^u_iq\.}
# scoreboard orientation 0 holds the horizontal slices
set horizontal_pattern {\.orientation\[0\]\.}
set vertical_pattern {\.orientation\[1\]\.}
# the scoreboard banks are centred on the issue logic, which sits at the middle of the band
set issue_x [expr {$core_margin + $core_width / 2}]
# the M4 track pitch, which puts the macro pins on tracks
set macro_y_grid 0.048

# pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}
set south_pin_pitch 0.240
# the closest west pin step at which a group still keeps its half of the edge
set west_pin_step 0.140

# taps: the kit asks for a tap within 30 um, and rows next to a macro are cut back by the halo
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set row_halo_x 5.0
set row_halo_y $macro_halo
# the shortest row that still gets taps
set row_min_length 14.0

# power grid
set rail_width 0.018
set rail_pitch 0.540
set m5_width 0.120
set m5_spacing 0.072
set m5_pitch 5.400
set m5_offset 0.300
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 21.600
set m6_offset 5.400
set m7_width 0.544
set m7_spacing 0.096
set m7_pitch 21.600
set m7_offset 2.000
set m8_width 1.600
set m8_spacing 1.000
set m8_pitch 10.800
set m8_offset 2.000
set m9_width 1.600
set m9_spacing 1.000
set m9_pitch 10.800
set m9_offset 2.000
set macro_m6_pitch 5.400
set macro_m6_offset 1.350
set macro_m7_pitch 4.180
set macro_m7_offset 1.000
# the east bank's straps start past the west bank's 2 um halo, at 2.4 and 7.8 um (M5) and 2.4 and 6.58 um (M7) from its
# west edge
set macro_east_m5_offset 2.400
set macro_east_m7_offset 2.400
set cut_pitch_m6_m7 {0.078 0.078}
set cut_pitch_m8_m9 {0.114 0.114}
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# placement
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set place_density 0.62
set random_seed 1

# bus stations, placed after global placement midway between their sources and sinks. Each row gives the
# station registers, then the sources and the sinks as cells or ports, all by patterns of the RTL names. Rows
# are placed in order, so a row sees the stations placed before it where they are its sources or sinks. The east
# output registers are held the same way between the egress station and their pins, since the placer otherwise
# spreads them along the band as far as 160 um from the pins. The report station takes the middle of the block
# between the completion and report pins, and the west report output registers stand beside their pins.
set bus_stations {
    egress     {^egress\.station_(uop[01](_n)?|valid)\[}
               {cells {^issue\.issue_(uop[01](_n)?|valid)\[}}
               {ports {^uop_(data[01]|valid)\[}}
    output     {^egress\.output_(uop[01](_n)?|valid)\[}
               {cells {^egress\.station_(uop[01](_n)?|valid)\[}}
               {ports {^uop_(data[01]|valid)\[}}
    completion {^completion\.done_}
               {cells {^completion\.arrival_(tag[01]|valid)\[}}
               {cells {^(scoreboard\.(retire|queue)_|completion\.release_)}}
    release    {^completion\.release_}
               {cells {^completion\.done_}}
               {cells {^u_order\.}}
    report     {^completion\.report_station_}
               {ports {^cpl_(data[01]|valid)\[}}
               {ports {^in_cpl_}}
    west       {^report\.report_(data[01]_n|valid)\[}
               {ports {^in_cpl_}}
               {ports {^in_cpl_}}
}
# the report station stands short of the midpoint, towards the completion ports: its first stage reads the sequence
# tag out of the in-flight table and has the least slack of the buses, and at the midpoint the block met the decode
# bus in the middle of the band, where global routing overflowed at its west edge
set station_along {report 0.4}
# a station block is as tall as its bits need to enter and leave on M6, on this share of its tracks, and its cells
# take this share of its area
set station_track_pitch 0.064
set station_track_share 0.6
set station_density 0.5

# scan
set scan_chains 16
set scan_swap {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
    DFFLQNx1_ASAP7_75t_L SDFLx1_ASAP7_75t_L
    DFFLQNx2_ASAP7_75t_L SDFLx2_ASAP7_75t_L
    DFFLQNx3_ASAP7_75t_L SDFLx3_ASAP7_75t_L
}
set scan_enable_buffer BUFx4_ASAP7_75t_L

# spare cells: one group at each point of a lattice over the core, moved into the rows where the point falls on a
# macro, then more groups where a row point is still further than spare_reach from every group. Inputs sit on the
# group's tie cells and outputs stay open. ASAP7 has no two-way select, so the AO22 with an inverter of the group
# takes that place
set spare_columns 12
set spare_pattern spare_*
set spare_rows 5
set spare_reach 17.0
set spare_limit 20.0
set spare_area_low_pct 1.0
set spare_area_high_pct 2.0
set spare_group {
    flop0 SDFHx1_ASAP7_75t_L    {CLK lo D lo SI lo SE lo}
    flop1 SDFHx1_ASAP7_75t_L    {CLK lo D lo SI lo SE lo}
    tielo TIELOx1_ASAP7_75t_L   {}
    tiehi TIEHIx1_ASAP7_75t_L   {}
    inv0  INVx2_ASAP7_75t_L     {A lo}
    inv1  INVx2_ASAP7_75t_L     {A lo}
    buf0  BUFx2_ASAP7_75t_L     {A lo}
    buf1  BUFx2_ASAP7_75t_L     {A lo}
    nand2 NAND2x1_ASAP7_75t_L   {A hi B hi}
    nor2  NOR2x1_ASAP7_75t_L    {A hi B hi}
    aoi21 AOI21x1_ASAP7_75t_L   {A1 hi A2 hi B hi}
    oai21 OAI21x1_ASAP7_75t_L   {A1 hi A2 hi B hi}
    xor2  XOR2x1_ASAP7_75t_L    {A lo B lo}
    ao22  AO22x1_ASAP7_75t_L    {A1 hi A2 hi B1 hi B2 hi}
}
# the flops and tie cells take the first row of a group, the gates the second
set spare_first_row {flop0 flop1 tielo tiehi}

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_wire_layer M5
set clock_max_skew 40
set clock_max_slew 50
# a clock gate whose registers spread wider than clone_span is copied for each square of that size, counted from its
# westmost and southmost register, that holds some of them; a square of fewer than clone_min_sinks joins a neighbour
set clone_span 40.0
set clone_min_sinks 8
# a clock net of this half perimeter or more that drives only the tree takes the tree builder's spacing rule
set trunk_rule_span 60.0
set macro_clock_pins {rclk wclk}
set macro_clock_gate ICGx3_ASAP7_75t_L
# half the gate's width, so that its middle lies under the pin
set macro_clock_gate_offset 0.5

# timing repair. Ports, macro pins and the chain heads keep hold_margin: it covers sign-off's own extraction and its
# choice of the port budgets' reference register, which it makes for each corner alone, and ports came out up to
# 6.5 ps worse there than in the flow. The SRAM's timing is a typical view with derates. A path between flops, or
# from a flop to a clock gate's enable, has no port budget behind it and keeps only what extraction and the typical
# corner, which the flow does not time, can take from it, as do the scan hops.
set port_buffer BUFx4_ASAP7_75t_L
set setup_margin 10
set hold_margin 12
set register_hold_margin 6
set scan_hold_margin 4
# the delay cells, barred with the thin cells, are freed for hold repair alone
set hold_delay_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}

# global route: M6 carries the buses and M7 their drops and the straps, with no cell pins on either, so little is
# held back there. The report station block, 246 registers in a column the height of the band, sends its outputs
# west from one edge, between two pairs of M5 straps whose vias to the rails take M2 to M4 tracks beside them. The
# clock-gate copies added their trunks across the band there, and with 20% of M2 and 10 to 15% of M4 held back,
# gcell edges beside the straps stayed a track over, with free tracks left. The detailed router finished with no
# violations in every trial.
set groute_adjustments {M2 0.15 M3 0.25 M4 0.05 M5 0.25 M6 0.0 M7 0.1}
set groute_iterations 50

# layer pairs of the buses, held from global route on, and the registers that start their stages
set bus_layers {
    egress     M6-M7 {^(issue\.issue|egress\.station|egress\.output)_(uop[01](_n)?|valid)\[}
    completion M6-M7 {^completion\.done_}
    release    M6-M7 {^completion\.release_}
    report     M6-M7 {^(completion\.(arrival_status[01]|report_station_)|report\.report_)}
    decode     M6-M7 {^u_cracker\.dec_(uop[01]|valid|order_index|sequence)\[}
}
# the stage nets are followed through this many cells of logic, and those spanning less than this many um are left
# free, since a pair two layers up costs a short net more in vias than it saves
set bus_logic_depth 3
set bus_long_net 20.0

# detailed route
set droute_slack_allowance 10

# routed repairs
set eco_setup_margin 0
set eco_hold_margin 10
set eco_register_hold_margin 4

# fill: plain fillers, since decap cells placed after routing can break spacing to the wires
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# outline frozen at RTL freeze, sized by the starting utilization of the specification
set frozen_die_width 270.054
set frozen_die_height 110.700
set starting_utilization 46.0

# clock and threshold voltage targets held by the own checks
set port_register_window 30.0
set clock_slew_limit 60.0
set slvt_limit_pct 35.0

# layout: release 1.5's outline, or the compact derivative (LAYOUT=compact) of the same netlist, 752 sites narrower at
# the same height. The macro pairs and channels keep their size, so the cut falls on the west and east zones. They
# give 304 and 448 sites, which leaves both at one density with the cells that r33 placed in them (51.1% and 51.3%
# of their rows). The placer's density follows the padded cell area over the free rows, which is 0.692 here against
# 0.546 in release 1.5's outline. At 0.72 the bins of the in-flight table and of the report station filled to the
# target, and global routing left one or two horizontal gcell edges a track over there; 0.70 spreads them
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "release"}]
if {$layout eq "compact"} {
    set west_cut_sites 304
    set east_cut_sites 448
    set core_sites [expr {$core_sites - $west_cut_sites - $east_cut_sites}]
    set core_width [expr {$core_sites * $site_width}]
    set die_width [expr {$core_width + 2 * $core_margin}]
    set issue_x [expr {$issue_x - $west_cut_sites * $site_width}]
    set place_density 0.70
    # copies of a gate stand at the middle of their registers, and in rows 60% full the copies of neighbouring gates
    # piled up to 15 in 25 um2, where global routing overflowed on M2. Squares of 60 um give fewer copies
    set clone_span 60.0
    # global routing left one gcell edge a track over, with free tracks, at a bank's pin edge where only M5 and M7
    # run vertically under the macro grid's M7 straps, and in the issue logic beside an M5 strap. Less of the
    # vertical layers is held back
    set groute_adjustments {M2 0.15 M3 0.15 M4 0.05 M5 0.15 M6 0.0 M7 0.0}
    set frozen_die_width 229.446
} elseif {$layout ne "release"} {
    error "unknown layout $layout"
}
