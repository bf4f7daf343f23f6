# ROUTED PARASITICS AS SIGN-OFF EXTRACTS THEM
# The router's own extraction keeps about half of the coupling that
# sign-off's extraction finds, so every decision on a routed layout rests on
# this one: the platform's rules, with the via resistances of setRC.tcl. A
# liberty comes first, since set_layer_rc takes its units.
foreach lef $env(EXTRACT_LEFS) {
    read_lef $lef
}
read_liberty [lindex $env(EXTRACT_LIBS) 0]
read_def $env(EXTRACT_DEF)
source $env(EXTRACT_PLATFORM)/setRC.tcl

extract_parasitics -ext_model_file $env(EXTRACT_PLATFORM)/rcx_patterns.rules
write_spef $env(EXTRACT_SPEF)
