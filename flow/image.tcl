read_lef $env(FLOW_TECH_LEF)
foreach lef [concat $env(FLOW_CELL_LEFS) $env(FLOW_MACRO_LEFS)] {
    read_lef $lef
}
read_def $env(IMAGE_DEF)

# PICTURE
# Cells, pins and the M5 and M6 straps show, the rails and taps do not.
set hidden {}
foreach option {Layers/M1 Layers/M2 Layers/V1 Layers/V2 Layers/V3 Layers/V4 Instances/Physical/*} {
    lappend hidden -display_option [list $option false]
}
save_image -width 800 {*}$hidden $env(IMAGE_FILE)
