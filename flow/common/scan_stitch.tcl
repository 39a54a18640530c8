set block [ord::get_db_block]

# clock domain of every scan flop
array unset domain_of
foreach {clock in_bus out_bus} $scan(chains) {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst == "NULL" || [[$inst getMaster] findMTerm SI] == "NULL"} {
      continue
    }
    if {[info exists domain_of($inst)]} {
      error "[$inst getName] is clocked by $domain_of($inst) and $clock"
    }
    set domain_of($inst) $clock
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] == "NULL"} {
    continue
  }
  incr scan_flops
  if {![info exists domain_of($inst)]} {
    error "[$inst getName] is in no scan domain"
  }
}

# register or port behind a pin, past buffers and inverters
proc driving_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net != "NULL" && $depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver == "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[[$inst getMaster] findMTerm CLK] != "NULL" || [llength $inputs] != 1} {
      return [list inst $inst]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

# a flop fed from another domain or from an asynchronous input is the first stage of a
# synchronizer, and no chain may end on it
proc first_sync_stage {inst} {
  global domain_of scan
  lassign [driving_source [$inst findITerm D]] kind source
  if {$kind == "port"} {
    return [expr {[lsearch -exact $scan(async_inputs) $source] >= 0}]
  }
  if {$kind == "inst" && [info exists domain_of($source)]} {
    return [expr {$domain_of($source) != $domain_of($inst)}]
  }
  return 0
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {[$bterm getNet] == "NULL"} {
    $bterm connect [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [$bterm getNet]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] == "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
  }
  return [$iterm getNet]
}

# the RTL ties each scan output low, so the tie comes off before the chain drives the port
proc drive_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  if {$old != "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0} {
      set loads 0
      set ties {}
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend ties [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old
      }
    }
  }
  $bterm connect $net
}

proc scan_bus {base} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set stem $name
    regexp {^(.*)\[\d+\]$} $name -> stem
    if {$stem == $base} {
      lappend ports $name
    }
  }
  return [lsort -dictionary $ports]
}

# chains of each domain in strips from west to east, snaking down each strip, or in rows
# from south to north, each running west to east
set strips columns
if {[info exists scan(strips)]} {
  set strips $scan(strips)
}
set report_lines {}
foreach {clock in_bus out_bus} $scan(chains) {
  set members {}
  foreach inst [array names domain_of] {
    if {$domain_of($inst) == $clock} {
      lassign [$inst getLocation] x y
      lappend members [list $inst $x $y]
    }
  }
  set inputs [scan_bus $in_bus]
  set outputs [scan_bus $out_bus]
  set chains [llength $inputs]
  if {$chains == 0 || $chains != [llength $outputs]} {
    error "scan ports $in_bus and $out_bus do not pair up"
  }
  set total [llength $members]
  set longest [expr {($total + $chains - 1) / $chains}]
  if {$longest > $scan(max_length)} {
    error "$clock has $total scan flops, so $chains chains would reach $longest flops, over $scan(max_length)"
  }
  set members [lsort -real -index [expr {$strips == "rows" ? 2 : 1}] $members]
  set band [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {($chain * $total) / $chains}]
    set last [expr {(($chain + 1) * $total) / $chains - 1}]
    set strip {}
    foreach member [lrange $members $first $last] {
      lassign $member inst x y
      if {$strips == "rows"} {
        lappend strip [list $inst 0 $x]
        continue
      }
      set row [expr {int($y / $band)}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend strip [list $inst $row $along]
    }
    set strip [lsort -integer -decreasing -index 1 [lsort -real -index 2 $strip]]
    set order {}
    foreach entry $strip {
      lappend order [lindex $entry 0]
    }

    set tail [lindex $order end]
    if {[first_sync_stage $tail]} {
      for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
        if {![first_sync_stage [lindex $order $index]]} {
          break
        }
      }
      if {$index < 0} {
        error "chain $chain of $clock holds only synchronizer stages"
      }
      set swap [lindex $order $index]
      set order [lreplace [lreplace $order $index $index $tail] end end $swap]
    }

    set previous [port_net [lindex $inputs $chain]]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
    }
    drive_port [lindex $outputs $chain] $previous
    lappend report_lines [format "%-10s %-20s %5d" $clock [lindex $inputs $chain] [llength $order]]
  }
}
set chains_stitched 1
file mkdir $::env(FLOW_OUT)/reports
set chain_report [open $::env(FLOW_OUT)/reports/scan_chains.rpt w]
puts $chain_report [join $report_lines \n]
close $chain_report
puts "scan: $scan_flops flops in [llength $report_lines] chains"
