# Static drop of the cluster's grid at the typical corner, fed at the bumps,
# with the SRAMs and tiles at their planned power. Run by the router on a
# placed database: IR_DB, IR_TILE_LIB (the tile's typical view), IR_BUMPS
# (bumps.csv) and IR_OUT (a folder).
read_db $env(IR_DB)
foreach lib $env(FLOW_LIBS_TT) {
    read_liberty $lib
}
foreach macro {fakeram_256x64 fakeram_256x128} {
    read_liberty $env(FLOW_PLATFORM)/lib/NLDM/$macro.lib
}
read_liberty $env(IR_TILE_LIB)
foreach sdc $env(FLOW_SDC) {
    read_sdc $sdc
}
source $env(FLOW_PLATFORM)/setRC.tcl

# The platform gives M8 and M9 no resistance, so they take the extraction
# rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement

# PLANNED POWER
# Each SRAM draws the plan's figure, each tile its own run's full-load power.
set sram_mw {fakeram_256x128 3.0 fakeram_256x64 2.0}
set tile_mw 0.873
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $sram_mw $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $sram_mw $master] * 1e-3}]
    } elseif {$master eq "twe_tile"} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$tile_mw * 1e-3}]
    }
}

# BUMP SOURCES
# Each bump is a 16 um pad on the top straps of its own rail.
set supply 0.7
set sources {}
set channel [open $env(IR_BUMPS)]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [split $line ,] net x y
    dict lappend sources $net [format "%s, %s, 16, %s" $x $y [expr {$net eq "VDD" ? $supply : 0.0}]]
}
close $channel

file mkdir $env(IR_OUT)
foreach net {VDD VSS} {
    set file $env(IR_OUT)/$net.src
    set channel [open $file w]
    puts $channel [join [dict get $sources $net] \n]
    close $channel
    analyze_power_grid -net $net -vsrc $file -voltage_file $env(IR_OUT)/$net.voltage.csv
}
report_power
