# Power grid

source flow/settings.tcl
source flow/checks.tcl
set_thread_count $thread_count
read_libraries
read_db $build_dir/3_scan.odb
source $platform_dir/setRC.tcl
dict for {layer resistance} $layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
}

proc add_straps {grid layer settings} {
    add_pdn_stripe -grid $grid -layer $layer -width [dict get $settings width] \
        -spacing [dict get $settings spacing] -pitch [dict get $settings pitch] -offset [dict get $settings offset]
}

# Connect the supplies
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: rails, M5 to M7 straps, the M8 and M9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_straps core M5 $strap_m5
add_straps core M6 $strap_m6
add_straps core M7 $strap_m7
add_straps core M8 $strap_m8
add_straps core M9 $strap_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Cross every macro with M5 straps down to its M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo [lrepeat 4 $macro_halo]
add_straps macros M5 $strap_m5_macro
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Check and save
connect_supplies
read_constraints
check_stage 4_pdn 1
write_db $build_dir/4_pdn.odb
