source flow/setup.tcl
read_db $build_dir/3_1_global_place.odb
read_constraints $func_sdc
source flow/spares.tcl

# The scan enable and test mode are left free here, so that their nets are
# buffered like any other and shift paths are timed. Each mode's SDC holds them
# constant at sign-off.
unset_case_analysis [get_ports {scan_en test_mode}]

# port buffers, then slew, capacitance and fanout
buffer_ports
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# Setup is repaired with placement parasitics at the slow corner, where it binds.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 10
report_worst_slack -max -digits 3
report_tns -digits 3

source flow/sram_drivers.tcl
keep_sram_drivers_at_pins

write_db $build_dir/3_2_repair.odb
