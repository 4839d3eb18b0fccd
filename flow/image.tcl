# Layout picture

source flow/settings.tcl
set image_db [expr {[info exists ::env(IMAGE_DB)] ? $::env(IMAGE_DB) : "$build_dir/5_place.odb"}]
set image_file [expr {[info exists ::env(IMAGE_FILE)] ? $::env(IMAGE_FILE) : "$report_dir/5_place.png"}]
read_db $image_db

# Draw cells, macros, pins and blockages without the power grid. An error
# must end the session, because the window would otherwise stay open.
set status [catch {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Blockages/*" visible true
    set image [file normalize $image_file]
    file delete $image
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
    save_image -area $area -width $image_width $image
    if {![file exists $image]} { error "no picture written to $image" }
} message]
if {$status} {
    puts "ERROR: $message"
    exit 1
}
exit
