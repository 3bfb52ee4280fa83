run,stage,outline,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cells,area_um2,utilization_pct,record
r01,synthesis,,,,,,,83170,2155696,,r01_first_placement.rst
r01,placement,plan 2005.92 x 1496.88,-0.723,-9.156,-0.662,3734,,95476,2397466,79.8,r01_first_placement.rst
r02,clock tree,plan 2005.92 x 1496.88,-11.580,-203.221,0.047,,,100414,2521954,84.0,r02_clock_tree_on_plan_outline.rst
r03,synthesis,,,,,,,73303,2043297,,r03_outline_from_netlist.rst
r03,placement,netlist 2278.08 x 1701.00,-0.321,-1.316,-0.647,0,,84327,2269297,58.6,r03_outline_from_netlist.rst
r03,clock tree,netlist 2278.08 x 1701.00,-0.216,-0.793,0.047,,,88624,2392529,62.0,r03_outline_from_netlist.rst
r03,global route,netlist 2278.08 x 1701.00,-0.675,-18.323,0.002,0,,89303,2399919,62.0,r03_outline_from_netlist.rst
r05,synthesis,,,,,,,73303,2043297,,r05_first_signoff.rst
r05,placement,netlist 2353.44 x 1757.70,-0.050,-0.247,-0.656,,,84661,2272721,55.0,r05_first_signoff.rst
r05,clock tree,netlist 2353.44 x 1757.70,-0.037,-0.037,0.050,,,88805,2391344,57.8,r05_first_signoff.rst
r05,global route,netlist 2353.44 x 1757.70,-0.542,-20.273,0.048,0,,89527,2399634,58.0,r05_first_signoff.rst
r05,final,netlist 2353.44 x 1757.70,-0.196,-0.270,-0.086,,0,89561,2399754,58.0,r05_first_signoff.rst
r05,sign-off,netlist 2353.44 x 1757.70,-0.709,-3.477,-0.074,,,,,,r05_first_signoff.rst
r06,synthesis,,,,,,,74020,2068190,,r06_frozen_outline.rst
r06,placement,frozen 2368.80 x 1769.04,-0.063,-0.084,-0.627,,,85079,2301392,54.9,r06_frozen_outline.rst
r06,clock tree,frozen 2368.80 x 1769.04,0.053,0.000,0.098,,,90416,2442772,58.3,r06_frozen_outline.rst
r06,global route,frozen 2368.80 x 1769.04,0.035,0.000,0.046,0,,90421,2449207,58.4,r06_frozen_outline.rst
r06,final,frozen 2368.80 x 1769.04,0.189,0.000,-0.046,,0,90922,2449284,58.4,r06_frozen_outline.rst
r06,sign-off,frozen 2368.80 x 1769.04,0.189,0.000,-0.026,,0,90915,,58.4,r06_frozen_outline.rst
r07,synthesis,,,,,,,74498,,,r07_r08_closure.rst
r07,placement,frozen 2368.80 x 1769.04,-0.595,,,,,,,,r07_r08_closure.rst
r07,clock tree,frozen 2368.80 x 1769.04,-0.025,,,,,,,,r07_r08_closure.rst
r07,global route,frozen 2368.80 x 1769.04,-0.171,-0.453,0.098,0,,,,60,r07_r08_closure.rst
r07,final,frozen 2368.80 x 1769.04,0.021,0.000,0.028,,0,95545,,,r07_r08_closure.rst
r07,sign-off,frozen 2368.80 x 1769.04,-0.016,,0.038,,0,,,,r07_r08_closure.rst
r08,final,frozen 2368.80 x 1769.04,0.050,0.000,0.040,,,,,,r07_r08_closure.rst
r10,synthesis,,,,,,,74498,,,r10_r11_closure.rst
r10,placement,frozen 2368.80 x 1769.04,-0.595,-11.055,-0.647,,,,,,r10_r11_closure.rst
r10,clock tree,frozen 2368.80 x 1769.04,-0.025,-0.025,0.098,,,,,,r10_r11_closure.rst
r10,global route,frozen 2368.80 x 1769.04,-0.171,-0.453,0.098,0,,,,,r10_r11_closure.rst
r10,final,frozen 2368.80 x 1769.04,0.029,0.000,0.041,,0,95569,,,r10_r11_closure.rst
r10,sign-off timing,frozen 2368.80 x 1769.04,-0.012,,0.038,,,,,,r10_r11_closure.rst
r11,final,frozen 2368.80 x 1769.04,0.029,0.000,0.042,,0,95569,1536269,60.1,r10_r11_closure.rst
t2,clock tree,frozen 2368.80 x 1769.04,-0.282,-0.918,0.099,,,,,,r12_clock_trees.rst
t2,global route,frozen 2368.80 x 1769.04,-0.031,-0.032,0.100,0,,,2428227,58,r12_clock_trees.rst
t4,global route,frozen 2368.80 x 1769.04,0.001,0.000,0.100,0,,,,,r12_clock_trees.rst
r13,placement,frozen 2368.80 x 1769.04,-0.591,-11.205,-0.647,,,,,,r13_release_1.1.rst
r13,clock tree,frozen 2368.80 x 1769.04,-0.166,-0.243,0.100,,,,2457557,59,r13_release_1.1.rst
r13,global route,frozen 2368.80 x 1769.04,-0.031,-0.050,0.100,0,,,2470675,59,r13_release_1.1.rst
r13,routed extracted,frozen 2368.80 x 1769.04,-0.098,-0.192,0.068,,0,,,,r13_release_1.1.rst
r13,repair,frozen 2368.80 x 1769.04,,,,,,,,,r13_release_1.1.rst
r14,placement,frozen 2368.80 x 1769.04,-0.591,-11.205,-0.647,,,,,,r14_release_1.1.rst
r14,clock tree,frozen 2368.80 x 1769.04,-0.006,-0.007,0.100,,,,2414171,58,r14_release_1.1.rst
r14,global route,frozen 2368.80 x 1769.04,-0.004,-0.004,0.089,0,,,2423831,58,r14_release_1.1.rst
r14,routed extracted,frozen 2368.80 x 1769.04,-0.102,-0.368,0.021,,0,,,,r14_release_1.1.rst
r14,final,frozen 2368.80 x 1769.04,0.142,0.000,0.063,,0,93483,1445440,57.9,r14_release_1.1.rst
e1,change 1 final,frozen 2368.80 x 1769.04,-0.708,-7.198,0.072,,,,,,e1_e6_change1.rst
e2,change 1 final,frozen 2368.80 x 1769.04,0.061,0.000,0.070,,,,,,e1_e6_change1.rst
e3,change 1 final,frozen 2368.80 x 1769.04,-0.235,-0.235,0.069,,,,,,e1_e6_change1.rst
e4,change 1 final,frozen 2368.80 x 1769.04,-2.506,-43.270,0.069,,,,,,e1_e6_change1.rst
e5,change 1 final,frozen 2368.80 x 1769.04,0.080,0.000,0.063,,,,,,e1_e6_change1.rst
e6,change 1 final,frozen 2368.80 x 1769.04,0.116,0.000,0.063,,0,,1448700,58,e1_e6_change1.rst
r17,final,frozen 2368.80 x 1769.04,0.142,0.000,0.063,,0,,1445440,58,r17_release_1.2.rst
r17,change 1 final,frozen 2368.80 x 1769.04,0.122,0.000,0.053,,0,,1448670,58,r17_release_1.2.rst
y1,change 1 final,frozen 2368.80 x 1769.04,0.122,0.000,0.053,,0,,1448670,58,y1_y2_change1_paths.rst
r18,final,frozen 2368.80 x 1769.04,0.142,0.000,0.063,,0,,1445440,58,r18_release_1.3.rst
r18,change 1 final,frozen 2368.80 x 1769.04,0.122,0.000,0.053,,0,,1448670,58,r18_release_1.3.rst
r19,final,frozen 2368.80 x 1769.04,0.140,0.000,0.072,,,,,58,r19_change2_layout.rst
r19,change 2 synthesis,,,,,,,74997,,,r19_change2_layout.rst
r19,change 2 placement,frozen 2368.80 x 1769.04,-0.912,-18.717,-0.635,,,,,,r19_change2_layout.rst
r19,change 2 clock tree,frozen 2368.80 x 1769.04,0.033,0.000,0.099,,,,,,r19_change2_layout.rst
r19,change 2 global route,frozen 2368.80 x 1769.04,-0.104,-0.185,0.100,0,,,,,r19_change2_layout.rst
r19,change 2 routed extracted,frozen 2368.80 x 1769.04,-0.140,-0.421,0.026,,0,,,,r19_change2_layout.rst
r19,change 2 final,frozen 2368.80 x 1769.04,0.131,0.000,0.061,,0,94028,1457486,58.2,r19_change2_layout.rst
r20,final,frozen 2368.80 x 1769.04,0.142,0.000,0.063,,0,93483,,57.9,r20_release_1.4.rst
r20,change 2 final,frozen 2368.80 x 1769.04,0.131,0.000,0.061,0,0,94028,1457486,58.2,r20_release_1.4.rst
r21,final,frozen 2368.80 x 1769.04,0.148,0.000,0.072,0,0,94706,1452532,58.1,r21_release_1.5.rst
r21,change 2 final,frozen 2368.80 x 1769.04,,,,0,,,,,r21_release_1.5.rst
r22,final,frozen 2368.80 x 1769.04,0.146,0.000,0.066,0,0,94775,1452957,58.1,r22_release_1.6.rst
r22,change 2 final,frozen 2368.80 x 1769.04,0.130,0.000,0.063,0,0,95254,1464206,58.3,r22_release_1.6.rst
