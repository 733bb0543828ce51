# chabahar_cor outline. The die is a rectangle less the filter bank's notch
# in its southwest corner. The 4 x 4 tile array fills the northeast, with the
# X spine on its west and the strip (the east leg and a band over the notch)
# on its south; the SRAM pairs stand at the bottom of the strip under the
# columns that they serve. Every size comes from the LEFs and the netlist.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu {value} {
    expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}
}

# value in whole steps: rounded up, down or to the nearest
proc snap {value step {how round}} {
    set steps [expr {$value / $step}]
    set steps [expr {$how eq "ceil" ? $steps - 1e-6 : $how eq "floor" ? $steps + 1e-6 : $steps}]
    expr {[tcl::mathfunc::$how $steps] * $step}
}

# macros
set tile_master [$db findMaster $TILE_MASTER]
set sram_master [$db findMaster $SRAM_MASTER]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

set tiles {}
set srams {}
set rows 0
set columns 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$master eq $tile_master} {
        if {![regexp {^u_tile_(\d+)_(\d+)$} [$inst getName] -> row column]} {
            stop "tile [$inst getName] does not say its row and column"
        }
        dict set tiles $row,$column $inst
        set rows [expr {max($rows, $row + 1)}]
        set columns [expr {max($columns, $column + 1)}]
    } elseif {$master eq $sram_master} {
        if {![regexp {u_sram_(\d+)[./]} [$inst getName] -> index]} {
            stop "SRAM [$inst getName] does not say its index"
        }
        dict set srams $index $inst
    }
}
if {[dict size $tiles] != $rows * $columns} {
    stop "[dict size $tiles] tiles for a $rows x $columns array"
}
if {[dict size $srams] != 4} {
    stop "[dict size $srams] SRAMs, the strip has room for two pairs"
}

# standard cells, after the scan swap
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}

# The array's origin goes on a grid common to the sites and the M5 tracks
# (x) and to the rows and the M4 tracks (y), so that the pins of column 0
# and row 0 lie on the top's tracks. The tile pitch is no multiple of the
# track pitch, so the other columns and rows are off by up to a track.
set origin_step 0.432
set row_step 2.16

# channels widened to whole strap pitches in the column pitch
if {$CHANNEL_STRAP_PITCH ne ""} {
    set CHANNEL [expr {[snap [expr {$tile_width + $CHANNEL}] $CHANNEL_STRAP_PITCH ceil] - $tile_width}]
    set CLOCK_SITE $CHANNEL
}

# x: spine, west ring, array
set pitch_x [expr {$tile_width + $CHANNEL}]
set pitch_y [expr {$tile_height + $CHANNEL}]
set array_width [expr {$columns * $tile_width + ($columns - 1) * $CHANNEL}]
set array_height [expr {$rows * $tile_height + ($rows - 1) * $CHANNEL}]
set spine_east [expr {$CORE_MARGIN + $SPINE_WIDTH}]
set array_x [snap [expr {$spine_east + $CHANNEL}] $origin_step ceil]
set core_east [expr {$CORE_MARGIN + [snap [expr {$array_x + $array_width - $CORE_MARGIN}] $SITE_WIDTH ceil]}]
set die_width [expr {$core_east + $CORE_MARGIN}]

# The top's M5 straps: with the column pitch a whole number of strap
# pitches, each pair is centred in the part of its pitch that the tiles'
# pin field leaves free, so that no pair crosses a hop between rows.
set m5_offset 1.5
if {$CHANNEL_STRAP_PITCH ne ""} {
    set fields {}
    foreach mterm [$tile_master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "M5"} {
                    lappend fields [microns [$box xMin]] [microns [$box xMax]]
                }
            }
        }
    }
    set field_low [tcl::mathfunc::min {*}$fields]
    set field_high [tcl::mathfunc::max {*}$fields]
    if {$field_high - $field_low > $CHANNEL_STRAP_PITCH - 1.0} {
        stop "the tiles' M5 pin field is [format %.3f [expr {$field_high - $field_low}]] um wide, no room for a strap pair"
    }
    set pair_middle [expr {$array_x + ($field_high + $field_low + $CHANNEL_STRAP_PITCH) / 2}]
    set m5_offset [expr {fmod($pair_middle - 0.156 - $CORE_MARGIN, $CHANNEL_STRAP_PITCH)}]
}
puts [format "M5 straps at %.3f um from the core's west edge, every 5.4 um" $m5_offset]

# The notch: a quarter of the width, in whole sites. In 1.1 its east edge
# moves by the fewest sites that leave no M5 strap in the clearance east of
# it; a strap across the edge is not laid.
set notch_width [snap [expr {$die_width * $NOTCH_WIDTH_SHARE}] $SITE_WIDTH]
proc m5_near_notch {edge} {
    foreach shift {0 0.192} {
        set first [expr {$::CORE_MARGIN + $::m5_offset - 0.06 + $shift}]
        set west [expr {$first + ceil(($edge - $first) / 5.4) * 5.4}]
        if {$west > $edge && $west < $edge + $::NOTCH_SUPPLY_CLEARANCE} {
            return 1
        }
    }
    return 0
}
if {$NOTCH_SUPPLY_CLEARANCE ne ""} {
    set centred $notch_width
    for {set step 0} {$step <= 100 && [m5_near_notch $notch_width]} {incr step} {
        set notch_width [expr {$centred + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $SITE_WIDTH}]
    }
    if {[m5_near_notch $notch_width]} {
        stop "no notch edge within 5.4 um of a quarter of the width clears the M5 straps"
    }
}

# SRAM pairs: the west one turned MY, so that the pin sides face each other
# across the gap; each pair centred under its two columns, east of the notch
set pair_width [expr {2 * $sram_width + $SRAM_GAP}]
set pair_x {}
foreach first {0 2} {
    set centre [expr {$array_x + ($first * $pitch_x + ($first + 1) * $pitch_x + $tile_width) / 2}]
    set west [expr {max($centre - $pair_width / 2, $notch_width + $CORE_MARGIN + $Y_INPUT_WIDTH + $SRAM_HALO)}]
    lappend pair_x [snap $west $origin_step ceil]
}
if {[lindex $pair_x 1] < [lindex $pair_x 0] + $pair_width + 2 * $SRAM_HALO} {
    stop "the SRAM pairs overlap"
}
set sram_blocks [expr {4 * ($sram_width + 2 * $SRAM_HALO) * ($sram_height + $SRAM_HALO)}]

# y: strip (the rows of the east leg and the band), south ring, array, gap,
# top row. The strip takes the cells' area at STRIP_UTILIZATION, and at
# least an SRAM with its halos; the notch is what the band leaves of it.
set leg_width [expr {$core_east - $notch_width - $CORE_MARGIN}]
set strip_rows_needed [expr {$cell_area / $STRIP_UTILIZATION + $sram_blocks - $notch_width * $BAND_HEIGHT}]
set strip_height [expr {max($strip_rows_needed / $leg_width, $sram_height + 2 * $SRAM_HALO)}]
set strip_height [snap $strip_height $ROW_HEIGHT ceil]
if {[info exists STRIP_HEIGHT]} {
    if {$strip_height > $STRIP_HEIGHT} {
        puts [format "strip: the cells at %.0f%% would need %.3f um, held at %.3f um" \
            [expr {100 * $STRIP_UTILIZATION}] $strip_height $STRIP_HEIGHT]
    }
    set strip_height $STRIP_HEIGHT
}
set strip_top [expr {$CORE_MARGIN + $strip_height}]
set array_y [snap [expr {$strip_top + $CHANNEL}] $row_step ceil]
set array_top [expr {$array_y + $array_height}]
set top_row_y [expr {$CORE_MARGIN + [snap [expr {$array_top + $TOP_ROW_GAP - $CORE_MARGIN}] $ROW_HEIGHT ceil]}]
set core_north [expr {$top_row_y + [snap $TOP_ROW_HEIGHT $ROW_HEIGHT ceil]}]
set die_height [expr {$core_north + $CORE_MARGIN}]
set notch_height [expr {$strip_height - $BAND_HEIGHT}]
if {$notch_height <= 0} {
    stop "the band over the notch is higher than the strip"
}

# die and core, counterclockwise from the notch's southeast corner
set m $CORE_MARGIN
set die [list $notch_width 0 $die_width 0 $die_width $die_height 0 $die_height \
    0 $notch_height $notch_width $notch_height]
set core [list [expr {$notch_width + $m}] $m $core_east $m $core_east $core_north $m $core_north \
    $m [expr {$notch_height + $m}] [expr {$notch_width + $m}] [expr {$notch_height + $m}]]
initialize_floorplan -site $PLACE_SITE -die_area $die -core_area $core

# tiles, all R0, so that paired pins face each other across every channel
dict for {key inst} $tiles {
    lassign [split $key ,] row column
    place_macro -macro_name [$inst getName] -orientation R0 -exact \
        -location [list [expr {$array_x + $column * $pitch_x}] [expr {$array_y + $row * $pitch_y}]]
    $inst setPlacementStatus FIRM
}

# SRAMs on the core's south edge, since rows under 14 um beside a macro get
# no taps. They are raised to the next multiple of the M4 pitch, which puts
# their pins, all on M4, on the tracks; at the core's edge they lay half a
# track off, where the router finds no way in.
set sram_y [snap $m [microns [[[ord::get_db_tech] findLayer M4] getPitch]] ceil]
foreach pair {{0 2} {1 3}} x $pair_x {
    lassign $pair west east
    place_macro -macro_name [[dict get $srams $west] getName] -orientation MY -exact \
        -location [list $x $sram_y]
    place_macro -macro_name [[dict get $srams $east] getName] -orientation R0 -exact \
        -location [list [expr {$x + $sram_width + $SRAM_GAP}] $sram_y]
    [dict get $srams $west] setPlacementStatus FIRM
    [dict get $srams $east] setPlacementStatus FIRM
}

# Gaps of the array, as {low high} spans: index 0 is the ring on the west
# and south, 1 to 3 the channels. Tile spans follow them.
set gap_x [list [list $spine_east $array_x]]
set gap_y [list [list $strip_top $array_y]]
set tile_x {}
set tile_y {}
for {set index 0} {$index < $columns} {incr index} {
    set low [expr {$array_x + $index * $pitch_x}]
    lappend tile_x [list $low [expr {$low + $tile_width}]]
    if {$index > 0} {
        lappend gap_x [list [expr {$low - $CHANNEL}] $low]
    }
}
for {set index 0} {$index < $rows} {incr index} {
    set low [expr {$array_y + $index * $pitch_y}]
    lappend tile_y [list $low [expr {$low + $tile_height}]]
    if {$index > 0} {
        lappend gap_y [list [expr {$low - $CHANNEL}] $low]
    }
}
lappend gap_y [list $array_top $top_row_y]

# Clock buffer sites at the channel crossings, and at the channels' mouths
# on the south ring, where the tree enters the array from the strip.
set sites {}
foreach xspan [lrange $gap_x 1 end] {
    foreach yspan [lrange $gap_y 0 end-1] {
        set top [lindex $yspan 1]
        lappend sites [list [lindex $xspan 0] [expr {$top - $CLOCK_SITE}] [lindex $xspan 1] $top]
    }
}

# The zone's grid of gap and tile spans. Every gap box is closed to cells but
# the clock sites, and loses its rows.
set xspans [concat $gap_x $tile_x]
set yspans [concat $gap_y $tile_y]
set zone {}
set closed {}
foreach xspan $xspans {
    foreach yspan $yspans {
        set box [list [lindex $xspan 0] [lindex $yspan 0] [lindex $xspan 1] [lindex $yspan 1]]
        lappend zone $box
        if {$xspan in $tile_x && $yspan in $tile_y} continue
        set open 0
        foreach site $sites {
            if {[lindex $site 0] == [lindex $box 0] && [lindex $site 3] == [lindex $box 3]} {
                set open 1
                # the south ring below its site
                if {[lindex $site 1] > [lindex $box 1]} {
                    lappend closed [lreplace $box 3 3 [lindex $site 1]]
                }
            }
        }
        if {!$open} {
            lappend closed $box
        }
    }
}

# Rows: none in the array zone but in the clock sites, none in the SRAM
# halos. A row keeps its pieces between the cuts, in whole sites.
proc cut_rows {cuts keeps} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set low [microns [$box yMin]]
        set high [microns [$box yMax]]
        set spans {}
        foreach cut $cuts {
            lassign $cut x0 y0 x1 y1
            if {$y1 <= $low + 1e-6 || $y0 >= $high - 1e-6} continue
            set kept 0
            foreach keep $keeps {
                lassign $keep kx0 ky0 kx1 ky1
                if {$kx0 <= $x0 + 1e-6 && $kx1 >= $x1 - 1e-6 && $ky0 <= $low + 1e-6 && $ky1 >= $high - 1e-6} {
                    set kept 1
                }
            }
            if {!$kept} {
                lappend spans [list $x0 $x1]
            }
        }
        if {![llength $spans]} continue

        set site [$row getSite]
        set site_width [microns [$site getWidth]]
        lassign [$row getOrigin] origin_x origin_y
        set origin [microns $origin_x]
        set count [$row getSiteCount]
        set free [list [list 0 $count]]
        foreach span [lsort -real -index 0 $spans] {
            set first [expr {int(floor(([lindex $span 0] - $origin) / $site_width + 1e-6))}]
            set after [expr {int(ceil(([lindex $span 1] - $origin) / $site_width - 1e-6))}]
            set pieces {}
            foreach piece $free {
                lassign $piece from to
                if {$after <= $from || $first >= $to} {
                    lappend pieces $piece
                    continue
                }
                if {$first > $from} {
                    lappend pieces [list $from $first]
                }
                if {$after < $to} {
                    lappend pieces [list $after $to]
                }
            }
            set free $pieces
        }
        set name [$row getName]
        set orient [$row getOrient]
        set direction [$row getDirection]
        set spacing [$row getSpacing]
        odb::dbRow_destroy $row
        # pieces under 20 sites would hold little more than their end taps
        set index 0
        foreach piece $free {
            lassign $piece from to
            if {$to - $from < 20} continue
            odb::dbRow_create $block ${name}_$index $site [expr {$origin_x + $from * $spacing}] $origin_y \
                $orient $direction [expr {$to - $from}] $spacing
            incr index
        }
    }
}

set halos {}
foreach inst [dict values $srams] {
    set box [$inst getBBox]
    lappend halos [list [expr {[microns [$box xMin]] - $SRAM_HALO}] [expr {[microns [$box yMin]] - $SRAM_HALO}] \
        [expr {[microns [$box xMax]] + $SRAM_HALO}] [expr {[microns [$box yMax]] + $SRAM_HALO}]]
}
cut_rows [concat $zone $halos] $sites

foreach box $closed {
    create_blockage -region $box
}

# The spine and the top row are for the X repeaters and the ties, which
# their regions put there. For the global placer, other logic is held to a
# few percent of their rows, or it fills them with whatever finds no room
# nearer the middle; the place stage lifts these blockages after global
# placement, because the legalizer takes any partial blockage as hard.
set SPARSE_DENSITY 3
foreach box [list [list $m $strip_top $spine_east $top_row_y] [list $m $top_row_y $core_east $core_north]] {
    create_blockage -region $box -max_density $SPARSE_DENSITY
}

# Regions that draw the pipeline registers to where the data goes: X
# repeaters up the spine to each row, Y and control repeaters and the chain
# receivers under each column. Other cells may share these regions. Names
# are matched as the netlist writes them, without the database's escapes.
proc region {name box patterns} {
    set block [ord::get_db_block]
    # kept out of the notch: a box over it keeps only its part in the band
    lassign $box x0 y0 x1 y1
    set notch_east [expr {$::notch_width + $::CORE_MARGIN}]
    set notch_north [expr {$::notch_height + $::CORE_MARGIN}]
    if {$x0 < $notch_east && $y0 < $notch_north} {
        set box [list $x0 $notch_north $x1 $y1]
    }
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
    $region setRegionType INCLUSIVE
    set count 0
    foreach pattern $patterns {
        foreach inst [$block getInsts] {
            if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
                $region addInst $inst
                incr count
            }
        }
    }
    if {$count == 0} {
        stop "region $name: no cell matches $patterns"
    }
    puts "region $name: $count cells"
}

# x_in of each row sits at the same height on every tile, y_in of each column
# at the same offset
proc pin_offset {master pin axis} {
    set box [[lindex [[$master findMTerm $pin] getMPins] 0] getBBox]
    expr {$axis eq "x" ? [microns [expr {([$box xMin] + [$box xMax]) / 2}]] : [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}
}
set x_in_offset [pin_offset $tile_master {x_in[0]} y]
set y_in_offset [pin_offset $tile_master {y_in[0]} x]
set band_middle [expr {$strip_top - $BAND_HEIGHT / 2}]
set reach 10.0
for {set lane 0} {$lane < $rows} {incr lane} {
    set pin_y [expr {$array_y + $lane * $pitch_y + $x_in_offset}]
    set middle_y [expr {($band_middle + $pin_y) / 2}]
    set bits [lmap bit {0 1 2 3} {expr {4 * $lane + $bit}}]
    region x_stage_1_$lane [list $m [expr {$middle_y - $reach}] $spine_east [expr {$middle_y + $reach}]] \
        [concat [list "u_stream_pipe.x_valid_1\\\[$lane\\\]*"] [lmap bit $bits {string cat "u_stream_pipe.x_code_1\\\[$bit\\\]*"}]]
    region x_stage_2_$lane [list $m [expr {$pin_y - $reach}] $spine_east [expr {$pin_y + $reach}]] \
        [concat [list "u_stream_pipe.x_valid_2\\\[$lane\\\]*"] [lmap bit $bits {string cat "u_stream_pipe.x_code_2\\\[$bit\\\]*"}]]
}
for {set lane 0} {$lane < $columns} {incr lane} {
    set pin_x [expr {$array_x + $lane * $pitch_x + $y_in_offset}]
    set column_box [list [expr {$array_x + $lane * $pitch_x}] [expr {$strip_top - 2 * $reach}] \
        [expr {$array_x + $lane * $pitch_x + $tile_width}] $strip_top]
    set bits [lmap bit {0 1 2 3} {expr {4 * $lane + $bit}}]
    region y_stage_2_$lane [list [expr {$pin_x - $reach}] [expr {$strip_top - $reach}] [expr {$pin_x + $reach}] $strip_top] \
        [concat [list "u_stream_pipe.y_valid_2\\\[$lane\\\]*" "u_stream_pipe.ctl_2\\\[[expr {2 * $lane}]\\\]*" \
            "u_stream_pipe.ctl_2\\\[[expr {2 * $lane + 1}]\\\]*"] \
            [lmap bit $bits {string cat "u_stream_pipe.y_code_2\\\[$bit\\\]*"}]]
    region receiver_$lane $column_box [list "u_lta.g_receiver\\\[$lane\\\].*"]
}

# Each tile of row 3 gets a tie cell of its own for chain_in, in the top row
# above its pins, in place of one tie whose net spans the array.
set chain_in_offset [pin_offset $tile_master {chain_in[0]} x]
for {set column 0} {$column < $columns} {incr column} {
    set tile [dict get $tiles [expr {$rows - 1}],$column]
    set pins [lmap iterm [$tile getITerms] {
        if {![string match {chain_in*} [[$iterm getMTerm] getName]]} continue
        set iterm
    }]
    set tie_net [[lindex $pins 0] getNet]
    set driver [$tie_net getFirstOutput]
    if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        stop "chain_in of [$tile getName] is not tied low"
    }
    set name tie_chain_$column
    set tie [odb::dbInst_create $block [[$driver getInst] getMaster] $name]
    set net [odb::dbNet_create $block $name]
    [$tie findITerm [[$driver getMTerm] getName]] connect $net
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
    }
    set pin_x [expr {$array_x + $column * $pitch_x + $chain_in_offset}]
    region $name [list [expr {$pin_x - $reach / 2}] $top_row_y [expr {$pin_x + $reach / 2}] $core_north] [list $name]
}

# sizes, for the record
set strip_area [expr {$leg_width * $strip_height + $notch_width * $BAND_HEIGHT - $sram_blocks}]
set lines {}
lappend lines [format "tile %.3f x %.3f um, %d x %d, pitch %.3f x %.3f um, channel %.2f um" \
    $tile_width $tile_height $rows $columns $pitch_x $pitch_y $CHANNEL]
lappend lines [format "array %.3f x %.3f um at (%.3f, %.3f)" $array_width $array_height $array_x $array_y]
lappend lines [format "die %.3f x %.3f um, notch %.3f x %.3f um (%.2f of the width, %.2f of the height)" \
    $die_width $die_height $notch_width $notch_height \
    [expr {$notch_width / $die_width}] [expr {$notch_height / $die_height}]]
lappend lines [format "spine %.3f um, strip %.3f um high (band %.3f um), west ring %.3f um, south ring %.3f um, top row %.3f um" \
    $SPINE_WIDTH $strip_height $BAND_HEIGHT [expr {$array_x - $spine_east}] [expr {$array_y - $strip_top}] \
    [expr {$core_north - $top_row_y}]]
foreach pair {{0 2} {1 3}} x $pair_x {
    lappend lines [format "SRAMs %d (MY) at %.3f and %d (R0) at %.3f, y %.3f" \
        [lindex $pair 0] $x [lindex $pair 1] [expr {$x + $sram_width + $SRAM_GAP}] $sram_y]
}
lappend lines [format "standard cells %.1f um2, strip rows %.1f um2 without the SRAMs and halos, %.1f%% full" \
    $cell_area $strip_area [expr {100 * $cell_area / $strip_area}]]
lappend lines "closed boxes [llength $closed], clock sites [llength $sites]:"
foreach site $sites {
    lappend lines [format "  %.3f %.3f %.3f %.3f" {*}$site]
}
puts [join $lines \n]
set report [open $REPORTS_DIR/floorplan.size.rpt w]
puts $report [join $lines \n]
close $report
