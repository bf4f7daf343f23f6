set level $env(HANDOFF_LEVEL)
set corner $env(HANDOFF_CORNER)
set name "$env(HANDOFF_CONFIG).handoff_liberty_$corner"

proc give_up {reason} {
    puts "CHECK $::name: FAIL not measured: $reason"
    exit 1
}

# READ
# Any message while reading counts, since a corner's model is the level's own.
# The timer's capture runs its command in a scope of its own, so the command
# goes in whole and its error comes back through a global.
set failed [with_output_to_variable messages [list catch [list read_liberty $env(HANDOFF_LIBERTY)] ::read_message]]
if {$failed} {
    give_up "$env(HANDOFF_LIBERTY): $::read_message"
}
set messages [string trim $messages]
if {$messages ne ""} {
    puts $messages
}
set cells [get_lib_cells -quiet */$level]
if {[llength $cells] != 1} {
    give_up "$env(HANDOFF_LIBERTY) holds [llength $cells] cells named $level"
}

# PINS
# One line a bit, buses left out, for the comparison with the abstract. The
# supply pins are not among the cell's pins, so they come from its ports.
set cell [lindex $cells 0]
set count 0
set pins [open $env(HANDOFF_PINS) w]
foreach pin [get_lib_pins -of_objects $cell] {
    if {[$pin is_bus]} {
        continue
    }
    puts $pins "[get_name $pin] [get_property $pin direction]"
    incr count
}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    set direction [get_property $port direction]
    if {$direction in {power ground}} {
        puts $pins "[get_name $port] $direction"
        incr count
    }
}
$ports finish
close $pins

set lines [expr {$messages eq "" ? 0 : [llength [split $messages "\n"]]}]
puts [format "CHECK %s: %s %d <=0 (message lines while reading, %d pins of %s in %s)" $name \
    [expr {$lines == 0 ? "PASS" : "FAIL"}] $lines $count $level [get_name [$cell liberty_library]]]
if {$lines} {
    exit 1
}
