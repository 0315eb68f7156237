date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
2026-12-22T19:51,uncommitted,srse_tile,synth LANES=1,-25,n/a,n/a,n/a,n/a,12947.2
2026-12-22T19:51,uncommitted,srse_tile,synth LANES=2,-44,n/a,n/a,n/a,n/a,16089.8
2026-12-22T19:55,uncommitted,srse_tile,place,-276.2,-588226.7,n/a,n/a,n/a,20117.6
2026-12-22T20:00,uncommitted,srse_tile,place,-259.5,-326252.2,n/a,n/a,n/a,20095.0
2026-12-22T20:21,uncommitted,srse_tile,place,-295.8,-515244.3,n/a,n/a,n/a,19901.8
2026-12-22T20:33,uncommitted,srse_tile,place,-168.7,-307577.5,n/a,n/a,n/a,17661.4
2026-12-22T20:42,uncommitted,srse_tile,place,-139.7,-124537.2,n/a,n/a,n/a,17467.4
2026-12-22T20:43,uncommitted,srse_top,place,-144.9,-27776.4,n/a,n/a,n/a,24227.1
2026-12-22T20:48,uncommitted,srse_tile,place,-151.3,-256888.3,n/a,n/a,n/a,17881.3
2026-12-22T20:50,uncommitted,srse_tile,place,-140.5,-103523.7,n/a,n/a,n/a,17706.3
2026-12-22T20:57,uncommitted,srse_tile,place,-48.9,-7081.2,n/a,n/a,n/a,17645.1
2026-12-22T20:57,uncommitted,srse_top,place,-159.6,-74976.7,n/a,n/a,n/a,22682.7
2026-12-22T21:01,uncommitted,srse_tile,place,17.7,0.0,n/a,n/a,n/a,17197.4
2026-12-22T21:04,uncommitted,srse_top,place,-3.3,-6.1,n/a,n/a,n/a,21948.2
2026-12-22T21:07,uncommitted,srse_tile,place,23.5,0.0,n/a,n/a,n/a,17366.7
2026-12-22T21:07,uncommitted,srse_top,place,-12.2,-171.5,n/a,n/a,n/a,20838.5
2026-12-22T21:13,uncommitted,srse_tile,place,24.8,0.0,n/a,n/a,n/a,17100.4
2026-12-22T21:13,uncommitted,srse_top,place,-37.1,-1329.8,n/a,n/a,n/a,20989.5
2026-12-22T21:21,uncommitted,srse_top,place,-9.6,-268.3,n/a,n/a,n/a,20216.5
2026-12-22T21:37,uncommitted,srse_tile,place,21.0,0.0,n/a,n/a,n/a,17278.4
2026-12-22T21:41,uncommitted,srse_top,place,-300.0,-75729.8,n/a,n/a,n/a,n/a
2026-12-22T21:46,uncommitted,srse_tile,place,20.5,0.0,n/a,n/a,n/a,17282.6
2026-12-22T21:48,uncommitted,srse_top,place,2.8,0.0,n/a,n/a,n/a,20160.1
2026-12-22T21:53,uncommitted,srse_tile,place,21.2,0.0,n/a,n/a,n/a,17290.5
2026-12-22T21:55,uncommitted,srse_top,place,0.3,0.0,n/a,n/a,n/a,19989.8
2026-12-22T21:58,uncommitted,srse_tile,place,21.2,0.0,n/a,n/a,n/a,17290.5
2026-12-22T21:59,uncommitted,srse_top,place,0.3,0.0,n/a,n/a,n/a,19989.8
2026-12-22T23:05,f875123,srse_tile,place,20.4,0.0,n/a,n/a,n/a,n/a
2026-12-22T23:05,f875123,srse_top,place,-4.2,-5.6,n/a,n/a,n/a,n/a
2026-12-23T00:35,uncommitted,srse_tile,groute two tap columns,n/a,n/a,n/a,41890,n/a,n/a
2026-12-23T00:55,uncommitted,srse_tile,final three tap columns,-106.9,-18688.1,5.4,8803,16,18203.2
2026-12-23T01:05,uncommitted,srse_tile,final extraction rules,-137.2,-35847.4,5.5,n/a,16,n/a
2026-12-23T01:20,uncommitted,srse_tile,final bank branch,-9.0,-13.1,5.8,127,16,18351.2
2026-12-23T01:25,uncommitted,srse_top,final on tile views of bank branch,-56.6,-8921.4,5.5,n/a,24,21856.8
2026-12-23T02:00,uncommitted,srse_tile,final bank gap,-65.5,-14619.4,5.4,20,0,n/a
2026-12-23T02:30,uncommitted,srse_tile,final cut register and scan_free,3.6,0.0,7.6,59,0,18263.8
2026-12-23T02:45,uncommitted,srse_top,final scan ports at 407 ps,-219.8,-56071.8,2.0,0,10,21312.0
2026-12-23T03:50,37f5a8c,srse_tile,final,-10.6,-44.3,8.1,256,0,18386.5
2026-12-23T03:50,37f5a8c,srse_top,final,0.9,0.0,7.2,0,12,21042.5
2026-12-23T08:20,a8f357f,srse_tile,final ECO stage and shift-mode hold,7.0,0.0,7.1,398,0,18477.0
2026-12-23T09:00,82aa689,srse_top,final pins off straps tree kept ECO stage,3.2,0.0,7.6,1,0,21186.5
2026-12-23T15:40,bb280ce,srse_tile,final one lane layout c,4.2,0.0,7.0,854,0,14476.4
2026-12-23T16:40,205cfa9,srse_tile,final run J clock cells off row ends,8.8,0.0,6.6,890,0,14361.8
2026-12-23T16:00,d174134,srse_top,final one-lane tile of layout c,-82.0,-15369.6,1.1,n/a,0,n/a
2026-12-23T18:15,205cfa9,srse_top,final tile of run J pins widened by half a pin,-63.1,n/a,2.4,n/a,0,n/a
2026-12-23T18:30,e1840e2,srse_top,final run G threshold copy in the engines,1.3,0.0,8.0,n/a,0,21802.9
2026-12-23T22:00,80f597d,srse_top,final run H clock tree cells keep their threshold (tile run J),3.5,0.0,8.0,n/a,0,21802.9
2026-12-23T22:58,8a51220,srse_tile,final run K each rail's own straps at row ends,4.4,0.0,5.5,858,0,14572.0
2026-12-23T23:05,8a51220,srse_top,final run H on the tile of run K,3.5,0.0,9.2,n/a,0,21289.1
2026-12-24T03:55,4eeabe8,srse_tile,final run L bank clocks balanced before the trunk delay,5.0,0.0,7.0,736,0,14476.4
2026-12-24T04:01,4eeabe8,srse_top,final run I on the tile of run L,5.8,0.0,6.8,2,0,21119.9
2026-12-24T08:03,bf66b5f,srse_top,final run J in_ready kept high after a symbol without users (tile run L),10.0,0.0,7.5,3,0,20962.3
2026-12-24T09:14,7022283,srse_top,final run K in_ready held one beat before a symbol's end (tile run L),5.1,0.0,6.9,1,0,20876.4
2026-12-24T19:49,8bc4abb,srse_tile,final run M output margin in the ECO stage,5.0,0.0,7.0,n/a,0,14476.5
2026-12-24T19:56,8bc4abb,srse_top,final run L on the tile of run M,13.1,0.0,8.3,n/a,0,n/a
2026-12-24T20:37,1fa0fcc,srse_top,final run M M8 at the M7 pitch (tile run M),9.5,0.0,7.1,1,0,21251.2
2026-12-25T11:06,3b3934a,srse_tile,final run N frozen outline as constants,5.0,0.0,7.0,n/a,0,14476.5
2026-12-25T11:58,9fc29fd,srse_top,final run N bump mesh and mended spine (tile run N),3.7,0.0,8.5,1,0,21603.9
