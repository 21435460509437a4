# ============================================================================
# picture.tcl -- placement picture with the units highlighted
# ============================================================================

read_db $::env(PICTURE_ODB)

proc draw_picture {} {
    gui::clear_highlights -1
    gui::clear_selections
    gui::fit

    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Highlight selected" visible true

    # one highlight group for each unit, found by instance name
    set group 0
    foreach pattern [split $::env(PICTURE_GROUPS)] {
        select -type Inst -name $pattern -highlight $group
        incr group
    }

    save_image -width 700 $::env(PICTURE_PNG)
}

# Images are drawn only from a shown window, which may stay off screen.
gui::show draw_picture false
exit
