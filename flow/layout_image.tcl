# ===========================================================================
# layout_image.tcl
# Picture of a placed or routed database
# ===========================================================================

# Without a window, save_image works only inside gui::show.
proc draw_layout {} {
    gui::clear_highlights -1
    gui::clear_selections
    gui::fit

    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible true

    # cells and pins, not the supply straps over them
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false

    save_image -width 1600 $::env(LAYOUT_IMAGE)
}

read_db $::env(LAYOUT_DB)
gui::show draw_layout false
