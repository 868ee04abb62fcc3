run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
tile-synthesis-1,ec_tile,synthesis,-5,,,,,4194.7,runs/tile-synthesis-1.rst
tile-place-1,ec_tile,global placement,-45.8,-2833,-40.1,,,4802,runs/tile-place-1.rst
tile-place-1,ec_tile,detailed placement,-5.8,-19.7,-40.2,,,4815,runs/tile-place-1.rst
top-place-1-a,arvika_ec,detailed placement,-115.2,-2404,,,,,runs/top-place-1.rst
top-place-1-b,arvika_ec,detailed placement,-966.4,-116535,,,,,runs/top-place-1.rst
top-place-1-c,arvika_ec,detailed placement,-116.6,-1624,,,,,runs/top-place-1.rst
top-place-1-d,arvika_ec,detailed placement,-42.5,-112,20.6,,,,runs/top-place-1.rst
top-place-1-e,arvika_ec,global placement,-1260.3,-2133,-7.8,,,1958,runs/top-place-1.rst
top-place-1-e,arvika_ec,detailed placement,17.2,0,20.7,,,3362,runs/top-place-1.rst
top-early-1,ec_tile,early check,,,,,,,runs/top-early-1.rst
top-early-1,arvika_ec,early check,,,,,,,runs/top-early-1.rst
tile-place-2,ec_tile,detailed placement,17.9,0,-40.2,,,4815,runs/tile-place-2.rst
top-cts-1,arvika_ec,clock tree,-74.3,-678,6.3,,,,runs/top-cts-1.rst
top-route-1-a,arvika_ec,detailed route,,,,,,,runs/top-route-1.rst
top-route-1-b,arvika_ec,route repair,-144.8,-9639,7.1,,0,,runs/top-route-1.rst
top-route-1-c,arvika_ec,global route,-174.9,-13976,6.1,,,,runs/top-route-1.rst
top-route-1-d,arvika_ec,global route,-259.6,-51958,6.4,,,,runs/top-route-1.rst
top-route-1-e,arvika_ec,global route,-7.1,-12,6.4,0,,,runs/top-route-1.rst
top-route-1-e,arvika_ec,detailed route,-4.8,-5,6.4,0,0,,runs/top-route-1.rst
top-route-1-e,arvika_ec,fill,9.4,0,7.9,0,0,3650,runs/top-route-1.rst
top-route-1-f,arvika_ec,global route,-235.4,-14066,6.6,0,,,runs/top-route-1.rst
top-route-1-g,arvika_ec,clock tree,13.3,0,6.1,,,,runs/top-route-1.rst
top-route-1-g,arvika_ec,global route,14.3,0,6.5,0,,,runs/top-route-1.rst
top-route-1-g,arvika_ec,fill,10.5,0,6.1,0,0,3726,runs/top-route-1.rst
tile-route-1,ec_tile,clock tree,0.2,0,1.2,,,5208,runs/tile-route-1.rst
tile-route-1,ec_tile,global route,-0.9,-0.9,6.3,0,,5223,runs/tile-route-1.rst
tile-route-1,ec_tile,detailed route,5.3,0,1.0,0,0,5223,runs/tile-route-1.rst
tile-route-1,ec_tile,sign-off,6.9,0,6.8,0,0,5206,runs/tile-route-1.rst
tile-route-2-a,ec_tile,sign-off,-10.0,-105.6,,0,,,runs/tile-route-2.rst
tile-route-2-c,ec_tile,sign-off,-2.5,-17.2,,0,,,runs/tile-route-2.rst
tile-route-2-d,ec_tile,sign-off,-2.2,-6.4,,0,,,runs/tile-route-2.rst
tile-route-2-e,ec_tile,sign-off,,,-6.8,0,,,runs/tile-route-2.rst
tile-route-2-f,ec_tile,sign-off,,,-0.2,0,,,runs/tile-route-2.rst
tile-route-2-g,ec_tile,sign-off,-1.1,-1.1,,0,,,runs/tile-route-2.rst
tile-route-2-h,ec_tile,sign-off,2.0,0,1.7,0,,,runs/tile-route-2.rst
tile-route-2-i,ec_tile,sign-off,-0.04,-0.04,,0,,,runs/tile-route-2.rst
tile-route-2-j,ec_tile,clock tree,-24.3,-1481,8.6,,,5210,runs/tile-route-2.rst
tile-route-2-j,ec_tile,global route,-18.4,-1742,15.1,0,,5228,runs/tile-route-2.rst
tile-route-2-j,ec_tile,detailed route,-20.8,-1411,16.1,0,0,5228,runs/tile-route-2.rst
tile-route-2-j,ec_tile,routed repair,-3.4,-36,16.9,0,0,5266,runs/tile-route-2.rst
tile-route-2-j,ec_tile,hold repair,-3.1,-23,6.1,0,0,5311,runs/tile-route-2.rst
tile-route-2-j,ec_tile,routed change,-2.8,-4.1,15.6,0,0,5314,runs/tile-route-2.rst
tile-route-2-j,ec_tile,fill,-3.3,-6.7,15.6,0,0,5314,runs/tile-route-2.rst
tile-route-3,ec_tile,routed change,-1.1,-2.7,23.2,0,0,,runs/tile-route-3.rst
tile-route-3,ec_tile,fill,-1.5,-4.9,23.2,0,0,,runs/tile-route-3.rst
tile-route-3-s,ec_tile,sign-off,0.2,0,2.6,0,0,5270,runs/tile-route-3.rst
top-route-2-a,arvika_ec,detailed placement,-100.1,-3003,20.7,,,,runs/top-route-2.rst
top-route-2-a,arvika_ec,clock tree,-157.0,-12056,6.2,,,,runs/top-route-2.rst
top-route-2-a,arvika_ec,global route,-284.6,-38317,7.0,0,,,runs/top-route-2.rst
top-route-2-a,arvika_ec,fill,-168.1,-18629,8.0,0,0,,runs/top-route-2.rst
top-route-2-b,arvika_ec,detailed placement,-16.0,-76,20.4,,,,runs/top-route-2.rst
top-route-2-b,arvika_ec,clock tree,13.0,0,6.3,,,,runs/top-route-2.rst
top-route-2-b,arvika_ec,global route,18.5,0,7.5,1,,,runs/top-route-2.rst
top-route-2-b,arvika_ec,detailed route,8.8,0,7.3,0,0,,runs/top-route-2.rst
top-route-2-b,arvika_ec,fill,8.7,0,9.4,0,0,,runs/top-route-2.rst
top-route-2-c,arvika_ec,clock tree,13.5,0,6.3,,,,runs/top-route-2.rst
top-route-2-c,arvika_ec,global route,-246.4,,7.4,,,,runs/top-route-2.rst
top-route-2-c,arvika_ec,fill,-147.7,,9.3,0,0,,runs/top-route-2.rst
top-route-2-d,arvika_ec,fill,8.0,0,9.4,0,0,,runs/top-route-2.rst
top-route-2-e,arvika_ec,routed change,8.0,0,9.4,0,0,,runs/top-signoff-2.rst
top-signoff-2-a,arvika_ec,sign-off,8.2,0,9.5,0,0,3397,runs/top-signoff-2.rst
top-signoff-2-b,arvika_ec,sign-off,8.2,0,9.5,0,0,3397,runs/top-signoff-2.rst
make-signoff-1,ec_tile,sign-off,0.2,0,2.6,0,0,5270,runs/make-signoff-1.rst
make-signoff-1,arvika_ec,sign-off,8.2,0,9.5,0,0,3397,runs/make-signoff-1.rst
tile-route-4-first,ec_tile,fill,-8.2,-34.5,20.3,0,0,5248,runs/tile-route-4.rst
tile-route-4-a,ec_tile,fill,-0.6,-0.6,21.0,0,0,5246,runs/tile-route-4.rst
tile-route-4-b,ec_tile,fill,-5.6,-5.6,20.4,0,0,5203,runs/tile-route-4.rst
tile-route-4-c,ec_tile,fill,-10.5,-19.8,21.5,0,0,5207,runs/tile-route-4.rst
tile-route-4-d,ec_tile,fill,-3.6,-8.1,22.2,0,0,5225,runs/tile-route-4.rst
tile-route-4,ec_tile,fill,-0.1,-0.1,20.2,0,0,5206,runs/tile-route-4.rst
tile-route-4-s,ec_tile,sign-off,4.8,0,5.0,0,0,5213,runs/tile-route-4.rst
tile-route-4-r,ec_tile,sign-off,4.8,0,5.0,0,0,5213,runs/tile-route-4.rst
handoff-1,ec_tile,hand-off,0.2,0,2.6,,,,runs/handoff-1.rst
handoff-1,arvika_ec,hand-off,8.2,0,9.5,,,,runs/handoff-1.rst
liberty-check-1,ec_tile,timing view check,,,,,,,runs/liberty-check-1.rst
top-route-3-a,arvika_ec,global route,41.3,0,7.1,5,,,runs/top-route-3.rst
top-route-3-a,arvika_ec,detailed route,46.1,0,6.8,0,0,,runs/top-route-3.rst
top-route-3-a,arvika_ec,routed change,45.9,0,6.8,0,0,,runs/top-route-3.rst
top-route-3-b,arvika_ec,global route,33.3,0,6.8,3,,,runs/top-route-3.rst
top-route-3-b,arvika_ec,detailed route,36.6,0,6.3,0,0,,runs/top-route-3.rst
top-route-3-b,arvika_ec,routed change,36.5,0,6.3,0,0,,runs/top-route-3.rst
top-route-3-b-s,arvika_ec,sign-off (slack and electrical),48.7,0,6.6,0,,,runs/top-route-3.rst
top-route-3-c,arvika_ec,global route,40.4,0,7.3,0,,,runs/top-route-3.rst
top-route-3-c,arvika_ec,routed change,33.9,0,7.0,0,0,,runs/top-route-3.rst
top-route-3-c-s,arvika_ec,sign-off timing,32.9,0,7.1,0,,,runs/top-route-3.rst
top-route-3-d,arvika_ec,global route,40.4,0,7.3,0,,,runs/top-route-3.rst
top-route-3-d,arvika_ec,routed change,32.1,0,7.0,0,0,,runs/top-route-3.rst
top-route-3-e,arvika_ec,global route,27.5,0,7.3,0,,,runs/top-route-3.rst
top-route-3-e,arvika_ec,routed change,32.5,0,7.2,0,0,,runs/top-route-3.rst
release-1-0,ec_tile,sign-off release,4.8,0,5.0,0,0,5213,runs/release-1-0.rst
release-1-0,arvika_ec,sign-off release,39.0,0,7.1,0,0,3336,runs/release-1-0.rst
top-route-4-i2,arvika_ec,global route,46.9,0,6.9,0,,,runs/top-route-4.rst
top-route-4-i2,arvika_ec,routed change,48.9,0,7.1,0,0,,runs/top-route-4.rst
top-route-4-i2-s,arvika_ec,sign-off timing,53.2,0,7.3,0,,,runs/top-route-4.rst
top-route-4-j,arvika_ec,global route,46.9,0,6.9,0,,,runs/top-route-4.rst
top-route-4-j,arvika_ec,routed change,48.9,0,7.1,0,0,,runs/top-route-4.rst
release-1-1,ec_tile,sign-off release,4.8,0,5.0,0,0,5213,runs/release-1-1.rst
release-1-1,arvika_ec,sign-off release,53.2,0,7.3,0,0,3311,runs/release-1-1.rst
liberty-check-2,ec_tile,timing view check,,,,,,,runs/liberty-check-2.rst
drc-windows-1,ec_tile,design rule deck draws,,,,,0,,runs/drc-windows-1.rst
drc-windows-1,arvika_ec,design rule deck draws,,,,,0,,runs/drc-windows-1.rst
eco-1-u-trial,ec_tile,routed change (U stage slack),12.4,,,,,,runs/eco-1.rst
eco-1-port-outputs,ec_tile,sign-off timing,0.6,0,5.2,,,,runs/eco-1.rst
eco-1-port-outputs,arvika_ec,sign-off timing,54.0,0,7.3,,,,runs/eco-1.rst
release-1-2,ec_tile,sign-off (ECO),4.2,0,5.4,0,0,5318,runs/eco-1.rst
release-1-2,arvika_ec,sign-off (ECO),44.4,0,7.3,0,0,3311,runs/eco-1.rst
release-1-2b,ec_tile,sign-off (ECO),4.9,0,5.3,0,0,5342,runs/eco-1.rst
release-1-2b,arvika_ec,sign-off (ECO),54.8,0,7.3,0,0,3311,runs/eco-1.rst
eco-trial-6,arvika_ec,flat func setup SS (ECO trial; not released),13.1,,,,,,runs/eco-1.rst
eco-trial-7,arvika_ec,flat func setup SS (ECO trial; not released),14.5,,,,,,runs/eco-1.rst
eco-trial-8,arvika_ec,flat func setup SS (ECO trial; not released),-7.0,,,,,,runs/eco-1.rst
eco-trial-9,arvika_ec,flat func setup SS (ECO trial; not released),10.3,,,,,,runs/eco-1.rst
eco-trial-10,arvika_ec,flat func setup SS (ECO trial; not released),-2.8,,,,,,runs/eco-1.rst
mutants-1-2c,ec_tile,mutants and coverage (ECO; --only),,,,,,,runs/eco-1.rst
mutants-1-2c,arvika_ec,mutants and coverage (ECO; --only),,,,,,,runs/eco-1.rst
eco-trial-11,arvika_ec,flat func setup SS (ECO trial; not released),-2.8,,,,,,runs/eco-1.rst
eco-trial-12,arvika_ec,flat func setup SS (ECO trial; not released),21.6,,19.4,,,,runs/eco-1.rst
eco-trial-12,ec_tile,ECO tile final cell area (trial; utilization 53.2%),,,,,,5371.0,runs/eco-1.rst
eco-trial-13,ec_tile,ECO placement cell area (trial; stopped),,,,,,5367.5,runs/eco-1.rst
eco-trial-14,ec_tile,ECO placement cell area (trial; stopped),,,,,,5357.8,runs/eco-1.rst
eco-trial-16,ec_tile,ECO placement cell area (trial; aims 35/40; stopped),,,,,,5370.7,runs/eco-1.rst
eco-trial-16b,ec_tile,ECO placement cell area (trial; aims 25/30; stopped),,,,,,5355.7,runs/eco-1.rst
eco-trial-17,ec_tile,ECO placement cell area (trial; stopped),,,,,,5367.6,runs/eco-1.rst
eco-trial-18,ec_tile,ECO placement cell area (trial; stopped),,,,,,5380.9,runs/eco-1.rst
eco-trial-19,arvika_ec,flat func setup SS (ECO trial; routed aim 30 ps; not released),29.5,,20.3,,,,runs/eco-1.rst
eco-trial-19,ec_tile,ECO tile final cell area (trial; utilization 53.35%),,,,,,5384.5,runs/eco-1.rst
eco-trial-19b,arvika_ec,flat func setup SS (ECO trial; routed aim 20 ps; not released),26.2,,20.9,,,,runs/eco-1.rst
eco-trial-19b,ec_tile,ECO tile final cell area (trial; utilization 53.28%),,,,,,5377.6,runs/eco-1.rst
eco-trial-20,ec_tile,ECO route (trial; 3 markers left; area at placement),,,,,3,5341.0,runs/eco-1.rst
eco-trial-21,ec_tile,ECO second route (trial; 7 markers left),,,,,7,5344.7,runs/eco-1.rst
eco-trial-24,arvika_ec,flat func setup SS (ECO trial; not released),8.3,,20.2,,,,runs/eco-1.rst
eco-trial-24,ec_tile,ECO tile final cell area (trial; utilization 53.01%),,,,,,5349.8,runs/eco-1.rst
eco-trial-26,arvika_ec,flat func setup SS (ECO trial; routed aim 15 ps; not released),3.0,,19.8,,,,runs/eco-1.rst
eco-trial-26,ec_tile,ECO tile final cell area (trial; utilization 52.96%),,,,,,5344.7,runs/eco-1.rst
eco-trial-26b,arvika_ec,flat func setup SS (ECO trial; routed aim 25 ps; not released),-1.4,,20.3,,,,runs/eco-1.rst
eco-trial-26b,ec_tile,ECO tile final cell area (trial; utilization 52.95%),,,,,,5344.2,runs/eco-1.rst
eco-trial-27,arvika_ec,flat func setup SS (ECO trial; first form; not released),-74.9,-5077.3,19.4,,,,runs/eco-1.rst
eco-trial-27,ec_tile,ECO tile final cell area (trial; utilization 52.74%),,,,,,5323.1,runs/eco-1.rst
eco-trial-28,ec_tile,ECO second route (trial; smaller increment; 3 markers left),,,,,3,,runs/eco-1.rst
eco-trial-30,arvika_ec,flat func setup SS (ECO trial; smaller increment; not released),22.4,,20.3,,,,runs/eco-1.rst
eco-trial-30,arvika_ec,flat func hold FF (ECO trial; smaller increment; not released),,,5.0,,,,runs/eco-1.rst
eco-trial-30,ec_tile,ECO tile sign-off slack --only (trial; setup and hold),5.31,,4.35,,,5344.7,runs/eco-1.rst
eco-trial-31,ec_tile,ECO released-end hold in the repair stage (trial; views hold at FF),,,4.45,,0,,runs/eco-1.rst
eco-trial-32,ec_tile,ECO second route (trial; port guard 4.5 ps; 68 markers left),,,,,68,,runs/eco-1.rst
eco-trial-33,ec_tile,ECO second route (trial; port guard 3 ps; 32 markers left),,,,,32,,runs/eco-1.rst
eco-trial-34,arvika_ec,flat func setup SS (ECO trial; released-end hold stage),22.4,,20.3,,,,runs/eco-1.rst
eco-trial-34,arvika_ec,flat func hold FF (ECO trial; released-end hold stage),,,5.8,,,,runs/eco-1.rst
eco-trial-34,ec_tile,ECO tile sign-off slack --only (trial; setup and hold),5.31,,5.69,,0,5345.4,runs/eco-1.rst
eco-trial-34,arvika_ec,ECO top sign-off slack --only (trial; setup and hold),55.5,,7.3,,,,runs/eco-1.rst
release-1-2c,arvika_ec,flat func setup SS (ECO release run; third layout),22.4,,5.8,,,,runs/eco-1.rst
release-1-2c,ec_tile,ECO tile sign-off (release run; third layout),5.31,,5.69,,0,5345.4,runs/eco-1.rst
release-1-2d,ec_tile,ECO tile sign-off (release bars; third layout),5.31,,5.69,,0,5345.4,runs/eco-1.rst
release-1-2d,arvika_ec,ECO top sign-off (release bars; third layout),55.5,,7.3,,,,runs/eco-1.rst
release-1-2d,arvika_ec,flat func setup SS (release bars; third layout),22.4,,5.8,,,,runs/eco-1.rst
t4-synthesis-1,ec_tile_t4,detailed placement (first synthesis of the derivative),15.4,0,,,,4949.5,runs/release-1-3.rst
t4-tile-1,ec_tile_t4,sign-off (derivative tile; setup and hold),7.68,,5.20,,0,5999.0,runs/release-1-3.rst
t4-top-1,arvika_ec,detailed placement (derivative top),-14.3,,20.3,,,,runs/release-1-3.rst
t4-top-1,arvika_ec,global route (derivative top),29.2,,6.9,2,,,runs/release-1-3.rst
t4-top-1,arvika_ec,sign-off (derivative top; setup and hold),43.4,,7.1,,0,3382.3,runs/release-1-3.rst
t4-top-1,arvika_ec,flat func setup SS (derivative),14.5,,5.2,,,,runs/release-1-3.rst
release-1-3,ec_tile_t4,sign-off (release bars; derivative tile),7.68,,5.20,,0,5999.0,runs/release-1-3.rst
release-1-3,arvika_ec,sign-off (release bars; derivative top),43.4,,7.1,,0,3382.3,runs/release-1-3.rst
release-1-3,arvika_ec,flat func setup SS (release bars; derivative),14.5,,5.2,,,,runs/release-1-3.rst
clock-ocv-1,arvika_ec,flat func setup SS (release 1.1; clock insertion 591.9 ps and skew 118.5 ps with OCV),20.8,,5.1,,,,runs/clock-ocv-1.rst
clock-ocv-1,arvika_ec,flat func setup SS (release 1.2; clock insertion 591.6 ps and skew 118.2 ps with OCV),22.4,,5.8,,,,runs/clock-ocv-1.rst
clock-ocv-1,arvika_ec,flat func setup SS (release 1.3; clock insertion 616.4 ps and skew 139.5 ps with OCV),14.5,,5.2,,,,runs/clock-ocv-1.rst
