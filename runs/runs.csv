run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,record
01,87ee946,global placement with scan,+0.157,0,,,,,,01_first_placement.rst
02,ab1b1cf,global route with unit regions,+0.12,0,,0,,,,02_unit_regions.rst
03,ab1b1cf,clock tree,+0.124,0,+0.100,,,,,03_clock_tree.rst
04,ab1b1cf,routed and extracted,+0.683,0,+0.121,0,2,,,04_routing.rst
05a,0375667,whole sign-off,+0.536,0,+0.131,0,0,,,05_first_signoff.rst
05b,d55ecab,whole sign-off,+0.952,0,+0.102,0,0,,,05_first_signoff.rst
05c,5e2ce8a,partial sign-off (electrical slack clocks),+0.960,0,+0.110,,,2896530,46.44,05_first_signoff.rst
06a,2565451,placement and scan stitching,+0.009,0,,,,2869318,46.00,06_closure.rst
06b,2565451,clock tree and repair,-0.086,-0.139,+0.103,,,2882548,46.21,06_closure.rst
06c,2565451,global route and repair,+1.000,0,+0.115,10,,,,06_closure.rst
06d,2565451,routed and extracted,+0.900,0,+0.111,,0,2894603,46.41,06_closure.rst
06e,ffa378b,whole sign-off,+1.096,0,+0.099,,0,2894603,46.41,06_closure.rst
07,ffa378b,clock tree attempts on the frozen netlist (a1 to a7),,,,,,,,07_clock_tree_attempts.rst
08a,55f6aab,ECO swap repair and route,+0.847,0,+0.152,,0,2894809,46.41,08_eco.rst
08b,55f6aab,ECO whole sign-off,+1.034,0,+0.150,,0,2894809,46.41,08_eco.rst
09a,c580cf5,release: make signoff from a fresh checkout (frozen),+1.096,0,+0.099,,0,2894603,46.41,09_release.rst
09b,c580cf5,release: make signoff from a fresh checkout (ECO),+1.034,0,+0.150,,0,2894809,46.41,09_release.rst
10,ee9d18c,hand-off views against sign-off's extraction,,,,,,,,10_view_parasitics.rst
11,adc3e47,clock tree diagnosis of the frozen layout (sign-off extraction; kit and updated rules),,,,,,,,11_clock_diagnosis.rst
12a,113abee,clock structure A: own upper tree over the builder's leaves (routed; sign-off extraction),,,,,,,,12_clock_structures.rst
12b,113abee,clock structure B: own trunk to four taps with the builder below (tree stage only),,,,,,,,12_clock_structures.rst
12c,113abee,clock structure C: leaves filled to a slew aim of 0.45 ns (routed; fails the clock-pin slew limit at tt),+0.699,0,+0.127,,0,,,12_clock_structures.rst
12d,113abee,clock structure D: inverting leaf pairs (routed),,,,,0,,,12_clock_structures.rst
13a,adc3e47,global route again on the frozen layout of release 1.0,+1.000,0,+0.115,10,,,,13_groute_channel.rst
13b,adc3e47,global route with the east channels blocked (not kept),-0.590,-0.590,+0.100,227,,,,13_groute_channel.rst
13c,adc3e47,global route with the host pins over the TB4 to TB5 channel (trial),+0.523,0,+0.125,2,,,,13_groute_channel.rst
13d,adc3e47,routed with the host pins moved (trial; flow extraction),+0.315,0,+0.131,,0,,,13_groute_channel.rst
13e,113abee,routed with the host pins moved and structure C of run 12 (trial; flow extraction),+0.531,0,+0.079,1,0,,,13_groute_channel.rst
12e,113abee,whole sign-off of structure C: SIGNOFF FAIL (clocks: 228.6 ps of clock-pin slew at tt),+0.939,0,+0.057,,0,,,12_clock_structures.rst
14a,5da3166,release 1.1: make signoff from a fresh checkout (frozen),+1.096,0,+0.099,,0,2894603,46.41,14_release.rst
14b,5da3166,release 1.1: make signoff from a fresh checkout (ECO),+1.034,0,+0.150,,0,2894809,46.41,14_release.rst
15a,5b15883,routed timing stage of the frozen layout (router's extraction),+0.900,0,+0.111,,,,,15_flow_timing.rst
15b,c45c320,routed timing stage of the frozen layout (OpenROAD's SPEF; constraints read first),+1.021,0,+0.099,,,,,15_flow_timing.rst
15c,46bbce3,routed timing stage of the frozen layout (OpenROAD's SPEF; constraints read after it),+1.093,0,+0.099,,,,,15_flow_timing.rst
15d,5b15883,routed timing stage of the ECO (router's extraction),+0.846,0,+0.152,,,,,15_flow_timing.rst
15e,c45c320,routed timing stage of the ECO (OpenROAD's SPEF; constraints read first),+1.033,0,+0.150,,,,,15_flow_timing.rst
15f,46bbce3,routed timing stage of the ECO (OpenROAD's SPEF; constraints read after it),+1.033,0,+0.150,,,,,15_flow_timing.rst
16a,1d76c31,clock tree stage of the tree by level on release 1.0's placement (flow estimate; 3.004 / 0.374 ns before repair),+1.059,0,+0.106,,,,,16_clock_levels.rst
16b,3af2194,routed frozen layout with the tree by level (flow timing on sign-off's extraction; 3.061 / 0.533 ns),+0.952,0,+0.129,0,0,,,16_clock_levels.rst
16c,3af2194,ECO on the new frozen layout (flow timing on sign-off's extraction; 3.189 / 0.562 ns),+0.832,0,+0.151,,,,,16_clock_levels.rst
17a,65de570,release 1.2: make signoff from a fresh checkout (frozen),+0.953,0,+0.130,,0,2898712,46.47,17_release.rst
17b,65de570,release 1.2: make signoff from a fresh checkout (ECO),+0.832,0,+0.151,,0,2898765,46.47,17_release.rst
18a,593b6a8,ECO with the SRAM's Liberty read last (flow timing; hrdata[4] 0.43 ns at ss; sign-off's electrical group passes),+0.832,0,+0.151,,,2898765,46.47,18_flow_hash_and_port_slew.rst
20a,51b1d2c,gated design: clock tree stage (3.019 / 0.359 ns),+0.754,0,+0.100,,,,,20_gated_design.rst
20b,51b1d2c,gated design: routed and signed off (frozen; workload 105.93 mW; idle 41.38 mW),+0.903,0,+0.094,0,0,2914608,46.73,20_gated_design.rst
20c,51b1d2c,gated design: ECO signed off (workload 106.94 mW; idle 41.64 mW),+0.863,0,+0.146,0,0,2914993,46.74,20_gated_design.rst
21a,51b1d2c,release 1.3: make signoff with the release bars from a fresh checkout (frozen; idle 41.38 mW),+0.903,0,+0.094,0,0,2914608,46.73,21_release.rst
21b,51b1d2c,release 1.3: make signoff with the release bars from a fresh checkout (ECO; idle 41.64 mW),+0.863,0,+0.146,0,0,2914993,46.74,21_release.rst
22a,3fabe58,revision A0: first database with spares at the clock tree stage (3.260 / 0.493 ns),,,,,,,,22_revision_a0.rst
22b,3fabe58,revision A0: ECO routed (clock check 3.429 / 0.699 ns),+0.817,0,+0.149,,,,,22_revision_a0.rst
24,c85cd0f,measured tree sizing: routed (frozen 3.408 / 0.760 ns; ECO 3.587 / 0.829 ns),+1.005,0,+0.122,,,,,22_revision_a0.rst
25,86b02ef,spare branches after sizing: routed (frozen 3.220 / 0.625 ns; ECO 3.365 / 0.675 ns); slew 0.756 ns over 0.75,+0.894,0,+0.124,0,,,,22_revision_a0.rst
30,fddc3eb,scan enable tree at drive 4: electrical 19 of 19 (frozen 3.251 / 0.623 ns; ECO 3.412 / 0.691 ns),+0.894,0,+0.124,0,,,,26_routed_slew.rst
31a,fddc3eb,release 1.4 development sign-off with --record (frozen; workload 108.47 mW; idle 44.23 mW),+0.893,0,+0.124,0,0,2929955,46.98,32_release.rst
31b,fddc3eb,release 1.4 development sign-off with --record (ECO; workload 109.57 mW; idle 44.59 mW),+0.809,0,+0.150,0,0,2930120,46.98,32_release.rst
32a,2c65bba,release 1.4: make signoff with the release bars from a fresh checkout (frozen; idle 44.23 mW),+0.893,0,+0.124,0,0,2929955,46.98,32_release.rst
32b,2c65bba,release 1.4: make signoff with the release bars from a fresh checkout (ECO; idle 44.59 mW),+0.809,0,+0.150,0,0,2930120,46.98,32_release.rst
33,c39a3f5,revision A1 first patched layout: frozen antenna drc lvs (DRC 1 m3.2 beside a stub's landing),+0.810,0,+0.150,0,1,2930120,46.98,33_revision_a1.rst
34,c39a3f5,revision A1 first patched layout: equiv rtl structure,,,,,,,,33_revision_a1.rst
35,be00d43,revision A1 stub landing on the whole segment: frozen antenna drc lvs pass (32 nets rerouted),+0.810,0,+0.150,0,0,2930120,46.98,33_revision_a1.rst
36,182fba3,revision A1 with the buffer on the OVERFLOW branch: make signoff-a1 with --record (SIGNOFF PASS; workload 109.57 mW; idle 44.59 mW),+0.809,0,+0.150,0,0,2930120,46.98,33_revision_a1.rst
37a,d0c2da2,release 1.5: make signoff with the release bars from a fresh checkout (frozen; idle 44.23 mW),+0.893,0,+0.124,0,0,2929955,46.98,37_release.rst
37b,d0c2da2,release 1.5: make signoff with the release bars from a fresh checkout (ECO; idle 44.59 mW),+0.809,0,+0.150,0,0,2930120,46.98,37_release.rst
37c,d0c2da2,release 1.5: make signoff with the release bars from a fresh checkout (revision A1; idle 44.59 mW),+0.809,0,+0.150,0,0,2930120,46.98,37_release.rst
38,51fd1cf,revision B0 before its layout: synthesis on the updated kit (42084 cells; 530863 um2 with scan); equivalence 667/667; A0 and A1 sums equal to release 1.5 in both orders,,,,,,,,38_revision_b0.rst
39a,b4aee2a,make signoff with the release bars from a fresh checkout after B0's first step (frozen; idle 44.23 mW),+0.893,0,+0.124,0,0,2929955,46.98,38_revision_b0.rst
39b,b4aee2a,make signoff with the release bars from a fresh checkout after B0's first step (ECO; idle 44.59 mW),+0.809,0,+0.150,0,0,2930120,46.98,38_revision_b0.rst
39c,b4aee2a,make signoff with the release bars from a fresh checkout after B0's first step (revision A1; idle 44.59 mW),+0.809,0,+0.150,0,0,2930120,46.98,38_revision_b0.rst
40a,fa1aa69,revision B0 in columns at 1.4:1 (2559.44 x 1827.84 um): floorplan stopped on the band rule (lane channels 191.12 and 211.36 um),,,,,,,,40_b0_floorplan_study.rst
40b,fa1aa69,revision B0 in columns at 1.95:1 (3022.66 x 1547.68 um): global placement,+0.011,0,,,,,,40_b0_floorplan_study.rst
40c,fa1aa69,revision B0 in columns at 1.95:1: global route,-0.134,-0.134,+0.105,0,,,,40_b0_floorplan_study.rst
40d,aa7f975,revision B0 in arrangement (a) at 1.87:1 (2955.04 x 1583.04 um): global placement,-0.502,-11.766,,,,,,40_b0_floorplan_study.rst
40e,374c7ab,revision B0 in arrangement (a): global route (tree 3.460 ns insertion and 0.573 ns skew at ss),+0.198,0,+0.105,0,,,,40_b0_floorplan_study.rst
41,23c6a72,B0 checks: make check from a fresh clone 546 s (ci-b0 fails early sign-off on taps at the control gaps); B0 clock tree stage then global route failed (1951 edges short near the CM0-CM1 gap); own final checks tried on the clock tree stage,+0.466,0,+0.101,1951,,,,41_b0_checks.rst
42a,2a1b043,revision B0 in arrangement (a): make signoff-b0-run (clocks failed: clock-pin slew 336.99 ps at tt),+0.270,0,+0.090,0,0,,,42_b0_layout.rst
42b,8af97de,revision B0: make signoff-b0-run (routing and drc failed: one mcon spacing marker on a spare tie),+0.800,0,+0.102,0,1,,,42_b0_layout.rst
42c,8945227,revision B0: make signoff-b0-run (clocks failed: clock-pin slew 150.13 ps at tt on 27 pins),+0.137,0,+0.102,0,0,,,42_b0_layout.rst
42d,613ce21,revision B0: make signoff-b0-run with --record: SIGNOFF PASS (29 checks); own checks pass (insertion 3.324 ns and skew 0.447 ns at ss over every clk_core sink),+0.565,0,+0.102,0,0,2927178,62.57,42_b0_layout.rst
43a,0874ce2,release 1.6: make signoff with the release bars from a fresh checkout (frozen; idle 44.23 mW),+0.893,0,+0.124,0,0,2929955,46.98,43_release.rst
43b,0874ce2,release 1.6: make signoff with the release bars from a fresh checkout (ECO; idle 44.59 mW),+0.809,0,+0.150,0,0,2930120,46.98,43_release.rst
43c,0874ce2,release 1.6: make signoff with the release bars from a fresh checkout (revision A1; idle 44.59 mW),+0.809,0,+0.150,0,0,2930120,46.98,43_release.rst
43d,0874ce2,release 1.6: make signoff with the release bars from a fresh checkout (revision B0; idle 43.16 mW; 49 steps passed),+0.565,0,+0.102,0,0,2927178,62.57,43_release.rst
43e,0874ce2,release 1.6: B0 built first in a second fresh checkout (make b0-gds then make release-sums: five files equal to release 1.5; B0's DEF equal to run 43's),,,,,,,,43_release.rst
44,6119211,revision B0 mended RTL: first layout through route (sign-off steps failed: a spare clock gate 23.4 um from its buffer; the scan capture check misread data enables),+0.613,0,+0.103,0,0,,,44_b0_mends.rst
44a,4ac2f12,revision B0 mended RTL: make signoff-b0 with --record: SIGNOFF PASS (29 checks); own checks pass (insertion 3.337 ns and skew 0.487 ns at ss; idle 42.95 mW),+0.702,0,+0.106,0,0,2924914,62.53,44_b0_mends.rst
44b,9476502,release 1.7: make signoff-b0 with the release bars from a fresh checkout (revision B0; SIGNOFF PASS with 30 checks; 15 steps passed; idle 42.95 mW),+0.702,0,+0.106,0,0,2924914,62.53,44_b0_mends.rst
