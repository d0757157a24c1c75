run,level,stage reached,wns core ps,tns core ps,wns rx ps,tns rx ps,wns tx ps,tns tx ps,hold ps,overflow,drc,cell area um2,cells,note
r01,pcs_lane,synthesis,,,,,,,,,,4771.0,36981,first synthesis at 0b758c2; units in pcs_lane-units.rst
r02,pcs_lane,placement,99.3,0,354.5,0,244.1,0,not run,0,not run,5123.7,35272,SS with 5% derates and 3% setup uncertainty; global-route parasitics; outline 58.698 x 147.420 um
r03,isonoe_pcs,detailed placement failed,,,,,,,not run,,not run,,,DPL-0036 on 25 cells; rows cut 2 um around every macro; check_setup gate bypassed
r04,isonoe_pcs,detailed placement check failed,,,,,,,not run,,not run,,,DPL-0004 for 4060 end caps inside the SRAM halo blockages
r05,isonoe_pcs,power grid failed,,,,,,,not run,,not run,,,PDN-0179 at the partitions' north edge
r06,isonoe_pcs,placement,-174.5,-7940.9,687.0,0,1071.4,0,not run,0,not run,4100.9,28703,repair on placement parasitics only; rx_run broadcast
r07,isonoe_pcs,placement,-95.8,-1062.3,687.0,0,1071.4,0,not run,0,not run,4126.1,28819,second repair on global-route parasitics; die 516.510 x 193.320 um; own cells 16.7% of the free core
