run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilisation_pct,cells
synth1,2026-12-24,uncommitted,synth,,,,,,3025.1,,20418
place1,2026-12-24,uncommitted,place,83.7,0,12.5,0,,3448.2,57.7,20066
place2,2026-12-24,uncommitted,place,94.1,0,12.6,0,,3448.6,57.7,20075
place3,2026-12-24,uncommitted,place,65.0,0,12.7,0,,3448.1,57.7,20062
cts1,2026-12-24,uncommitted,cts (hold repair stopped),,,,,,,,
place4,2026-12-24,uncommitted,place,64.3,0,13.0,0,,3448.1,57.7,20062
cts3,2026-12-24,uncommitted,cts,-9.4,-9.4,-9.1,0,,4014.3,67.2,22139
cts4,2026-12-24,uncommitted,cts,2.0,0,10.0,0,,3751.0,62.8,22016
place5,2026-12-24,uncommitted,place,65.7,0,12.9,0,,3448.1,57.7,20062
cts5,2026-12-24,uncommitted,cts,3.3,0,10.0,0,,3751.0,62.8,22003
place6,2026-12-24,uncommitted,place,92.3,0,12.9,0,,3890.1,57.9,22442
cts6,2026-12-24,uncommitted,cts,23.6,0,9.8,0,,4048.5,60.2,23624
route6,2026-12-24,uncommitted,final (parasitics of the clock nets unread),,,,0,0,,,
place7,2026-12-24,uncommitted,place,91.2,0,12.8,0,,3973.8,59.1,22683
cts7,2026-12-24,uncommitted,cts,20.8,0,10.0,0,,4015.7,59.7,23173
final7,2026-12-24,uncommitted,final,10.2,0,1.0,0,0,4021.5,59.8,23238
final8,2026-12-24,uncommitted,final,13.1,0,-3.2,0,0,4030.5,59.9,23281
cts9,2026-12-24,uncommitted,cts (hold repair stopped),,,,,,,,
final10,2026-12-24,uncommitted,final,18.5,0,4.2,0,0,4049.8,60.2,23558
final12,2026-12-25,11cd4ed,final,8.5,0,3.0,0,0,4087.2,60.6,23801
final13,2026-12-26,e999efd,final,0.8,0,8.4,0,0,4087.1,60.6,23821
