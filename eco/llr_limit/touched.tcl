# nets of the ECO: every net on a new cell, and the data nets of the changed registers
proc eco_touched_nets {block endpoints} {
    set nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match eco_llr_limit_* $name] && ![string match {u_llr_limit\\/*} $name]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
        }
    }
    foreach endpoint $endpoints {
        lassign $endpoint name pin
        set net [[[$block findInst $name] findITerm $pin] getNet]
        if {$net ne "NULL"} { dict set nets [$net getName] $net }
    }
    return $nets
}

proc take_up_wires {nets} {
    set count 0
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}
