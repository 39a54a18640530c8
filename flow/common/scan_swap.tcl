set enable_net [[$block findBTerm $scan(enable)] getNet]
set swapped 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master findMTerm SI] != "NULL" || [$master findMTerm D] == "NULL" || [$master findMTerm CLK] == "NULL"} {
    continue
  }
  set twin ""
  foreach {plain scan_cell} $scan(swap) {
    if {[string match ${plain}_* $name]} {
      set twin [string map [list $plain $scan_cell] $name]
    }
  }
  if {$twin == ""} {
    lappend plain_flops "[$inst getName] ($name)"
    continue
  }
  # the twin has two more pins, so the flop is made anew under its own name
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $twin] $inst_name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $enable_net
  incr swapped
}
puts "scan: $swapped flops swapped to scan cells"

# flops without a scan twin would leave holes in the chains, so they stop the flow
if {[llength $plain_flops] > 0} {
  error "flops without a scan twin: [lrange $plain_flops 0 19]"
}
