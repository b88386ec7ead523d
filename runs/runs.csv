run,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,note
place1,place,21.3,0.0,,,,13094,c0ad5ae,first placement of the full RTL at 8 conditions; plan orientation restored by seeding the detector units
cts1,cts,27.1,0.0,-41.6,,,10882,1bd0946,hold repair stopped in the full sample fence
cts2,cts,27.8,0.0,10.0,,,10880,1bd0946,edge fences with room for port and hold buffers; clk_qtr spread 70.4 ps from memories on leaf nets
cts3,cts,27.5,0.0,10.0,,,10843,1bd0946,a clock buffer for each memory; clk_qtr spread 34.4 ps
cts4,cts,27.7,0.0,10.0,,,10841,1bd0946,repair_clock_tree after the memories; clk_sym spread 5.1 to 14.3 ps; not kept
flow1,gds,20.4,0.0,7.8,0,0,10847,bce349c,whole flow at 8 conditions; flow figures after extraction
timing1,signoff timing,27.1,0.0,8.5,0,0,,bce349c,sign-off timing group alone on flow1: 8 of 8 checks pass
full1,signoff,27.1,0.0,8.5,0,0,10859,bce349c,whole sign-off on flow1: FAIL on crossings (no [[crossing]] entries) and record (no runs/signoff.csv)
flow2,gds,8.7,0.0,4.1,0,0,10228,5627fd9,whole flow at 4 conditions; flow figures after extraction
full2,signoff,16.7,0.0,4.4,0,0,10240,5627fd9,whole sign-off on flow2: FAIL on crossings and record only; 27 checks pass
full3,signoff,16.7,0.0,4.4,0,0,10240,6e1f387,crossing list added; whole sign-off with --record: SIGNOFF PASS
clean1,signoff,16.7,0.0,4.4,0,0,10240,1150631,make signoff from a clean checkout: SIGNOFF PASS with record compared; own checks pass
eco1,signoff timing,16.8,0.0,11.5,0,0,10281,f18f637,post-route hold repair to a 12 ps margin; slack electrical and clocks checks pass on the new layout
full4,signoff,16.8,0.0,11.5,0,0,10293,ee747bb,whole sign-off with --record on the layout with the post-route hold stage: SIGNOFF PASS 28 checks; mutant 96 survives
clean2,signoff,16.8,0.0,11.5,0,0,10293,fc2bf52,make signoff from a clean checkout: SIGNOFF PASS 30 checks with record and 4 faults; own checks pass; final netlist EQUIVALENT
release1,signoff release,16.8,0.0,11.5,0,0,10293,fc2bf52,signoff run --release on the clean2 build: SIGNOFF PASS 30 checks with 5 faults; release 1.0
eco_try1,signoff layout,16.7,0.0,11.5,0,0,10310,c8e4c86,first ECO layout (394 reused-net cone) with frozen goals slack electrical placement routing: taps moved by repair (37.4 um) and 237 swept gates not excepted; nets_rerouted 1264 over its first bound
eco_full2,signoff,16.8,0.0,11.5,0,0,10314,03388a2,whole ECO sign-off on the 540-gate cone: 29 checks pass; faults fails on the repair's dont_touch left in the database; record has no row
eco_llr_limit1,signoff,16.8,0.0,11.5,0,0,10314,767e3df,whole ECO sign-off with --record: SIGNOFF PASS 30 checks; goals 547 added 0 moved 1533 rerouted; own checks on the ECO layout pass; final netlist EQUIVALENT to the patched RTL
release2,signoff release,16.8,0.0,11.5,0,0,10314,235bfbd,signoff run signoff/pdnp_llr_limit.toml --release on the eco_llr_limit1 build: 30 checks pass; FAIL faults: eco_ir_drop_hot_memories lacked the 1.0 database in its copy
clean3,signoff,16.8,0.0,11.5,0,0,10314,235bfbd,make signoff from a clean checkout in 67 min: SIGNOFF PASS pdnp (1.0 final DEF unchanged) and pdnp_llr_limit with record; own checks on both layouts pass; both final netlists EQUIVALENT
clean4,signoff,16.8,0.0,11.5,0,0,10314,69e62ef,make signoff from a clean checkout on a new machine in 65 min: SIGNOFF PASS pdnp and pdnp_llr_limit with record; own checks on both layouts pass; both final netlists EQUIVALENT
release3,signoff release,16.8,0.0,11.5,0,0,10314,69e62ef,signoff run signoff/pdnp_llr_limit.toml --release on the clean4 build: SIGNOFF PASS 31 checks; not counted: uncommitted files in the checkout and the ECO sources copied again during the run
release4,signoff release,16.8,0.0,11.5,0,0,10314,69e62ef,signoff run signoff/pdnp_llr_limit.toml --release on the clean4 build with a clean checkout: SIGNOFF PASS 31 checks with lock; 3 of 3 faults caught; release 1.1
release5,signoff release,16.8,0.0,11.5,0,0,10293,69e62ef,signoff run signoff/pdnp.toml --release on the clean4 build: SIGNOFF PASS 30 checks with lock; 5 of 5 faults caught
view1,views,,,,,,,1141ec6,make eco-view-changes on the clean4 build: no arc of the 1.1 views lost or re-related; wr_out clock-to-output +9.5 to -8.2 ps at SS and +3.8 to -3.3 ps at FF
drc_seeds1,signoff drc,,,,,0,10314,341aeab,signoff --only drc on the ECO layout (clean4 build) with seeds 1 to 18: all pass; with the default draw about 218 of 252 windows judged and 46 of the 48 windows holding new cells
pr_measure_window,signoff power,16.8,0.0,11.5,0,0,10314,2bc4630,release 1.1 over the streaming window 5270 to 9270 ns (make pr-measure-window): 42.07 mW at SS; leakage 1.63 mW
pr_measure_whole,signoff power,16.8,0.0,11.5,0,0,10314,2bc4630,release 1.1 over the whole workload run (make pr-measure-whole): 29.53 mW at SS; leakage 1.85 mW
pr_first,signoff,,,,0,0,10303,3151cef,first 1.2 layout (gate enable after the scan_en mask; shift clocks sourced at the gates): checks up to DRC passed with 39.33 mW over the window; shift timing unfinished after 40 min and stopped
pr_quick2,signoff timing,10.2,0.0,9.9,0,,10303,241d1ba,signoff --only frozen constrained slack clocks on the layout with the unmasked gate enable: constrained slack clocks pass; frozen failed on two unmatched exception names
pr_faults1,signoff faults,,,,,,10303,7bfcd91,signoff --only frozen faults: the fault without the gates' shift clocks did not fail constrained; the clocks were then removed
pr_record,signoff,10.2,0.0,11.4,0,0,10315,8fbd1b4,signoff run signoff/pdnp_power_recovery.toml --record on the 1.2 layout: SIGNOFF PASS 30 checks; 39.33 mW and 1.28 mW leakage over the window; 4 cells added 0 moved 18 nets rerouted 15228 resized
pr_measure_final_whole,signoff power,,,,,,10315,6de2a9f,release 1.2 over the whole workload run (make pr-measure-final-whole): 27.22 mW at SS; leakage 1.41 mW
pr_drc_seed1,signoff drc,,,,,0,10315,6de2a9f,signoff --only drc --seed 1 on the 1.2 layout: pass; 51 of 252 windows
pr_drc_seeds2to4,signoff drc,,,,,0,10315,6de2a9f,signoff --only drc --seeds 2 3 4 on the 1.2 layout: all pass; 51 of 252 windows each
clean6,signoff,10.2,0.0,11.4,0,0,10315,f809360,make signoff from a clean clone of 6de2a9f: SIGNOFF PASS pdnp and pdnp_llr_limit with record; stopped at 1.2 for lack of pr-synth; make signoff-power-recovery at f809360 in the same clone: SIGNOFF PASS pdnp_power_recovery with record; own checks pass; EQUIVALENT; views within 2.0 ps
release6,signoff release,10.2,0.0,11.4,0,0,10315,0e332e8,"signoff run signoff/pdnp_power_recovery.toml --release on the clean6 build: SIGNOFF FAIL; 30 checks pass with lock and record; fault pr_ir_drop_hot_memories failed without the fault (its copy lacked start_status.txt, over 1 MB, which the route stage reads)"
ci8,ci,,,,,,,0e332e8,.ci/run on a clean clone with an empty HOME: 10 targets pass in 13 min 40 s
release7,signoff release,10.2,0.0,11.4,0,0,10315,9af82fd,signoff run signoff/pdnp_power_recovery.toml --release on the clean6 build with a clean checkout: SIGNOFF PASS 31 checks with lock and record; 3 of 3 faults caught; release 1.2
ci9,ci,,,,,,,9af82fd,.ci/run on a clean clone with an empty HOME: 10 targets pass in 10 min 42 s
ci10,ci,,,,,,,99d6ea0,.ci/run on a clean clone with an empty HOME: 10 targets pass in 11 min 10 s
clean7,signoff,10.2,0.0,11.4,0,0,10315,99d6ea0,make signoff once without a stop from a clean clone with an empty HOME in 78 min: SIGNOFF PASS pdnp and pdnp_llr_limit and pdnp_power_recovery each with record; own checks on all three layouts pass; EQUIVALENT thrice; views within 2.0 ps of 1.1
release8,signoff release,10.2,0.0,11.4,0,0,10315,99d6ea0,signoff run signoff/pdnp_power_recovery.toml --release on the clean7 build with a clean checkout: SIGNOFF PASS 31 checks with lock and record; 3 of 3 faults caught
pr_drc_seeds5to18,signoff drc,,,,,0,10315,99d6ea0,signoff --only drc --seed 5 to 18 on the 1.2 layout (clean6 build): all pass; with the default draw and seeds 1 to 4 about 204 to 210 of 252 windows judged
pr_drc_seeds1to4_redo,signoff drc,,,,,0,10315,f809360,signoff --only drc --seed 1 to 4 again in the clean6 clone to count their windows: all pass
pr_measure_final_whole2,signoff power,,,,,,10315,49a753d,make pr-measure-final-whole on the clean7 build: 27.22 mW at SS over the whole workload run as before; the coefficient memories' gate enables and gate outputs show no transition over the whole run
sg_place1,place,25.6,0.0,,,,12972,84ffea4,speed grade at clk_sym 0.908 ns: first synthesis (75736 cells) and placement in the grade's copy; every class of path positive; 16.3% SLVT; from the work that became 84ffea4
sg_cts1,cts,26.0,0.0,10.0,,,10630,84ffea4,the grade's tree with each coefficient memory gate as its clock driver fed beside the nearest clk_qtr leaf; SLVT ICGx6p67DC chosen on both
sg_full1,final,17.9,0.0,14.4,,0,10702,84ffea4,first route of the grade (layout 1) in 2 min 9 s from the tree
sg_signoff1,signoff,25.2,0.0,14.0,,0,10714,84ffea4,whole sign-off on layout 1: FAIL only on bench run test=limit (with gatesim coverage mutants) and the missing record; 45.92 mW
sg_checks1,checks,,,,,,10702,84ffea4,own checks on layout 1: vectorless drop at FF 3.05% VDD and 3.38% VSS over the 3% limit; workload 0.25%
sg_full2,final,16.7,0.0,14.4,,0,10688,84ffea4,layout 2 with M5 straps at 1.62 um: vectorless drop 3.11% and 3.26%
sg_full3,final,14.1,0.0,14.2,,0,10707,84ffea4,layout 3 with M5 at 1.62 um and M6 at 2.7 um: vectorless drop 2.32% and 2.28%
sg_signoff2,signoff,21.9,0.0,13.9,,0,10719,84ffea4,whole sign-off on layout 3 with --record: OPEN only on the five pending items of test=limit; 45.93 mW
sg_full4,final,16.1,0.0,14.0,,0,10724,84ffea4,layout 4 with the pins in the order of 1.2 (14 LLR pins moved)
sg_power3,signoff slack power,23.7,0.0,13.0,,,10736,84ffea4,sign-off slack and power on layout 4: 45.65 mW over the window
sg_checks5,checks,,,,,,10724,84ffea4,own checks and hand-off on layout 4 all pass: vectorless 2.38% and 2.27%; crossings 14.9 and 14.4 ps
sg_measure_whole,signoff power,,,,,,10736,84ffea4,make sg-measure-whole on layout 4: 29.88 mW over the whole workload run (1.2: 27.22 mW)
ci13,ci,,,,,,,84ffea4,.ci/run on a clean clone with an empty HOME: 11 steps pass in 21 min 22 s beside run clean8
clean8,signoff,23.7,0.0,13.0,0,0,10736,84ffea4,make signoff from a clean clone: 1.0 1.1 1.2 SIGNOFF PASS with records unchanged; the grade OPEN on test=limit and FAIL on the wire length recorded on layout 3; 1 h 57 min
sg_record_routing,signoff routing,,,,,0,10736,84ffea4,signoff --only routing --record on the clean8 build: wire_length_um renewed to 492079 um
clean8b,signoff,23.7,0.0,13.0,0,0,10736,2a8573a,make signoff-speed-grade on the clean8 build at 2a8573a: SIGNOFF OPEN (25 passed with record 17 of 17 and goals 4 of 4; open only the five pending items of test=limit); every own check and the pin-order check pass; EQUIVALENT; 45.654 mW
ci14,ci,,,,,,,2a8573a,.ci/run on a clean clone with an empty HOME: 11 steps pass in 21 min 33 s beside run clean8b
ci15,ci,,,,,,,85c56fc,.ci/run on a clean clone with an empty HOME alone on the machine: 11 steps pass in 22 min 6 s; the grade's source checks then moved to make signoff
ci16,ci,,,,,,,9d8bd03,.ci/run on a clean clone with an empty HOME alone on the machine: 11 steps pass in 18 min 14 s with the grade's source checks in make signoff
sg131_bench,signoff bench,,,,,,,946bfb8,signoff --only design bench with the grade's bench patch: every run passes at 0.908 ns; only the pending row of test=limit to remove
sg131_instr,bench,,,,,,,946bfb8,scratch copy of the grade's bench printing each LLR_LIMIT write's header edge: 21 to 23 clk_ring edges a write over 8 seeds at 0.900/0.908/0.950/1.000 ns; not committed
sg131_guard_seeds,bench,,,,,,,946bfb8,locked in-flight case at 0.908 ns with simulator seeds 1 to 12: 11 fail on the guard at write 9 and seed 4 passes
sg131_record,signoff,23.7,0.0,13.0,0,0,10736,4772b6f,signoff --record on the grade's final layout with its bench: SIGNOFF PASS with 29 checks; coverage 100%; mutants 30/30 and 19/20 (survivor 93); record renewed from the final layout; 45.654 mW
sg131_periods,bench,,,,,,,4772b6f,make sg-bench-periods sg-bench-guard-fail: test=limit passes at 51 periods 0.900 to 1.000 ns x 4 seeds; all 12 runs pass at 0.908 and 1.000 ns with the locked bench's workload line; the locked case fails on the guard
sg131_vsweep,bench,,,,,,,4772b6f,the sign-off's Verilator build of the grade's bench at seed 1: test=limit passes at all 51 even-ps periods from 0.900 to 1.000 ns
sg_release_try,signoff release,23.7,0.0,13.0,0,0,10736,4772b6f,signoff --release of the grade on the developers' build: SIGNOFF PASS with 30 checks; record 17 of 17; 3 of 3 faults
ci17,ci,,,,,,,bc0b593,.ci/run on a clean clone with an empty HOME beside run clean9: 13 steps pass in 17 min 44 s (ci-sg-model and sg-bench-ci added)
sg_drc_seed1,signoff drc,,,,,0,,5f24d84,signoff --only drc --seed 1 on the grade's final layout: PASS (51 windows)
sg_drc_seed2,signoff drc,,,,,0,,5f24d84,signoff --only drc --seed 2 on the grade's final layout: PASS (51 windows)
sg_drc_seed3,signoff drc,,,,,0,,5f24d84,signoff --only drc --seed 3 on the grade's final layout: PASS (51 windows)
sg_drc_seed4,signoff drc,,,,,0,,5f24d84,signoff --only drc --seed 4 on the grade's final layout: PASS (51 windows)
sg_drc_seed5,signoff drc,,,,,0,,5f24d84,signoff --only drc --seed 5 on the grade's final layout: PASS (51 windows)
sg_drc_seed6,signoff drc,,,,,0,,5f24d84,signoff --only drc --seed 6 on the grade's final layout: PASS (51 windows)
sg_drc_seed7,signoff drc,,,,,0,,5f24d84,signoff --only drc --seed 7 on the grade's final layout: PASS (51 windows)
sg_drc_seed8,signoff drc,,,,,0,,5f24d84,signoff --only drc --seed 8 on the grade's final layout: PASS (51 windows)
sg_drc_seed9,signoff drc,,,,,0,,5f24d84,signoff --only drc --seed 9 on the grade's final layout: PASS (51 windows)
sg_drc_seed10,signoff drc,,,,,0,,5f24d84,signoff --only drc --seed 10 on the grade's final layout: PASS (51 windows)
sg_drc_seed11,signoff drc,,,,,0,,5f24d84,signoff --only drc --seed 11 on the grade's final layout: PASS (51 windows)
sg_drc_seed12,signoff drc,,,,,0,,5f24d84,signoff --only drc --seed 12 on the grade's final layout: PASS (51 windows)
sg_drc_seed13,signoff drc,,,,,0,,5f24d84,signoff --only drc --seed 13 on the grade's final layout: PASS (51 windows)
sg_drc_seed14,signoff drc,,,,,0,,5f24d84,signoff --only drc --seed 14 on the grade's final layout: PASS (51 windows)
sg_drc_seed15,signoff drc,,,,,0,,5f24d84,signoff --only drc --seed 15 on the grade's final layout: PASS (51 windows)
sg_drc_seed16,signoff drc,,,,,0,,5f24d84,signoff --only drc --seed 16 on the grade's final layout: PASS (51 windows)
sg_drc_seed17,signoff drc,,,,,0,,5f24d84,signoff --only drc --seed 17 on the grade's final layout: PASS (51 windows)
sg_drc_seed18,signoff drc,,,,,0,,5f24d84,signoff --only drc --seed 18 on the grade's final layout: PASS (51 windows)
sg_drc_windows,drc windows,,,,,,,aa47dba,"make sg-drc-windows over the default draw of sg131_record and seeds 1 to 18: 222 of 252 windows judged, 30 not"
sg_drc_seed19,signoff drc,,,,,0,,04fd4b1,signoff --only drc --seed 19 on the grade's final layout after the release: PASS (51 windows)
sg_drc_seed20,signoff drc,,,,,0,,04fd4b1,signoff --only drc --seed 20 on the grade's final layout after the release: PASS (51 windows)
sg_drc_seed21,signoff drc,,,,,0,,04fd4b1,signoff --only drc --seed 21 on the grade's final layout after the release: PASS (51 windows)
sg_drc_seed22,signoff drc,,,,,0,,04fd4b1,signoff --only drc --seed 22 on the grade's final layout after the release: PASS (51 windows)
sg_drc_seed23,signoff drc,,,,,0,,04fd4b1,signoff --only drc --seed 23 on the grade's final layout after the release: PASS (51 windows)
sg_drc_seed24,signoff drc,,,,,0,,04fd4b1,signoff --only drc --seed 24 on the grade's final layout after the release: PASS (51 windows)
sg_drc_seed25,signoff drc,,,,,0,,04fd4b1,signoff --only drc --seed 25 on the grade's final layout after the release: PASS (51 windows)
sg_drc_seed26,signoff drc,,,,,0,,04fd4b1,signoff --only drc --seed 26 on the grade's final layout after the release: PASS (51 windows)
sg_drc_seed27,signoff drc,,,,,0,,04fd4b1,signoff --only drc --seed 27 on the grade's final layout after the release: PASS (51 windows)
sg_drc_seed28,signoff drc,,,,,0,,04fd4b1,signoff --only drc --seed 28 on the grade's final layout after the release: PASS (51 windows)
sg_drc_seed29,signoff drc,,,,,0,,04fd4b1,signoff --only drc --seed 29 on the grade's final layout after the release: PASS (51 windows)
sg_drc_seed30,signoff drc,,,,,0,,04fd4b1,signoff --only drc --seed 30 on the grade's final layout after the release: PASS (51 windows)
sg_drc_windows2,drc windows,,,,,,,04fd4b1,"make sg-drc-windows over the default draw of sg131_record and seeds 1 to 30: 231 of 252 windows judged, 21 not"
sg_view_extrapolated,view comparison,,,,,,,219cc9e,make sg-view-extrapolated: 18480 SS and 19191 FF points outside the other table's axes (at most 3.804 beyond) compared by linear extrapolation; 2 arcs at SS move over 2 ps beyond their change inside; bad input fails
pr_drc2_seed1,signoff drc,,,,,0,,8925f65,signoff --only drc --seed 1 on the 1.2 final layout after release 1.3.1: PASS (51 windows)
pr_drc2_seed2,signoff drc,,,,,0,,8925f65,signoff --only drc --seed 2 on the 1.2 final layout after release 1.3.1: PASS (51 windows)
pr_drc2_seed3,signoff drc,,,,,0,,8925f65,signoff --only drc --seed 3 on the 1.2 final layout after release 1.3.1: PASS (51 windows)
pr_drc2_seed4,signoff drc,,,,,0,,8925f65,signoff --only drc --seed 4 on the 1.2 final layout after release 1.3.1: PASS (51 windows)
pr_drc2_seed5,signoff drc,,,,,0,,8925f65,signoff --only drc --seed 5 on the 1.2 final layout after release 1.3.1: PASS (51 windows)
pr_drc2_seed6,signoff drc,,,,,0,,8925f65,signoff --only drc --seed 6 on the 1.2 final layout after release 1.3.1: PASS (51 windows)
pr_drc2_seed7,signoff drc,,,,,0,,8925f65,signoff --only drc --seed 7 on the 1.2 final layout after release 1.3.1: PASS (51 windows)
pr_drc2_seed8,signoff drc,,,,,0,,8925f65,signoff --only drc --seed 8 on the 1.2 final layout after release 1.3.1: PASS (51 windows)
pr_drc2_seed9,signoff drc,,,,,0,,8925f65,signoff --only drc --seed 9 on the 1.2 final layout after release 1.3.1: PASS (51 windows)
pr_drc2_seed10,signoff drc,,,,,0,,8925f65,signoff --only drc --seed 10 on the 1.2 final layout after release 1.3.1: PASS (51 windows)
pr_drc2_seed11,signoff drc,,,,,0,,8925f65,signoff --only drc --seed 11 on the 1.2 final layout after release 1.3.1: PASS (51 windows)
pr_drc2_seed12,signoff drc,,,,,0,,8925f65,signoff --only drc --seed 12 on the 1.2 final layout after release 1.3.1: PASS (51 windows)
pr_drc2_seed13,signoff drc,,,,,0,,8925f65,signoff --only drc --seed 13 on the 1.2 final layout after release 1.3.1: PASS (51 windows)
pr_drc2_seed14,signoff drc,,,,,0,,8925f65,signoff --only drc --seed 14 on the 1.2 final layout after release 1.3.1: PASS (51 windows)
pr_drc2_seed15,signoff drc,,,,,0,,8925f65,signoff --only drc --seed 15 on the 1.2 final layout after release 1.3.1: PASS (51 windows)
pr_drc2_seed16,signoff drc,,,,,0,,8925f65,signoff --only drc --seed 16 on the 1.2 final layout after release 1.3.1: PASS (51 windows)
pr_drc2_seed17,signoff drc,,,,,0,,8925f65,signoff --only drc --seed 17 on the 1.2 final layout after release 1.3.1: PASS (51 windows)
pr_drc2_seed18,signoff drc,,,,,0,,8925f65,signoff --only drc --seed 18 on the 1.2 final layout after release 1.3.1: PASS (51 windows)
pr_drc2_seed19,signoff drc,,,,,0,,8925f65,signoff --only drc --seed 19 on the 1.2 final layout after release 1.3.1: PASS (51 windows)
pr_drc2_seed20,signoff drc,,,,,0,,8925f65,signoff --only drc --seed 20 on the 1.2 final layout after release 1.3.1: PASS (51 windows)
pr_drc2_seed21,signoff drc,,,,,0,,8925f65,signoff --only drc --seed 21 on the 1.2 final layout after release 1.3.1: PASS (51 windows)
pr_drc2_seed22,signoff drc,,,,,0,,8925f65,signoff --only drc --seed 22 on the 1.2 final layout after release 1.3.1: PASS (51 windows)
pr_drc2_seed23,signoff drc,,,,,0,,8925f65,signoff --only drc --seed 23 on the 1.2 final layout after release 1.3.1: PASS (51 windows)
pr_drc2_seed24,signoff drc,,,,,0,,8925f65,signoff --only drc --seed 24 on the 1.2 final layout after release 1.3.1: PASS (51 windows)
pr_drc2_seed25,signoff drc,,,,,0,,8925f65,signoff --only drc --seed 25 on the 1.2 final layout after release 1.3.1: PASS (51 windows)
pr_drc2_seed26,signoff drc,,,,,0,,8925f65,signoff --only drc --seed 26 on the 1.2 final layout after release 1.3.1: PASS (51 windows)
pr_drc2_seed27,signoff drc,,,,,0,,8925f65,signoff --only drc --seed 27 on the 1.2 final layout after release 1.3.1: PASS (51 windows)
pr_drc2_seed28,signoff drc,,,,,0,,8925f65,signoff --only drc --seed 28 on the 1.2 final layout after release 1.3.1: PASS (51 windows)
pr_drc2_seed29,signoff drc,,,,,0,,8925f65,signoff --only drc --seed 29 on the 1.2 final layout after release 1.3.1: PASS (51 windows)
pr_drc2_seed30,signoff drc,,,,,0,,8925f65,signoff --only drc --seed 30 on the 1.2 final layout after release 1.3.1: PASS (51 windows)
pr_drc_windows,drc windows,,,,,,,2edbd00,"make pr-drc-windows over the default draw of clean8's 1.2 run and seeds 1 to 30: 230 of 252 windows judged, 22 not; the four new cells' 3 windows all judged"
eco_drc_seed1,signoff drc,,,,,0,,2369325,signoff --only drc --seed 1 on the 1.1 final layout after release 1.3.1: PASS (51 windows)
eco_drc_seed2,signoff drc,,,,,0,,2369325,signoff --only drc --seed 2 on the 1.1 final layout after release 1.3.1: PASS (51 windows)
eco_drc_seed3,signoff drc,,,,,0,,2369325,signoff --only drc --seed 3 on the 1.1 final layout after release 1.3.1: PASS (51 windows)
eco_drc_seed4,signoff drc,,,,,0,,2369325,signoff --only drc --seed 4 on the 1.1 final layout after release 1.3.1: PASS (51 windows)
eco_drc_seed5,signoff drc,,,,,0,,2369325,signoff --only drc --seed 5 on the 1.1 final layout after release 1.3.1: PASS (51 windows)
eco_drc_seed6,signoff drc,,,,,0,,2369325,signoff --only drc --seed 6 on the 1.1 final layout after release 1.3.1: PASS (51 windows)
eco_drc_seed7,signoff drc,,,,,0,,2369325,signoff --only drc --seed 7 on the 1.1 final layout after release 1.3.1: PASS (51 windows)
eco_drc_seed8,signoff drc,,,,,0,,2369325,signoff --only drc --seed 8 on the 1.1 final layout after release 1.3.1: PASS (51 windows)
eco_drc_seed9,signoff drc,,,,,0,,2369325,signoff --only drc --seed 9 on the 1.1 final layout after release 1.3.1: PASS (51 windows)
eco_drc_seed10,signoff drc,,,,,0,,2369325,signoff --only drc --seed 10 on the 1.1 final layout after release 1.3.1: PASS (51 windows)
eco_drc_seed11,signoff drc,,,,,0,,2369325,signoff --only drc --seed 11 on the 1.1 final layout after release 1.3.1: PASS (51 windows)
eco_drc_seed12,signoff drc,,,,,0,,2369325,signoff --only drc --seed 12 on the 1.1 final layout after release 1.3.1: PASS (51 windows)
eco_drc_seed13,signoff drc,,,,,0,,2369325,signoff --only drc --seed 13 on the 1.1 final layout after release 1.3.1: PASS (51 windows)
eco_drc_seed14,signoff drc,,,,,0,,2369325,signoff --only drc --seed 14 on the 1.1 final layout after release 1.3.1: PASS (51 windows)
eco_drc_seed15,signoff drc,,,,,0,,2369325,signoff --only drc --seed 15 on the 1.1 final layout after release 1.3.1: PASS (51 windows)
eco_drc_seed16,signoff drc,,,,,0,,2369325,signoff --only drc --seed 16 on the 1.1 final layout after release 1.3.1: PASS (51 windows)
eco_drc_seed17,signoff drc,,,,,0,,2369325,signoff --only drc --seed 17 on the 1.1 final layout after release 1.3.1: PASS (51 windows)
eco_drc_seed18,signoff drc,,,,,0,,2369325,signoff --only drc --seed 18 on the 1.1 final layout after release 1.3.1: PASS (51 windows)
eco_drc_seed19,signoff drc,,,,,0,,2369325,signoff --only drc --seed 19 on the 1.1 final layout after release 1.3.1: PASS (51 windows)
eco_drc_seed20,signoff drc,,,,,0,,2369325,signoff --only drc --seed 20 on the 1.1 final layout after release 1.3.1: PASS (51 windows)
eco_drc_windows,drc windows,,,,,,,a3d562f,"make eco-drc-windows over the default draw of clean8's 1.1 run and seeds 1 to 20: 223 of 252 windows judged, 29 not; 47 of the 49 windows with new cells judged (2 with 13 cells not)"
drc_seed1,signoff drc,,,,,0,,a3d562f,signoff --only drc --seed 1 on the 1.0 final layout after release 1.3.1: PASS (51 windows)
drc_seed2,signoff drc,,,,,0,,a3d562f,signoff --only drc --seed 2 on the 1.0 final layout after release 1.3.1: PASS (51 windows)
drc_seed3,signoff drc,,,,,0,,a3d562f,signoff --only drc --seed 3 on the 1.0 final layout after release 1.3.1: PASS (51 windows)
drc_seed4,signoff drc,,,,,0,,a3d562f,signoff --only drc --seed 4 on the 1.0 final layout after release 1.3.1: PASS (51 windows)
drc_seed5,signoff drc,,,,,0,,a3d562f,signoff --only drc --seed 5 on the 1.0 final layout after release 1.3.1: PASS (51 windows)
drc_seed6,signoff drc,,,,,0,,a3d562f,signoff --only drc --seed 6 on the 1.0 final layout after release 1.3.1: PASS (51 windows)
drc_seed7,signoff drc,,,,,0,,a3d562f,signoff --only drc --seed 7 on the 1.0 final layout after release 1.3.1: PASS (51 windows)
drc_seed8,signoff drc,,,,,0,,a3d562f,signoff --only drc --seed 8 on the 1.0 final layout after release 1.3.1: PASS (51 windows)
drc_seed9,signoff drc,,,,,0,,a3d562f,signoff --only drc --seed 9 on the 1.0 final layout after release 1.3.1: PASS (51 windows)
drc_seed10,signoff drc,,,,,0,,a3d562f,signoff --only drc --seed 10 on the 1.0 final layout after release 1.3.1: PASS (51 windows)
drc_seed11,signoff drc,,,,,0,,a3d562f,signoff --only drc --seed 11 on the 1.0 final layout after release 1.3.1: PASS (51 windows)
drc_seed12,signoff drc,,,,,0,,a3d562f,signoff --only drc --seed 12 on the 1.0 final layout after release 1.3.1: PASS (51 windows)
drc_seed13,signoff drc,,,,,0,,a3d562f,signoff --only drc --seed 13 on the 1.0 final layout after release 1.3.1: PASS (51 windows)
drc_seed14,signoff drc,,,,,0,,a3d562f,signoff --only drc --seed 14 on the 1.0 final layout after release 1.3.1: PASS (51 windows)
drc_seed15,signoff drc,,,,,0,,a3d562f,signoff --only drc --seed 15 on the 1.0 final layout after release 1.3.1: PASS (51 windows)
drc_seed16,signoff drc,,,,,0,,a3d562f,signoff --only drc --seed 16 on the 1.0 final layout after release 1.3.1: PASS (51 windows)
drc_seed17,signoff drc,,,,,0,,a3d562f,signoff --only drc --seed 17 on the 1.0 final layout after release 1.3.1: PASS (51 windows)
drc_seed18,signoff drc,,,,,0,,a3d562f,signoff --only drc --seed 18 on the 1.0 final layout after release 1.3.1: PASS (51 windows)
drc_seed19,signoff drc,,,,,0,,a3d562f,signoff --only drc --seed 19 on the 1.0 final layout after release 1.3.1: PASS (51 windows)
drc_seed20,signoff drc,,,,,0,,a3d562f,signoff --only drc --seed 20 on the 1.0 final layout after release 1.3.1: PASS (51 windows)
drc_seed21,signoff drc,,,,,0,,a3d562f,signoff --only drc --seed 21 on the 1.0 final layout after release 1.3.1: PASS (51 windows)
drc_seed22,signoff drc,,,,,0,,a3d562f,signoff --only drc --seed 22 on the 1.0 final layout after release 1.3.1: PASS (51 windows)
drc_seed23,signoff drc,,,,,0,,a3d562f,signoff --only drc --seed 23 on the 1.0 final layout after release 1.3.1: PASS (51 windows)
drc_seed24,signoff drc,,,,,0,,a3d562f,signoff --only drc --seed 24 on the 1.0 final layout after release 1.3.1: PASS (51 windows)
drc_seed25,signoff drc,,,,,0,,a3d562f,signoff --only drc --seed 25 on the 1.0 final layout after release 1.3.1: PASS (51 windows)
drc_windows,drc windows,,,,,,,c64719e,"make drc-windows over the default draw of clean8's 1.0 run and seeds 1 to 25: 227 of 252 windows judged, 25 not"
clean9,signoff,23.7,0.0,13.0,0,0,10736,bc0b593,make signoff on a clean clone with an empty HOME (2 h 8 min 29 s): SIGNOFF PASS for pdnp pdnp_llr_limit pdnp_power_recovery and pdnp_speed_grade with records 17 of 17 and figures unchanged; every own check and bad input; EQUIVALENT x4; grade's bench periods and guard
release9,signoff release,23.7,0.0,13.0,0,0,10736,bc0b593,signoff --release of pdnp_speed_grade on the clean9 build (22 min 12 s): SIGNOFF PASS with 29 checks; 3 of 3 faults; release 1.3.1
ci18,ci,,,,,,,6a13dc3,.ci/run on a clean clone with an empty HOME alone on the machine: 13 steps pass in 17 min 7 s
ci19,ci,,,,,,,aaf4012,.ci/run on a clean clone with an empty HOME beside the 1.0 DRC draws (four at a time): 13 steps pass in 15 min 40 s
eco_drc_seed21,signoff drc,,,,,0,,ee9d36d,signoff --only drc --seed 21 on the 1.1 final layout after release 1.3.1: PASS (51 windows)
eco_drc_seed22,signoff drc,,,,,0,,ee9d36d,signoff --only drc --seed 22 on the 1.1 final layout after release 1.3.1: PASS (51 windows)
eco_drc_seed23,signoff drc,,,,,0,,ee9d36d,signoff --only drc --seed 23 on the 1.1 final layout after release 1.3.1: PASS (51 windows)
eco_drc_seed24,signoff drc,,,,,0,,ee9d36d,signoff --only drc --seed 24 on the 1.1 final layout after release 1.3.1: PASS (51 windows)
eco_drc_seed25,signoff drc,,,,,0,,ee9d36d,signoff --only drc --seed 25 on the 1.1 final layout after release 1.3.1: PASS (51 windows)
eco_drc_seed26,signoff drc,,,,,0,,ee9d36d,signoff --only drc --seed 26 on the 1.1 final layout after release 1.3.1: PASS (51 windows)
eco_drc_seed27,signoff drc,,,,,0,,ee9d36d,signoff --only drc --seed 27 on the 1.1 final layout after release 1.3.1: PASS (51 windows)
eco_drc_seed28,signoff drc,,,,,0,,ee9d36d,signoff --only drc --seed 28 on the 1.1 final layout after release 1.3.1: PASS (51 windows)
eco_drc_seed29,signoff drc,,,,,0,,ee9d36d,signoff --only drc --seed 29 on the 1.1 final layout after release 1.3.1: PASS (51 windows)
eco_drc_seed30,signoff drc,,,,,0,,ee9d36d,signoff --only drc --seed 30 on the 1.1 final layout after release 1.3.1: PASS (51 windows)
eco_drc_windows2,drc windows,,,,,,,ee9d36d,"make eco-drc-windows over the default draw of clean8's 1.1 run and seeds 1 to 30: 230 of 252 windows judged, 22 not; 48 of the 49 windows with new cells judged (row 2 column 12 with 8 cells not)"
drc_seed26,signoff drc,,,,,0,,ee9d36d,signoff --only drc --seed 26 on the 1.0 final layout after release 1.3.1: PASS (51 windows)
drc_seed27,signoff drc,,,,,0,,ee9d36d,signoff --only drc --seed 27 on the 1.0 final layout after release 1.3.1: PASS (51 windows)
drc_seed28,signoff drc,,,,,0,,ee9d36d,signoff --only drc --seed 28 on the 1.0 final layout after release 1.3.1: PASS (51 windows)
drc_seed29,signoff drc,,,,,0,,ee9d36d,signoff --only drc --seed 29 on the 1.0 final layout after release 1.3.1: PASS (51 windows)
drc_seed30,signoff drc,,,,,0,,ee9d36d,signoff --only drc --seed 30 on the 1.0 final layout after release 1.3.1: PASS (51 windows)
drc_windows2,drc windows,,,,,,,427fb2d,"make drc-windows over the default draw of clean8's 1.0 run and seeds 1 to 30: 229 of 252 windows judged, 23 not"
ci20,ci,,,,,,,c1350e7,.ci/run on a clean clone with an empty HOME alone on the machine: 13 steps pass in 18 min 44 s
ring_patch1,bench,,,,,,,e8ddea9,grade's bench with speed_grade/ring.patch in a worktree: run test=ring passes at 0.908 ns (seeds 1 to 4) and on 1.2's RTL at 1.000 ns; all twelve runs pass with the locked workload line; mutant 93 fails (pairs 7 and 8 refused); the mutant escapes at 0.936 ns
dual_pair_dev,pair,1523.0,0.0,135.8,,0,,e8ddea9,stacked pair on release 1.2's views: 0 router violations; bus setup +1523.0 ps at SS and hold +135.8 ps at FF
dual_place1,place,26.0,0.0,,,,10223,e8ddea9,derivative's first placement (2:1 core 217.46 x 108.81 um at 52% with 60 spare islands): 79768 cells; SLVT 11.2%
dual_cts1,cts,27.1,0.0,10.0,,,10390,e8ddea9,trial clock tree of the derivative: insertion 250.0 ps clk_sym and 273.3 ps clk_qtr; skew 27.8 ps; crossing pairs within 27.6 ps; the block's tree kept
dual_early1,signoff early,,,,,,,e8ddea9,signoff --early on the derivative's placed DEF: PARTIAL with lock placement constrained exceptions and sdc passing
dual1,signoff,10.96,0.0,13.71,0,0,10470,89dd826,derivative's first layout (60 islands): every sign-off check passes but the record (no row yet); 39.14 mW; die 24371 um2; spare check fails: farthest register 23.46 um from an island
dual_try1,final,5.0,0.0,14.3,,,,89dd826,spare search by nearest free place (10 x 6 islands) in a copy of the flow: farthest register 20.33 um; 3 registers over 20 um
dual2,signoff,10.27,0.0,13.34,0,0,10492,4970bbc,derivative with 66 islands (11 x 6): signoff --record passes 28 checks and fails on the scan fault planted on a spare flop (fixed at 6b2cd48); 39.19 mW and 1.25 mW; die 24383 um2; every own check and bad input passes; farthest register 18.77 um; pair setup +1529.9 ps SS and hold +131.3 ps FF; EQUIVALENT
dual_ci2,signoff early,,,,,,,6b2cd48,make dual-ci on run dual2 (flow placed): both constraint audits and the bad case pass; early sign-off PARTIAL with 5 passed; placed netlist EQUIVALENT; 251 s
ci21,ci,,,,,,,a450be5,.ci/run on a clean clone of a450be5 with an empty HOME beside run clean10: 13 steps pass in 1009 s (16 min 49 s)
dual_drc_seed1,signoff drc,,,,,0,,ce2badc,signoff --only drc --seed 1 on the derivative's final layout (run dual2): PASS (53 windows)
dual_drc_seed2,signoff drc,,,,,0,,ce2badc,signoff --only drc --seed 2 on the derivative's final layout (run dual2): PASS (53 windows)
dual_drc_seed3,signoff drc,,,,,0,,ce2badc,signoff --only drc --seed 3 on the derivative's final layout (run dual2): PASS (53 windows)
dual_drc_seed4,signoff drc,,,,,0,,ce2badc,signoff --only drc --seed 4 on the derivative's final layout (run dual2): PASS (53 windows)
dual_drc_seed5,signoff drc,,,,,0,,ce2badc,signoff --only drc --seed 5 on the derivative's final layout (run dual2): PASS (53 windows)
dual_drc_seed6,signoff drc,,,,,0,,ce2badc,signoff --only drc --seed 6 on the derivative's final layout (run dual2): PASS (53 windows)
dual_drc_seed7,signoff drc,,,,,0,,ce2badc,signoff --only drc --seed 7 on the derivative's final layout (run dual2): PASS (53 windows)
dual_drc_seed8,signoff drc,,,,,0,,ce2badc,signoff --only drc --seed 8 on the derivative's final layout (run dual2): PASS (53 windows)
dual_drc_seed9,signoff drc,,,,,0,,ce2badc,signoff --only drc --seed 9 on the derivative's final layout (run dual2): PASS (53 windows)
dual_drc_seed10,signoff drc,,,,,0,,ce2badc,signoff --only drc --seed 10 on the derivative's final layout (run dual2): PASS (53 windows)
dual_drc_windows1,drc windows,,,,,,,ce2badc,make dual-drc-windows over the default draw of dual2 and seeds 1 to 10: 209 of 264 windows judged; 55 not; 10 of the 66 spare flops in unjudged windows; bad input fails
clean11,signoff,10.3,0.0,13.3,0,0,10492,4c584ed,make signoff on a clean clone with an empty HOME on a new machine (3 h 24 min 5 s): SIGNOFF PASS for pdnp pdnp_llr_limit pdnp_power_recovery pdnp_speed_grade and pdnp_dual with records 17 of 17 and figures unchanged (dual: those of dual2); every own check and bad input on all five layouts; EQUIVALENT x5; grade's ring run and its mutant-93 bad input
release10,signoff release,10.3,0.0,13.3,0,0,10492,4c584ed,signoff --release of pdnp_dual on the clean11 build (25 min 3 s): SIGNOFF PASS with 29 checks; 4 of 4 faults; release 1.4
lock_dual,signoff lock,,,,,,,d6d8d49,signoff lock in the developers' checkout: LOCK PASS; 0 of 36 locked files missing or changed; no pending row off the locked list
ci22,ci,,,,,,,d6d8d49,.ci/run on a clean clone of d6d8d49 with an empty HOME beside run clean11 on a new machine: 13 steps pass in 25 min 45 s (over the 20-minute aim with clean11's 8 threads on the 15 cores)
dual_measure_whole,signoff power,,,,,,10492,d6d8d49,make dual-measure-whole on the clean11 build: 27.13 mW and leakage 1.37 mW at SS over the whole workload run with 1.1's limits (1.2: 27.22 mW and 1.41 mW); breakdown found every figure again
dual_drc_seed11,signoff drc,,,,,0,,4c584ed,signoff --only drc --seed 11 on the derivative's final layout (run clean11): PASS (53 windows)
dual_drc_seed12,signoff drc,,,,,0,,4c584ed,signoff --only drc --seed 12 on the derivative's final layout (run clean11): PASS (53 windows)
dual_drc_seed13,signoff drc,,,,,0,,4c584ed,signoff --only drc --seed 13 on the derivative's final layout (run clean11): PASS (53 windows)
dual_drc_seed14,signoff drc,,,,,0,,4c584ed,signoff --only drc --seed 14 on the derivative's final layout (run clean11): PASS (53 windows)
dual_drc_seed15,signoff drc,,,,,0,,4c584ed,signoff --only drc --seed 15 on the derivative's final layout (run clean11): PASS (53 windows)
dual_drc_seed16,signoff drc,,,,,0,,4c584ed,signoff --only drc --seed 16 on the derivative's final layout (run clean11): PASS (53 windows)
dual_drc_seed17,signoff drc,,,,,0,,4c584ed,signoff --only drc --seed 17 on the derivative's final layout (run clean11): PASS (53 windows)
dual_drc_seed18,signoff drc,,,,,0,,4c584ed,signoff --only drc --seed 18 on the derivative's final layout (run clean11): PASS (53 windows)
dual_drc_seed19,signoff drc,,,,,0,,4c584ed,signoff --only drc --seed 19 on the derivative's final layout (run clean11): PASS (53 windows)
dual_drc_seed20,signoff drc,,,,,0,,4c584ed,signoff --only drc --seed 20 on the derivative's final layout (run clean11): PASS (53 windows)
release10_lock,signoff release,10.3,0.0,13.3,0,0,10492,4c584ed,signoff --release of pdnp_dual on the clean11 build from a clone of 4c584ed beside the lock (27 min 17 s): SIGNOFF PASS with 30 checks; lock 3 of 3; 4 of 4 faults
dual_drc2_seed1,signoff drc,,,,,0,,4c584ed,signoff --only drc --seed 1 on the derivative's final layout (run clean11; the draw of dual_drc_seed1 again): PASS (53 windows)
dual_drc2_seed2,signoff drc,,,,,0,,4c584ed,signoff --only drc --seed 2 on the derivative's final layout (run clean11; the draw of dual_drc_seed2 again): PASS (53 windows)
dual_drc2_seed3,signoff drc,,,,,0,,4c584ed,signoff --only drc --seed 3 on the derivative's final layout (run clean11; the draw of dual_drc_seed3 again): PASS (53 windows)
dual_drc2_seed4,signoff drc,,,,,0,,4c584ed,signoff --only drc --seed 4 on the derivative's final layout (run clean11; the draw of dual_drc_seed4 again): PASS (53 windows)
dual_drc2_seed5,signoff drc,,,,,0,,4c584ed,signoff --only drc --seed 5 on the derivative's final layout (run clean11; the draw of dual_drc_seed5 again): PASS (53 windows)
dual_drc2_seed6,signoff drc,,,,,0,,4c584ed,signoff --only drc --seed 6 on the derivative's final layout (run clean11; the draw of dual_drc_seed6 again): PASS (53 windows)
dual_drc2_seed7,signoff drc,,,,,0,,4c584ed,signoff --only drc --seed 7 on the derivative's final layout (run clean11; the draw of dual_drc_seed7 again): PASS (53 windows)
dual_drc2_seed8,signoff drc,,,,,0,,4c584ed,signoff --only drc --seed 8 on the derivative's final layout (run clean11; the draw of dual_drc_seed8 again): PASS (53 windows)
dual_drc2_seed9,signoff drc,,,,,0,,4c584ed,signoff --only drc --seed 9 on the derivative's final layout (run clean11; the draw of dual_drc_seed9 again): PASS (53 windows)
dual_drc2_seed10,signoff drc,,,,,0,,4c584ed,signoff --only drc --seed 10 on the derivative's final layout (run clean11; the draw of dual_drc_seed10 again): PASS (53 windows)
dual_drc_windows2,drc windows,,,,,,,4c584ed,make dual-drc-windows over the default draw of clean11 and seeds 1 to 20: 229 of 264 windows judged; 35 not (25 in the memory rows along the south edge; 6 north; 4 inside); 4 of the 66 spare flops in unjudged windows
ci23,ci,,,,,,,53b8608,.ci/run on a clean clone of 53b8608 with an empty HOME (one DRC draw beside it for its first minutes): 13 steps pass in 17 min 16 s
repair_base,signoff slack electrical power,11.2,0.0,14.1,,,,b1d0f00,release 1.2 RTL through the repair's flow (REPAIR_PATCHES set to 1.2's on the command line) in 1.2's die and pin sites; 52.53% start utilization; 38.97 mW and 1.27 mW leakage over the window
repair_r1,signoff slack electrical power,10.8,0.0,14.0,,,,b1d0f00,"repaired RTL (74,839 cells from synthesis), the same flow; recovery 7,299 SLVT to LVT and 10,159 LVT to RVT; 39.29 mW and 1.32 mW leakage"
repair_margin1,recover margin,,,,,,,b1d0f00,eco/power_recovery/margin.tcl on the repair_r1 layout against repair_r1's sign-off timing: the flow reads at most 0.7 ps above the sign-off over 50 endpoints
ci_repair,signoff source checks,,,,,,,b1d0f00,"make repair-ci-signoff: lock, design, bench 17 of 17, coverage, mutants PASS"
repair_early,signoff early,,,,,,,efa22db,"signoff --early on the repair's placed DEF: first FAIL on sdc (wr_out shift budget 1.1 ns taken from the derivative), then PARTIAL with 5 passed at 1.0 ns"
repair1_norecord,signoff,10.8,0.0,14.0,,0,23908,efa22db,"whole sign-off of pdnp_repair: 29 passed, record failed (no row in runs/signoff.csv yet)"
repair1,signoff,10.8,0.0,14.0,,0,23908,efa22db,"whole sign-off with --record: SIGNOFF PASS, 29 checks, faults 4 of 4; 39.29 mW and 1.32 mW leakage over the window; record written"
repair_checks1,own checks,,,,,,,efa22db,"repair-checks, pin sites, view changes, equiv-final, breakdown, power compare, recovery margin on the repair1 layout, each with its bad input: all pass; insertion 242.4 ps, skew 32.1 ps, crossings 7.2/9.0 ps, vectorless drop 2.88%"
clean12,signoff,10.8,0.0,14.0,,0,23908,df390ee,"clean clone of df390ee, empty HOME: make pr-gds and make signoff-repair THREADS=8 (1 h 1 min, 8.1 GiB): SIGNOFF PASS 30 checks, record 17 of 17; stopped at the view comparison for want of 1.2's hand-off, continued in the clone (make pr-handoff and the remaining steps): all pass"
release11,signoff release,,,,,,,efa22db,"signoff run signoff/pdnp_repair.toml --release on the developers' build beside the lock: SIGNOFF PASS, 30 checks, lock 3 of 3, faults 4 of 4"
repair_drc_seed1,signoff drc,,,,,0,,efa22db,"signoff --only drc --seed 1 on the repair's final layout: PASS (51 windows, 1004 s)"
repair_drc_seed2,signoff drc,,,,,0,,efa22db,"signoff --only drc --seed 2 on the repair's final layout: PASS (51 windows, 1154 s)"
repair_drc_seed3,signoff drc,,,,,0,,efa22db,"signoff --only drc --seed 3 on the repair's final layout: PASS (51 windows, 957 s)"
repair_drc_seed4,signoff drc,,,,,0,,efa22db,"signoff --only drc --seed 4 on the repair's final layout: PASS (51 windows, 797 s)"
repair_drc_windows1,drc windows,,,,,,,efa22db,"speed_grade/drc_windows.py over the default draw of repair1 and seeds 1 to 4: 164 of 252 windows judged, 88 not"
ci24,ci,,,,,,,d92c8ea,".ci/run on a clean clone of d92c8ea with an empty HOME, alone: 14 steps pass in 17 min 51 s (repair model self-checks and source checks in place of 1.2's)"
repair2,signoff,10.8,0.0,14.0,19,0,23908,50b65e0,"new machine, developers' build: make repair-gds repair-handoff THREADS=8 and the whole sign-off of pdnp_repair: figures of repair1 again (39.294 mW); 29 passed, faults failed because 1.2's final DEF, which repair_pin_sites_swapped reads, was not built"
ring_reset_flow1,final,5.0,0.0,14.2,3,0,23908,0124945,"make ring-reset-gds THREADS=8: synthesis 74,906 cells, 52.55%, route ECO +23.1/+14.3 ps, recovery 8,612 SLVT to LVT and 10,064 LVT to RVT, final 80,367 cells, 4.6% SLVT"
ring_reset_ci1,ci,,,,,,,0124945,"make ring-reset-ci: audits pass and the bad case fails, early sign-off PARTIAL 5 passed, placed netlist EQUIVALENT (236 s)"
ring_reset_record,signoff,11.1,0.0,13.8,,0,23908,0124945,"whole sign-off with --record and a bench patch that only moved the cases' folder: SIGNOFF PASS, 29 checks, record written"
ring_reset1,signoff,11.1,0.0,13.8,,0,23908,0124945,"whole sign-off: SIGNOFF PASS 30 checks, faults 4 of 4, 39.44 mW and 1.31 mW leakage; coverage 701 of 704 lines, 269 of 271 branches (the expire branch unreached)"
release12,signoff release,11.1,0.0,13.8,,0,23908,0124945,"--release beside the lock, -j 6: SIGNOFF PASS 30 checks, faults 4 of 4"
ring_reset_checks1,own checks,,,,,,,0124945,"ring-reset-checks, pin sites, view changes, equiv-final, breakdown, power compare, recovery margin, each with its bad input: all pass; insertion 242.6 ps, skew 28.0 ps, crossings 13.5/17.7 ps, vectorless drop 2.52%, margin 0.6 ps"
ring_reset2,signoff,11.1,0.0,13.8,,0,23908,a68f850,"whole sign-off with the long-reset rounds: SIGNOFF PASS 30 checks, record 17 of 17, faults 4 of 4; coverage 100% of lines and branches, mutants 100% and 100%"
ring_reset_checks2,own checks,,,,,,,a68f850,"breakdown, power compare and its bad input, recovery margin on run ring_reset2: the figures of ring_reset_checks1 (+0.144 mW against 1.5)"
release13,signoff release,11.1,0.0,13.8,,0,23908,a68f850,"--release beside the lock, -j 8: SIGNOFF PASS 30 checks, record 17 of 17, faults 4 of 4 (21 min)"
clean13,signoff,11.1,0.0,13.8,3,0,23908,a68f850,"clean clone of 0124945, empty HOME: make signoff-repair THREADS=8 (46 min, 1.5 SIGNOFF PASS 30, stopped at the power comparison for want of 1.2's sign-off run); power-only 1.2 run, clone advanced to a68f850, repair's remaining checks, make signoff-ring-reset (36 min, 7.9 GiB): SIGNOFF PASS 30, every own check passes, final DEF identical to the developers' build"
ci25,ci,,,,,,,c14efcf,".ci/run on a clean clone of c14efcf with an empty HOME, alone: 14 steps pass in 15 min 3 s (the model self-checks and source checks of 1.6 in place of those of 1.5)"
ring_reset_drc_seed1,signoff drc,,,,,0,,a68f850,"signoff --only drc --seed 1 -j 3 on release 1.6's final layout: PASS (51 windows, 637 s)"
ring_reset_drc_seed2,signoff drc,,,,,0,,a68f850,"signoff --only drc --seed 2 -j 3 on release 1.6's final layout: PASS (51 windows, 669 s)"
ring_reset_drc_seed3,signoff drc,,,,,0,,a68f850,"signoff --only drc --seed 3 -j 3 on release 1.6's final layout: PASS (51 windows, 642 s)"
ring_reset_drc_seed4,signoff drc,,,,,0,,a68f850,"signoff --only drc --seed 4 -j 3 on release 1.6's final layout: PASS (51 windows, 659 s)"
ring_reset_drc_windows1,drc windows,,,,,,,a68f850,"speed_grade/drc_windows.py over the default draw of ring_reset2 and seeds 1 to 4: 165 of 252 windows judged, 87 not"
