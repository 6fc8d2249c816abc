set mode func
set clk_period 941
source constraints/cobia_prs.sdc
