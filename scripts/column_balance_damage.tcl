# A damaged copy of the routed top for the column balance (flow/cluster/column_balance.tcl): u_partition_0's clk
# taken off its pin buffer's net, so that group 0's partition pins have no clock arrival. Written as
# 9_balance_damaged.odb beside the results; 'make cluster-balance-damage' then runs the balance on it, which must
# stop with FLW-1151.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set iterm [[[ord::get_db_block] findInst u_partition_0] findITerm clk]
puts "damage: u_partition_0/clk taken off [[$iterm getNet] getName]"
$iterm disconnect
orfs_write_db $::env(RESULTS_DIR)/9_balance_damaged.odb
