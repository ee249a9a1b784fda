source constraints/keyer_func.sdc

# names a port that the design does not have
set_input_delay 100 -clock vid_clk [get_ports in_payload]
