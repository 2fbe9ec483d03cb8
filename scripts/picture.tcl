source $::env(KIT_TCL)
read_lef $KIT_TECH_LEF
foreach lef $KIT_CELL_LEFS {
    read_lef $lef
}
read_lef $KIT_MACRO_LEF
read_def $::env(DEF_FILE)

# Cells and macros only. The supply straps would cover the placement.
save_image -width 1000 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE_FILE)
