set_thread_count $::env(CHECK_THREADS)
source $::env(FLOW_SETUP)
foreach lib [concat $setup_ss_libs $setup_macro_libs [split [string trim $::env(CHECK_EXTRA_LIBS)]]] {
  read_liberty $lib
}
# a database of the router, or a DEF with the kit's views
set database $::env(CHECK_DB)
if {![file exists $database]} {
  error "no database $database"
}
if {[file extension $database] == ".def"} {
  read_lef $setup_tech_lef
  foreach lef [concat $setup_cell_lefs $setup_macro_lefs [split [string trim $::env(CHECK_EXTRA_LEFS)]]] {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}

# netlist without the cells that carry no logic
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)

# placement estimate, only where no extracted parasitics are given
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) != ""} {
  source $setup_rc
  estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
}
