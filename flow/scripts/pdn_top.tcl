# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 straps are of minimum width on track 2 of a group of four, the only track with no reserved
# neighbour (pdngen drops a strap beside a reserved track); VDD and VSS take turns. pdngen counts
# a strap offset from the grid's own lower left corner to the centre of the first strap.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m7_origin [ord::dbu_to_microns [lindex $m7_tracks 0]]
set m7_group [expr {4 * [ord::dbu_to_microns [expr {[lindex $m7_tracks 1] - [lindex $m7_tracks 0]}]]}]
set m7_width [ord::dbu_to_microns [$m7 getWidth]]

proc free_track_offset {left origin group} {
  set first_vdd [expr {$origin + $group / 2}]
  set groups [expr {ceil(($left - $first_vdd) / $group)}]
  return [expr {$first_vdd + $groups * $group - $left}]
}

# Rows: M1 and M2 follow-pins, M5 and M6 straps as in the partition, M7 on free tracks, M8 and M9
# mesh, with the M9 straps as the supply pins that the bumps feed
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_group - $m7_width}] -pitch [expr {8 * $m7_group}] \
  -offset [free_track_offset $core_left $m7_origin $m7_group] -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The deck wants V6 cuts 45 nm apart, and pdngen's default array puts them at 34 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# The default V8 array breaks the deck's spacing.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: dense M7 straps over each one, down onto its M6 supply pins
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "qdp_part"} continue
  set name [$inst getName]
  set left [ord::dbu_to_microns [[$inst getBBox] xMin]]
  # The instance argument is a glob pattern, so a name with escaped brackets is escaped once more.
  set pattern [string map {\\ \\\\ [ \\[ ] \\]} $name]
  # The halo reaches the core's north edge, so the 1.08 um strip above the partition is not left
  # as a channel that the core grid cannot cross (PDN-0179). To the south it keeps the core grid's
  # M7 straps clear of the partition's own on the same tracks: without it they ended 32 nm apart at
  # the partition's edge (M7.S.2 in the sign-off of run 29). It also keeps the core grid's M5 and
  # M6 straps out of the strip under the partition, which leaves the VSS rail of the row below it
  # without a strap (VSS dropped 8.8% there in the sign-off of run 40); with no south halo, the
  # core's two M6 straps along that strip made global routing overflow 394 times (run 45). The M7
  # strap ends at the partition's edge are mended after pdngen (pdn_top_ends.tcl).
  define_pdn_grid -name $name -macro -instances [list $pattern] -voltage_domains CORE -grid_over_boundary \
    -halo {0 1.08 0 1.2}
  add_pdn_stripe -grid $name -layer M7 -width $m7_width -spacing [expr {$m7_group - $m7_width}] -pitch [expr {2 * $m7_group}] \
    -offset [free_track_offset $left $m7_origin $m7_group] -starts_with POWER
  add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid $name -layers {M7 M8}
}

# Egress SRAMs: M5 straps across their M4 supply pins
define_pdn_grid -name sram -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
