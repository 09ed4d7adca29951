source flow/setup.tcl
read_db $build_dir/5_1_global_route.odb
set ::clock_tree_built 1
read_constraints $func_sdc
source flow/route_layers.tcl
source flow/route_detail.tcl

route_with_antenna_repair $build_dir/5_2_detail_route_drc.rpt

write_db $build_dir/5_2_detail_route.odb
