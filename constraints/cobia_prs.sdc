source /opt/signoff/sdc.tcl
source constraints/common.sdc

# clk
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]

# tenant read
# The bridge sets the tenant index at the start of a tenant access, holds it to the next, and takes the
# read data three cycles later, so the read from the index through the first row's copy has two cycles
# (probe tenant_read, make check-tenant-read). Hold stays on the launch edge.
set tenant_index [get_cells {u_apb.tenant_index*}]
set tenant_rdata [get_cells {u_port_in.tenant_rdata*}]
set_multicycle_path 2 -setup -from $tenant_index -to $tenant_rdata
# the hold check of the same two-cycle read, on the edge before its capture
set_multicycle_path 1 -hold -from $tenant_index -to $tenant_rdata

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks pclk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks pclk]

# scan enable
if {$flow_stage eq "signoff"} {
    # scan_en is 0 in mode func and 1 in mode shift.
    set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
} else {
    # The flow leaves scan_en free, so that the stitched shift paths get hold repair at every stage. It
    # changes only between shift and capture, so its tree is bounded by the shift period, not the
    # functional one.
    set_max_delay 10000 -from [get_ports scan_en]
}

# port electrical
# Abstract views are written without a driving cell, because write_timing_model would add its delay to
# every arc.
if {$flow_stage ne "abstract"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# west header streams
set_input_delay {*}$core -max 425 [get_ports hdr_*]
set_input_delay {*}$core -min 0 [get_ports hdr_*]

# east header-vector streams
set_output_delay {*}$core -max 375 [get_ports phv_*]
set_output_delay {*}$core -min 0 [get_ports phv_*]

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# scan ports
# Chains 0 to 15 shift on clk and chain 16 on pclk. Each port gets half its clock's period, as the
# partition's ports do.
set core_scan {scan_en}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan "scan_in\[$chain\]"
}
set_input_delay {*}$core -max [expr {$clk_period / 2}] [get_ports $core_scan]
set_input_delay {*}$core -min 0 [get_ports $core_scan]
set_input_delay {*}$apb -max 5000 [get_ports {scan_in[16]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[16]}]
set core_scan {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan "scan_out\[$chain\]"
}
set_output_delay {*}$core -max [expr {$clk_period / 2}] [get_ports $core_scan]
set_output_delay {*}$core -min 0 [get_ports $core_scan]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[16]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[16]}]

# resets
# rst_n and presetn are asynchronous to both clocks and enter only two-flop synchronizers, each of which
# brings one reset into one domain. The bound of one functional clk period keeps the wire to every first
# stage short. Hold does not apply, because the synchronizer resolves either sampled value.
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# no hold check on the asynchronous resets, for the same reason
set_false_path -hold -from [get_ports {rst_n presetn}]

# apb crossing
# An APB transfer is held in pclk registers and announced by a toggle through a two-flop synchronizer,
# and the reply returns the same way. The held address, data and read data stay stable from before the
# toggle until it has been seen, at least one full period of the capturing clock after the first stage
# samples it. Bounding every path between the two clocks to one functional clk period therefore settles
# the qualified data before it is used, and keeps the toggles short ahead of their synchronizers.
set_max_delay 941 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# no hold check between the asynchronous clocks, pclk to clk
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# apb crossing, reply
# Same reason as above for the acknowledge toggle and the read data held in clk registers.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# no hold check between the asynchronous clocks, clk to pclk
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
