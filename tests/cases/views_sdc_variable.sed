# Put the rx_clk period into a variable and leave out the output delays of fec_valid
1i set period 625.0000
s/-period \([0-9.]*\) \(.*get_ports {rx_clk}\)/-period $period \2/
/^set_output_delay .* \[get_ports {fec_valid}\]$/d
