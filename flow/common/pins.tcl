proc expand_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pattern -> base high low]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$base\[$bit\]"
      }
      continue
    }
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      set base [regsub {\[\d+\]$} $name {}]
      if {[string match $pattern $name] || [string match $pattern $base]} {
        set bit -1
        regexp {\[(\d+)\]$} $name -> bit
        lappend matched [list $base $bit $name]
      }
    }
    foreach entry [lsort -index 0 [lsort -index 1 -integer $matched]] {
      lappend names [lindex $entry 2]
    }
  }
  return $names
}

# nearest free track, at least two tracks from every pin already on the edge
proc claim_track {side wanted} {
  global edge_tracks edge_taken
  set tracks $edge_tracks($side)
  set count [llength $tracks]
  set first [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $first}]
  set start [expr {int(round(($wanted - $first) / $step))}]
  set start [expr {min(max($start, 0), $count - 1)}]
  for {set distance 0} {$distance < $count} {incr distance} {
    foreach index [list [expr {$start + $distance}] [expr {$start - $distance}]] {
      if {$index < 0 || $index >= $count} {
        continue
      }
      if {[info exists edge_taken($side,$index)]} {
        continue
      }
      foreach neighbour [list [expr {$index - 1}] $index [expr {$index + 1}]] {
        set edge_taken($side,$neighbour) 1
      }
      return [lindex $tracks $index]
    }
  }
  error "no free track left on the $side edge"
}

proc place_on_edge {port side fraction} {
  global edge_layer die_width die_height placed_ports
  if {[lsearch -exact $placed_ports $port] >= 0} {
    error "$port matches two pin groups"
  }
  set length [expr {$side in {north south} ? $die_width : $die_height}]
  set along [claim_track $side [expr {$fraction * $length}]]
  switch $side {
    north { set location [list $along $die_height] }
    south { set location [list $along 0] }
    west { set location [list 0 $along] }
    east { set location [list $die_width $along] }
  }
  place_pin -pin_name $port -layer $edge_layer($side) -location $location -force_to_die_boundary
  lappend placed_ports $port
}

# tracks along each edge
set tech [ord::get_db_tech]
set edge_layer(north) $routing(pin_vertical)
set edge_layer(south) $routing(pin_vertical)
set edge_layer(west) $routing(pin_horizontal)
set edge_layer(east) $routing(pin_horizontal)
set corner_keepout 1.0
foreach side {north south west east} {
  set grid [$block findTrackGrid [$tech findLayer $edge_layer($side)]]
  set coordinates [expr {$side in {north south} ? [$grid getGridX] : [$grid getGridY]}]
  set length [expr {$side in {north south} ? $die_width : $die_height}]
  set edge_tracks($side) {}
  foreach coordinate $coordinates {
    set microns [to_microns $coordinate]
    if {$microns > $corner_keepout && $microns < $length - $corner_keepout} {
      lappend edge_tracks($side) $microns
    }
  }
}
set placed_ports {}

# single pins
foreach {port side fraction} $pins(points) {
  place_on_edge $port $side $fraction
}

# scan ports at the middle of the strip that each chain covers
foreach {bus side} $pins(scan_strips) {
  set ports [expand_ports [list $bus]]
  set count [llength $ports]
  for {set index 0} {$index < $count} {incr index} {
    place_on_edge [lindex $ports $index] $side [expr {($index + 0.5) / $count}]
  }
}

# buses in bit order over their stretch of the edge
foreach side {north south west east} {
  foreach {patterns low high} $pins($side) {
    set ports [expand_ports $patterns]
    set count [llength $ports]
    for {set index 0} {$index < $count} {incr index} {
      place_on_edge [lindex $ports $index] $side [expr {$low + ($high - $low) * ($index + 0.5) / $count}]
    }
  }
}

# every port needs a side
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $placed_ports [$bterm getName]] < 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a side: $unplaced"
}
