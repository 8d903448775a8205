run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilisation_pct,cells
synth1,2026-12-24,uncommitted,synth,,,,,,,,25020
place1,2026-12-24,uncommitted,place,-2067.2,-379201.8,-6.8,34110,,4137.2,24.8,29295
synth2,2026-12-24,uncommitted,synth,,,,,,,,27450
place2,2026-12-24,uncommitted,place,-1844.7,-340866.8,-2.5,28880,,4508.0,27.1,31852
place3,2026-12-24,6130fae,place,-1408.1,-378247.6,-8.6,0,,4149.0,24.6,30491
place4,2026-12-24,da987e0,place,-1146.8,-355695.6,-4.9,0,,4118.7,24.4,30400
place5,2026-12-24,6d020d6,place,-1534.0,-448111.7,-5.0,,,4118.7,24.4,30400
place6,2026-12-24,uncommitted,place,-310.4,,,,,,,
place7,2026-12-24,53ec2b5,place,-28.9,-28.9,-8.5,,,4130.0,24.5,30431
place8,2026-12-24,1ddaa46,place,-50.0,,,1040,,,,
place9,2026-12-24,c2c8062,place,2.9,0.0,-12.5,0,,4127.4,16.6,30375
route9,2026-12-24,c2c8062,route,,,,0,0,,,
run15,2026-12-25,e75e324,final,60.2,,-48.7,0,0,4325.1,,31931
run17,2026-12-25,2a2ba63,final,-11.8,,-33.2,0,0,4735.4,,37579
run18,2026-12-25,0c1934c,final,-76.2,,9.5,0,0,5240.3,,44492
run19,2026-12-25,2a86274,final,-16.2,,-8.7,0,0,,,
run19b,2026-12-25,6a99ebd,final,-18.4,,-24.3,0,0,4879.7,,39449
run20,2026-12-25,9a6baa0,final,20.2,,-0.6,0,,,,
run20b,2026-12-25,f33476f,final,21.5,,8.9,0,30217,,,
run21,2026-12-25,1c7ebd9,final,23.5,,8.5,0,120,,,
run23,2026-12-26,217138e,final,22.3,,8.8,0,2,4809.0,,38504
run24,2026-12-26,a1e3ba3,final,45.2,,17.0,0,0,4839.8,,38915
run24b,2026-12-26,5ddcf3e,final,45.2,,17.0,0,0,4839.6,,38914
