# extracted wires reach the timer only through a SPEF, read for each corner
proc read_extracted {stem} {
  global kit cts
  extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
  write_spef $::env(FLOW_OUT)/$stem.spef
  foreach corner $cts(corners) {
    read_spef -corner $corner $::env(FLOW_OUT)/$stem.spef
  }
}
