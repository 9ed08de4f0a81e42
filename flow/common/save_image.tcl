# openroad -gui: KOLDA_IMAGE_DB to KOLDA_IMAGE_PNG
read_db $::env(KOLDA_IMAGE_DB)
gui::set_display_controls "Layers/*" visible false
foreach layer {M1 M2 M3 M4} {
    gui::set_display_controls "Layers/$layer" visible false
}
foreach layer {M5 M6 M7 M8 M9} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true
save_image -resolution $::env(KOLDA_IMAGE_RESOLUTION) $::env(KOLDA_IMAGE_PNG)
exit
