set build $::env(BUILD_DIR)
set stage $::env(STAGE)
read_db $build/$stage.odb

proc save_views {} {
    global build stage
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    save_image -width 900 $build/reports/${stage}_layout.png

    if {$stage in {final eco}} {
        gui::set_display_controls "Heat Maps/Placement Density" visible false
        gui::set_display_controls "Shape Types/Routing/*" visible true
        gui::set_display_controls "Nets/*" visible true
        gui::set_display_controls "Nets/Power" visible false
        gui::set_display_controls "Nets/Ground" visible false
        save_image -width 900 $build/reports/${stage}_routing.png
    }

    if {$stage eq "grt"} {
        gui::set_display_controls "Heat Maps/Placement Density" visible false
        gui::set_display_controls "Heat Maps/Routing Congestion" visible true
        save_image -width 600 $build/reports/grt_congestion.png
    }
}

# The views are drawn by the GUI, which runs here without a display.
gui::show save_views false
