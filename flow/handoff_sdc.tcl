# Hand-off constraints of one mode (MODE) of a routed level, to HANDOFF_SDC:
# the mode's file read on final.odb as the final stage reads it (both
# corners, the extracted wires, the clock tree built, clocks propagated),
# so that every port budget that the file counts from the mean clock
# arrival is resolved to its reference register, and written back by
# write_sdc as plain SDC that a chip-level timer reads without the sign-off
# installation. A written file that runs a command of Tcl's own beyond
# SDC (source) stops the run.
source flow/open.tcl
source flow/corners.tcl

set mode $::env(MODE)
set out $::env(HANDOFF_SDC)
file mkdir [file dirname $out]

read_kit_corners
read_db $BUILD_DIR/final.odb
read_spef $BUILD_DIR/final.spef
read_built_constraints $mode
write_sdc $out

# write_sdc names the library of each driving cell, the first one read (the
# slow corner's), which a timer at another corner does not have: the cell's
# name alone finds it in the corner's own library.
set in [open $out]
set text [read $in]
close $in
set named [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
set file [open $out w]
puts -nonewline $file $text
close $file
if {[regexp -line {^set_driving_cell .*-library } $text]} {
    stop "$out: a driving cell's library is left"
}
set sourced [regexp -all -inline -line {^[^#]*\msource\M.*$} $text]
if {[llength $sourced]} {
    stop "$out sources a file: [join $sourced {; }]"
}
if {![regexp -line {^create_clock } $text]} {
    stop "$out has no clock"
}
puts "handoff: $mode constraints written to $out, [llength [split $text \n]] lines, $named driving cells without their library"
