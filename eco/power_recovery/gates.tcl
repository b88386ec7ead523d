source flow/settings.tcl
read_db $build/16_pr_prep.odb

set db [ord::get_db]
set block [ord::get_db_block]

# nets that carry scan_en, behind the buffers and inverter pairs from its port
proc scan_enable_nets {} {
    global block
    set nets [list [list [[$block findBTerm scan_en] getNet] 0]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        lassign [lindex $nets $index] net inverted
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[string match BUF* $cell]} { set flip 0 } elseif {[string match INV* $cell]} { set flip 1 } else continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [list [$output getNet] [expr {$inverted ^ $flip}]] }
            }
        }
    }
    set true {}
    foreach item $nets {
        if {![lindex $item 1]} { lappend true [lindex $item 0] }
    }
    return $true
}

proc distance {iterm x y} {
    set box [[$iterm getInst] getBBox]
    expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}
}

# The gate takes the place of the memory's own clock buffer, on the same feed net and the same
# net to the clock pin. An SLVT ICGx8DC gives the pin its 1.1 arrival within a few ps at both corners.
set gate_master [$db findMaster ICGx8DC_ASAP7_75t_SL]
set enable_nets [scan_enable_nets]
set gates {}
foreach memory {u_loader/u_coef_ram0 u_loader/u_coef_ram1} {
    set macro [$block findInst $memory/u_macro]
    set buffer [$block findInst $memory/u_macro_clock_buffer]
    if {$macro eq "NULL" || $buffer eq "NULL"} { error "pr gates: $memory has no macro or clock buffer" }
    set feed [[$buffer findITerm A] getNet]
    set clock [[$buffer findITerm Y] getNet]
    set chip_enable [[$macro findITerm ce_in] getNet]
    if {$clock ne [[$macro findITerm clk] getNet]} { error "pr gates: $memory's buffer does not drive its clock pin" }
    lassign [$buffer getLocation] x y

    # scan_en from the nearest of its nets
    set best ""
    foreach net $enable_nets {
        foreach iterm [$net getITerms] {
            set d [distance $iterm $x $y]
            if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $net] }
        }
    }
    set scan_enable [lindex $best 1]

    odb::dbInst_destroy $buffer
    set gate [odb::dbInst_create $block $gate_master $memory/u_clock_gate/u_gate]
    [$gate findITerm CLK] connect $feed
    [$gate findITerm GCLK] connect $clock
    [$gate findITerm ENA] connect $chip_enable
    [$gate findITerm SE] connect $scan_enable
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    lappend gates $gate
    puts "pr gates: [$gate getName] on [$feed getName], enable [$chip_enable getName], scan_en [$scan_enable getName]"
}
global_connect

# only the gates move, to the nearest free sites
detailed_placement
check_placement -verbose
foreach gate $gates {
    lassign [$gate getLocation] x y
    puts [format "pr gates: %s at %.3f %.3f" [$gate getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

write_db $build/17_pr_gates.odb
