source flow/settings.tcl

foreach lef $lef_files { read_lef $lef }
read_verilog $::env(FLOW_NETLIST)
link_design pdnp
read_sdc $constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline from the scan-inserted area
# Each flop is counted as the scan flop that replaces it after the floorplan.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set utilization 0.52
set aspect 1.3
set core_area [expr {($cell_area + $macro_area) / $utilization}]
foreach lib [$db getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} break
}
set site_width [expr {[$found getWidth] / double($dbu)}]
set row_height [expr {[$found getHeight] / double($dbu)}]
set sites [expr {round(sqrt($core_area * $aspect) / $site_width)}]
set rows [expr {round($core_area / ($sites * $site_width) / $row_height)}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]

# four rows and twenty sites of margin keep the die on the cell grid
set margin 1.08
set x0 $margin
set y0 $margin
set x1 [expr {$margin + $core_width}]
set y1 [expr {$margin + $core_height}]
initialize_floorplan -site $site -die_area [list 0 0 [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
    -core_area [list $x0 $y0 $x1 $y1]
source $platform/openRoad/make_tracks.tcl

# macros along the south edge
# Pins sit on the macro's west edge, so MY turns them east. Each pair faces a shared channel.
set halo 2.0
set channel 16.0
set coefficient {}
set statistics {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    switch [[$inst getMaster] getName] {
        fakeram_256x64 { lappend coefficient $inst }
        fakeregfile_64x64 { lappend statistics $inst }
    }
}
if {[llength $coefficient] != 2 || [llength $statistics] != 4} {
    error "floorplan: expected 2 coefficient and 4 statistics memories, found [llength $coefficient] and [llength $statistics]"
}

# coefficient memories in the west half
set width [expr {[[[lindex $coefficient 0] getMaster] getWidth] / double($dbu)}]
place_macro -macro_name [[lindex $coefficient 0] getName] -location [list $x0 $y0] -orientation MY
place_macro -macro_name [[lindex $coefficient 1] getName] -location [list [expr {$x0 + $width + $channel}] $y0] -orientation R0

# statistics memories in the east half, two facing pairs stacked on one channel
set width [expr {[[[lindex $statistics 0] getMaster] getWidth] / double($dbu)}]
set height [expr {[[[lindex $statistics 0] getMaster] getHeight] / double($dbu)}]
set gap [expr {4 * $row_height}]
set east [expr {$x1 - $width}]
set west [expr {$east - $channel - $width}]
foreach {left right} $statistics y [list $y0 [expr {$y0 + $height + $gap}]] {
    place_macro -macro_name [$left getName] -location [list $west $y] -orientation MY
    place_macro -macro_name [$right getName] -location [list $east $y] -orientation R0
}
foreach inst $macros { $inst setPlacementStatus FIRM }

# keep-outs around the macros, which also cut the rows there
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst $macros { odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu }

# rows, taps and end caps
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo -halo_width_y $halo

# pins
set die_width [expr {$x1 + $margin}]
set die_height [expr {$y1 + $margin}]
set coefficient_top [expr {[[[lindex $coefficient 0] getBBox] yMax] / double($dbu) + $halo}]
set third_west [expr {$die_width / 3.0}]
set third_east [expr {2.0 * $die_width / 3.0}]

# The pass-through bus keeps one straight track for each bit on M7, north to south.
set bits [llength [get_ports {wr_in[*]}]]
set pitch [expr {($third_east - $third_west) / $bits}]
for {set bit 0} {$bit < $bits} {incr bit} {
    set x [expr {0.016 + 0.064 * round(($third_west + ($bit + 0.5) * $pitch - 0.016) / 0.064)}]
    place_pin -pin_name "wr_in\[$bit\]" -layer $bus_pin_layer -location [list $x $die_height] -force_to_die_boundary
    place_pin -pin_name "wr_out\[$bit\]" -layer $bus_pin_layer -location [list $x 0] -force_to_die_boundary
}

place_pin -pin_name clk_sym -layer $pin_layer_horizontal -location [list 0 [expr {$die_height / 2.0}]] -force_to_die_boundary
place_pin -pin_name clk_wr -layer $pin_layer_vertical -location [list [expr {$third_west - 2.0}] $die_height] -force_to_die_boundary

proc span {edge from to} { format "%s:%.2f-%.2f" $edge $from $to }
set_io_pin_constraint -pin_names {rst_wr_n} -region [span top [expr {$third_west - 8.0}] [expr {$third_west - 3.0}]]
set_io_pin_constraint -pin_names [get_ports {smp_valid smp_data[*]}] -region [span left [expr {0.58 * $die_height}] [expr {0.80 * $die_height}]]
set_io_pin_constraint -pin_names {rst_sym_n} -region [span left [expr {0.52 * $die_height}] [expr {0.56 * $die_height}]]
set_io_pin_constraint -pin_names [get_ports {scan_en scan_in[*] scan_out[*]}] -region [span left [expr {0.82 * $die_height}] [expr {0.98 * $die_height}]]
set_io_pin_constraint -pin_names [get_ports {clk_ring rst_ring_n ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*] ring_node_id[*]}] \
    -region [span left [expr {$coefficient_top + 1.0}] [expr {0.48 * $die_height}]]
set_io_pin_constraint -pin_names [get_ports {llr_valid llr_data[*] llr_hard[*]}] -region [span right [expr {0.40 * $die_height}] [expr {0.60 * $die_height}]]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# pins in the order of release 1.2
# The pin placer orders each region's pins by the netlist, which differs from that of release 1.2. The
# slots that it chose on each edge are kept, and the pins take them in release 1.2's order.
# The list below was generated from release 1.2's final DEF by
#   python3 speed_grade/pin_order.py --reference build/eco/power_recovery/flow/20_pr_final.def --write FILE
# and stands here so that the stage's digest covers it.
set release_order {
    {east llr_data[4] llr_data[3] llr_data[5] llr_data[2] llr_hard[0] llr_data[1] llr_data[0] llr_valid llr_data[6] llr_data[10] llr_data[9] llr_data[11] llr_hard[1] llr_data[8] llr_data[7]}
    {north rst_wr_n clk_wr wr_in[0] wr_in[1] wr_in[2] wr_in[3] wr_in[4] wr_in[5] wr_in[6] wr_in[7] wr_in[8] wr_in[9] wr_in[10] wr_in[11] wr_in[12] wr_in[13] wr_in[14] wr_in[15] wr_in[16] wr_in[17] wr_in[18] wr_in[19] wr_in[20] wr_in[21] wr_in[22] wr_in[23] wr_in[24] wr_in[25] wr_in[26] wr_in[27] wr_in[28] wr_in[29] wr_in[30] wr_in[31] wr_in[32] wr_in[33] wr_in[34] wr_in[35] wr_in[36] wr_in[37] wr_in[38] wr_in[39] wr_in[40] wr_in[41] wr_in[42] wr_in[43] wr_in[44] wr_in[45] wr_in[46] wr_in[47] wr_in[48] wr_in[49] wr_in[50] wr_in[51] wr_in[52] wr_in[53] wr_in[54] wr_in[55] wr_in[56] wr_in[57] wr_in[58] wr_in[59] wr_in[60] wr_in[61] wr_in[62] wr_in[63] wr_in[64] wr_in[65] wr_in[66] wr_in[67] wr_in[68] wr_in[69] wr_in[70] wr_in[71] wr_in[72] wr_in[73] wr_in[74] wr_in[75] wr_in[76] wr_in[77] wr_in[78] wr_in[79] wr_in[80] wr_in[81] wr_in[82] wr_in[83] wr_in[84] wr_in[85] wr_in[86] wr_in[87] wr_in[88] wr_in[89] wr_in[90] wr_in[91] wr_in[92] wr_in[93] wr_in[94] wr_in[95] wr_in[96] wr_in[97] wr_in[98] wr_in[99] wr_in[100] wr_in[101] wr_in[102] wr_in[103] wr_in[104] wr_in[105] wr_in[106] wr_in[107] wr_in[108] wr_in[109] wr_in[110] wr_in[111] wr_in[112] wr_in[113] wr_in[114] wr_in[115] wr_in[116] wr_in[117] wr_in[118] wr_in[119] wr_in[120] wr_in[121] wr_in[122] wr_in[123] wr_in[124] wr_in[125] wr_in[126] wr_in[127] wr_in[128] wr_in[129] wr_in[130] wr_in[131] wr_in[132] wr_in[133] wr_in[134] wr_in[135] wr_in[136] wr_in[137] wr_in[138] wr_in[139] wr_in[140] wr_in[141] wr_in[142] wr_in[143]}
    {south wr_out[0] wr_out[1] wr_out[2] wr_out[3] wr_out[4] wr_out[5] wr_out[6] wr_out[7] wr_out[8] wr_out[9] wr_out[10] wr_out[11] wr_out[12] wr_out[13] wr_out[14] wr_out[15] wr_out[16] wr_out[17] wr_out[18] wr_out[19] wr_out[20] wr_out[21] wr_out[22] wr_out[23] wr_out[24] wr_out[25] wr_out[26] wr_out[27] wr_out[28] wr_out[29] wr_out[30] wr_out[31] wr_out[32] wr_out[33] wr_out[34] wr_out[35] wr_out[36] wr_out[37] wr_out[38] wr_out[39] wr_out[40] wr_out[41] wr_out[42] wr_out[43] wr_out[44] wr_out[45] wr_out[46] wr_out[47] wr_out[48] wr_out[49] wr_out[50] wr_out[51] wr_out[52] wr_out[53] wr_out[54] wr_out[55] wr_out[56] wr_out[57] wr_out[58] wr_out[59] wr_out[60] wr_out[61] wr_out[62] wr_out[63] wr_out[64] wr_out[65] wr_out[66] wr_out[67] wr_out[68] wr_out[69] wr_out[70] wr_out[71] wr_out[72] wr_out[73] wr_out[74] wr_out[75] wr_out[76] wr_out[77] wr_out[78] wr_out[79] wr_out[80] wr_out[81] wr_out[82] wr_out[83] wr_out[84] wr_out[85] wr_out[86] wr_out[87] wr_out[88] wr_out[89] wr_out[90] wr_out[91] wr_out[92] wr_out[93] wr_out[94] wr_out[95] wr_out[96] wr_out[97] wr_out[98] wr_out[99] wr_out[100] wr_out[101] wr_out[102] wr_out[103] wr_out[104] wr_out[105] wr_out[106] wr_out[107] wr_out[108] wr_out[109] wr_out[110] wr_out[111] wr_out[112] wr_out[113] wr_out[114] wr_out[115] wr_out[116] wr_out[117] wr_out[118] wr_out[119] wr_out[120] wr_out[121] wr_out[122] wr_out[123] wr_out[124] wr_out[125] wr_out[126] wr_out[127] wr_out[128] wr_out[129] wr_out[130] wr_out[131] wr_out[132] wr_out[133] wr_out[134] wr_out[135] wr_out[136] wr_out[137] wr_out[138] wr_out[139] wr_out[140] wr_out[141] wr_out[142] wr_out[143]}
    {west clk_ring ring_in_data[0] ring_in_data[1] ring_in_data[2] ring_in_data[3] ring_in_data[4] ring_in_data[5] ring_in_data[6] ring_in_data[7] ring_in_valid ring_node_id[0] ring_node_id[1] ring_node_id[2] ring_node_id[3] ring_out_data[0] ring_out_data[1] ring_out_data[2] ring_out_data[3] ring_out_data[4] ring_out_data[5] ring_out_data[6] ring_out_data[7] ring_out_valid rst_ring_n clk_sym rst_sym_n smp_data[0] smp_data[10] smp_data[11] smp_data[1] smp_data[2] smp_data[3] smp_data[4] smp_data[5] smp_data[6] smp_data[7] smp_data[8] smp_data[9] smp_valid scan_en scan_out[0] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_in[9] scan_in[8] scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1] scan_in[15] scan_in[14] scan_in[13] scan_in[12] scan_in[11] scan_in[10] scan_in[0]}
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc pin_site {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "floorplan: no pin $name" }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} { error "floorplan: pin $name has [llength $bpins] shapes" }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [[$box getTechLayer] getName]
}
set moved 0
foreach line $release_order {
    set names [lassign $line edge]
    set axis [expr {$edge in {west east} ? 1 : 0}]
    set slots [lsort -integer [lmap name $names { lindex [pin_site $name] $axis }]]
    foreach name $names slot $slots {
        lassign [pin_site $name] x y layer
        if {[lindex [list $x $y] $axis] == $slot} continue
        if {$axis} { set y $slot } else { set x $slot }
        place_pin -pin_name $name -layer $layer -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -force_to_die_boundary
        incr moved
    }
}
puts "floorplan: $moved pins moved into the order of release 1.2"

# fences
# The pass-through stages and the port registers are fenced beside their pins. Stage one stands along
# the north edge and stage two north of the memory row. The sample, ring and LLR registers and the clock
# generation stand at the west and east edges, so the data flow runs from west to east between them. A
# fence holds its flops and the gates that feed only them.
proc input_registers {ports} {
    set block [ord::get_db_block]
    lmap cell [get_fanout -from $ports -endpoints_only -only_cells] { $block findInst [get_full_name $cell] }
}
proc output_registers {ports} {
    set block [ord::get_db_block]
    set cells {}
    foreach cell [get_fanin -to $ports -startpoints_only -only_cells] {
        if {[get_full_name $cell] ne ""} { lappend cells [$block findInst [get_full_name $cell]] }
    }
    return $cells
}
proc with_gates {flops} {
    set cells {}
    foreach flop $flops {
        lappend cells $flop
        set net [[$flop findITerm D] getNet]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [llength [$net getITerms]] == 2} { lappend cells [$driver getInst] }
    }
    return [lsort -unique $cells]
}
proc fence {name cells box} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
    set group [odb::dbGroup_create $region $name]
    foreach cell $cells { $group addInst $cell }
}
# a strip along the west or east core edge, deep enough for the cells at 40% density
# Each register also gets room for its port buffer and four hold buffers, which join the fence
# later. Port inputs have no minimum delay, so their hold rests on these buffers alone.
proc edge_box {cells edge from to} {
    global x0 x1 site_width
    set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set reserve [expr {5 * [$buffer getWidth] * [$buffer getHeight] / 1e6}]
    set area 0.0
    foreach cell $cells {
        set master [$cell getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
        if {[$master isSequential]} { set area [expr {$area + $reserve}] }
    }
    set depth [expr {$site_width * ceil(max(2.0, $area / (0.4 * ($to - $from))) / $site_width)}]
    if {$edge eq "west"} { return [list $x0 $from [expr {$x0 + $depth}] $to] }
    return [list [expr {$x1 - $depth}] $from $x1 $to]
}
proc pin_span {ports} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set low 1e9
    set high -1e9
    foreach port $ports {
        foreach pin [[$block findBTerm [get_full_name $port]] getBPins] {
            set y [expr {[[$pin getBBox] yCenter] / double($dbu)}]
            set low [expr {min($low, $y)}]
            set high [expr {max($high, $y)}]
        }
    }
    list [expr {$low - 1.0}] [expr {$high + 1.0}]
}

set band [expr {12 * $row_height}]
fence stage_one [with_gates [input_registers [get_ports {wr_in[*]}]]] \
    [list $third_west [expr {$y1 - $band}] $third_east $y1]
fence stage_two [with_gates [output_registers [get_ports {wr_out[*]}]]] \
    [list $third_west $coefficient_top $third_east [expr {$coefficient_top + $band}]]

set samples [get_ports {smp_valid smp_data[*]}]
set cells [with_gates [input_registers $samples]]
fence sample_registers $cells [edge_box $cells west {*}[pin_span $samples]]

set ring_ports [get_ports {ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]}]
set cells [with_gates [concat [input_registers [get_ports {ring_in_valid ring_in_data[*]}]] \
    [output_registers [get_ports {ring_out_valid ring_out_data[*]}]]]]
fence ring_registers $cells [edge_box $cells west {*}[pin_span $ring_ports]]

set llr [get_ports {llr_valid llr_data[*] llr_hard[*]}]
set cells [output_registers $llr]
fence llr_registers $cells [edge_box $cells east {*}[pin_span $llr]]

set cells {}
foreach inst [$block getInsts] {
    if {[string match u_clkgen/* [string map {\\ ""} [$inst getName]]]} { lappend cells $inst }
}
set middle [expr {[lindex [pin_span [get_ports clk_sym]] 0] + 1.0}]
fence clock_generation $cells [edge_box $cells west [expr {$middle - 2.0}] [expr {$middle + 2.0}]]

report_design_area
write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
