# A fill input that arrives 900 ps after the core clock's port reference
set_input_delay {*}$core -max 900 [get_ports fill_valid]
