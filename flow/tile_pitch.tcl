# Tile heights that the top's tile rows can take, for both floorplans

# Tile rows repeat on 8.64 um, the common step of the rows and of the M2, M4
# and M6 tracks, and tile 0 starts 1.35 um into that step, where its edges
# routed clean in top route run 6. The pitch is the tile height plus a 10 um
# channel, rounded down to that step.
set track_period 8.64
set tile_phase 1.35
set tile_halo 2.0

# A channel holds the halos of the tiles on both sides and, between them,
# the eight scan_out pins of the tile above at two M4 tracks each
set scan_pin_gap [expr {8 * 2 * 0.048}]
set channel_low [expr {2 * $tile_halo + $scan_pin_gap}]
set channel_high 10.0

# A track just outside a tile edge runs beside the tile's pin shapes and
# left spacing violations in top route run 6 (2 nm outside a north edge)
set edge_clearance 0.010
set edge_layers {M4 M6}

# Horizontal tracks of the platform, as {offset pitch} in um by layer
proc platform_tracks {make_tracks_file} {
  set fp [open $make_tracks_file]
  set text [read $fp]
  close $fp
  set tracks [dict create]
  foreach layer $::edge_layers {
    if {![regexp "make_tracks $layer \[^\\n\]*-y_offset (\[0-9.\]+) -y_pitch (\[0-9.\]+)" $text -> offset pitch]} {
      error "tile pitch: no $layer tracks in $make_tracks_file"
    }
    dict set tracks $layer [list $offset $pitch]
  }
  return $tracks
}

proc tile_row_pitch {height} {
  expr {floor(($height + 10.0) / $::track_period + 1e-6) * $::track_period}
}

# Distance in nm from an edge to the nearest track beyond it, going up
# (north edge) or down (south edge)
proc track_beyond {edge direction offset pitch} {
  set edge_nm [expr {round($edge * 1000)}]
  set offset_nm [expr {round($offset * 1000)}]
  set pitch_nm [expr {round($pitch * 1000)}]
  if {$direction eq "up"} {
    return [expr {($offset_nm - $edge_nm) % $pitch_nm}]
  }
  return [expr {($edge_nm - $offset_nm) % $pitch_nm}]
}

# Both edges' distance to the nearest outside track on each edge layer
proc tile_edge_phase {height tracks} {
  set south $::tile_phase
  set north [expr {$::tile_phase + $height}]
  set phase [dict create]
  dict for {layer grid} $tracks {
    lassign $grid offset pitch
    dict set phase south $layer [track_beyond $south down $offset $pitch]
    dict set phase north $layer [track_beyond $north up $offset $pitch]
  }
  return $phase
}

# Empty for a height that the top can take, else the reason
proc tile_height_problem {height tracks} {
  set channel [expr {[tile_row_pitch $height] - $height}]
  if {$channel < $::channel_low - 1e-6 || $channel > $::channel_high + 1e-6} {
    return [format "channel %.2f um outside %.2f to %.2f um" $channel $::channel_low $::channel_high]
  }
  dict for {edge layers} [tile_edge_phase $height $tracks] {
    dict for {layer distance} $layers {
      if {$distance <= round($::edge_clearance * 1000)} {
        return "$layer track $distance nm outside the $edge edge"
      }
    }
  }
  return ""
}

proc tile_pitch_report {height tracks} {
  set text [format "tile height %.3f um, pitch %.2f um, channel %.2f um;" \
    $height [tile_row_pitch $height] [expr {[tile_row_pitch $height] - $height}]]
  dict for {edge layers} [tile_edge_phase $height $tracks] {
    dict for {layer distance} $layers {
      append text " $edge $layer ${distance} nm"
    }
  }
  return $text
}
