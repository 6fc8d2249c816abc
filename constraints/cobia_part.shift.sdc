set mode shift
set clk_period 10000
source constraints/cobia_part.sdc
