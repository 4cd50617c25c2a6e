# One datapath AND2 made an OR2

# Swap the cell of the AND2 before a full adder
s/^ AND2x2_ASAP7_75t_L _181879_ (/ OR2x2_ASAP7_75t_L _181879_ (/
