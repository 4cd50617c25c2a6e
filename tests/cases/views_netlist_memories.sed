# Leave the four fakeram7_64x21 memories out of the netlist
/^ fakeram7_64x21 /,/);$/d
