read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach macro {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    read_lef $::env(VIEWS_DIR)/$macro.lef
}
read_def $::env(ECO_DIR)/6_final.def

# PATCH
# The cells that the ECO added, and the nets named, are highlighted over the start layout, with
# other wires and fill hidden.
foreach name $::env(PICTURE_CELLS) {
    select -type Inst -name $name -highlight 0
}
if {[info exists ::env(PICTURE_NETS)]} {
    foreach name $::env(PICTURE_NETS) {
        select -type Net -name $name -highlight 1
    }
}
foreach option {"Nets/Signal" "Nets/Power" "Nets/Ground" "Nets/Clock" "Nets/Reset" "Nets/Scan" "Misc/Instances/Pins"
        "Instances/Physical/Fill cell"} {
    gui::set_display_controls $option visible false
}
save_image -area $::env(PICTURE_AREA) -resolution 0.4 $::env(PICTURE_OUTPUT)
