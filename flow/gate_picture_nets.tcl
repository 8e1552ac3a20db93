read_db $::env(PICTURE_DB)
set block [ord::get_db_block]

# the clock of one macro pin back to the buffer ahead of its gate
set pin [[$block findInst $::env(PICTURE_MACRO)] findITerm $::env(PICTURE_PIN)]
set nets {}
for {set stage 0} {$stage < 3} {incr stage} {
    set net [$pin getNet]
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set pin [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
}
set stream [open $::env(PICTURE_NETS) w]
puts $stream [join $nets \n]
close $stream
