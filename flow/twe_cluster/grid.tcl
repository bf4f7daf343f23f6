set db_block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$db_block getDieArea]
set die_width [expr {double([$die dx]) / $unit}]
set die_height [expr {double([$die dy]) / $unit}]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMP ARRAY
# Bumps sit on a 50 um array centred on the die, VDD and VSS alternating in
# both directions. Each row of bumps has paired M8 straps under it and each
# column paired M9 straps, VDD and VSS in turn, so that every bump lands on
# straps of its own rail. The bump sites go to bumps.csv for the drop analysis.
set pitch $block(bump_pitch)
set columns [expr {int(floor(($die_width / 2) / $pitch))}]
set rows [expr {int(floor(($die_height / 2) / $pitch))}]
set bump_x0 [expr {$die_width / 2 - $columns * $pitch}]
set bump_y0 [expr {$die_height / 2 - $rows * $pitch}]
set strap_width $block(bump_strap_width)
set strap_step $block(bump_strap_step)
set pair_spacing [expr {$strap_step - $strap_width}]

set channel [open $build/bumps.csv w]
puts $channel "net,x_um,y_um"
for {set column 0} {$column <= 2 * $columns} {incr column} {
    for {set row 0} {$row <= 2 * $rows} {incr row} {
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        puts $channel [format "%s,%.3f,%.3f" $net [expr {$bump_x0 + $column * $pitch}] [expr {$bump_y0 + $row * $pitch}]]
    }
}
close $channel

# CORE GRID
# Rails on M1 and M2, M5 and M6 straps in the logic, and M7 straps at full
# pitch over the whole die, where they land on the tiles' M6 pins and on the
# M6 straps over the SRAMs. M8 and M9 carry no signals.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $block(m5_width) -spacing $block(m5_spacing) -pitch $block(strap_pitch) \
    -offset $block(m5_offset)
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $block(strap_pitch) -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $block(m7_pitch) -offset 1.0

# Under each bump line the straps alternate VSS, VDD, VSS, VDD at a fixed
# step, centred on the line and all within the bump's pad. Each line's straps
# are drawn in one call: drawn in pairs, the tool dropped the first strap of
# every later pair next to the earlier pair's last.
set first [expr {-($block(bump_pairs) * 2 - 1) * $strap_step / 2}]
for {set column 0} {$column <= 2 * $columns} {incr column} {
    add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $pair_spacing -pitch [expr {2 * $strap_step}] \
        -offset [expr {$bump_x0 + $column * $pitch + $first}] -number_of_straps $block(bump_pairs)
}
for {set row 0} {$row <= 2 * $rows} {incr row} {
    add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $pair_spacing -pitch [expr {2 * $strap_step}] \
        -offset [expr {$bump_y0 + $row * $pitch + $first}] -number_of_straps $block(bump_pairs)
}

# Default via arrays between M6 and M9 break the cut spacing rules of the
# upper vias, so their cuts are spread to a set pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILE PINS
define_pdn_grid -name tiles -macro -cells twe_tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAM PINS
# The core's M5 straps cross the SRAMs' M4 rails, and its M6 and M7 straps
# continue above them.
define_pdn_grid -name srams -macro -cells {fakeram_256x64 fakeram_256x128} -voltage_domains CORE \
    -halo [lrepeat 4 $block(macro_halo)]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
