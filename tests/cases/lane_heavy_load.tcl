# Lane bit with a heavy board load

# Load one data bit of lane 1 with 1.5 pF, which its port buffer can't drive inside the window
set_load 1.5 [get_ports {tx_data[13]}]
