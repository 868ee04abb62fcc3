run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
tile-synthesis-1,ec_tile,synthesis,-5,,,,,4194.7,runs/tile-synthesis-1.rst
tile-place-1,ec_tile,global placement,-45.8,-2833,-40.1,,,4802,runs/tile-place-1.rst
tile-place-1,ec_tile,detailed placement,-5.8,-19.7,-40.2,,,4815,runs/tile-place-1.rst
