source [file join [file dirname [info script]] load.tcl]

load_stage $::env(STAGE_INPUT)

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level eq "mme_bank"} {

  # CELL RAILS AND M5 STRAPS
  # The straps are the partition's supply pins, and they run over the SRAMs to cross their M4 rails
  define_pdn_grid -name core -voltage_domains CORE -pins $pdn(pin_layer)
  add_pdn_stripe -grid core -layer M1 -width $pdn(rail_width) -followpins
  add_pdn_stripe -grid core -layer M2 -width $pdn(rail_width) -followpins
  add_pdn_stripe -grid core -layer M5 -width $pdn(strap_width) -spacing $pdn(strap_spacing) \
    -pitch $pdn(strap_pitch) -offset $pdn(strap_offset)
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}

  # SRAMS
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
    -halo [list $sram(halo) $sram(halo) $sram(halo) $sram(halo)]
  add_pdn_connect -grid sram -layers {M4 M5}

} else {

  # CELL RAILS, M5, M6 AND M7 STRAPS
  # M6 crosses the partitions' M5 supply pins, M7 carries the current up to the mesh. The rows' rails
  # reach M6 through M5 straps, which stop at the partitions.
  define_pdn_grid -name core -voltage_domains CORE
  add_pdn_stripe -grid core -layer M1 -width $pdn(rail_width) -followpins
  add_pdn_stripe -grid core -layer M2 -width $pdn(rail_width) -followpins
  add_pdn_stripe -grid core -layer M5 -width $pdn(m5_width) -spacing $pdn(m5_spacing) \
    -pitch $pdn(m5_pitch) -offset $pdn(m5_offset)
  add_pdn_stripe -grid core -layer M6 -width $pdn(m6_width) -spacing $pdn(m6_spacing) \
    -pitch $pdn(m6_pitch) -offset $pdn(m6_offset) -extend_to_boundary
  add_pdn_stripe -grid core -layer M7 -width $pdn(m7_width) -spacing $pdn(m7_spacing) \
    -pitch $pdn(m7_pitch) -offset $pdn(m7_offset) -extend_to_boundary

  # MESH
  add_pdn_stripe -grid core -layer M8 -width $pdn(mesh_width) -spacing $pdn(mesh_spacing) \
    -pitch $pdn(mesh_pitch) -offset $pdn(mesh_offset) -extend_to_boundary
  add_pdn_stripe -grid core -layer M9 -width $pdn(mesh_width) -spacing $pdn(mesh_spacing) \
    -pitch $pdn(mesh_pitch) -offset $pdn(mesh_offset) -extend_to_boundary

  # Default via arrays break cut spacing above M6, so the cut pitches are set
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn(m6_m7_cut_pitch)
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn(m8_m9_cut_pitch)

  # PARTITION PINS
  # Sign-off draws a partition's current at the middle of each M5 supply pin, 0.12 um wide and about
  # 4 ohm per um, so every um between that point and a via costs about 7 mV. The M6 pair therefore
  # straddles the pins' middle line at minimum spacing, and the M7 pairs lie on the pin pairs.
  set block [ord::get_db_block]
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mme_bank"} { lappend banks [$inst getName] }
  }
  set bank_master [[ord::get_db] findMaster mme_bank]
  set bank_middle [expr {[ord::dbu_to_microns [$bank_master getHeight]] / 2.0}]
  foreach mterm [$bank_master getMTerms] {
    set edges {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] { lappend edges [$box xMin] [$box xMax] }
    }
    if {$edges ne ""} { set pin_edges([$mterm getName]) [lsort -integer $edges] }
  }
  set vss_right [ord::dbu_to_microns [lindex $pin_edges(VSS) 1]]
  set vdd_left [ord::dbu_to_microns [lindex $pin_edges(VDD) 0]]

  # Strap offsets in an instance grid are measured from the instance's edge to the strap's centre
  define_pdn_grid -name partition -voltage_domains CORE -macro -instances $banks \
    -halo [list $pdn(partition_halo) $pdn(partition_halo) $pdn(partition_halo) $pdn(partition_halo)]
  add_pdn_stripe -grid partition -layer M6 -width $pdn(middle_width) -spacing $pdn(middle_spacing) \
    -pitch $pdn(partition_m6_pitch) -number_of_straps 1 -starts_with GROUND \
    -offset [expr {$bank_middle - $pdn(middle_spacing) / 2 - $pdn(middle_width) / 2}]
  add_pdn_stripe -grid partition -layer M6 -width $pdn(m6_width) -spacing $pdn(m6_spacing) \
    -pitch $pdn(partition_m6_pitch) -starts_with GROUND \
    -offset [expr {fmod($bank_middle - $pdn(partition_m6_pitch) / 2 - $pdn(m6_spacing) / 2 - $pdn(m6_width) / 2, \
      $pdn(partition_m6_pitch))}]
  add_pdn_stripe -grid partition -layer M7 -width $pdn(partition_m7_width) -spacing [expr {$vdd_left - $vss_right}] \
    -pitch $pdn(partition_m7_pitch) -starts_with GROUND -offset [expr {$vss_right - $pdn(partition_m7_width) / 2}]
  add_pdn_connect -grid partition -layers {M5 M6} -cut_pitch $pdn(m5_m6_cut_pitch)
  add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch $pdn(m6_m7_cut_pitch)
  add_pdn_connect -grid partition -layers {M7 M8}
}

pdngen

report_to pdn.rpt check_power_grid -net VDD
report_to pdn.rpt check_power_grid -net VSS
save_stage pdn
