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

# The gate's enable is the chip enable ahead of the scan_en mask. Synthesis made the chip enable as
# AO32 (!scan_en & access & match) | (!scan_en & reading), so an AO21 of the same inputs gives it.
set enable_master [$db findMaster AO21x1_ASAP7_75t_R]
proc unmasked_enable {memory chip_enable} {
    global block enable_master
    set driver [$chip_enable getFirstOutput]
    if {$driver eq "NULL" || ![string match AO32x* [[[$driver getInst] getMaster] getName]]} {
        error "pr gates: the chip enable of $memory is not an AO32"
    }
    set and_or [$driver getInst]
    foreach pin {A1 A2 A3 B1 B2} { set input($pin) [[$and_or findITerm $pin] getNet] }
    if {$input(A1) ne $input(B1)} { error "pr gates: the chip enable of $memory has no common mask" }
    set enable [odb::dbInst_create $block $enable_master $memory/u_clock_gate/u_enable]
    [$enable findITerm A1] connect $input(A2)
    [$enable findITerm A2] connect $input(A3)
    [$enable findITerm B] connect $input(B2)
    set net [odb::dbNet_create $block $memory/u_clock_gate/enable]
    [$enable findITerm Y] connect $net
    lassign [$and_or getLocation] x y
    $enable setLocation $x $y
    $enable setPlacementStatus PLACED
    return [list $enable $net]
}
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

    lassign [unmasked_enable $memory $chip_enable] enable enable_net
    lappend gates $enable

    odb::dbInst_destroy $buffer
    set gate [odb::dbInst_create $block $gate_master $memory/u_clock_gate/u_gate]
    [$gate findITerm CLK] connect $feed
    [$gate findITerm GCLK] connect $clock
    [$gate findITerm ENA] connect $enable_net
    [$gate findITerm SE] connect $scan_enable
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    lappend gates $gate
    puts "pr gates: [$gate getName] on [$feed getName], enable [$enable_net getName] from the inputs of [[[$chip_enable getFirstOutput] getInst] getName], scan_en [$scan_enable getName]"
}
global_connect

# only the new cells move, to the nearest free sites
detailed_placement
check_placement -verbose
foreach gate $gates {
    lassign [$gate getLocation] x y
    puts [format "pr gates: %s at %.3f %.3f" [$gate getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

write_db $build/17_pr_gates.odb
