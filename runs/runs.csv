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
