source flow/settings.tcl

foreach lef $lef_files { read_lef $lef }
read_verilog $::env(FLOW_NETLIST)
link_design pdnp
read_sdc $constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline of release 1.2
# The repaired block replaces release 1.2 in place, so it keeps that die, core and pin sites. The
# starting utilization is reported against the scan-inserted area.
source flow/pin_sites.tcl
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
foreach lib [$db getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} break
}
set site_width [expr {[$found getWidth] / double($dbu)}]
set row_height [expr {[$found getHeight] / double($dbu)}]
lassign $release_core x0 y0 x1 y1
set margin $x0
set core_width [expr {$x1 - $x0}]
set core_height [expr {$y1 - $y0}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, starting utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site -die_area $release_die -core_area $release_core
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

# every signal pin at its site of release 1.2
set moved 0
foreach site_entry $release_pins {
    lassign $site_entry name layer x y
    if {[$block findBTerm $name] eq "NULL"} { error "floorplan: release 1.2 has pin $name, the netlist has not" }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr moved
}
if {$moved != [llength [lmap bterm [$block getBTerms] { if {[[$bterm getNet] isSpecial]} continue; set bterm }]]} {
    error "floorplan: $moved pin sites for a netlist with a different pin count"
}
puts "floorplan: $moved pins at the sites of release 1.2"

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
