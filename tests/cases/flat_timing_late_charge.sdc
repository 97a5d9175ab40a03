# the top's functional constraints with the charge inputs arriving at 1000 ps, 80% of the period,
# which the input registers can't meet while every path between registers still does
source constraints/kale_top.func.sdc
# the same clock and reference pin, so the delay is replaced in place and no delay with a reference
# pin is removed
set_input_delay {*}$core_clock -max 1000 [get_ports charge_*]
