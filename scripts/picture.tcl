source flow/common.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
if {[info exists ::env(PICTURE_LEFS)]} {
    foreach lef $::env(PICTURE_LEFS) {
        read_lef $lef
    }
}
read_def $::env(PICTURE_DEF)

# Cells and the straps of the supply grid, 500 pixels across. The rails and the layers that no route uses yet would
# cover the cells.
save_image -width 500 \
    -display_option {Layers/M1 false} \
    -display_option {Layers/M2 false} \
    -display_option {Layers/M3 false} \
    -display_option {Layers/M4 false} \
    $::env(PICTURE_PNG)
