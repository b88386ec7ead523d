set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set stage $::env(FLOW_PICTURE)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram_256x64 fakeregfile_64x64} { read_lef $platform/lef/$macro.lef }
read_def $build/$stage.def

# cells, macros, fences and pins without the supply grid
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} { lappend options -display_option [list Layers/$layer false] }
save_image -width 1200 {*}$options $build/$stage.png
