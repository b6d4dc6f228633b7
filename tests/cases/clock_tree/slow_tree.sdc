create_clock -name ck_core -period 6.944 [get_ports ck_core]
