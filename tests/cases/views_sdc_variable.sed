# Put the rx_clk period into a variable and leave out the output delays of fec_valid
1i set period 680.0000
s/-period 680\.0000 /-period $period /
/^set_output_delay .* \[get_ports {fec_valid}\]$/d
