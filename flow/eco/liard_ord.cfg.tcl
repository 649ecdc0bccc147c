# liard_ord settings on the partition's views after the late change

source flow/liard_ord.cfg.tcl

# Partition views
set partition_views build/eco/$partition_master/views
set block_views($partition_master) $partition_views/${partition_master}_%s.lib
set block_lefs($partition_master) $partition_views/$partition_master.lef
set block_latency($partition_master) $partition_views/${partition_master}_%s.latency
