set corners {SS FF}
source flow/settings.tcl
read_db $::env(PR_START).odb
set ::clock_tree_built 1
source flow/scenes.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set memories {u_loader/u_coef_ram0 u_loader/u_coef_ram1}

# mean clock arrival at each coefficient memory's clock pin, at SS and FF
proc arrivals {tag} {
    global memories
    set line [format "%-26s" $tag]
    foreach memory $memories {
        foreach scene {func_SS func_FF} {
            with_output_to_variable text { report_arrival -scene $scene -digits 3 [get_pins $memory/u_macro/clk] }
            set head "(clk_qtr ^) r "
            set at [string first $head $text]
            if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
                error "gate choice: no clk_qtr arrival at $memory"
            }
            append line [format " %s %s %6.1f" [lindex [split $memory /] end] $scene [expr {($early + $late) / 2.0}]]
        }
    }
    puts $line
}

# Both the buffer of 1.1 and each candidate gate are timed on placement parasitics, so that the
# comparison is like for like.
estimate_parasitics -placement
arrivals "1.1 BUFx12f_ASAP7_75t_L"
set scan_enable [[$block findBTerm scan_en] getNet]
foreach vt {R L SL} {
    foreach size {x5 x5p33DC x6p67DC x8DC} {
        set cell ICG${size}_ASAP7_75t_$vt
        set made {}
        foreach memory $memories {
            set buffer [$block findInst $memory/u_macro_clock_buffer]
            set feed [[$buffer findITerm A] getNet]
            set clock [[$buffer findITerm Y] getNet]
            set chip_enable [[[$block findInst $memory/u_macro] findITerm ce_in] getNet]
            [$buffer findITerm A] disconnect
            [$buffer findITerm Y] disconnect
            set gate [odb::dbInst_create $block [$db findMaster $cell] $memory/trial_gate]
            $gate setLocation {*}[$buffer getLocation]
            $gate setPlacementStatus PLACED
            [$gate findITerm CLK] connect $feed
            [$gate findITerm GCLK] connect $clock
            [$gate findITerm ENA] connect $chip_enable
            [$gate findITerm SE] connect $scan_enable
            lappend made [list $buffer $gate $feed $clock]
        }
        estimate_parasitics -placement
        arrivals $cell
        foreach item $made {
            lassign $item buffer gate feed clock
            odb::dbInst_destroy $gate
            [$buffer findITerm A] connect $feed
            [$buffer findITerm Y] connect $clock
        }
    }
}
