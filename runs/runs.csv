level,run,stage reached,setup WNS (ps),setup TNS (ps),hold WNS (ps),overflow,DRC count,area (um2),record
xbar_quadrant,partition flow,placement,+64.0,0,not run,not run,not run,11225,placement.rst
xbar_global,partition flow,placement,+22.0,0,not run,not run,not run,11672,placement.rst
xbar_top,port buffers left to repair,placement,+99.1,0,not run,not run,not run,1576,placement.rst
xbar_top,"port buffers kept, trace stages in regions",placement,-75.3,-5903.7,not run,not run,not run,1555,placement.rst
xbar_top,port buffers fixed at their pins,placement,-489.9,-42815.9,not run,not run,not run,not recorded,placement.rst
xbar_top,regions removed,placement,+123.8,0,not run,not run,not run,not recorded,placement.rst
xbar_top,trace stages fixed at their pins,placement,+22.1,0,not run,not run,not run,1572,placement.rst
xbar_quadrant,macro clock pins back on their gates,clock tree,+2.1,0,+5.1,not run,not run,11535,backend.rst
xbar_quadrant,macro clock gates hung one by one on a tree net,clock tree,+16.2,0,+5.8,not run,not run,not recorded,backend.rst
xbar_quadrant,macro clock gates on a branch of their own,clock tree,+32.5,0,+6.1,not run,not run,not recorded,backend.rst
xbar_quadrant,macro pins off the M4 tracks,detailed route (failed: DRT-0073 on 1602 macro pins),+57.4,0,+7.0,0,not run,11302,backend.rst
xbar_quadrant,"pins on tracks, scan_en setup dropped after the tree",final,+182.3,0,+7.6,0,0,11310,backend.rst
xbar_quadrant,port buffers and the macro branch amid its gates,final,+195.7,0,+7.0,0,0,11298,backend.rst
xbar_global,macro clock branches within 80 um,clock tree,-23.0,-161.7,+6.5,not run,not run,11751,backend.rst
xbar_global,"macro clock branches within 160 um, buffer amid the gates",clock tree,+93.1,0,+5.2,not run,not run,11711,backend.rst
xbar_global,"macro clock branches within 160 um, buffer near the tree",clock tree,+108.9,0,+5.7,not run,not run,not recorded,backend.rst
xbar_global,"pins on tracks, scan_en setup dropped after the tree",final,+135.7,0,+7.5,0,0,11767,backend.rst
xbar_global,port buffers and the macro branch amid its gates,final,+155.2,0,+5.8,0,0,11786,backend.rst
xbar_top,"clock trees, clk_ctrl not aligned",clock tree,-128.3,-771.5,-66.2,not run,not run,not recorded,xbar_top_cts.rst
xbar_top,"clk_ctrl aligned at its root, 5.1 and 5.4 um channels",global route (failed: 12016 edges over),+61.8,0,+6.7,12636,not run,not recorded,xbar_top_channels.rst
xbar_top,"north and south strips of 5.0 um, 7.7 and 8.0 um channels",final,+77.4,0,+8.6,0,0,1827,xbar_top_channels.rst
xbar_top,same flow on the partitions' later views,final,+68.7,0,+8.9,0,0,1805,xbar_top_route.rst
xbar_top,"whole sign-off run (FAIL: levels)",sign-off,+79.1,0,+8.6,0,0,1648,xbar_top_route.rst
xbar_quadrant,"whole sign-off run (FAIL: electrical, mutants, record)",sign-off,+189.8,0,+5.5,0,0,11310,signoff_partitions.rst
xbar_quadrant,whole sign-off run (PASS),sign-off,+196.5,0,+6.3,0,0,11298,signoff_partitions.rst
xbar_global,"whole sign-off run (FAIL: mutants)",sign-off,+156.5,0,+7.0,0,0,11786,signoff_partitions.rst
xbar_global,whole sign-off run (PASS),sign-off,+156.5,0,+7.0,0,0,11786,signoff_partitions.rst
xbar_top,"second whole sign-off run, partitions passing",sign-off (PASS),+79.1,0,+8.6,0,0,1648,xbar_top_route.rst
xbar_quadrant,"B0 repair targets and clock pin skew (f451978), whole sign-off (FAIL: record)",sign-off,+191.1,0,+8.6,0,0,11603,b0_eco.rst
xbar_top,"B0 repair targets and clock pin skew (f451978), flow, hold buffers 14.2% of logic area",final,+77.6,0,+1.8 at 10 ps,0,0,1951,b0_eco.rst
xbar_quadrant,"hold repair with delay cells (ba6d48e), flow",final,+193.0,0,+6.3 at 10 ps,0,0,11583,b0_eco.rst
xbar_global,"hold repair with delay cells (ba6d48e), flow",final,+144.6,0,+6.9 at 10 ps,0,0,12227,b0_eco.rst
xbar_top,"hold repair with delay cells (ba6d48e), flow, hold cells 9.0% of logic area",final,+38.4,0,+7.6 at 10 ps,0,0,1864,b0_eco.rst
xbar_quadrant,"B0 ECO with a whole setup repair, 3,391 cells changed",B0 ECO,+196.7,0,+3.8 at 10 ps,0,0,11490,b0_eco.rst
xbar_global,"B0 ECO with a whole setup repair, 5,618 cells changed",B0 ECO,+156.5,0,+3.0 at 10 ps,0,0,12019,b0_eco.rst
xbar_quadrant,"B0 ECO, 6 ps margin at missed ends only, 1 cell changed (ec3b4cc)",B0 ECO,+190.8,0,+6.2 at 10 ps,0,0,11583,b0_eco.rst
xbar_global,"B0 ECO, 6 ps margin at missed ends only, 1 cell changed (ec3b4cc)",B0 ECO,+142.4,0,+6.9 at 10 ps,0,0,12227,b0_eco.rst
xbar_top,"B0 ECO, nothing to repair (ec3b4cc)",B0 ECO,+39.2,0,+7.6 at 10 ps,0,0,1864,b0_eco.rst
xbar_quadrant,"make signoff, clean checkout (af1a920)",sign-off (PASS),+190.6,0,+10.6,0,0,11583,signoff_af1a920.rst
xbar_global,"make signoff, clean checkout (af1a920)",sign-off (PASS),+141.1,0,+10.5,0,0,12227,signoff_af1a920.rst
xbar_top,"make signoff, clean checkout (af1a920)",sign-off (PASS),+40.8,0,+10.9,0,0,1864,signoff_af1a920.rst
xbar_quadrant,"make signoff, clean checkout (af1a920), B0",sign-off (PASS),+190.6,0,+6.8 at 10 ps,0,0,11583,signoff_af1a920.rst
xbar_global,"make signoff, clean checkout (af1a920), B0",sign-off (PASS),+141.1,0,+6.5 at 10 ps,0,0,12227,signoff_af1a920.rst
xbar_top,"make signoff, clean checkout (af1a920), B0",sign-off (PASS),+40.8,0,+6.9 at 10 ps,0,0,1864,signoff_af1a920.rst
xbar_quadrant,"1.2 GHz grade, first layout, first budgets (07437c2)",final stage,+25.5,0,+6.4 at 10 ps,not kept,not kept,not kept,g1200_closure.rst
xbar_global,"1.2 GHz grade, first layout, first budgets (07437c2)",final stage,+6.0,0,-3.0 at 10 ps,not kept,not kept,not kept,g1200_closure.rst
xbar_top,"1.2 GHz grade, first layout, first budgets (07437c2)",final stage,+30.7,0,+6.6 at 10 ps,not kept,not kept,not kept,g1200_closure.rst
xbar_global,"1.2 GHz grade, run 4, IR on release 1.0's grid (8a3de77)",power and IR run (FAIL 1.18%),+18.3,0,+7.1 at 10 ps,not kept,not kept,not kept,g1200_closure.rst
xbar_global,"1.2 GHz grade, run 6, first whole run (96b3134)",sign-off (FAIL port buffers),+31.9,0,+2.8 at 10 ps,not kept,0,not kept,g1200_closure.rst
xbar_top,"1.2 GHz grade, run 10, first whole run (6accc7c)",sign-off (FAIL hold),not kept,0,-0.86 at 10 ps,not kept,not kept,not kept,g1200_closure.rst
xbar_top,"1.2 GHz grade, run 12, partition clocks one buffer earlier",flat timing (FAIL hold),+16.6 flat,0,-3.1 flat,not kept,0,not kept,g1200_closure.rst
xbar_quadrant,"1.2 GHz grade, release 1.1 layout (e32c7e4)",final stage,+34.5,0,+7.5 at 10 ps,not kept,0,11516,g1200_closure.rst
xbar_global,"1.2 GHz grade, release 1.1 layout (e32c7e4)",final stage,+23.9,0,+6.3 at 10 ps,not kept,0,12279,g1200_closure.rst
xbar_top,"1.2 GHz grade, release 1.1 layout (e32c7e4)",final stage,+2.5 (flow only path),0,+9.5 at 10 ps,not kept,0,1917,g1200_closure.rst
xbar_quadrant,"1.2 GHz grade, make signoff GRADE=1200, clean checkout (e32c7e4)",sign-off (PASS),+46.0,0,+7.3 at 10 ps,not read,0,11516,release_1_1.rst
xbar_global,"1.2 GHz grade, make signoff GRADE=1200, clean checkout (e32c7e4)",sign-off (PASS),+29.2,0,+6.3 at 10 ps,not read,0,12279,release_1_1.rst
xbar_top,"1.2 GHz grade, make signoff GRADE=1200, clean checkout (e32c7e4)",sign-off (PASS),+23.5,0,+8.5 at 10 ps,not read,0,1917,release_1_1.rst
xbar_quadrant,"release 1.0, make signoff, clean checkout (e32c7e4)",sign-off (PASS),+156.0,0,+9.5,0,0,11486,release_1_1.rst
xbar_global,"release 1.0, make signoff, clean checkout (e32c7e4)",sign-off (PASS),+124.9,0,+8.2,0,0,12020,release_1_1.rst
xbar_top,"release 1.0, make signoff, clean checkout (e32c7e4)",sign-off (PASS),+60.7,0,+11.5,0,0,1896,release_1_1.rst
xbar_quadrant,"release 1.0, make signoff, clean checkout (e32c7e4), B0",sign-off (PASS),+146.4,0,+7.3 at 10 ps,0,0,11486,release_1_1.rst
xbar_global,"release 1.0, make signoff, clean checkout (e32c7e4), B0",sign-off (PASS),+124.9,0,+6.3 at 10 ps,0,0,12020,release_1_1.rst
xbar_top,"release 1.0, make signoff, clean checkout (e32c7e4), B0",sign-off (PASS),+60.7,0,+7.5 at 10 ps,0,0,1896,release_1_1.rst
xbar_quadrant,"release 1.3, make signoff, clean checkout (2605333)",sign-off (PASS),+156.0,0,+9.5,not read,0,11486,release_1_3.rst
xbar_global,"release 1.3, make signoff, clean checkout (2605333)",sign-off (PASS),+124.9,0,+8.2,not read,0,12020,release_1_3.rst
xbar_top,"release 1.3, make signoff, clean checkout (2605333)",sign-off (PASS),+55.8,0,+10.3,not read,0,1919,release_1_3.rst
xbar_quadrant,"release 1.3, make signoff, clean checkout (2605333), B0",sign-off (PASS),+146.4,0,+7.3 at 10 ps,not read,0,11486,release_1_3.rst
xbar_global,"release 1.3, make signoff, clean checkout (2605333), B0",sign-off (PASS),+124.9,0,+6.3 at 10 ps,not read,0,12020,release_1_3.rst
xbar_top,"release 1.3, make signoff, clean checkout (2605333), B0",sign-off (PASS),+55.8,0,+6.3 at 10 ps,not read,0,1919,release_1_3.rst
xbar_quadrant,"release 1.3, 1.2 GHz grade, make signoff GRADE=1200, clean checkout (2605333)",sign-off (PASS),+46.0,0,+7.3 at 10 ps,not read,0,11516,release_1_3.rst
xbar_global,"release 1.3, 1.2 GHz grade, make signoff GRADE=1200, clean checkout (2605333)",sign-off (PASS),+29.2,0,+6.3 at 10 ps,not read,0,12279,release_1_3.rst
xbar_top,"release 1.3, 1.2 GHz grade, make signoff GRADE=1200, clean checkout (2605333)",sign-off (PASS),+46.8,0,+3.8 at 10 ps,not read,0,1890,release_1_3.rst
xbar_quadrant,"release 1.3, derivative, make signoff VARIANT=wide, clean checkout (2605333)",sign-off (PASS),+131.5,0,+7.1 at 10 ps,not read,0,11670,release_1_3.rst
xbar_global,"release 1.3, derivative, make signoff VARIANT=wide, clean checkout (2605333)",sign-off (PASS),+63.8,0,+8.4 at 10 ps,not read,0,12156,release_1_3.rst
xbar_top,"release 1.3, derivative, make signoff VARIANT=wide, clean checkout (2605333)",sign-off (PASS),+97.1,0,+9.3 at 10 ps,not read,0,1942,release_1_3.rst
xbar_quadrant,"release 1.3, first start (a8f407a)",sign-off of the partitions (ERROR bench build),not run,not run,not run,not run,not run,not run,release_1_3.rst
