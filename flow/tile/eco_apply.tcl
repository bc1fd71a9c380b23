# Threshold swaps of the ECO, made on the routed database that eco.tcl timed

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TILE_ECO_INPUT) 5_route.sdc
set db [ord::get_db]
set block [ord::get_db_block]

proc swap_master {inst_name master_name} {
    [$::block findInst $inst_name] swapMaster [$::db findMaster $master_name]
}
source $::env(RESULTS_DIR)/$::env(TILE_ECO_SWAPS)

orfs_write_db $::env(RESULTS_DIR)/$::env(TILE_ECO_OUTPUT)
