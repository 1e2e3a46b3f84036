run,commit,level,stage reached,setup WNS ns,TNS ns,hold WNS ns,overflow,DRC count,cell area um2
2026-12-23-overflow-clock,bab94d6+,overflow,clock (stopped in hold repair),0.157,0,-0.216,,,3392
2026-12-23-overflow-clock,bab94d6+,overflow,clock,0.140,0,-0.011,,,3692
2026-12-23-overflow-clock,bab94d6+,overflow,clock,0.135,0,0.008,,,3533
2026-12-23-overflow-route,bab94d6+,overflow,route,0.109,0,0.028,0,12,
2026-12-23-overflow-route,bab94d6+,overflow,route,0.119,0,0.015,0,0,
2026-12-23-overflow-final,bab94d6+,overflow,sign-off,0.126,0,0.012,0,0,3518.5
2026-12-23-overflow-final,bab94d6+,overflow,sign-off,0.145,0,0.011,0,0,3507.2
2026-12-23-bank-synth-depth (PUB_DEPTH 4),12662af+,bank,synthesis,,,,,,5094
2026-12-23-bank-synth-depth (PUB_DEPTH 6),12662af+,bank,synthesis,,,,,,5478
2026-12-23-bank-synth-depth (PUB_DEPTH 8),12662af+,bank,synthesis,,,,,,5926
2026-12-23-overflow-final,b38b0e6+,overflow,sign-off,0.120,0,0.008,0,0,3538.8
2026-12-23-bank-final,89bf37b+,bank,sign-off,0.037,0,0.005,0,0,6825.3
2026-12-23-bank-final,b38b0e6+,bank,final,0.027,0,0.008,0,0,6896
2026-12-23-partition-grid (overflow),4246211+,overflow,final,0.137,0,0.012,0,0,3609
2026-12-23-partition-grid (bank scratch),4246211+,bank,final,0.038,0,0.012,0,0,6397
2026-12-23-top-route (first tree),ae8d9be+,top,clock,-0.049,-0.058,0.004,,,7016
2026-12-23-top-route (registers held),ec8dfbf+,top,clock,0.035,0,0.004,,,7105
2026-12-23-top-route,ec8dfbf+,top,global route (failed),,,,365633,,
2026-12-23-bank-signoff,1fdeb88,bank,sign-off (PASS),0.047,0,0.011,0,0,6326.8
2026-12-23-overflow-signoff,1fdeb88,overflow,sign-off (mutants fail),0.141,0,0.011,0,0,3543.5
2026-12-23-placement (bank),cf57f18+,bank,place,0.057,0,,,,
2026-12-23-placement (overflow),cf57f18+,overflow,place,0.191,0,,,,
2026-12-23-placement (top first),cf57f18+,top,place,-0.142,,,,,
2026-12-23-placement (top hub region),cf57f18+,top,place,0.043,0,,,,
2026-12-23-top-outline-trial,1fdeb88+,top,"global route (scratch, derived outline)",-0.020,-0.227,0.003,83,,
2026-12-23-derived-outline (bank),ca276e9,bank,final,0.031,0,0.010,0,0,6323
2026-12-23-derived-outline (overflow),ca276e9,overflow,final,0.115,0,0.011,0,0,3613
2026-12-23-derived-outline (top A),ca276e9,top,final,0.056,0,0.008,2480,0,7319
2026-12-23-derived-outline (top C),ca276e9+,top,final,0.057,0,0.006,,0,
2026-12-23-derived-outline (top D),ca276e9+,top,global route (failed gate),-0.727,-563.279,,4858,,
2026-12-23-derived-outline (top E),ca276e9+,top,final,0.037,0,0.005,2398,0,
2026-12-23-derived-outline (top F),ca276e9+,top,global route (failed gate),-0.019,-0.019,0.003,,,
2026-12-23-derived-outline (top G),ca276e9+,top,global route (failed gate),-0.030,-0.048,0.000,,,
2026-12-23-derived-outline (top H),ca276e9+,top,global route (failed gate),-0.043,-0.043,0.000,,,
2026-12-23-derived-outline (top I),ca276e9+,top,final,0.023,0,0.008,2639,0,7400
2026-12-23-derived-outline (top K),60e3bb7,top,final,0.022,0,0.005,617,0,7664
2026-12-23-derived-outline (top L),b620a77,top,global route (failed gate),-0.052,-2.006,0.002,,,
2026-12-23-derived-outline (top M),b620a77+,top,global route (failed gate),-0.101,-9.079,0.010,,,
2026-12-23-derived-outline (top N),1c6b3e7,top,final,0.022,0,0.005,617,0,7664
2026-12-23-signoff-all-levels (bank),1c6b3e7,bank,sign-off (PASS),0.037,0,0.008,0,0,6238.6
2026-12-23-signoff-all-levels (overflow),1c6b3e7,overflow,sign-off (OPEN: mutants),0.116,0,0.010,0,0,3541
2026-12-23-signoff-all-levels (top),1c6b3e7,top,sign-off (OPEN: mutants; levels),0.003,0,0.004,617,0,7439.5
2026-12-23-top-clock-tree (attempt 1),0c75bbc+,top,final (4 threads),0.046,0,0.002,,,7296
2026-12-23-top-clock-tree (attempt 2),0c75bbc+,top,global route (dropped),0.019,0,0.003,,,
2026-12-23-top-clock-tree (attempt 1 with tree repair),0c75bbc+,top,global route (failed gate),-0.069,-5.345,0.004,,,
2026-12-23-top-clock-tree (attempt 3),0c75bbc+,top,final (4 threads),0.046,0,0.001,,,7493
2026-12-23-top-clock-tree (attempt 3 with hold 5 ps),1caa82d+,top,global route (failed gate),-0.053,-2.653,0.004,,,
2026-12-23-top-clock-tree (attempt 3),1caa82d,top,sign-off timing only,0.047,0,0.002,,,7493
2026-12-23-eco-bank,2ac7cbd+,bank,eco,0.031,0,0.012,,0,6364
2026-12-23-eco-bank,2ac7cbd+,bank,sign-off (frozen slack electrical),0.037,0,0.011,,,6280
2026-12-23-eco-overflow (hold 8 ps),2ac7cbd+,overflow,eco (925 cells added; cap 758),0.114,0,0.012,,0,
2026-12-23-eco-overflow (hold 4 ps),2ac7cbd+,overflow,eco,0.114,0,0.010,,0,3642
2026-12-23-eco-overflow,2ac7cbd+,overflow,sign-off (frozen slack electrical),0.116,0,0.010,,,
2026-12-23-eco-top (one repair round),2ac7cbd+,top,eco (3 pins over 120 ps),0.045,0,0.005,,0,
2026-12-23-eco-top,2ac7cbd+,top,eco,0.045,0,0.005,,0,7567
2026-12-23-eco-top,2ac7cbd+,top,sign-off (frozen slack electrical),0.046,0,0.004,,,7343.2
2026-12-23-signoff-first-clean,e6b3092,bank,sign-off (PASS),0.037,0,0.008,,0,6238.6
2026-12-23-signoff-first-clean,e6b3092,overflow,sign-off (PASS),0.116,0,0.010,,0,3541.0
2026-12-23-signoff-first-clean,e6b3092,top,sign-off (PASS; own checks failed on a missing folder),0.047,0,0.002,,0,7269.3
2026-12-23-signoff-first-clean,e6b3092,bank,ECO sign-off (PASS),0.037,0,0.011,,0,6280.0
2026-12-23-signoff-first-clean,e6b3092,overflow,ECO sign-off (PASS),0.116,0,0.010,,0,3570.4
2026-12-23-signoff-first-clean,e6b3092,top,ECO sign-off (PASS; own checks failed on a missing folder),0.046,0,0.004,,0,7343.2
2026-12-23-signoff-both-steppings,4911f91,bank,sign-off (PASS),0.037,0,0.008,,0,6238.6
2026-12-23-signoff-both-steppings,4911f91,overflow,sign-off (PASS),0.116,0,0.010,,0,3541.0
2026-12-23-signoff-both-steppings,4911f91,top,sign-off (PASS),0.047,0,0.002,,0,7269.3
2026-12-23-signoff-both-steppings,4911f91,bank,ECO sign-off (PASS),0.037,0,0.011,,0,6280.0
2026-12-23-signoff-both-steppings,4911f91,overflow,ECO sign-off (PASS),0.116,0,0.010,,0,3570.4
2026-12-23-signoff-both-steppings,4911f91,top,ECO sign-off (PASS),0.046,0,0.004,,0,7343.2
2026-12-23-release,ddb6af6,bank,release sign-off (PASS),0.037,0,0.008,,0,6238.6
2026-12-23-release,ddb6af6,overflow,release sign-off (FAIL: mutants 25/30),0.116,0,0.010,,0,3541.0
2026-12-23-release,ddb6af6,top,release sign-off (FAIL: levels),0.047,0,0.002,,0,7269.3
2026-12-23-release,ddb6af6,bank,ECO release sign-off (PASS),0.037,0,0.011,,0,6280.0
2026-12-23-release,ddb6af6,overflow,ECO release sign-off (FAIL: mutants 25/30),0.116,0,0.010,,0,3570.4
2026-12-23-release,ddb6af6,top,ECO release sign-off (FAIL: levels),0.046,0,0.004,,0,7343.2
2026-12-24-release-1.0,7701bf6,bank,sign-off (PASS),0.037,0,0.008,,0,6238.6
2026-12-24-release-1.0,7701bf6,overflow,sign-off (PASS),0.116,0,0.010,,0,3541.0
2026-12-24-release-1.0,7701bf6,top,sign-off (PASS),0.047,0,0.002,,0,7269.3
2026-12-24-release-1.0,7701bf6,bank,ECO sign-off (PASS),0.037,0,0.011,,0,6280.0
2026-12-24-release-1.0,7701bf6,overflow,ECO sign-off (PASS),0.116,0,0.010,,0,3570.4
2026-12-24-release-1.0,7701bf6,top,ECO sign-off (PASS),0.046,0,0.004,,0,7343.2
2026-12-24-release-1.0,7701bf6,bank,release sign-off (PASS),0.037,0,0.008,,0,6238.6
2026-12-24-release-1.0,7701bf6,overflow,release sign-off (PASS),0.116,0,0.010,,0,3541.0
2026-12-24-release-1.0,7701bf6,top,release sign-off (PASS),0.047,0,0.002,,0,7269.3
2026-12-24-release-1.0,7701bf6,bank,ECO release sign-off (PASS),0.037,0,0.011,,0,6280.0
2026-12-24-release-1.0,7701bf6,overflow,ECO release sign-off (PASS),0.116,0,0.010,,0,3570.4
2026-12-24-release-1.0,7701bf6,top,ECO release sign-off (PASS),0.046,0,0.004,,0,7343.2
2026-12-24-release-1.1,a9d4a98,bank,sign-off (PASS),0.049,0,0.011,,0,6817.8
2026-12-24-release-1.1,a9d4a98,overflow,sign-off (PASS),0.116,0,0.010,,0,3541.0
2026-12-24-release-1.1,a9d4a98,top,sign-off (PASS),0.052,0,0.008,,0,7357.8
2026-12-24-release-1.1,a9d4a98,bank,ECO sign-off (PASS),0.049,0,0.011,,0,6855.7
2026-12-24-release-1.1,a9d4a98,overflow,ECO sign-off (PASS),0.116,0,0.010,,0,3570.4
2026-12-24-release-1.1,a9d4a98,top,ECO sign-off (FAIL: crossings),0.052,0,0.007,,0,7383.2
2026-12-24-release-1.1,a9d4a98,bank,release sign-off (PASS),0.049,0,0.011,,0,6817.8
2026-12-24-release-1.1,a9d4a98,overflow,release sign-off (PASS),0.116,0,0.010,,0,3541.0
2026-12-24-release-1.1,a9d4a98,top,release sign-off (PASS),0.052,0,0.008,,0,7357.8
2026-12-24-release-1.1,a9d4a98,bank,ECO release sign-off (PASS),0.049,0,0.011,,0,6855.7
2026-12-24-release-1.1,a9d4a98,overflow,ECO release sign-off (PASS),0.116,0,0.010,,0,3570.4
2026-12-24-release-1.1,a9d4a98,top,ECO release sign-off (PASS),0.052,0,0.007,,0,7383.2
2026-12-24-park-queue-9 (trial 4),5dff45f+,bank,final (10 places),0.026,0,0.012,,,6639
2026-12-24-park-queue-9 (trial 5),5dff45f+,bank,final (10 places; route aim 35 ps),0.049,0,0.012,,,6665
2026-12-24-park-queue-9 (trial 8),c6f3b7a,bank,final (9 places; route aim 35 ps),0.054,0,0.011,,,6544
2026-12-24-release-1.2,96ffbe0,bank,sign-off (PASS),0.061,0,0.010,,0,6459.7
2026-12-24-release-1.2,96ffbe0,overflow,sign-off (PASS),0.116,0,0.010,,0,3541.0
2026-12-24-release-1.2,96ffbe0,top,sign-off (PASS),0.076,0,0.008,,0,7251.5
2026-12-24-release-1.2,96ffbe0,bank,ECO sign-off (PASS),0.061,0,0.011,,0,6489.9
2026-12-24-release-1.2,96ffbe0,overflow,ECO sign-off (PASS),0.116,0,0.010,,0,3570.4
2026-12-24-release-1.2,96ffbe0,top,ECO sign-off (PASS),0.075,0,0.009,,0,7278.7
2026-12-24-release-1.2,96ffbe0,bank,release sign-off (PASS),0.061,0,0.010,,0,6459.7
2026-12-24-release-1.2,96ffbe0,overflow,release sign-off (PASS),0.116,0,0.010,,0,3541.0
2026-12-24-release-1.2,96ffbe0,top,release sign-off (PASS),0.076,0,0.008,,0,7251.5
2026-12-24-release-1.2,96ffbe0,bank,ECO release sign-off (PASS),0.061,0,0.011,,0,6489.9
2026-12-24-release-1.2,96ffbe0,overflow,ECO release sign-off (PASS),0.116,0,0.010,,0,3570.4
2026-12-24-release-1.2,96ffbe0,top,ECO release sign-off (PASS),0.075,0,0.009,,0,7278.7
2026-12-24-revision-1.3-top,4818740-,top,route (version B; stopped),-0.063,-4.553,0.020,,,
2026-12-24-revision-1.3-top,4818740,top,final (version A),0.057,0,0.008,,,
2026-12-25-release-1.3,44ecdef,bank,sign-off (PASS),0.061,0,0.010,,0,6459.7
2026-12-25-release-1.3,44ecdef,overflow,sign-off (PASS),0.116,0,0.010,,0,3541.0
2026-12-25-release-1.3,44ecdef,top,sign-off (PASS),0.061,0,0.008,,0,7411.9
2026-12-25-release-1.3,44ecdef,bank,ECO sign-off (PASS),0.061,0,0.011,,0,6489.9
2026-12-25-release-1.3,44ecdef,overflow,ECO sign-off (PASS),0.116,0,0.010,,0,3570.4
2026-12-25-release-1.3,44ecdef,top,ECO sign-off (PASS),0.061,0,0.007,,0,7438.5
2026-12-25-release-1.3,44ecdef,bank,release sign-off (PASS),0.061,0,0.010,,0,6459.7
2026-12-25-release-1.3,44ecdef,overflow,release sign-off (PASS),0.116,0,0.010,,0,3541.0
2026-12-25-release-1.3,44ecdef,top,release sign-off (PASS),0.061,0,0.008,,0,7411.9
2026-12-25-release-1.3,44ecdef,bank,ECO release sign-off (PASS),0.061,0,0.011,,0,6489.9
2026-12-25-release-1.3,44ecdef,overflow,ECO release sign-off (PASS),0.116,0,0.010,,0,3570.4
2026-12-25-release-1.3,44ecdef,top,ECO release sign-off (PASS),0.061,0,0.007,,0,7438.5
2026-12-25-scan-enable-timing,141c030,overflow,sign-off timing group (8 passed),0.116,0,0.010,,,
2026-12-25-scan-enable-timing,141c030,overflow,ECO sign-off timing group (8 passed),0.116,0,0.010,,,
2026-12-25-scan-enable-timing,141c030,bank,sign-off timing group (8 passed),0.062,0,0.010,,,
2026-12-25-scan-enable-timing,141c030,bank,ECO sign-off timing group (8 passed),0.062,0,0.011,,,
2026-12-25-scan-enable-timing,141c030,top,sign-off timing group (constrained failed),0.031,0,0.009,,,
2026-12-25-scan-enable-timing,141c030,top,ECO sign-off timing group (constrained failed),0.031,0,0.005,,,
2026-12-25-revision-1.4,540b084,bank,sign-off (PASS),0.057,0,0.011,,0,6665.5
2026-12-25-revision-1.4,540b084,overflow,sign-off (PASS),0.116,0,0.010,,0,3541.0
2026-12-25-revision-1.4,cef700a,top,sign-off (PASS),0.055,0,0.007,,0,7540.9
2026-12-25-revision-1.4,cef700a,bank,ECO sign-off (PASS),0.058,0,0.011,,0,6706.0
2026-12-25-revision-1.4,cef700a,overflow,ECO sign-off (PASS),0.116,0,0.010,,0,3570.4
2026-12-25-revision-1.4,cef700a,top,ECO sign-off (PASS),0.050,0,0.004,,0,7567.0
2026-12-25-revision-1.4,540b084,top,sign-off (FAIL: crossings),,,,,,
2026-12-25-revision-1.4,864b3fc,top,sign-off (FAIL: sdc),,,,,,
2026-12-25-revision-1.4-layout2,138870d,bank,place,0.051,0,,,,6451.7
2026-12-25-revision-1.4-layout2,138870d+,bank,place (high synthesis effort),0.067,0,,,,6384.9
2026-12-25-revision-1.4-layout2,138870d+,bank,final (high effort; flow's report),0.056,0,0.010,,,6658
2026-12-25-revision-1.4-layout2,138870d+,bank,place (high effort and area recovery),0.027,0,,,,6360
2026-12-25-revision-1.4-layout2,138870d+,bank,final (high effort and area recovery; flow's report),0.054,0,0.009,,,6559
2026-12-25-revision-1.4-layout2,5cbc979+,bank,place (two-cycle forward; high effort),0.047,0,,,,6328
2026-12-25-revision-1.4-layout2,fc30203,bank,place,0.031,0,,,,6297
2026-12-25-revision-1.4-layout2,fc30203,bank,final (flow's report),0.051,0,0.010,,,6512
2026-12-25-revision-1.4-layout2,fc30203+,bank,place (31c353c's bank RTL without forwards),0.030,0,,,,6304
2026-12-25-revision-1.4-layout2,5dd597b,bank,sign-off (PASS),0.061,0,0.008,,0,6428.3
2026-12-25-revision-1.4-layout2,5dd597b,overflow,sign-off (PASS),0.116,0,0.010,,0,3541.0
2026-12-25-revision-1.4-layout2,5dd597b,top,sign-off (PASS),0.038,0,0.009,,0,7289.9
2026-12-25-revision-1.4-layout2,5dd597b,bank,ECO sign-off (PASS),0.061,0,0.010,,0,6469.6
2026-12-25-revision-1.4-layout2,5dd597b,overflow,ECO sign-off (PASS),0.116,0,0.010,,0,3570.4
2026-12-25-revision-1.4-layout2,5dd597b,top,ECO sign-off (PASS),0.027,0,0.006,,0,7309.3
2026-12-26-release-1.4,37ce85c,bank,release sign-off (PASS),0.061,0,0.008,,0,6428.3
2026-12-26-release-1.4,37ce85c,overflow,release sign-off (PASS),0.116,0,0.010,,0,3541.0
2026-12-26-release-1.4,37ce85c,top,release sign-off (PASS),0.038,0,0.009,,0,7289.9
2026-12-26-release-1.4,37ce85c,bank,ECO release sign-off (PASS),0.061,0,0.010,,0,6469.6
2026-12-26-release-1.4,37ce85c,overflow,ECO release sign-off (PASS),0.116,0,0.010,,0,3570.4
2026-12-26-release-1.4,37ce85c,top,ECO release sign-off (PASS),0.027,0,0.006,,0,7309.3
