stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,date,commit
synth,,,,,,8494,2026-12-23,0c65dfa
place,30.5,0,,,,,2026-12-23,c62650b
cts,18.0,0,,,,9607,2026-12-23,39ba230
cts,18.9,0,,,,9553,2026-12-23,39ba230
final,28.4,0,2.1,0,9,9659,2026-12-23,fae26f1
final,33.2,0,5.5,0,9,9675,2026-12-23,223cf61
eco,33.2,0,5.5,0,9,9675,2026-12-23,a92cc32
final,22.3,0,6.5,0,0,9662,2026-12-23,6ed170a
final,27.4,0,3.7,0,0,9663,2026-12-23,cfde1d8
eco,23.3,0,3.6,0,0,9570,2026-12-23,116ae09
basis,28.2,0,1.1,0,0,9842,2026-12-23,1402b1b
basis,26.2,0,3.6,0,0,9859,2026-12-23,6ac3859
fast-trial-place,23.0,0,,,,,2026-12-24,2d2a842
fast-final,17.8,0,4.8,0,0,9989,2026-12-24,2d2a842
fast-eco,17.8,0,4.8,0,0,9989,2026-12-24,40f7c10
metal,23.3,0,3.6,0,0,9570,2026-12-25,177c96a
eco,23.8,0,3.7,0,0,9571,2026-12-25,346b888
basis,25.6,0,3.7,0,0,9854,2026-12-25,346b888
fast-eco,24.7,0,7.9,0,0,9966,2026-12-25,346b888
metal,23.8,0,3.7,0,0,9571,2026-12-25,346b888
fast-eco,20.0,0,1.8,0,0,10061,2026-12-26,921bcf3
metal,23.8,0,3.7,0,0,9571,2026-12-26,5354a14
