# puts the late input delay of rbus_in_data[0] at 1400 ps, 1000 ps over its budget
/ -max .*\[get_ports {rbus_in_data\[0\]}\]$/s/^set_input_delay [0-9.]* /set_input_delay 1400.0000 /
