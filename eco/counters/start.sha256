7388592c03406b8d724f4d76612acaef6dbc6f7f87050ceaabda3a16426254fa  netlist and placement of build/rx_lane/eco.odb, release 2.0
