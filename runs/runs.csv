level,run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilisation_pct,cells
qdb_tile,synth1,2026-12-24,uncommitted,synth,,,,,,3025.1,,20418
qdb_tile,place1,2026-12-24,uncommitted,place,83.7,0,12.5,0,,3448.2,57.7,20066
qdb_tile,place2,2026-12-24,uncommitted,place,94.1,0,12.6,0,,3448.6,57.7,20075
qdb_tile,place3,2026-12-24,uncommitted,place,65.0,0,12.7,0,,3448.1,57.7,20062
qdb_tile,cts1,2026-12-24,uncommitted,cts (hold repair stopped),,,,,,,,
qdb_tile,place4,2026-12-24,uncommitted,place,64.3,0,13.0,0,,3448.1,57.7,20062
qdb_tile,cts3,2026-12-24,uncommitted,cts,-9.4,-9.4,-9.1,0,,4014.3,67.2,22139
qdb_tile,cts4,2026-12-24,uncommitted,cts,2.0,0,10.0,0,,3751.0,62.8,22016
qdb_tile,place5,2026-12-24,uncommitted,place,65.7,0,12.9,0,,3448.1,57.7,20062
qdb_tile,cts5,2026-12-24,uncommitted,cts,3.3,0,10.0,0,,3751.0,62.8,22003
qdb_tile,place6,2026-12-24,uncommitted,place,92.3,0,12.9,0,,3890.1,57.9,22442
qdb_tile,cts6,2026-12-24,uncommitted,cts,23.6,0,9.8,0,,4048.5,60.2,23624
qdb_tile,route6,2026-12-24,uncommitted,final (parasitics of the clock nets unread),,,,0,0,,,
qdb_tile,place7,2026-12-24,uncommitted,place,91.2,0,12.8,0,,3973.8,59.1,22683
qdb_tile,cts7,2026-12-24,uncommitted,cts,20.8,0,10.0,0,,4015.7,59.7,23173
qdb_tile,final7,2026-12-24,uncommitted,final,10.2,0,1.0,0,0,4021.5,59.8,23238
qdb_tile,final8,2026-12-24,uncommitted,final,13.1,0,-3.2,0,0,4030.5,59.9,23281
qdb_tile,cts9,2026-12-24,uncommitted,cts (hold repair stopped),,,,,,,,
qdb_tile,final10,2026-12-24,uncommitted,final,18.5,0,4.2,0,0,4049.8,60.2,23558
qdb,synth1,2026-12-24,uncommitted,synth,,,,,,,,25020
qdb,place1,2026-12-24,uncommitted,place,-2067.2,-379201.8,-6.8,34110,,4137.2,24.8,29295
qdb,synth2,2026-12-24,uncommitted,synth,,,,,,,,27450
qdb,place2,2026-12-24,uncommitted,place,-1844.7,-340866.8,-2.5,28880,,4508.0,27.1,31852
qdb,place3,2026-12-24,6130fae,place,-1408.1,-378247.6,-8.6,0,,4149.0,24.6,30491
qdb,place4,2026-12-24,da987e0,place,-1146.8,-355695.6,-4.9,0,,4118.7,24.4,30400
qdb,place5,2026-12-24,6d020d6,place,-1534.0,-448111.7,-5.0,,,4118.7,24.4,30400
qdb,place6,2026-12-24,uncommitted,place,-310.4,,,,,,,
qdb,place7,2026-12-24,53ec2b5,place,-28.9,-28.9,-8.5,,,4130.0,24.5,30431
qdb,place8,2026-12-24,1ddaa46,place,-50.0,,,1040,,,,
qdb,place9,2026-12-24,c2c8062,place,2.9,0.0,-12.5,0,,4127.4,16.6,30375
qdb,route9,2026-12-24,c2c8062,route,,,,0,0,,,
qdb_tile,final12,2026-12-25,11cd4ed,final,8.5,0,3.0,0,0,4087.2,60.6,23801
qdb,run15,2026-12-25,e75e324,final,60.2,,-48.7,0,0,4325.1,,31931
qdb,run17,2026-12-25,2a2ba63,final,-11.8,,-33.2,0,0,4735.4,,37579
qdb,run18,2026-12-25,0c1934c,final,-76.2,,9.5,0,0,5240.3,,44492
qdb,run19,2026-12-25,2a86274,final,-16.2,,-8.7,0,0,,,
qdb,run19b,2026-12-25,6a99ebd,final,-18.4,,-24.3,0,0,4879.7,,39449
qdb,run20,2026-12-25,9a6baa0,final,20.2,,-0.6,0,,,,
qdb,run20b,2026-12-25,f33476f,final,21.5,,8.9,0,30217,,,
qdb,run21,2026-12-25,1c7ebd9,final,23.5,,8.5,0,120,,,
qdb_tile,final13,2026-12-26,e999efd,final,0.8,0,8.4,0,0,4087.1,60.6,23821
qdb,run23,2026-12-26,217138e,final,22.3,,8.8,0,2,4809.0,,38504
qdb,run24,2026-12-26,a1e3ba3,final,45.2,,17.0,0,0,4839.8,,38915
qdb,run24b,2026-12-26,5ddcf3e,final,45.2,,17.0,0,0,4839.6,,38914
qdb_tile,final14,2026-12-26,ee6ca93,final,17.1,0,8.4,0,0,4062.7,60.6,23638
qdb,run25,2026-12-26,53b62cc,route (clean stage; clock-skew ECO stopped),,,,0,,,,
qdb_tile,final15-8t,2026-12-26,0bd416b,final (sign-off FAIL: slack; electrical),24.3,,-0.9,0,0,4054.3,,23535
qdb_tile,final15,2026-12-26,7884957,final (sign-off FAIL: slack),36.5,,-0.8,0,0,4053.6,,23510
qdb,run26,2026-12-27,726dcbc,final (sign-off FAIL: rtl; drc; levels; record),21.4,,10.2,0,4,4904.4,,38206
qdb_tile,final16,2026-12-27,5eb0060,final (sign-off PASS),15.6,,7.7,0,0,4066.0,,
qdb_tile,final17,2026-12-27,6a716db,final (sign-off PASS),6.1,,8.8,0,0,4066.6,60.7,23703
qdb,run27,2026-12-27,6a716db,final (sign-off FAIL: rtl; routing; slack; electrical; record),-97.8,-288.8,10.2,0,0,4830.8,,37194
qdb,run28,2026-12-27,544ccdf,final (sign-off FAIL: slack; clocks; electrical; routing; drc),-10.7,-32.6,10.0,0,1,4825.2,,36957
qdb_tile,final18,2026-12-27,215a3b7,final (sign-off PASS),6.8,,7.8,0,0,4066.7,,
qdb,run29,2026-12-27,198de9b,final (sign-off FAIL: slack; clocks; electrical; record),-5.3,-6.7,9.7,0,0,4866.1,,37522
qdb_tile,final19,2026-12-28,33bf668,final (sign-off PASS),12.5,,4.3,0,0,4058.1,60.7,23529
qdb,run31,2026-12-28,1ad0360,final (sign-off FAIL: routing; ir; drc; slack; clocks),-63.1,-87.6,10.1,0,6,4980.0,,38869
qdb,run32,2026-12-28,ac7b7b7,route (clean stage running; 15 router markers after the routed hold stage),,,,0,15,,,
