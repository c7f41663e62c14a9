# FLOORPLAN
# Frozen at the RTL freeze of depth 19 as {width height}: 56% of the core for the synthesized cells, the
# growth below and the four SRAMs. Left empty, the outline follows the netlist's area.
set floorplan(outline) {112.32 104.76}
set floorplan(utilization) 56.0
set floorplan(growth) 0.10                 ;# tree, hold and repair cells still to come
set floorplan(aspect) 0.93                 ;# height over width
set floorplan(core_margin) {0.54 0.54 0.432 0.432}  ;# bottom top left right
set floorplan(pin_margin) 2.0
set floorplan(pin_layers) {M3 M5}

# Hard halo for pin access, soft band beside it for hold buffers only
set sram(halo_pin_side) 1.0
set sram(halo) 0.54
set sram(soft_band) 2.0
set sram(stack_gap) 0.48                   ;# M4 access to the pins next to the abutment

# Taps every 25 um keep each cell well within 30 um of one
set taps(distance) 25

# POWER
set pdn(rail_width) 0.018
set pdn(strap_width) 0.12
set pdn(strap_spacing) 0.072
set pdn(strap_pitch) 5.4
set pdn(strap_offset) 1.2
set pdn(pin_layer) M5

# PLACEMENT
set place(density) 0.62
set place(max_fanout) 24
set scan(chains) 4

# REPAIR
# Percent of area that setup repair may spend for 1% of the period, in place of the stock 1.2. At the top
# the same price had global-route repair add 8,700 buffers along the spine, which detailed routing could no
# longer fit, so the top keeps the stock price.
set repair(area_per_period) 10

# SPARE CELLS
# One group of each kind within spares(reach) of every standard cell, for metal-only changes. The logic
# is LVT, since a spare drives a longer wire than the cell it replaces; flip-flops, clock gate and ties
# are RVT, as the design's own.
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
set spares(pitch) 22                          ;# um, square grid: 21 groups, 1.34% of the standard-cell area placed at 900 MHz
set spares(reach) 30                          ;# um, Manhattan, from a cell to the nearest group
set spares(macro_margin) 3.0                  ;# um, SRAM halo and the hold buffers' band beside its pins
set spares(share_min) 1.0                     ;# %, spare area over the other standard cells
set spares(share_max) 2.0                     ;# %, held on the final database
set spares(hot_spots) {}

# TIMING
# The offers leave the partition with 22 to 90 ps in hand against the specification's 800 ps, so the
# stages took no care of them, and each ps they lose is lost by the top's return and take paths
set timing(output_budget) {offer* 840}     ;# ps, 40 over the specification's budget

# CLOCK TREE
set cts(buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts(root_buffer) BUFx12_ASAP7_75t_L
set cts(setup_margin) 0
set cts(hold_margin) 5                     ;# ps, for the flat-timing difference at the top
set cts(slew_margin) 20                    ;# percent of each limit
set cts(cap_margin) 10
set cts(sram_clock_buffer) BUFx8_ASAP7_75t_R ;# 38 ps of slew into the macro's clock pin at TT
set cts(sram_buffer_offset) 1.6            ;# um from the SRAM clock pin, past the halo
set cts(sram_gate_offset) 1.2              ;# um from the buffer
set cts(sram_tap_reach) 50                ;# um, Manhattan, from a gate to the tree buffer that feeds it
set cts(sram_tap_trials) 40               ;# nearest tree buffers tried for each gate
set cts(sram_clock_window) 30             ;# ps, an SRAM clock from the registers' mean, at every corner

# ROUTING
set route(setup_margin) 0
set route(skew_setup_floor) 20            ;# ps, least setup slack that clock sizing for port skew may leave
set route(hold_margin) 5
set route(repair_design) 1
set route(slew_margin) 15                  ;# percent of each limit
set route(cap_margin) 10

# LEAKAGE RECOVERY
set leakage(setup_margin) 30               ;# ps, slow corner; the SRAMs hold most of the leakage here
set leakage(hold_margin) 5                 ;# ps, the routing stage's hold margin
set leakage(max_transition) 272            ;# ps, the ECO stage's slew limit

# LAYERS
set layers(signal) M2-M5
set layers(clock) M3-M5
set layers(clock_rc) M5
set layers(top) M5
