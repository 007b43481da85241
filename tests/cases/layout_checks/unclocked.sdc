# No clock, and a delay on a port that the front end does not have
set_input_delay 100 [get_ports no_such_port]
