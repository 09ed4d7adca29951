source flow/setup.tcl
source flow/port_reference.tcl
read_db $build_dir/5_3_eco.odb
set ::clock_tree_built 1

# fill and diodes on the supplies
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Extraction drops the router's patches, so the database and DEF are written first.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# extracted timing, the parasitics read as sign-off reads them
extract_spef $build_dir/6_final.spef
read_constraints_extracted $func_sdc $build_dir/6_final.spef
report_corners
source flow/electrical.tcl
foreach corner {slow fast} { report_electrical $corner }
report_checks -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -format end
report_clock_skew -digits 3
report_design_area
