# the partition's constraints with a delay on a port that the partition does not have
source constraints/kale_partition.func.sdc
set_input_delay 100 -clock clk_core [get_ports charge_priority]
