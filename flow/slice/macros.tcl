proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

set core_left $core_offset
set core_right [expr {$core_offset + $core_width}]
set core_bottom $core_offset
set middle_bottom [expr {$core_offset + $south_height}]
set middle_top [expr {$middle_bottom + $bank_height}]

# west column, flush with the core edge, pins facing east
place_fixed [find_macro $macros(replication_list)] $core_left $middle_bottom MY
place_fixed [find_macro $macros(merge_state)] $core_left [expr {$middle_top - $merge_state_height}] MY

# banks as two mirrored pairs, pins facing their channel
set x [expr {$core_left + $west_width + $macros(west_channel)}]
foreach pattern $macros(banks) orientation {MY R0 MY R0} gap [list $macros(bank_channel) $macros(pair_gap) $macros(bank_channel) 0] {
  place_fixed [find_macro $pattern] $x $middle_bottom $orientation
  set x [expr {$x + $bank_width + $gap}]
}

# east column, flush with the core edge, pins facing west
# the two macros fill the bank height exactly, so the descriptors stand one row higher to keep their supply bars apart
place_fixed [find_macro $macros(descriptors)] [expr {$core_right - $descriptors_width}] [expr {$middle_top - $descriptors_height + $row_height}] R0
place_fixed [find_macro $macros(wheel)] [expr {$core_right - $wheel_width}] $middle_bottom R0

# south row, flush with the core edge, pins facing west
foreach {pattern position} $macros(south_row) {
  set x [snap_down [expr {$core_left + $position * $core_width}] $site_width]
  place_fixed [find_macro $pattern] $x $core_bottom R0
}
