# Root buffers behind clock gates of a few flops
#
# The tree builder roots every gated net in a root buffer. A gate that
# drives a handful of flops can drive them itself, and the buffer costs
# more power than the rarely enabled flops behind it, so those buffers come
# out. Returns how many.
proc remove_gated_roots {max_flops} {
    set removed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set loads [input_loads [[$inst findITerm GCLK] getNet]]
        if {[llength $loads] != 1} continue
        set buffer [[lindex $loads 0] getInst]
        if {[lsearch -exact $::CLOCK_BUFFERS [[$buffer getMaster] getName]] < 0} continue
        if {[llength [input_loads [[$buffer findITerm Y] getNet]]] > $max_flops} continue
        lappend removed [$buffer getName]
    }
    if {[llength $removed]} {
        remove_buffers {*}$removed
    }
    return [llength $removed]
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    return $loads
}
