# scan inputs stay open until the chains are stitched, so endpoints are checked from then on
set setup_checks {-verbose -no_clock -loops -generated_clocks}
if {$chains_stitched} {
  lappend setup_checks -unconstrained_endpoints
}
tee -variable setup_messages [list check_setup {*}$setup_checks]
puts $setup_messages
if {[regexp -line {^Warning: There (is|are) } $setup_messages]} {
  error "check_setup found unclocked or unconstrained logic"
}
