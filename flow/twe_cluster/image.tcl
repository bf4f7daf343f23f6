read_lef $env(FLOW_TECH_LEF)
foreach lef [concat $env(FLOW_CELL_LEFS) $env(FLOW_MACRO_LEFS)] {
    read_lef $lef
}
read_def $env(IMAGE_DEF)

# PICTURE
# Cells, macros and signal wires show. The supply nets, rails and fill do
# not, since the grid up to M9 would cover everything else.
set hidden {}
foreach option {Nets/Power Nets/Ground Layers/V1 Instances/Physical/*} {
    lappend hidden -display_option [list $option false]
}
save_image -width 1000 {*}$hidden $env(IMAGE_FILE)
