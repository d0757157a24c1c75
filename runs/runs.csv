run,level,stage reached,wns core ps,tns core ps,wns rx ps,tns rx ps,wns tx ps,tns tx ps,hold ps,overflow,drc,cell area um2,cells,note
r01,pcs_lane,synthesis,,,,,,,,,,4771.0,36981,first synthesis at 0b758c2; units in pcs_lane-units.rst
r02,pcs_lane,placement,99.3,0,354.5,0,244.1,0,not run,0,not run,5123.7,35272,SS with 5% derates and 3% setup uncertainty; global-route parasitics; outline 58.698 x 147.420 um
