lassign $argv def_file setup_file folder
file mkdir $folder

# CLOCK PIN ON THE NORTH EDGE
# Breaks the rules pins.edge and pins.clock of the floorplan check.
set channel [open $def_file]
set text [read $channel]
close $channel
regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $text -> width height
set north [format "( %d %d ) S" [expr {$width / 3}] [expr {$height - 100}]]
if {![regsub {(- clk \+ NET clk [^;]*?\+ (?:FIXED|PLACED) )\( -?\d+ -?\d+ \) \w+} $text "\\1$north" text]} {
    error "no placed clock pin in $def_file"
}
set channel [open $folder/placed.def w]
puts -nonewline $channel $text
close $channel

# SETTINGS
# Signal routing up to M7 and a core sized for 62% break settings.top_layer
# and settings.utilization.
set channel [open $setup_file]
set settings [read $channel]
close $channel
set changes 0
incr changes [regsub {set block\(max_layer\) \S+} $settings {set block(max_layer) M7} settings]
incr changes [regsub {set block\(utilization\) \S+} $settings {set block(utilization) 0.62} settings]
if {$changes != 2} {
    error "settings in $setup_file not found"
}
set channel [open $folder/setup.tcl w]
puts -nonewline $channel $settings
close $channel
