source flow/setup.tcl
load_design floorplan

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# M8 runs parallel to the rails and would cut off every rail under it from the stacks,
# so M8 takes only the horizontal sides of a ring in the core margin, and M9 carries the mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_ring -grid core -layers {M8 M9} -widths 0.4 -spacings 0.1 -core_offsets 0.1
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 8.0 -offset 2.0 -snap_to_grid -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}

# the stacks cross V6 to V8, whose cuts need a wider pitch than the default
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins on M4 reach the M9 straps by via stacks
define_pdn_grid -name sram -macro -cells {fakeram7_256x32 fakeregfile_64x64 fakeram_256x64} -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch 0.114

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
