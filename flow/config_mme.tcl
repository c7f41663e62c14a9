# FLOORPLAN
# Frozen at the RTL freeze as {width height}. The placement of head, partitions, spine and channels below
# must give exactly this outline, or the floorplan stops.
set floorplan(outline) {499.824 234.36}
set floorplan(head_width) 35.0             ;# west head: ports, descriptors, issue, lane registers
# The spine carries the lanes and return buses and reaches about 1,500 partition pins a column.
# At 12 um its pin rows needed 136% of what detailed routing can fill.
set floorplan(spine_height) 21.6           ;# lane repeaters, return multiplexers, take logic
set floorplan(channel) 4.32                ;# plain channel between partitions of one row
set floorplan(channel_limit) 10.0
set floorplan(edge_margin) 1.08            ;# partitions to the north, south and east edges
set floorplan(core_margin) 0.54
set floorplan(west_pin_layers) {M4 M6}
set floorplan(south_pin_layers) {M5 M7}
set floorplan(pin_margin) 2.0
set floorplan(mouth_length) 20.0          ;# lane registers at the west end of the spine

set partition(halo) 0.54

# Taps every 25 um keep each cell well within 30 um of one
set taps(distance) 25

# POWER
# M5 straps carry the rows' rails up to M6, since M2 and M6 both run east and west
set pdn(rail_width) 0.018
set pdn(m5_width) 0.12
set pdn(m5_spacing) 0.072
set pdn(m5_pitch) 5.4
set pdn(m5_offset) 2.0
set pdn(m6_width) 0.288
set pdn(m6_spacing) 0.096
set pdn(m6_pitch) 5.4
set pdn(m6_offset) 1.5
set pdn(m7_width) 0.544
set pdn(m7_spacing) 0.128
set pdn(m7_pitch) 10.8
set pdn(m7_offset) 3.0
set pdn(mesh_width) 1.6
set pdn(mesh_spacing) 1.0
set pdn(mesh_pitch) 6.4
set pdn(mesh_offset) 1.0
set pdn(m6_m7_cut_pitch) {0.078 0.078}
set pdn(m8_m9_cut_pitch) {0.114 0.114}

# Partitions take the top's M6 and M7 into a grid of their own, without halo, so the core grid's M6
# still feeds the spine's rows next to them
set pdn(partition_halo) 0.0
set pdn(middle_width) 0.288                ;# VSS and VDD pair across the pins' middle
set pdn(middle_spacing) 0.072
set pdn(partition_m6_pitch) 10.8
set pdn(partition_m7_width) 0.544          ;# VSS and VDD pair on every pin pair
set pdn(partition_m7_pitch) 5.4
set pdn(m5_m6_cut_pitch) {0.078 0.078}

# PLACEMENT
set place(density) 0.65
set place(max_fanout) 24
set scan(chains) 8

# TIMING GUARD BANDS
# Sign-off's extraction reads the return loop's paths from the far partitions' offers to the return registers
# slower than the stages' on the same layout: on release 2.1's top by 20.6 ps on average over the 20 worst
# endpoints, 3.4 ps of spread, 29.0 ps at most. About 12 ps of it is the trunk's long runs, which sign-off
# loads at their far end, and the rest the head's own long nets. The return registers get the mean and two
# spreads as setup uncertainty in the stages alone.
set timing(setup_uncertainty) 35
set timing(setup_guard) {
  u_return.g_port*.result_q*/CLK 28
}
# The takes into the partitions read up to 8.0 ps slower on sign-off's extraction than on the ECO stage's over
# their 32 worst endpoints on release 2.3's first top layout (the class as a whole 14.0 ps faster, 6.2 ps of
# spread), and sign-off read one 4.5 ps short. The ECO stage alone holds the partitions' clock pins 10 ps
# tighter; from the tree stage on, the same band on every stage spread repair over the lanes and left the
# ECO 13.1 ps short.
set timing(eco_setup_guard) {
  u_bank*/clk 10
}

# SPARE CELLS
# One group of each kind within spares(reach) of every standard cell, for metal-only changes: columns
# over the head, a line along the middle of the spine, and a finer grid where the units that change most
# often placed their registers. The logic is LVT, since a spare drives a longer wire than the cell it
# replaces; flip-flops, clock gate and ties are RVT, as the design's own.
set spares(prefix) spare_
set spares(group) {
  nand2      NAND2x1_ASAP7_75t_L  2
  nor2       NOR2x1_ASAP7_75t_L   2
  inv_small  INVx1_ASAP7_75t_L    1
  inv_large  INVx4_ASAP7_75t_L    1
  buf_small  BUFx2_ASAP7_75t_L    1
  buf_large  BUFx8_ASAP7_75t_L    1
  aoi22      AOI22x1_ASAP7_75t_L  1
  oai22      OAI22x1_ASAP7_75t_L  1
  xor2       XOR2xp5_ASAP7_75t_L  1
  mux2       AO22x1_ASAP7_75t_L   1
  flop       DFFHQNx1_ASAP7_75t_R 1
  scan_flop  SDFHx1_ASAP7_75t_R   1
  clock_gate ICGx1_ASAP7_75t_R    1
  tie_high   TIEHIx1_ASAP7_75t_R  1
  tie_low    TIELOx1_ASAP7_75t_R  2
}
set spares(free) {flop scan_flop clock_gate}    ;# kinds without dont_touch
set spares(tie) tie_low                        ;# the kind that holds the group's inputs
set spares(row_width) 3.0                      ;# um, longest row of a group
set spares(pitch) 30                          ;# um, head rows and spine line
set spares(head_columns) 2
set spares(dense_pitch) 15                    ;# um, over the units below
set spares(dense_units) {u_cfg_node u_desc_table u_issue u_return}
set spares(reach) 30                          ;# um, Manhattan, from a cell to the nearest group
set spares(macro_margin) 0.54                 ;# um, the partitions' halo
set spares(share_min) 1.0                     ;# %, spare area over the other standard cells
set spares(share_max) 2.0                     ;# %, held on the final database
# Spine hot spots of the release 1.1 congestion map, rows with over 50 tiles at 90% of their tracks or
# more: the partitions' pin rows along both edges of the spine. A clean build has no map of its own.
set spares(hot_spots) {{35.316 106.38 499.284 108.9} {35.316 123.7 499.284 127.98}}

# CLOCK TREE
set cts(buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts(root_buffer) BUFx12_ASAP7_75t_L
set cts(trunk_buffer) BUFx16f_ASAP7_75t_L
set cts(branch_buffer) BUFx12_ASAP7_75t_L
set cts(tap_buffer) BUFx8_ASAP7_75t_L
set cts(delay_buffer) BUFx4_ASAP7_75t_L
set cts(trunk_segment) 80                 ;# um, longest piece of a trunk run between repeaters
set cts(balance_tolerance) 10              ;# ps, top against partition registers' mean arrival
set cts(setup_margin) 0
set cts(hold_margin) 5
set cts(slew_margin) 20                    ;# percent of each limit
set cts(cap_margin) 10

# ROUTING
set route(setup_margin) 0
set route(skew_setup_floor) 20            ;# ps, least setup slack that clock sizing for port skew may leave
set route(eco_setup_margin) 2             ;# ps, setup repair on the extraction, guard bands included
set route(hold_margin) 12                  ;# ps; sign-off reads hold into the partitions 9.5 ps shorter at FF
# Sign-off clocked the partitions through the trunk 13 ps later at FF than this flow on the first release 1.2
# layout, and missed hold into u_bank4 by 8.3 ps where the flow read +8.9 ps
set route(partition_hold_margin) 22        ;# ps, paths into the partitions
set route(scan_enable_slew_margin) 45      ;# percent; sign-off read scan_en branches up to 58% slower
set route(eco_limit_rounds) 2              ;# limit repairs after the ECO's routing, each routed again
# The repair of slew and load after global routing buffered 19,000 nets of the spine here, and
# detailed routing then no longer converged
set route(repair_design) 0

# LEAKAGE RECOVERY
set leakage(setup_margin) 4                ;# ps, slow corner; the ECO stage repairs setup on the extraction after it
set leakage(hold_margin) 12                ;# ps, the routing stage's hold margin
set leakage(max_transition) 272            ;# ps, the ECO stage's slew limit

# LAYERS
set layers(signal) M2-M7
set layers(clock) M3-M7
set layers(clock_rc) M5
set layers(top) M7
