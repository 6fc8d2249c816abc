# global route margin
# The constraints keep the reference pins set after the tree, so only the setup uncertainty changes.
set ::env(FLOW_STAGE) grt
source constraints/common.sdc
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
