# ahb_hresp driven through an inverter

# Pair each line with the next, so a cell is found by the port on its second line
$!N

# Swap the port buffer of ahb_hresp, of any drive and Vt, for an inverter
/\n    \.Y(ahb_hresp));$/s/^ BUF[0-9a-z]*_ASAP7_75t_S\{0,1\}L / INVx2_ASAP7_75t_L /

# Print the first line and slide on
P
D
