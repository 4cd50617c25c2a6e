run,design,stage,taps,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,cells,memory_figures,note
first_synthesis,rx_lane,synth,6,-52,,,,,36515,,219974,estimate (typical view +10%),"synthesis estimate at 680 ps; 54167 registers"
placement,rx_lane,floorplan,6,,,,,,36222,62.04,,,"core 325.728 x 203.580 um; 42 macros 4919.9 um2; cells after scan replacement"
placement,rx_lane,place,6,-19.5,-796.6,,,0,,,234406,estimate (typical view +10%),"repair with threshold swaps; 42.9% SLVT; rejected"
placement,rx_lane,place,6,-103.9,-1225.2,,,0,,,,estimate (typical view +10%),"LVT repair; ADC capture flops 111 um from their pins"
placement,rx_lane,place,6,-18.2,-1151.2,24.3,0.0987,0,36982,63.19,227503,estimate (typical view +10%),"LVT repair; capture flops under their pins; register paths +7.8 ps; 65 failing ends are ADC ports on an ideal clock; hold on ideal clocks"
constraints,rx_lane,early,6,,,,,,,,,,"make early: sdc 25/25, constrained 19/19, exceptions 3/3, placement 2/2, lock 2/2; SIGNOFF PARTIAL"
power_grid,trial layout,ir,6,,,,,,,,,specification's 47.2 mW,"worst drop 5.1% without M7 straps over the memories; 1.4% with them"
power_grid,rx_lane,ir,6,,,,,,,,,specification's 47.2 mW,"worst drop 1.22% VDD and 0.96% VSS with logic at 100 mW; 0.52% and 0.44% at the timer's 35.8 mW"
first_synthesis,rx_lane,synth,6,,,,,,36318,,218386,estimate (typical view +10%),"multiplier in two partial products; 54083 registers"
first_synthesis,rx_lane,synth,2,-67,,,,,26974,,168249,estimate (typical view +10%),"TAPS = 2 by the specification's rule; 37843 registers"
placement_taps2,rx_lane,floorplan,2,,,,,,26974,61.97,,,"core 279.504 x 174.690 um; 26 macros 3285.6 um2; cells after scan replacement"
placement_taps2,rx_lane,place,2,-18.0,-1148.4,,,0,,63.08,180756,estimate (typical view +10%),"LVT only; register paths +11.2 ps; 65 failing ends are ADC ports on an ideal clock; 16 chains of 2362 to 2363"
ir_taps2,rx_lane,ir,2,,,,,,,,,specification's 29.6 mW of memories,"worst drop 0.97% VDD and 1.34% VSS with logic at 100 mW; 0.52% and 0.51% at the timer's 32.6 mW"
ci_485f26a,rx_lane,place,2,-18.0,-1147.6,,,0,27119,62.08,180837,estimate (typical view +10%),"clean CI run of 485f26a: synthesis 169320 cells; core 279.936 x 174.960 um; LVT only; 16 chains of 2363 to 2364; early sign-off PARTIAL with 5 checks passed; IR 1.35% VSS at 100 mW of logic"
clock_tree,rx_lane,cts,2,,,,,,,,,,"trial: LVT clock buffers give the FFT tree 224-231 ps below its gate at SS, SLVT 173-182 ps; SLVT taken"
clock_tree,rx_lane,cts,2,,,,,,,,,estimate (typical view +10%),"trial: hold repair with BUFx2 alone 10692 hold buffers, with the HB delay cells 5314; HB taken"
clock_tree,rx_lane,cts,2,8.0,0.0,6.1,,,28388,65.2,181290,estimate (typical view +10%),"rx_clk setup at SS, hold at FF; trunk M7 and M6, five gates, 12 pads; insertion 298.2 ps at SS, skew 25.9 and 24.5 ps at SS and FF; 4833 hold buffers; SLVT 0.9%"
routing,rx_lane,route,2,,,,5,6,,,,,"trial: reorder pairs 0.01 um apart leave 6 Metal Spacing markers; floorplan keeps pairs 0.02 um apart; adjustment 0.25 everywhere leaves 5 edges over"
routing,rx_lane,route,2,7.3,0.0,6.8,0,0,28580,65.6,184538,estimate (typical view +10%),"extracted; rx_clk setup at SS, hold at FF; M6 adjustment 0.20; routed insertion 294.3 ps, skew 26.2 and 24.0 ps; 3237 more hold buffers; SLVT 0.9%"
signoff_first,rx_lane,signoff,2,15.8,,-168.6,0,0,28610,,184538,estimate (typical view +10%),"whole sign-off run of 3115758: FAIL, 18 checks passed; netlist name clashes, 199 unbuffered ports, shift hold -168.6 ps on 70 ends, gatesim from ones stopped by the memory model's assertion; see runs/signoff_first.rst"
scan_regions,rx_lane,route,2,8.2,0.0,4.6,0,0,,,181027,estimate (typical view +10%),"chains stitched region by region on 57a2bbd: 5037 hold buffers in all against 8070; rx_clk setup at SS, hold at FF"
rtl_freeze,rx_lane,synth,2,-53,,,,,26577,,153096,estimate (typical view +10%),"alternate delay-line stages held inverted (46f7359): 153096 cells against 169320, INVx1 25719 against 42113; RTL frozen"
routing_freeze,rx_lane,route,2,10.3,0.0,1.5,0,0,,65.02,166650,estimate (typical view +10%),"frozen outline 276.912 x 173.070 um; ports buffered; host_clk and hclk trees delayed 11 buffers each; M6 global routing reserve 0 (0.20 left 4 edges over); shift hold -42.0 ps SS, -29.9 ps FF"
eco,rx_lane,eco,2,10.3,0.0,1.5,0,0,,,167061,estimate (typical view +10%),"shift hold repair on the routed layout, routed cells locked: 411 delay cells, then 53 SLVT swaps for 7 func ends at -16.8 ps; shift hold +14.2 ps SS, +2.9 ps FF; SLVT 0.94%"
signoff_final,rx_lane,signoff,2,7.7,0.0,3.6,0,0,27893,,166818,estimate (typical view +10%),"whole sign-off run of 47ddab4: SIGNOFF PASS, 28 checks passed; power 160.1 mW; drop 0.67% fed over all M9 pins; DRC 0 on 105 of 522 windows; rx_clk insertion 307.6 ps and skew 30.6 ps at SS by the trunk report"
ir_bumps,rx_lane,signoff,2,,,,,,,,166818,estimate (memory power from the specification),"signoff --only power,ir on 47ddab4 with each rail fed at its own bumps: VDD 1.60%, VSS 2.36% at 160.1 mW"
die_1p6,rx_lane,gds,2,9.9,0.0,6.5,0,0,,,165148,estimate (typical view +10%),"build of 32b54d1: die 281.232 x 175.770 um (1.6:1); hold cells 5859 after the ECO; rx_clk skew on sign-off's extraction 72.3 ps hold at SS (trunk report)"
hold_and_tree,rx_lane,route,2,6.6,0.0,4.5,0,0,,,,estimate (typical view +10%),"build of 7f4c0ee: memory groups on their own copy of the leaf driver, routing pads only missing ends; 2638 hold cells; skew 48.8/50.4 ps on the router's extraction"
signoff_closure,rx_lane,signoff,2,16.1,0.0,4.1,0,0,27673,65.02,162577,estimate (typical view +10%),"whole sign-off run of a clean build of e46957a with --record: SIGNOFF PASS, 28 passed; ECO on sign-off's extraction with region balance; clock_skew_ns 0.055; power 163.6 mW; drop VDD 1.65% VSS 2.14% at the bumps; 2682 hold cells"
ci_705db12,rx_lane,ci,2,,,,0,0,,,,,".ci/run on a clean clone of 705db12 with an empty HOME: passed in 2849 s, with a whole sign-off run on the machine at the same time; unit benches incl. FIFO resets (4 seeds x 216 cases, 0 errors), check-fails 19 of 19, equivalence PASS"
signoff_release,rx_lane,signoff,2,16.1,0.0,4.1,0,0,27673,65.02,162577,estimate (typical view +10%),"signoff run --release on the clean build of e46957a: SIGNOFF PASS, 29 passed, record 18 of 18 within 2% of runs/signoff.csv"
area_a2a0ef7,rx_lane,eco,2,21.6,0.0,3.2,0,0,,56.11,146293,estimate (typical view +10%),"build of a2a0ef7 (1.1 RTL with the shorter tone loop): 135630 cells and 23709 inverters at synthesis; 2420 hold cells; slack of func after the ECO on sign-off's extraction (make check-route)"
area_34e10eb,rx_lane,eco,2,14.7,0.0,3.3,0,0,,55.34,139372,estimate (typical view +10%),"build of 34e10eb: synthesis at high effort, 130942 cells and 22965 inverters; tree hold margin 0 ps (5 ps at memories); 2356 hold cells, 1158 at memory inputs; slack by make check-route"
signoff_34e10eb,rx_lane,signoff,2,14.8,0.0,3.3,0,,24403,,139372,estimate (typical view +10%),"whole sign-off run of the build of 34e10eb with --record, stopped by the end of the session after electrical failed: 78 scan enable pins of one leaf at 326.3 ps of slew against 320 ps at SS; fixed by the ECO's SLVT swap of the enable leaf buffers (91f909c)"
signoff_1_1,rx_lane,signoff,2,14.8,0.0,3.3,0,0,24403,58.19,139372,estimate (typical view +10%),"whole sign-off run of a clean build of 9e41266 with --record: SIGNOFF FAIL, 27 passed, gatesim failed on the synthesized netlist from random start 3 (a memory read and written at one address before the reset acts); power 154.6 mW; drop VDD 1.64% VSS 2.13% at the bumps; 2356 hold cells; rx_clk insertion 304.0 ps and skew 48.1 ps at SS (trunk report)"
scan_by_leaf,rx_lane,eco,2,16.1,0.0,3.2,0,0,,55.34,139118,estimate (typical view +10%),"build of 8f07586: scan runs ordered by clock leaf after the tree, hops between leaves 8767 to 1415; hold cells 1968 after the tree and 2142 after the ECO (2356 before); slack by make check-route"
signoff_8f07586,rx_lane,signoff,2,16.3,0.0,3.3,0,0,24378,58.13,139118,estimate (typical view +10%),"whole sign-off run of the build of 8f07586 with --record: SIGNOFF OPEN, 27 passed, gatesim open (synthesized netlist from random start 3); power 154.5 mW; drop VDD 1.64% VSS 2.12%; rx_clk insertion 304.9 ps and skew 48.6 ps at SS (trunk report)"
ci_657ea69,rx_lane,ci,2,16.1,0.0,3.2,0,0,,,139118,estimate (typical view +10%),".ci/run on a clean clone of 657ea69 with HOME unset: passed in 1937 s; the clean flow gave the layout of the 8f07586 build (139118 cells, 2142 hold cells, hops between leaves 8767 to 1415); check-fails 19 of 19, equivalence PASS, 16 chains shifted"
gatesim_arming,rx_lane,gatesim,2,,,,,,,,139118,,"signoff run --only gatesim on the build of 8f07586 with the memory models that arm after 16 idle edges: 88 of 88 gate-level runs passed (the failure of random start 3 is gone)"
release_1_0_gatesim,rx_lane,gatesim,2,,,,,,,,162577,,"commit e46957a rebuilt in a folder of its own; its synthesized and final netlists with the corrected memory models: signoff gatesim 88 of 88 runs passed, scripts/gatesim_starts.sh seeds 4 to 23 440 of 440 passed"
spare_cells,rx_lane,eco,2,24.1,0.0,3.2,0,0,,55.34,141243,estimate (typical view +10%),"incremental build with 172 spare clusters (2236 cells) fixed in placement; slack by make check-route; 1956 hold cells after the ECO; chain tracers first lost chain 7 at a clock inverter that repair had put on it"
signoff_1_2,rx_lane,signoff,2,24.8,0.0,1.3,0,0,24501,58.39,141243,estimate (typical view +10%),"whole sign-off run of a clean build of 4438b95 with --record: SIGNOFF PASS, 29 passed, tb/pending empty; power 153.5 mW (spare cells 0.12 mW); drop VDD 1.64% VSS 2.12%; gatesim_starts 440 of 440; rx_clk insertion 293.4 ps, skew 47.3 ps setup and 54.3 ps hold at SS (trunk report)"
release_1_2,rx_lane,signoff,2,24.8,0.0,1.3,0,0,24501,58.39,141243,estimate (typical view +10%),"signoff run --release on the same clean build of 4438b95 with the record committed: SIGNOFF PASS, 30 passed, record 18 of 18 within 2%"
ci_04ec434,rx_lane,ci,2,24.1,0.0,3.2,0,0,,,141243,estimate (typical view +10%),".ci/run on a clean clone of 04ec434 with HOME unset: passed in 1661 s beside a whole sign-off run; check-fails 22 of 22, gatesim-starts-fails, equivalence EQUIVALENT"
make_signoff_04ec434,rx_lane,signoff,2,24.8,0.0,1.3,0,0,24501,58.39,141243,estimate (typical view +10%),"clean make signoff of 04ec434 in an empty clone: exit 0 after 4773 s; SIGNOFF PASS with the release bars, 30 passed; own checks all passed, gatesim_starts 440 of 440"
speed_grade_budget,rx_lane,place,2,16.4,0.0,,,,,,149517,estimate (typical view +10%),"release 1.2's RTL synthesized and placed at 625 ps: worst register path +16.4 ps, ADC capture -65.6 ps on ideal clocks; 137016 cells and 23422 inverters at synthesis, over the ceilings"
speed_grade_budget,rx_lane,place,2,0.0,0.0,,,,,,146337,estimate (typical view +10%),"netlist of 680 ps placed at 625 ps: every register path met after 2266 SLVT swaps (1070 ends within 20 ps), ADC capture -65.8 ps on ideal clocks; no RTL change"
speed_grade_budget,rx_lane,eco,2,4.7,0.0,3.3,0,0,,,146464,estimate (typical view +10%),"LVT setup repair at 625 ps: about 5600 cells added after the tree, over the ceiling of 146000; flow's own timing"
speed_grade_budget,rx_lane,eco,2,19.8,0.0,3.1,0,0,,,141206,estimate (typical view +10%),"SLVT open to setup repair after the tree and on the global routes: 19.9% SLVT; trunk report hold skew 60.6 ps at SS over the 60 ps limit"
speed_grade_budget,rx_lane,eco,2,20.2,0.0,3.1,0,0,,,140307,estimate (typical view +10%),"SLVT open at placement too: 24.8% SLVT, too near the 25% limit; rejected"
speed_grade_budget,rx_lane,eco,2,19.8,0.0,3.1,0,0,,,141171,estimate (typical view +10%),"ECO may pad any region: FFT region padded, hold skew 52.8 ps and setup skew 43.0 ps at SS; 1973 hold cells; the flow of 79e9e1e"
signoff_2_0_first,rx_lane,signoff,2,19.9,0.0,1.8,0,0,24395,58.17,141171,estimate (typical view +10%),"whole sign-off run at 625 ps of a clean build of 79e9e1e with --record: SIGNOFF FAIL on the goal bench_cycles_per_symbol 36.06 with the bench at exactly 625 ps; 28 passed; power 157.98 mW"
signoff_2_0,rx_lane,signoff,2,19.9,0.0,1.8,0,0,24395,58.17,141171,estimate (typical view +10%),"whole sign-off run at 625 ps of the same build at 57bb7c5 (bench at 624 ps) with --record: SIGNOFF PASS, 29 passed, tb/pending empty, 3677 s; power 158.1 mW; drop VDD 1.66% VSS 2.15%; rx_clk insertion 293.4 ps, skew 43.0 ps setup and 52.8 ps hold at SS"
grade_680,rx_lane,signoff,2,74.9,0.0,1.8,0,0,24395,58.17,141171,estimate (typical view +10%),"sign-off's timing, power and ir at 680 ps on the layout of 79e9e1e (byte-identical scratch build): 10 passed; power 154.07 mW; drop VDD 1.64% VSS 2.11%"
ci_57bb7c5,rx_lane,ci,2,19.8,0.0,3.1,0,0,,,141171,estimate (typical view +10%),".ci/run on a clean clone of 57bb7c5 with HOME unset: passed in 1612 s beside a whole sign-off run; unit benches at both grades"
release_2_0,rx_lane,signoff,2,19.9,0.0,1.8,0,0,24395,58.17,141171,estimate (typical view +10%),"make signoff of f482672 in the clone of the record run (every stage up to date): signoff run --release SIGNOFF PASS, 30 passed, record 18 of 18, 3191 s; 680 ps timing, power and ir 10 passed; own checks passed, gatesim_starts 440 of 440; exit 0 after 5094 s"
eco_counters,rx_lane_eco,eco,2,15.1,0.0,3.2,0,0,24395,58.17,141171,estimate (typical view +10%),"make eco-counters on a clean 2.0 build (b6d6c19 in an empty clone): 12 spare cells, 38 nets rerouted on M2-M5 with every other net held, 0 router violations, V6-M9 unchanged; layout timing of the extracted wires at 625 ps (680 ps: +70.1)"
eco_layout,rx_lane_eco,signoff,2,15.3,0.0,1.8,0,0,24395,58.17,141171,estimate (typical view +10%),"sign-off's logic, timing, layout and decks groups on the same build before the bench patch: 22 passed; frozen 11 of 11 with 0 cells added, removed, moved or resized and 38 nets rerouted; power 158.05 mW; drop VDD 1.66% VSS 2.15%"
eco_680,rx_lane_eco,signoff,2,70.3,0.0,1.8,0,0,24395,58.17,141171,estimate (typical view +10%),"sign-off's timing, power and ir at 680 ps on the changed layout: 10 passed; power 154.08 mW; drop VDD 1.64% VSS 2.11%"
record_2_1,rx_lane_eco,signoff,2,15.3,0.0,1.8,0,0,24395,58.17,141171,estimate (typical view +10%),"signoff run signoff/rx_lane_eco.toml -j 4 --record on the same build: SIGNOFF FAIL, 29 passed, faults not run (the disk was full when the project was copied); record of 16 figures written; 4586 s beside CI and the 680 ps run"
faults_2_1,rx_lane_eco,signoff,2,,,,,,,,,,"--only faults after space was freed: 1 of 3; the two memory-model faults patch rtl/, which 2.1's design does not read, so their bench passed; fixed by a build step that makes the patched copies again (df8b268)"
ci_b6d6c19,rx_lane_eco,ci,2,15.1,0.0,3.2,0,0,,,141171,estimate (typical view +10%),".ci/run on a clean clone of b6d6c19 with HOME unset: passed in 2146 s beside the record run and the 680 ps run"
release_2_1,rx_lane_eco,signoff,2,15.3,0.0,1.8,0,0,24395,58.17,141171,estimate (typical view +10%),"make signoff of ab3fa2f in a new empty clone: signoff run signoff/rx_lane_eco.toml --release SIGNOFF PASS, 31 passed, record 18 of 18, faults 3 of 3; 680 ps timing, power and ir 10 passed; own checks passed, gatesim_starts 480 of 480; 2.0's configuration --release SIGNOFF PASS, 30 passed, record 18 of 18; exit 0 after 9920 s"
ci_b709e5b,rx_lane_eco,ci,2,15.1,0.0,3.2,0,0,,,141171,estimate (typical view +10%),".ci/run on a clean clone of b709e5b with HOME unset: passed in 1702 s beside make signoff"
t6_first_synthesis,rx_tone_lane,synth,6,-22,,,,,4943.8,,25496,estimate (typical view +10%),"synthesis estimate at 680 ps, commit 1d25186; 7537 registers; 25191 cells with the later constraints"
t6_first_synthesis,rx_lane_t6,synth,6,-93,,,,,11839.6,,66217,estimate (typical view +10%),"top with four tone lanes as black boxes; 17820 registers; -2 ps with clock trees"
t6_floorplan,rx_tone_lane,floorplan,6,,,,,,4809.9,62.21,,,"core 120.960 x 75.600 um; 9 memories 878.9 um2; cells after scan replacement"
t6_floorplan,rx_lane_t6,floorplan,6,,,,,,30738.2,62.04,,,"core 303.264 x 189.540 um; all levels' cells after scan and 42 memories; 88% with each lane at its outline"
t6_routed,rx_tone_lane,route,6,21.1,0.0,3.1,0,0,,,28279,estimate (typical view +10%),"commit ad7c7c0; func SS setup, FF hold on the flow's extraction; SLVT 11.35%"
t6_routed,rx_lane_t6,route,6,-69.5,-348.7,2.6,3,20,,,,estimate (typical view +10%),"d963aab's sources with ad7c7c0's route stage; insertion 393.8 ps, skew 54.3 ps at SS"
t6_routed,rx_lane_t6,route,6,-508.6,,-124.0,1,18,,,,estimate (typical view +10%),"commit ad7c7c0; insertion 560.2 ps, skew 196.0 ps at SS; lanes' ports 63 to 66 ps apart"
t6_signoff_first,rx_tone_lane,signoff,6,7.4,0.0,3.4,0,0,5032.1,65.18,28212,estimate (typical view +10%),"signoff run -j 4 on the build of ad7c7c0: SIGNOFF FAIL, 27 passed, record not written; drop 0.82%; 35.6 mW; 895 s"
t6_signoff_first,rx_lane_t6,signoff,6,-500.5,,-125.1,,,13307,90.89,81621,estimate (typical view +10%),"signoff run -j 4 on the build of ad7c7c0: SIGNOFF FAIL, 20 passed; failed gatesim equiv rtl routing ir clocks electrical levels record, slack open; drop 1.85%; 195.1 mW all levels; 2914 s"
t6_ci_ad7c7c0,both,ci,6,-508.6,,-124.0,1,18,,,,estimate (typical view +10%),".ci/run on a clean clone of ad7c7c0 with HOME unset: passed in 877 s beside a block sign-off run; final DEFs equal to the working build"
t6_ci_29bcd39,both,ci,6,-508.6,,-124.0,1,18,,,,estimate (typical view +10%),".ci/run on a clean clone of 29bcd39 (outlines frozen): passed in 924 s beside the top's sign-off run; final DEFs unchanged"
repairs_2_2_first,rx_lane,route,2,13.2,0.0,3.2,0,0,,,143185,estimate (typical view +10%),"the three repairs before the bridge's reset fixes, build of 2e3fa6a: flow's routed check; sign-off's record run then read shift hold -1.0 ps at SS at scan_in[1], the flow having read the constraints before the parasitics; stopped"
repairs_2_2,rx_lane,route,2,17.7,0.0,3.2,0,0,,,143952,estimate (typical view +10%),"build of 170834d: flow's routed check after the ECO reads the constraints on the extracted wires; SLVT 18.04%; 2235 hold cells; flow 8 min 20 s"
record_2_2,rx_lane,signoff,2,18.1,0.0,3.1,0,0,24885.8,59.19,143952,estimate (typical view +10%),"signoff run signoff/rx_lane.toml -j 4 --record on the build of 170834d: SIGNOFF PASS, 29 passed, 4554 s; power 160.79 mW; drop 2.15%; mutants 28/30 and 18/20; record of 16 figures"
ci_b5adf11,both,ci,2,,,,,,,,,,".ci/run on a clean clone of b5adf11 with HOME unset beside the record run: function groups passed (two-tap 1141 s, six-tap 1426 s), six-tap layout passed in 1672 s, two-tap layout failed at 1136 s on the inverter ceiling, since listed"
ci_70a1072,both,ci,2,,,,,,,,,,".ci/run on a clean clone of 70a1072 with HOME unset beside the release run: passed in 1847 s; two-tap function 1235 s, two-tap layout 1425 s, six-tap function 1544 s, six-tap layout 1847 s"
release_2_2,rx_lane,signoff,2,18.1,0.0,3.1,0,0,24885.8,59.19,143952,estimate (typical view +10%),"signoff run signoff/rx_lane.toml -j 4 --release on the build of 170834d: SIGNOFF PASS, 30 passed, record 18 of 18, 4890 s; 680 ps timing, power and ir 10 passed, 156.78 mW"
gatesim_starts_2_2,rx_lane,gatesim,2,,,,,,,,143952,,"make gatesim-starts on both netlists of the release run of 170834d, seeds 4 to 23: 480 of 480 passed in 1258 s"
link_taps_t7,rx_lane,bench,7,,,,,,,,,,"make link-taps on the RTL of 170834d: no wrong word at STEP 0xA8 (600 symbols) and 0x88 (9000 symbols); with the rounding fault 4638 of 7143 words wrong at 0xA8 and 270 of 107156 at 0x88, so the run fails as it must"
make_signoff_7249aca,rx_lane,signoff,2,18.1,0.0,3.1,0,0,24885.8,59.19,143952,estimate (typical view +10%),"make signoff of 7249aca in a new empty clone with HOME unset: signoff run --release SIGNOFF PASS, 30 passed, record 18 of 18; 680 ps timing, power and ir 10 passed, 156.78 mW; own checks passed, gatesim_starts 480 of 480, link-taps passed; exit 0 after 8176 s"
ci_7249aca,both,ci,2,,,,,,,,,,".ci/run on a clean clone of 7249aca with HOME unset and nothing else running: passed in 1307 s; two-tap layout 973 s, two-tap function 987 s, six-tap function 1268 s, six-tap layout 1307 s"
