# Router settings for the top's clock structure

# Keep nets of the structure on a range of layers
proc route_clock_nets {layers names} {
  set_net_routing -layers $layers [get_nets $names]
}
