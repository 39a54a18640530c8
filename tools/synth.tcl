set options [dict create -blackbox {} -resets {} -stages {} -threads 4]
while {[string match -* [lindex $argv 0]]} {
    set argv [lassign $argv key value]
    dict set options $key $value
}
set top [dict get $options -top]
set out [dict get $options -out]
file mkdir $out
source [dict get $options -setup]/setup.tcl
set_thread_count [dict get $options -threads]

# libraries, macros last
read_liberty {*}$setup_ss_libs
read_liberty {*}$setup_macro_libs
set_dont_use $setup_synth_dont_use
set_tie_cells -low $setup_tie_low -high $setup_tie_high
read_lef $setup_tech_lef {*}$setup_cell_lefs {*}$setup_macro_lefs
flow_source $setup_rc

# design
set blackboxes [lmap module [dict get $options -blackbox] { list -blackbox $module }]
read_rtl -top $top {*}[concat {*}$blackboxes] {*}$argv
if {[llength [dict get $options -resets]]} {
    set_reset_inputs [dict get $options -resets]
}
set_flatten_separator .
set_keep_hierarchy -all -across

# The sign-off register check pairs every register of the RTL with one of the netlist, so no register may be
# dropped, joined with its twin or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints
read_sdc -read_dir /opt/signoff [dict get $options -sdc]

# A clock gate whose enable is constant would be removed with it.
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*} *]
if {[llength $gates]} {
    set_dont_touch $gates
}

# build
set stages [dict get $options -stages]
if {$stages ne ""} {
    file delete -force $stages
    synthesize -stages $stages
} else {
    synthesize
}

# The netlist takes its name last, so make never sees one whose reports are missing.
write_netlist -flat -paths $out/$top.vtmp
set in [open [dict get $options -sdc]]
set text [netlist_names [read $in]]
close $in
set sdc [open $out/$top.sdc w]
puts -nonewline $sdc $text
close $sdc
write_register_record -flat $out/registers.tsv

# reports
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -group_count 20 > $out/paths.txt

# cells by unit, from the first part of each instance name in the netlist
set in [open $out/$top.vtmp]
set instances [regexp -all -inline -line {^\s+(\w+)\s+\\?(\S+)\s+\($} [read $in]]
close $in
array set count {}
foreach {line type name} $instances {
    set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "(top)"}]
    if {![info exists area($type)]} {
        set cell [get_lib_cells -quiet */$type]
        set area($type) [expr {[llength $cell] ? [get_property [lindex $cell 0] area] : 0.0}]
    }
    set is_register [regexp {^(DFF|SDF|DHL|DLL)} $type]
    set is_macro [expr {![string match *_ASAP7_75t_* $type]}]
    set is_slvt [string match *_ASAP7_75t_SL $type]
    foreach key [list $unit (all)] {
        foreach {field value} [list cells 1 registers $is_register macros $is_macro slvt $is_slvt area [expr {$is_macro ? 0.0 : $area($type)}]] {
            if {![info exists count($key,$field)]} {
                set count($key,$field) 0
            }
            set count($key,$field) [expr {$count($key,$field) + $value}]
        }
    }
}
set table [open $out/cells.txt w]
puts $table [format "%-16s %8s %9s %6s %10s %6s" unit cells registers macros area_um2 slvt]
foreach key [lsort [array names count *,cells]] {
    set unit [lindex [split $key ,] 0]
    set logic [expr {$count($unit,cells) - $count($unit,macros)}]
    set share [expr {$logic ? 100.0 * $count($unit,slvt) / $logic : 0.0}]
    puts $table [format "%-16s %8d %9d %6d %10.1f %5.1f%%" $unit $count($unit,cells) $count($unit,registers) \
        $count($unit,macros) $count($unit,area) $share]
}
close $table

# setup slack by unit of the endpoint, with ideal clocks and estimated wires
set ends [all_registers -data_pins]
foreach cell [get_cells *] {
    if {![string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
        lappend ends {*}[get_pins -of_objects $cell -filter {direction == input}]
    }
}
array set slack {}
foreach end [concat $ends [all_outputs]] {
    set value [get_property $end slack_max]
    if {$value > 1e29} {
        continue
    }
    set name [get_full_name $end]
    set parts [split $name ./]
    set group [expr {[llength $parts] > 2 ? [lindex $parts 0] : [llength $parts] == 2 ? "(top)" : "(ports)"}]
    if {![info exists slack($group,ends)]} {
        array set slack [list $group,worst $value $group,total 0.0 $group,failing 0 $group,ends 0]
    }
    set slack($group,worst) [expr {min($slack($group,worst), $value)}]
    incr slack($group,ends)
    if {$value < 0} {
        set slack($group,total) [expr {$slack($group,total) + $value}]
        incr slack($group,failing)
    }
}
set table [open $out/timing.txt w]
puts $table [format "%-16s %9s %10s %8s %8s" group wns_ps tns_ps failing ends]
foreach key [lsort [array names slack *,ends]] {
    set group [lindex [split $key ,] 0]
    puts $table [format "%-16s %9.1f %10.1f %8d %8d" $group $slack($group,worst) $slack($group,total) \
        $slack($group,failing) $slack($group,ends)]
}
close $table

file rename -force $out/$top.vtmp $out/$top.v
