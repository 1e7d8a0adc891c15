# =============================================================================
# settings.tcl           Flow settings by stage
# =============================================================================

# =============================================================================
# Kit
# =============================================================================

set build_dir    [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

set kit(tech_lef)  $platform_dir/lef/asap7_tech_1x_201209.lef
set kit(cell_lefs) [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set kit(macros)    {fakeram_256x64 fakeram7_256x34}
set kit(site)      asap7sc7p5t

# The kit's SIMPLE views put timing groups on output pins, which the reader
# reports thousands of times
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
}

# Liberty by corner; the SRAM views are typical-only and serve every corner
foreach {corner tag} {ss SS tt TT ff FF} {
  set libraries {}
  foreach flavour {R L SL} {
    lappend libraries \
      $lib_dir/asap7sc7p5t_AO_${flavour}VT_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${flavour}VT_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${flavour}VT_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${flavour}VT_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${tag}_nldm_220123.lib
  }
  foreach macro $kit(macros) { lappend libraries $lib_dir/$macro.lib }
  set kit(libs,$corner) $libraries
}

# =============================================================================
# Synthesis
# =============================================================================

set synth(top)           fhc
set synth(lanes)         [expr {[info exists ::env(LANES)] ? $::env(LANES) : 3}]
set synth(period_ps)     888.889
# Logic maps to LVT and RVT; the RTL instantiates the SLVT clock cells itself
set synth(flavours)      {R L}
# DFFHQx4 has no scan twin, so every flop maps to a DFFHQN
set synth(dont_use)      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set synth(clock_gate)    ICGx1_ASAP7_75t_R
set synth(gate_min_bits) 4
set synth(tie_low)       {TIELOx1_ASAP7_75t_R L}
set synth(tie_high)      {TIEHIx1_ASAP7_75t_R H}
set synth(buffer)        {BUFx2_ASAP7_75t_R A Y}
set synth(test_enable)   scan_en

# =============================================================================
# Floorplan
# =============================================================================

# The outline follows from these two at RTL freeze and stays fixed after it
set floorplan(utilization)      0.48
set floorplan(aspect)           1.4
set floorplan(die)              {284.904 203.310}
set floorplan(margin)           2.16
set floorplan(keepout)          {0 0 35 35}
set floorplan(keepout_layers)   {M1 M2 M3 M4 M5 M6 M7}
set floorplan(row_gap)          4.05
set floorplan(channel)          10.0
set floorplan(west_strip)       15.0
set floorplan(east_strip)       19.0
set floorplan(table_channel)    10.0
set floorplan(macro_halo)       2.0
set floorplan(tap_cell)         TAPCELL_ASAP7_75t_R
set floorplan(tap_distance)     25
set floorplan(pin_layers)       {north M5 south M5 west M4 east M4}
set floorplan(pin_tracks)       {pitch 0.048 offset 0.012}
set floorplan(signal_layers)    {M1 M7}
set floorplan(port_buffer)      BUFx2_ASAP7_75t_R
# Ports that get no buffer here: scan_en drives its own tree, scan_in gets its
# buffer once the chains are stitched, scan_out keeps the buffer of its tie, and
# the forwarded clocks get theirs in the clock tree stage
set floorplan(unbuffered_ports) {scan_en scan_in* scan_out* fh_clk axi_aclk ant_clk}

# =============================================================================
# Power grid
# =============================================================================

set pdn(rail_width)     0.018
set pdn(m5)             {width 0.12  spacing 0.072 pitch 3.36 offset 0.300}
set pdn(m6)             {width 0.16  spacing 0.096 pitch 5.4  offset 0.513}
set pdn(m7)             {width 0.544 spacing 0.352 pitch 10.8 offset 1.0}
set pdn(m8)             {width 1.6   spacing 0.8   pitch 5.0  offset 1.0}
set pdn(m9)             {width 1.6   spacing 0.8   pitch 5.0  offset 1.0}
set pdn(cut_pitch)      {M6 0.078 M8 0.114}
# The kit gives M8 and M9 no resistance; the extraction rules' values are used
set pdn(upper_rc)       {M8 8.4e-3 M9 8.9e-3}
set pdn(bump_pitch)     50.0
set pdn(bump_pad)       16.0
set pdn(feed_spacing)   2.0

# =============================================================================
# Scan
# =============================================================================

set scan(swap)               {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan(enable_port)        scan_en
set scan(enable_buffer)      BUFx4_ASAP7_75t_R
set scan(enable_fanout)      24
set scan(enable_root_fanout) 8
set scan(chains)             16
set scan(in_port)            scan_in
set scan(out_port)           scan_out
# Chains by clock tree, each tree named by its root's scan clock mux
set scan(roots)              {core    u_clock_reset.u_core_clock_mux.u_mux
                              half    u_clock_reset.u_half_clock_mux.u_mux
                              quarter u_clock_reset.u_quarter_clock_mux.u_mux}
set scan(tree_chains)        {core 14 half 1 quarter 1}

# =============================================================================
# Placement
# =============================================================================

set place(density)            0.60
# CI places without the timing-driven passes, whose repair takes most of the
# stage's time at this size
set place(timing_driven)      [expr {[info exists ::env(TIMING_DRIVEN)] ? $::env(TIMING_DRIVEN) : 1}]
set place(sdc)                constraints/fhc_func.sdc
set place(forwarded_clocks)   {fh_clk axi_aclk ant_clk}
set place(wire_rc_layer)      {signal M3 clock M5}
set place(slew_margin)        10
set place(cap_margin)         10
set place(worst_paths)        5

# =============================================================================
# Clock tree
# =============================================================================

# SLVT buffers throughout, to keep the divided trees inside their insertion limit
set clock_tree(root_buffer)           BUFx16f_ASAP7_75t_SL
set clock_tree(forward_buffer)        BUFx8_ASAP7_75t_SL
set clock_tree(gate_master)           ICGx4_ASAP7_75t_SL
set clock_tree(gate_fanout)           12
set clock_tree(gate_extent)           20.0
set clock_tree(macro_buffer)          BUFx6f_ASAP7_75t_SL
set clock_tree(leaf_buffer)           BUFx4f_ASAP7_75t_SL
set clock_tree(trunk_buffer)          BUFx16f_ASAP7_75t_SL
set clock_tree(leaf_part_extent)      60.0

# Tree shapes: halvings below each level, one buffer master a level (top node
# first, leaf drivers last), levels whose node is one buffer a branch, the top
# node at the sinks' middle or in the root group, and repeater steps in um
# (0: none) on the trunk and on every branch
set clock_tree(splits,core)           {2 2 3}
set clock_tree(buffers,core)          {BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_tree(parallel,core)         {0}
set clock_tree(top_at_middle,core)    1
set clock_tree(trunk_step,core)       110.0
set clock_tree(edge_step,core)        0

set clock_tree(splits,half)           {3}
set clock_tree(buffers,half)          {BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_tree(parallel,half)         {0}
set clock_tree(top_at_middle,half)    0
set clock_tree(trunk_step,half)       120.0
set clock_tree(edge_step,half)        150.0

set clock_tree(splits,quarter)        {2 2}
set clock_tree(buffers,quarter)       {BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_tree(parallel,quarter)      {0}
set clock_tree(top_at_middle,quarter) 1
set clock_tree(trunk_step,quarter)    120.0
set clock_tree(edge_step,quarter)     0

# Twice the width and spacing for the trees' nets above the leaf drivers, on
# the layers of their long runs. Off: on every layer the detailed route
# stalled at 267 violations (run r20), and on M5 to M7 it stood at 75 after
# ten iterations and ended with 51, all "Rect Only" on M5 (run r21), where the
# same placement without the rule routed clean in six (run r19)
set clock_tree(wide_wires)            0
set clock_tree(wide_layers)           M5:M7
set clock_tree(wide_width)            2
set clock_tree(wide_spacing)          2

# SRAM clock level bounds
set clock_tree(sram_level)            2
set clock_tree(sram_hold)             35.0
set clock_tree(sram_margin)           20.0
set clock_tree(sram_skew)             60.0

set clock_tree(clock_ports)           {core_clk scan_clk}
set clock_tree(port_buffer)           BUFx6f_ASAP7_75t_SL
set clock_tree(divider_buffer)        BUFx2_ASAP7_75t_R
set clock_tree(leaf_extent)           40.0
set clock_tree(leaf_slew)             75.0
set clock_tree(balance_cell)          BUFx4f_ASAP7_75t_SL
set clock_tree(balance_steps)         6
set clock_tree(branch_steps)          12
set clock_tree(branch_window)         20.0
set clock_tree(late_fraction)         0.995
set clock_tree(leaf_window)           60.0
set clock_tree(divided_window)        15.0
set clock_tree(core_window)           15.0
set clock_tree(crossing_lead)         10.0
# Setup margin of the repair on the built trees, and of the global route's
# repair below: in run r19 a path that the global route left at 0 ps (a
# 91-load select from u_control_regs.high_word_reg) lost 29.7 ps to the
# detailed route
set clock_tree(setup_margin)          10.0
# The flow leaves scan_en free so that the shift paths into SI get hold repair,
# and so that in shift mode the registers behind clock gates are timed (see
# hold.tcl)
set clock_tree(free_ports)            {scan_en}
set clock_tree(logic_dont_use)        {*_SL}

# =============================================================================
# Hold
# =============================================================================

set hold(margin)       10.0
set hold(setup_margin) 0.0
set hold(input)        6_1_clock_tree.odb
# SRAM inputs first, with delay cells at the pins; then the functional mode
# with both corners, so that no repair breaks setup at SS, without the
# crossings between core_clk and the divided clocks, which two corners
# misjudge; then the functional mode at FF alone and at SS alone, which see
# the crossings as sign-off does; then shift
set hold(rounds) {
  {name macro     mode func  corners ff      macro_inputs {HB1xp67_ASAP7_75t_R 6}}
  {name func_both mode func  corners {ss ff} crossings 0}
  {name func_ff   mode func  corners ff}
  {name func_ss   mode func  corners ss}
  {name shift     mode shift corners {ss ff}}
}

# =============================================================================
# Routing
# =============================================================================

# Track share held back from global routing. M2 and M3 carry most pin access,
# so their demand is pushed up to M4 to M6, which the first routes left light.
set route(layer_adjustment)      {M2 0.60 M3 0.50 M4 0.35 M5 0.15 M6 0.15 M7 0.15}
set route(congestion_iterations) 100
set route(antenna_margin)        15
set route(antenna_iterations)    5
set route(repair_timing)         1
set route(corners)               {ss ff}
set route(setup_margin)          15.0
set route(hold_margin)           10.0
# Hold at the crossings between core_clk and the divided clocks: 0 leaves it
# to the ECO stage, since two corners misjudge it (global_route.tcl)
set route(crossings)             0
set route(end_iteration)         64

# =============================================================================
# Eco
# =============================================================================

# Repairs on the routed database, one session each and one route for all:
# slew at SS and FF by driver sizing or net split, hold at FF and at SS in the functional mode (the global route leaves the
# crossings' hold here) and at FF in sign-off's shift mode, then setup at SS. Setup repair only sizes cells and swaps pins there.
# Run r06's ECO route stopped with DRT-1231 on a pin of an untouched
# register beside a new cell: the nets of the cells within
# eco(neighbour_distance) um of a new or moved cell are now rerouted with the
# touched ones, and a route that still stops so releases the named cells' nets
# and runs again. The last of eco(route_retries) retries routes every net
# again from its guide. With eco(enabled) 0 the
# routed database goes on to the final stage as it is.
set eco(enabled)       1
set eco(input)         7_2_route.odb
set eco(output)        8_eco.odb
set eco(steps)         {
  {mode func  corner ss check slew}
  {mode func  corner ff check slew}
  {mode func  corner ff check hold}
  {mode func  corner ss check hold}
  {mode shift corner ff check hold}
  {mode func  corner ss check setup}
}
set eco(setup_margin)  5.0
set eco(hold_margin)   5.0
# Slew first, at SS on extracted parasitics: the driver of a net with a pin
# over the Liberty limit (320 ps at SS) less the margin takes the next stronger
# cell of its kind, in up to eco(slew_passes) passes. Run r12 left 4 pins over
# 320 ps that the global route's repair, on estimated parasitics, saw within
# its margin.
set eco(slew_limit)    320.0
set eco(slew_margin)   10.0
set eco(slew_passes)   3
# A driver whose own slew is under this share of its slow load's, with this
# many loads or more, has its net split instead (see eco.tcl)
set eco(split_slew_share)   0.5
set eco(split_fanout)       8
set eco(route_retries)      2
# An attempt that keeps most wires either converges in a few iterations or
# not at all (run r15), so it gets fewer than the full route
set eco(route_end_iteration) 16
# Every attempt releases every signal wire and routes the block from its
# guides: attempts that kept the untouched nets' wires stopped on DRT-1231 at
# a pin of an untouched register in every run from r14 to r22, in the
# router's second iteration, where a new pin access alone gives that pin an
# access point (run r22's placed ECO database)
set eco(route_all)          1
set eco(neighbour_distance) 0.5
# Clock trim ahead of the repairs (see eco.tcl): crossing pairs between
# core_clk and the divided clocks are brought within the target at SS and FF
# by threshold-voltage swaps of clock cells above the earlier pin, slowest
# last in the ladder. A swap's change at FF is taken as a share of its change
# at SS, and the cells that clock more pins than eco(trim_sinks) are left.
set eco(clock_trim)         1
set eco(trim_target)        30.0
set eco(trim_ff_share)      0.35
set eco(trim_iterations)    400
set eco(trim_setup_margin)  15.0
# A pair over this, 4 ps inside the sign-off limit of 40 ps, may move pins as
# far as the skew bound after their clock's early end, 5 ps inside the skew
# limit of 80 ps; ahead of the trim, sizing gives every path under the room
# at SS slack for it (see eco.tcl)
set eco(trim_limit)         36.0
set eco(trim_skew_bound)    75.0
set eco(trim_setup_room)    30.0
set eco(trim_flavours)      {SL L R}
set eco(trim_sinks)         200

# =============================================================================
# Second eco pass
# =============================================================================

# The ECO stage runs a second time on its own routed database, in a folder of
# its own, where every repair reads parasitics extracted from its final
# wires. The first pass's route releases every wire, which moved paths by
# more than its repairs' margins: in run r27 it left one setup endpoint at
# -6.4 ps at SS, one hold endpoint at -2.6 ps at FF and 14 pins up to 5.9 ps
# over the slew limit at FF, from +16.9 ps, +5.8 ps and no miss before its
# route. The second pass keeps the untouched nets' wires, unless a route
# stops (see eco.tcl), and trims no clock.
if {[info exists ::env(ECO_PASS)] && $::env(ECO_PASS) == 2} {
  set eco(clock_trim) 0
  set eco(route_all)  0
}

# =============================================================================
# Threshold-voltage pass
# =============================================================================

# Swaps at most this many cells a check, each the slowest cell of the worst
# path, until setup at SS keeps the setup margin and hold at FF the hold margin
set vt(rounds)          40
set vt(setup_margin)    3.0
set vt(hold_margin)     2.0
set vt(hold_setup_room) 30.0

# =============================================================================
# Finishing
# =============================================================================

# Fill takes the threshold implant of its neighbours, so every flavour is listed
set finish(fill_cells)   [concat {*}[lmap flavour {R L SL} {
  lmap cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { string cat ${cell}_ASAP7_75t_$flavour }
}]]
set finish(rc_rules)     $platform_dir/rcx_patterns.rules
set finish(modes)        {func constraints/fhc_func.sdc shift constraints/fhc_shift.sdc}
set finish(corners)      {ss ff}
set finish(layer_tech)   $platform_dir/KLayout/asap7.lyt
# The fakeram macros have no layout in the kit and stay empty cells in the GDS
set finish(cell_gds)     [lmap flavour {R L SL} { string cat $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds }]

# =============================================================================
# Views
# =============================================================================

# The hand-off SDC picks its reference registers at the slow corner. The
# timing abstract is written for each mode at each corner of the kit's
# Liberty; in scan shift its ports refer to scan_clk, the scan ports among them
set views(sdc_corner)  ss
set views(modes)       {func shift}
set views(corners)     {ss tt ff}
set views(shift_clock) scan_clk
set views(shift_ports) {scan_in* scan_out*}
# The timer passes no clock edge through a clock gate whose test enable is
# held at 1, so the scan shift abstract, and the flat timing that checks it,
# leave scan_en free, as the flow's repair rounds do: every register is then
# timed, through its data input and its scan input alike
set views(shift_enable) scan_en
# Forwarded clock of each interface, the divided clock it carries, its ports
set views(forwarded)   {fh_clk   {half_clk    {fh_rx_* fh_tx_*}}
                        axi_aclk {half_clk    {axi_*}}
                        ant_clk  {quarter_clk {ant_dl_* ant_ul_*}}}
# Table points of the abstract: input transition in ps, and output load in
# fF with the specified loads among them
set views(transitions) {5 10 20 40 80}
set views(loads)       {2 4 6 20 40}

# =============================================================================
# Static drop
# =============================================================================

# The sign-off drop analysis runs at the typical corner, and so does this one
set drop(corner)          tt
set drop(supply)          {VDD 0.70 VSS 0.0}
set drop(activity)        0.2
set drop(sram_mw)         1.5
set drop(limit_pct)       2.0
