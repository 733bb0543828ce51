# Scan swap: every plain flop, but those that the level keeps out of the
# chains (SCAN_SKIP), becomes the scan flop of the same drive and
# flavour, with D, CLK and QN kept and SE on the scan enable. SI stays open
# until the chains are stitched after global placement.

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet $SCAN_ENABLE]
if {$scan_enable eq "NULL"} {
    stop "no net $SCAN_ENABLE for the scan flops' SE"
}

# instances that the level keeps out of the chains (SCAN_SKIP, patterns)
proc scan_skipped {name} {
    if {![info exists ::SCAN_SKIP]} {
        return 0
    }
    foreach pattern $::SCAN_SKIP {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set swapped {}
set skipped 0
foreach inst [$block getInsts] {
    if {[scan_skipped [$inst getName]]} {
        incr skipped
        continue
    }
    set master [$inst getMaster]
    if {![regexp {^([^_]+)(_.*)$} [$master getName] -> kind flavour]} continue
    if {![dict exists $SCAN_FLOP_MAP $kind]} continue
    set scan_name [dict get $SCAN_FLOP_MAP $kind]$flavour
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        stop "no scan flop $scan_name for [$inst getName]"
    }

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    dict incr swapped "$kind -> $scan_name"
}

# what is left unscanned
set plain {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $name]} {
        dict incr plain $name
    }
}

set lines {}
set total 0
dict for {swap count} $swapped {
    lappend lines [format "scan swap %6d  %s" $count $swap]
    incr total $count
}
dict for {name count} $plain {
    lappend lines [format "not scanned %6d  %s" $count $name]
}
lappend lines "kept out of the chains: $skipped"
lappend lines "scan flops: $total"
puts [join $lines \n]
set report [open $REPORTS_DIR/floorplan.scan.rpt w]
puts $report [join $lines \n]
close $report
