# spare-cell islands for metal-only ECOs
# The floorplan counts their area into the outline, and inserts them once the rows, taps, fences and
# memories stand. Each island is placed, fixed and marked do-not-touch before any of the design's cells
# is placed, so that placement flows around it and no later stage resizes, swaps, moves or removes it.
set spare_columns 11
set spare_rows 6

# cells of an island, in its two rows: name, cell, and the tie of its inputs
# The AND and OR of the second row are kept for the synchronous reset of an ECO's register.
set spare_kinds {
    {flop       SDFHx1_ASAP7_75t_R  lo}
    {tiehi      TIEHIx1_ASAP7_75t_R -}
    {tielo      TIELOx1_ASAP7_75t_R -}
    {nand2      NAND2x1_ASAP7_75t_R hi}
    {nor2       NOR2x1_ASAP7_75t_R  lo}
    {and2       AND2x2_ASAP7_75t_R  hi}
    {or2        OR2x2_ASAP7_75t_R   lo}
    |
    {xor2       XOR2x1_ASAP7_75t_R  lo}
    {ao21       AO21x1_ASAP7_75t_R  hi}
    {inv        INVx2_ASAP7_75t_R   lo}
    {buf        BUFx2_ASAP7_75t_R   lo}
    {nand2_lvt  NAND2x1_ASAP7_75t_L hi}
    {and2_reset AND2x2_ASAP7_75t_R  hi}
    {or2_reset  OR2x2_ASAP7_75t_R   lo}
}

proc spare_boxes {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE"} continue
        set box [$inst getBBox]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
        } else {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] { lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
    return $boxes
}

proc spare_free {boxes x0 y0 x1 y1} {
    foreach box $boxes {
        lassign $box left bottom right top
        if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} { return 0 }
    }
    return 1
}

proc spare_area {} {
    global spare_kinds spare_columns spare_rows
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set area 0.0
    foreach kind $spare_kinds {
        if {$kind eq "|"} continue
        set master [[ord::get_db] findMaster [lindex $kind 1]]
        if {$master eq "NULL"} { error "spares: no cell [lindex $kind 1]" }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    expr {$area * $spare_columns * $spare_rows}
}

proc insert_spares {} {
    global spare_kinds spare_columns spare_rows site_width row_height
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set site_dbu [expr {round($site_width * $dbu)}]
    set row_dbu [expr {round($row_height * $dbu)}]
    set row_orient {}
    foreach row [$block getRows] { dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient] }

    # island widths
    set widths {0 0}
    set line 0
    foreach kind $spare_kinds {
        if {$kind eq "|"} { set line 1; continue }
        set master [$db findMaster [lindex $kind 1]]
        if {$master eq "NULL"} { error "spares: no cell [lindex $kind 1]" }
        lset widths $line [expr {[lindex $widths $line] + [$master getWidth]}]
    }
    set island_width [expr {max([lindex $widths 0], [lindex $widths 1])}]

    set boxes [spare_boxes]
    set islands {}
    set clearance [expr {round(4.0 * $dbu)}]

    # offsets of the search, nearest first: ten sites across and two rows up or down a step, 30 um at most
    set offsets {}
    set step_x [expr {10 * $site_dbu}]
    set step_y [expr {2 * $row_dbu}]
    set reach [expr {round(30.0 * $dbu)}]
    for {set dx [expr {-$step_x * ($reach / $step_x)}]} {$dx <= $reach} {incr dx $step_x} {
        for {set dy [expr {-$step_y * ($reach / $step_y)}]} {$dy <= $reach} {incr dy $step_y} {
            lappend offsets [list $dx $dy [expr {abs($dx) + abs($dy)}]]
        }
    }
    set offsets [lsort -integer -index 2 $offsets]
    set spare_count 0
    set spare_area 0.0
    for {set column 0} {$column < $spare_columns} {incr column} {
        for {set row 0} {$row < $spare_rows} {incr row} {
            set name [format "spare_c%02d_r%d" $column $row]
            set center_x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $spare_columns}]
            set center_y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $spare_rows}]

            # nearest free spot of two rows, by Manhattan distance from the grid point, a few microns clear of
            # the other islands
            set found 0
            set base_x [expr {[$core xMin] + $site_dbu * round(($center_x - $island_width / 2.0 - [$core xMin]) / double($site_dbu))}]
            set base_y [expr {[$core yMin] + $row_dbu * round(($center_y - $row_dbu - [$core yMin]) / double($row_dbu))}]
            foreach offset $offsets {
                lassign $offset dx dy
                set x [expr {$base_x + $dx}]
                set y [expr {$base_y + $dy}]
                if {$x < [$core xMin] || $y < [$core yMin] || $x + $island_width > [$core xMax] || $y + 2 * $row_dbu > [$core yMax]} continue
                if {![dict exists $row_orient $y] || ![dict exists $row_orient [expr {$y + $row_dbu}]]} continue
                if {![spare_free $islands [expr {$x - $clearance}] [expr {$y - $clearance}] \
                        [expr {$x + $island_width + $clearance}] [expr {$y + 2 * $row_dbu + $clearance}]]} continue
                if {[spare_free $boxes [expr {$x - $site_dbu}] $y [expr {$x + $island_width + $site_dbu}] [expr {$y + 2 * $row_dbu}]]} {
                    set found 1
                    break
                }
            }
            if {!$found} { error "spares: no room for $name near the grid point" }

            # ties and cells
            set nets [dict create]
            foreach tie {hi lo} { dict set nets $tie [odb::dbNet_create $block ${name}_$tie] }
            set line 0
            set cursor $x
            foreach kind $spare_kinds {
                if {$kind eq "|"} { set line 1; set cursor $x; continue }
                lassign $kind label cell tie
                set master [$db findMaster $cell]
                set inst [odb::dbInst_create $block $master ${name}_$label]
                set row_y [expr {$y + $line * $row_dbu}]
                $inst setOrient [dict get $row_orient $row_y]
                $inst setLocation $cursor $row_y
                $inst setPlacementStatus FIRM
                set cursor [expr {$cursor + [$master getWidth]}]
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] in {POWER GROUND}} continue
                    if {[$mterm getIoType] eq "OUTPUT"} {
                        if {$label eq "tiehi"} { $iterm connect [dict get $nets hi]; continue }
                        if {$label eq "tielo"} { $iterm connect [dict get $nets lo]; continue }
                        $iterm connect [odb::dbNet_create $block ${name}_${label}_[$mterm getName]]
                        continue
                    }
                    $iterm connect [dict get $nets $tie]
                }
                $inst setDoNotTouch 1
                incr spare_count
                set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
            }
            foreach net [$block getNets] {
                if {[string match ${name}_* [$net getName]]} { $net setDoNotTouch 1 }
            }
            lappend boxes [list $x $y [expr {$x + $island_width}] [expr {$y + 2 * $row_dbu}]]
        lappend islands [list $x $y [expr {$x + $island_width}] [expr {$y + 2 * $row_dbu}]]
            puts [format "spares: %s at %.3f %.3f um" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
    }
    puts [format "spares: %d islands, %d cells, %.1f um2" [expr {$spare_columns * $spare_rows}] $spare_count $spare_area]
}
