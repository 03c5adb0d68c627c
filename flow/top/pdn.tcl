# Top power grid

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($micron)}]
set height [expr {[$die dy] / double($micron)}]

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M7 straps in pairs on the two tracks between reserved ones. Straps of one
# wire width keep the tracks beside them usable, since a wider strap needs more
# spacing than a track leaves. The first pair stands half a pitch in from the
# west edge, because the via stacks of a pair at the edge shut in the M6 pins
# there.
set m7 [$tech findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set strap [$m7 getWidth]
set pair [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
add_pdn_stripe -grid top -layer M7 -width [expr {$strap / double($micron)}] \
  -spacing [expr {($pair - $strap) / double($micron)}] -pitch [expr {48 * $pair / double($micron)}] \
  -offset [expr {[lindex $tracks 16] / double($micron)}] -starts_with POWER

# M8 and M9 mesh, with the M9 straps under the bumps of their rail. Each rail's
# M9 straps stand half a bump pitch from the other's, so current into a slice
# runs up to 25 um along M8 to reach its rail's strap. M8 straps of the widest
# width that the technology allows (2 um), a rail's every 6 um, give that path
# 2.1 times the metal of straps of 1.6 um every 10 um, at the 1 um spacing that
# the deck asks between wide M8 edges. The first strap's centre stands 2 um
# from the die's south edge, so that it lies over the M7 straps and not past
# their ends: a strap reaching the edge put the last cut of each M7 strap's
# via array flush with its end (rule V7.M7.EN.1 in run 19). The grid's trim
# still ends 80 M7 straps of each rail at this strap's lower edge, flush with
# their last via, which breaks the same rule (third drc draw of run 30); the
# repair stage carries those ends past their vias on the routed top
# (strap_ends.tcl), where placement and routing no longer move.
set bump_pitch $::env(TOP_BUMP_PITCH)
set pad $::env(TOP_BUMP_PAD)
set bump_x [expr {($width - $bump_pitch * floor(($width - $pad) / $bump_pitch)) / 2}]
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6 -offset 2 -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width 4 -spacing [expr {$bump_pitch / 2 - 4}] -pitch $bump_pitch \
  -offset $bump_x -starts_with POWER

# Stack the rails straight up to M7, which keeps M5 and M6 free for the slice
# pins and the spine. The upper cut pitches keep the via arrays to the deck's spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slices: M7 straps down to their M6 supply pins
define_pdn_grid -macro -cells {stb_slice} -name slices -voltage_domains CORE -grid_over_pg_pins
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
