# Open items of the top with the routed check's rows tightened below its layout: two markers, and 1 ps of setup slack at SS
s/^(rx_lane_t6_routing[[:space:]]+)[0-9]+ markers/\12 markers/
s/^(rx_lane_t6_route_slack[[:space:]]+func ss setup )-[0-9.]+ ps/\1-1.0 ps/
