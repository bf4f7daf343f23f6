# SCAN FLOP SWAP
# Each plain flop becomes its scan twin in place, under its own name, so that
# registers still pair by name. Scan enable goes to every SE pin. Until the
# chains are stitched after global placement, each SI pin is tied to the
# flop's own output, which gives the output the load that a chain will.
set db_block [ord::get_db_block]
set scan_enable [[$db_block findBTerm scan_en] getNet]
set swapped 0

foreach inst [flow::insts_of_masters DFFHQNx*] {
    set master [$inst getMaster]
    set twin [[ord::get_db] findMaster [string map {DFFHQN SDFH} [$master getName]]]
    if {$twin eq "NULL"} {
        error "no scan twin for [$master getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $db_block $twin $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}

set plain [llength [flow::insts_of_masters DFF*]]
puts "scan swap: $swapped flops swapped, $plain plain flops left"
if {$plain > 0} {
    error "$plain flops have no scan twin"
}
