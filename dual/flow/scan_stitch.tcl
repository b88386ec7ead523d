source flow/settings.tcl
read_db $build/4_place_global.odb
read_sdc $constraints

set block [ord::get_db_block]
set chains 16
set family_chains 14

# clock sources by name
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { set clock_of([get_full_name $source]) [get_name $clock] }
}

proc signal_terms {master direction} {
    set terms {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} { lappend terms $mterm }
    }
    return $terms
}

# buffers and inverters, which the traces below look through
proc repeater_input {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [string match ICG* [$master getName]]} { return "" }
    set inputs [signal_terms $master INPUT]
    if {[llength $inputs] != 1 || [llength [signal_terms $master OUTPUT]] != 1} { return "" }
    return [$inst findITerm [[lindex $inputs 0] getName]]
}

# the port or inner pin that a net's signal comes from, behind buffers and inverters
proc source_of {net} {
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [list none ""] }
        set inst [$driver getInst]
        set input [repeater_input $inst]
        if {$input eq "" || [$input getNet] eq "NULL"} { return [list pin $driver] }
        set net [$input getNet]
    }
}

proc clock_domain {flop} {
    lassign [source_of [[$flop findITerm CLK] getNet]] kind source
    # odb escapes the hierarchy dividers of flat names, the timer does not
    if {$kind eq "pin"} { set source [string map {\\ ""} "[[$source getInst] getName]/[[$source getMTerm] getName]"] }
    if {![info exists ::clock_of($source)]} { error "scan stitch: [$flop getName] is clocked from $source, which no clock names" }
    return $::clock_of($source)
}

# flops by clock domain
set flops {}
# The spare flops stay out of every chain, clocked by nothing until an ECO wires them.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}
foreach flop $flops {
    set domain($flop) [clock_domain $flop]
    lappend members($domain($flop)) $flop
}

# A flop whose data come straight from a port or from a flop of another domain may be a
# synchronizer's first stage, so no chain ends on it.
foreach flop $flops {
    set first_stage($flop) 0
    set net [[$flop findITerm D] getNet]
    if {$net eq "NULL"} continue
    lassign [source_of $net] kind source
    if {$kind eq "port"} {
        set first_stage($flop) 1
    } elseif {$kind eq "pin"} {
        set driver [$source getInst]
        if {[info exists domain($driver)] && $domain($driver) ne $domain($flop)} { set first_stage($flop) 1 }
    }
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A segment runs east along the upper half of its band and back west along the lower half,
# so that it starts and ends near the scan ports on the west edge.
proc loop_order {insts} {
    set placed [lmap inst $insts { list $inst {*}[location $inst] }]
    set placed [lsort -integer -decreasing -index 2 $placed]
    set half [expr {([llength $placed] + 1) / 2}]
    set upper [lsort -integer -increasing -index 1 [lrange $placed 0 [expr {$half - 1}]]]
    set lower [lsort -integer -decreasing -index 1 [lrange $placed $half end]]
    lmap entry [concat $upper $lower] { lindex $entry 0 }
}

# horizontal bands of equal count, north first
proc bands {insts count} {
    set placed [lsort -integer -decreasing -index 1 [lmap inst $insts { list $inst [lindex [location $inst] 1] }]]
    set total [llength $placed]
    set result {}
    for {set band 0} {$band < $count} {incr band} {
        set first [expr {$band * $total / $count}]
        set last [expr {($band + 1) * $total / $count - 1}]
        lappend result [loop_order [lmap entry [lrange $placed $first $last] { lindex $entry 0 }]]
    }
    return $result
}

# chains 0 to 13 take one segment of each divided domain and of clk_sym, the gated ones first,
# so each join launches from a later clock than it captures on
foreach name {clk_qtr clk_half clk_sym clk_wr clk_ring} {
    if {![info exists members($name)]} { set members($name) {} }
}
foreach name [array names members] {
    if {$name ni {clk_qtr clk_half clk_sym clk_wr clk_ring}} { error "scan stitch: no chain takes domain $name" }
}
for {set chain 0} {$chain < $chains} {incr chain} { set order($chain) {} }
foreach name {clk_qtr clk_half clk_sym} {
    set chain 0
    foreach band [bands $members($name) $family_chains] {
        lappend order($chain) {*}$band
        incr chain
    }
}
set order(14) [loop_order $members(clk_wr)]
set order(15) [loop_order $members(clk_ring)]

# no chain ends on a synchronizer's first stage
for {set chain 0} {$chain < $chains} {incr chain} {
    set flops_in_chain $order($chain)
    if {![llength $flops_in_chain]} { error "scan stitch: chain $chain is empty" }
    set last [lindex $flops_in_chain end]
    if {!$first_stage($last)} continue
    for {set index [expr {[llength $flops_in_chain] - 2}]} {$index >= 0} {incr index -1} {
        set flop [lindex $flops_in_chain $index]
        if {!$first_stage($flop) && $domain($flop) eq $domain($last)} break
    }
    if {$index < 0} { error "scan stitch: chain $chain holds only first stages" }
    set order($chain) [concat [lreplace $flops_in_chain $index $index] [list $flop]]
}

proc output_net {flop} {
    set iterm [$flop findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# cells left without loads once the tied scan outputs are rewired
proc remove_unloaded {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

# stitch
for {set chain 0} {$chain < $chains} {incr chain} {
    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $order($chain) {
        set iterm [$flop findITerm SI]
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $previous
        set previous [output_net $flop]
    }
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set tied [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous
    remove_unloaded $tied

    set counts {}
    foreach name {clk_qtr clk_half clk_sym clk_wr clk_ring} {
        set count [llength [lsearch -all -exact [lmap flop $order($chain) { set domain($flop) }] $name]]
        if {$count} { lappend counts "$name $count" }
    }
    puts "scan chain $chain: [llength $order($chain)] flops ([join $counts {, }]), ends on [[lindex $order($chain) end] getName]"
}

write_db $build/5_scan_stitch.odb
write_def $build/5_scan_stitch.def
