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
2026-12-23-top-outline-trial,1fdeb88+,top,global route (scratch, derived outline),-0.020,-0.227,0.003,83,,
