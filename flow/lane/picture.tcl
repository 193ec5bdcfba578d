source flow/lane/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and wires without the fill, which would hide the placement
save_image -width $::env(PICTURE_WIDTH) -display_option {"Instances/Physical/Fill cell" false} $::env(PICTURE_PNG)
