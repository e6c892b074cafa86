set_input_delay -clock clk -max 700 [get_ports cand_ready]
