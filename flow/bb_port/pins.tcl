# Port partition pins

# The floorplan's timing repair runs next and reads no cell bar of its own:
# keep it to the cells that the settings allow (DONT_USE_CELLS in config.mk)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {[$die dy] / double($dbu)}]

# Keep the M4 track pattern in globals, because hooks run inside a procedure
set ::die_width [expr {[$die dx] / double($dbu)}]
set ::pin_layer M4
set ::pin_length 0.24
set ::pin_width 0.024
set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $::pin_layer]]
lassign [$track_grid getGridPatternY 0] track_origin track_count track_step
set ::track_pitch [expr {$track_step / double($dbu)}]
set ::track_first [expr {$track_origin / double($dbu)}]
set ::track_last [expr {$::track_first + ($track_count - 1) * $::track_pitch}]

# Place pins north to south about a centre, each on an M4 track.
# The centre is snapped to a track first, so every pin of a group lands on
# a track and the MY copy, which keeps every y, is on track as well.
proc place_group { side pins center pitch_tracks } {
  global die_width track_first track_last track_pitch pin_layer pin_length pin_width
  set count [llength $pins]
  set center_track [expr {round(($center - $track_first) / $track_pitch)}]
  set top_track [expr {$center_track + ($count - 1) * $pitch_tracks / 2}]
  set x [expr {$side eq "west" ? $pin_length / 2 : $die_width - $pin_length / 2}]
  set index 0
  foreach pin $pins {
    set y [expr {$track_first + ($top_track - $index * $pitch_tracks) * $track_pitch}]
    if { $y < $track_first || $y > $track_last } {
      error "pin $pin does not fit on the $side side at y $y"
    }
    place_pin -pin_name $pin -layer $pin_layer -location [list $x $y] \
      -pin_size [list $pin_length $pin_width] -force_to_die_boundary
    incr index
  }
  return [expr {$count * $pitch_tracks * $track_pitch}]
}

# List the bits of a port in index order
proc port_bits { name } {
  set block [ord::get_db_block]
  if { [$block findBTerm $name] ne "NULL" } {
    return [list $name]
  }
  set bits {}
  for { set index 0 } { [$block findBTerm "$name\[$index\]"] ne "NULL" } { incr index } {
    lappend bits "$name\[$index\]"
  }
  if { [llength $bits] == 0 } {
    error "port $name not found"
  }
  return $bits
}

# Order one board link group
proc link_group { prefix } {
  set lanes [concat [port_bits ${prefix}_d] [port_bits ${prefix}_frame]]
  return [linsert $lanes [expr {[llength $lanes] / 2}] ${prefix}_fclk]
}

# Board link on the west side
set link_pitch 24
place_group west [link_group rx] [expr {0.75 * $die_height}] $link_pitch
place_group west [link_group tx] [expr {0.25 * $die_height}] $link_pitch

# Collect lookup lanes
set lane_count [llength [port_bits lkq_valid]]
set address_bits [expr {[llength [port_bits lkq_addr]] / $lane_count}]
set word_bits [expr {[llength [port_bits lkr_data]] / $lane_count}]
set lane_pins {}
for { set lane 0 } { $lane < $lane_count } { incr lane } {
  lappend lane_pins "lkq_valid\[$lane\]" "lkq_credit\[$lane\]"
  for { set bit 0 } { $bit < $address_bits } { incr bit } {
    lappend lane_pins "lkq_addr\[[expr {$lane * $address_bits + $bit}]\]"
  }
  lappend lane_pins "lkr_valid\[$lane\]" "lkr_waited\[$lane\]"
  for { set bit 0 } { $bit < $word_bits } { incr bit } {
    lappend lane_pins "lkr_data\[[expr {$lane * $word_bits + $bit}]\]"
  }
}

# Centre the lanes on core_clk at mid-height, half of their pins north of it
set lane_block [linsert $lane_pins [expr {[llength $lane_pins] / 2}] core_clk]
set bus_pitch 4
set center [expr {0.5 * $die_height}]
set lane_span [place_group east $lane_block $center $bus_pitch]

# Configuration, log and branch buses north of the lanes
set north_pins [concat \
  [port_bits cfg_req] [port_bits cfg_write] [port_bits cfg_addr] [port_bits cfg_wdata] \
  [port_bits cfg_ack] [port_bits cfg_err] [port_bits cfg_rdata] \
  [port_bits log_valid] [port_bits log_ready] [port_bits log_data] \
  [port_bits br_out] [port_bits br_in]]
set gap 2.0
set north_span [expr {[llength $north_pins] * $bus_pitch * $::track_pitch}]
place_group east $north_pins [expr {$center + $lane_span / 2 + $gap + $north_span / 2}] $bus_pitch

# Resets and scan south of the lanes
set south_pins [concat [port_bits core_rst_n] [port_bits rx_rst_n] \
  [port_bits scan_en] [port_bits scan_in] [port_bits scan_out]]
set south_span [expr {[llength $south_pins] * $bus_pitch * $::track_pitch}]
place_group east $south_pins [expr {$center - $lane_span / 2 - $gap - $south_span / 2}] $bus_pitch

# Check that every port has a place
set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set bpins [$bterm getBPins]
  if { [llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE" } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] } {
  error "ports without a place in the pin plan: $unplaced"
}
puts "Placed [llength [$block getBTerms]] pins"
