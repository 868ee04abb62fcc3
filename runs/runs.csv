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
