# the partition's constraints with the output delay of cfg_done taken off again
source constraints/kale_partition.func.sdc
unset_output_delay -clock clk_core [get_ports cfg_done]
