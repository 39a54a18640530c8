# laypnr bounds skew and sink slew in its own tree builder, and keeps inverters out of the
# tree so that every leaf has the clock's sense
proc tree_limits {max_skew max_sink_slew} {
  return [list -max_skew $max_skew -max_sink_slew $max_sink_slew -no_inverters]
}

# the router and the repairs keep the named nets, and those behind new buffers, to the layers
proc trunk_layers {nets layers} {
  set_net_routing -layers $layers [get_nets $nets]
}

# with 0 the repairs no longer buffer nets into and over hardened blocks against switching
# neighbours; the setting is kept in the database
proc neighbour_cures {state} {
  set_signoff_parts -noise_cures $state
}
