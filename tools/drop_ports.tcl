lassign $argv source target
set ports [lrange $argv 2 end]
set channel [open $source]
set text [read $channel]
close $channel

# Each named output stays in the copy as an internal wire.
foreach port $ports {
    set count [regsub -all "(\[(,\]\\s*)$port\\s*," $text {\1} text]
    incr count [regsub -all ",\\s*$port\\s*\\)" $text ")" text]
    if {$count != 1} {
        error "port $port found $count times in the port list of $source"
    }
    if {![regsub "\\moutput(\\s+\\\[\[0-9:\]+\\\])?\\s+$port\\s*;" $text {wire\1 PORT;} text]} {
        error "no output declaration of $port in $source"
    }
    set text [string map [list "PORT;" "$port;"] $text]
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
