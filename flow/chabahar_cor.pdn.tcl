# chabahar_cor supply: an M8 and M9 mesh fed from bumps above the block,
# brought down through M7 and M6 onto the tiles' M5 supply pins, the SRAMs'
# M4 pins and the cells' M1 and M2 rails

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bumps stand on a grid of half the pitch, centred on the die, as a
# checkerboard: VDD bumps BUMP_PITCH apart along rows and columns, and VSS
# bumps between them, half a pitch off both ways. Every M9 strap runs under
# one column of its rail's bumps and every M8 strap under one row, so that
# the bumps sit on their crossings.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set outline [$block getDieArea]
set core_box [$block getCoreArea]
set bump_step [expr {$BUMP_PITCH / 2}]
set bump_x [expr {fmod([$outline xMax] / double($dbu), $bump_step) / 2 + $bump_step / 2}]
set bump_y [expr {fmod([$outline yMax] / double($dbu), $bump_step) / 2 + $bump_step / 2}]
set core_x [expr {[$core_box xMin] / double($dbu)}]

# Supply straps and bump pads keep NOTCH_SUPPLY_CLEARANCE from the notch's
# edges, which the router takes for an obstruction and the filter bank's
# metal may meet. A bus of M8 or M9 straps, with the pad of its bumps, must
# lie wholly on one side of a notch edge and wholly inside the die: the bump
# grid moves off the die's centre by the least half micron that does so. A
# bump 2 um above the notch otherwise had its pad over the filter bank.
# The first M7 strap east of the notch is centred 1.45 um from it, so that
# the one before it crosses the notch's edge and is not laid: a strap that
# fits in the die's margin beside the notch is laid there, and M6 and M8
# straps are drawn on to the outer edge of the last M7 strap that they
# meet (with 1.0's M7 offset, an M8 strap ended 0.57 um from the notch).
proc clear_of_edges {origin notch far} {
    set step [expr {$::BUMP_PITCH / 2}]
    set reach [expr {($::MESH_STRAPS - 1) / 2.0 * $::MESH_STEP + $::MESH_WIDTH / 2 + $::NOTCH_SUPPLY_CLEARANCE}]
    for {set centre [expr {$origin - ceil($origin / $step) * $step}]} {$centre < $far + $step} {set centre [expr {$centre + $step}]} {
        if {abs($centre - $notch) < $reach} {
            return 0
        }
        if {$centre >= 0 && $centre < $reach || $centre <= $far && $centre > $far - $reach} {
            return 0
        }
    }
    return 1
}
set shifts [list 0]
for {set half 1} {$half <= $bump_step * 2} {incr half} {
    lappend shifts [expr {$half / 2.0}] [expr {-$half / 2.0}]
}
foreach {axis notch far} [list x $notch_width [expr {[$outline xMax] / double($dbu)}] \
    y $notch_height [expr {[$outline yMax] / double($dbu)}]] {
    if {$NOTCH_SUPPLY_CLEARANCE eq ""} break
    set origin [set bump_$axis]
    set found 0
    foreach shift $shifts {
        if {[clear_of_edges [expr {$origin + $shift}] $notch $far]} {
            set found 1
            break
        }
    }
    if {!$found} {
        stop "no place for the bump grid's $axis origin near $origin clear of the notch and the die's edges"
    }
    set bump_$axis [expr {$origin + $shift}]
    puts [format "bump grid %s origin %.3f um (%+.1f from the centred grid)" $axis [set bump_$axis] $shift]
}
set core_y [expr {[$core_box yMin] / double($dbu)}]

# M5 straps where the floorplan put them (m5_offset)
puts [format "M5 straps at %.3f um from the core's west edge, every 5.4 um" $m5_offset]

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $m5_offset
add_pdn_stripe -grid top -layer M6 -width $M6_WIDTH -spacing 0.096 -pitch $M6_PITCH -offset 1.5
set m7_offset 3.0
if {$NOTCH_SUPPLY_CLEARANCE ne ""} {
    set m7_offset [expr {fmod($notch_width + $NOTCH_SUPPLY_CLEARANCE + 0.45 - $core_x, $M7_PITCH)}]
}
add_pdn_stripe -grid top -layer M7 -width $M7_WIDTH -spacing [expr {$M7_PITCH / 2 - $M7_WIDTH}] \
    -pitch $M7_PITCH -offset $m7_offset
# Each bump row and column gets a bus of MESH_STRAPS straps, since a strap
# on M8 or M9 may be no wider than 2 um.
foreach {layer origin} [list M8 [expr {$bump_y - $core_y}] M9 [expr {$bump_x - $core_x}]] {
    for {set strap 0} {$strap < $MESH_STRAPS} {incr strap} {
        set shift [expr {($strap - ($MESH_STRAPS - 1) / 2.0) * $MESH_STEP}]
        add_pdn_stripe -grid top -layer $layer -width $MESH_WIDTH -spacing [expr {$bump_step - $MESH_WIDTH}] \
            -pitch $BUMP_PITCH -offset [expr {$origin + $shift}]
    }
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Vias between M6 and M7 and between M8 and M9 at pdngen's own cut pitch
# break the deck's cut spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles: the top's M6 straps land on their M5 supply pins
define_pdn_grid -name tiles -macro -cells $TILE_MASTER -grid_over_boundary
add_pdn_connect -grid tiles -layers {M5 M6}

# SRAMs: M5 straps across their M4 supply pins
define_pdn_grid -name srams -macro -cells $SRAM_MASTER -grid_over_boundary
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen
