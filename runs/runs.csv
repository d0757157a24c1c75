run,level,stage reached,wns core ps,tns core ps,wns rx ps,tns rx ps,wns tx ps,tns tx ps,hold ps,overflow,drc,cell area um2,cells,note
r01,pcs_lane,synthesis,,,,,,,,,,4771.0,36981,first synthesis at 0b758c2; units in pcs_lane-units.rst
r02,pcs_lane,placement,99.3,0,354.5,0,244.1,0,not run,0,not run,5123.7,35272,SS with 5% derates and 3% setup uncertainty; global-route parasitics; outline 58.698 x 147.420 um
r03,isonoe_pcs,detailed placement failed,,,,,,,not run,,not run,,,DPL-0036 on 25 cells; rows cut 2 um around every macro; check_setup gate bypassed
r04,isonoe_pcs,detailed placement check failed,,,,,,,not run,,not run,,,DPL-0004 for 4060 end caps inside the SRAM halo blockages
r05,isonoe_pcs,power grid failed,,,,,,,not run,,not run,,,PDN-0179 at the partitions' north edge
r06,isonoe_pcs,placement,-174.5,-7940.9,687.0,0,1071.4,0,not run,0,not run,4100.9,28703,repair on placement parasitics only; rx_run broadcast
r07,isonoe_pcs,placement,-95.8,-1062.3,687.0,0,1071.4,0,not run,0,not run,4126.1,28819,second repair on global-route parasitics; die 516.510 x 193.320 um; own cells 16.7% of the free core
r08,pcs_lane,placement,59.0,0,377.8,0,209.7,0,not run,0,not run,5114.4,35039,design JSON at 9bf0e85; second repair on global-route parasitics; worst core endpoint a FIFO entry clock gate's enable
r09,isonoe_pcs,detailed placement check failed,,,,,,,not run,,not run,,,DPL-0004 for 4 taps: rows holding the fixed regional gates were left whole by the row cut
r10,isonoe_pcs,placement,-23.2,-59.8,680.1,0,1032.0,0,not run,0,not run,4071.9,28162,design.json at c0470b6; regional gates fixed; fresh global route after the second repair (incremental route stopped on GRT-0229); check_setup gate bypassed (104 endpoints)
r11,pcs_lane,placement,72.7,0,388.7,0,251.6,0,not run,0,not run,5115.1,35055,constraints at 03a3b44; fresh global route after the second repair
r30,isonoe_pcs,clock tree (development),,,,,,,not run,,not run,,,copy of r10 placement with the lane's pin latency patched to 190-240 ps; trunk 172.0-179.8 ps SS and 116.9-129.0 ps FF (placement estimate); trees levelled and matched
r31,isonoe_pcs,placement,-169.6,-2240.3,324.3,0,327.9,0,not run,0,not run,4112.4,28377,112-chain RTL on the stitched lane's placed views; scratch input delay on rx*_detect (not committed)
r32,isonoe_pcs,placement,-30.0,-269.5,281.0,0,359.7,0,not run,0,not run,4164.0,28455,rerun after the route adjustment moved to 0.15; same RTL and scratch rx*_detect input delay as r31
r33,isonoe_pcs,global route (detailed route stopped in its first pass),-367.7,-4701.6,91.8,0,184.5,0,not judged,0,not run,4335.7,29261,early pass on r31 with the placed lane views' core pin patched to the lane's tree latency; hold repair left out; trunk 149.4-153.4 ps SS and 92.2-98.8 ps FF at global-route parasitics
r34,isonoe_pcs,clock tree failed,,,,,,,-129.5,,not run,,,routed lane views; trees levelled and matched (registers 481.6-552.7 ps SS at placement estimates); hold repair stopped on RSZ-0060 after 13451 buffers at the lanes' SerDes inputs
r12,pcs_lane,placement,69.2,0,365.1,0,174.9,0,not run,0,not run,5115.3,35048,RTL 4b994aa (twelve chains) through the scan stage; root gates fixed just inside rx_clk and tx_clk
r13,pcs_lane,detailed route stopped,3.3,0,350.5,0,159.4,0,10.4,0,15059,,42078,first clock trees (rx 250-272 ps; core 206-224 ps; tx 178-188 ps at SS); 5847 hold buffers; NDR on 228 clock nets; router stopped in its second pass
r14,pcs_lane,routed (GDS and views),21.4,0,372.0,0,137.4,0,5.0,0,0,5830.4,42300,NDR on the true roots only; two lowest layers at twice the global-route adjustment; extracted SS and FF; signoff timing: slew (52 pins) and port buffers (19) open
r15,pcs_lane,eco stopped,21.4,0,372.0,0,137.4,0,5.0,0,59610,,42324,19 port buffers and 4 slew buffers on r14; extraction in the routing session dropped the router's patches and the detailed router met 59610 markers at 30% of its first pass; stopped
r35,isonoe_pcs,clock tree failed,-41.5,,,,,,-92.3,,not run,,,"constraints df8dd55 (SerDes budgets at the lane registers, later refused by the sign-off's port-limit check and taken out in 832ac94); the SerDes inputs left the hold list; 5567 hold endpoints remain at the north inputs of tx_distribution (its leaves up to about 90 ps after the mean core arrival); RSZ-0060 after 13452 buffers"
r36,isonoe_pcs,clock stage (cts.odb; trees read on global routes),2.3,0,12.3,0,76.3,0,12.7,,not run,5421.7,39402,clock stage of r34 on the same placement with the trees levelled and matched on global-route parasitics; five always-on taps; trunk branches balanced on the routed trunk; on a fresh global route before hold repair the top core registers span 476.5-593.4 ps at SS (was 444.6-619.5) and the trunk 203.8-222.0 ps (spread 18.2 was 29.4); hold repair on placement estimates found 5415 endpoints and closed with 9760 buffers (no RSZ-0060); core skew 116.9 ps still over 100
r16,pcs_lane,routed (GDS and views),19.0,0,7.5,0,168.9,0,5.3,0,0,5909.4,41270,rx_data timed from the rx_clk pin so the lane carries its own tree as hold; port buffers and test-enable slew in the placement stage; hold repair with the kit delay cells (4916 buffers; with BUFx2 7434 and GRT-0116 at the south edge); ECO buffered one slew net and rerouted the lane; full sign-off passes all but record (wire length +4.4% over the r14 row)
r37,isonoe_pcs,routed (GDS and views),-47.6,-424.0,-3.7,-3.7,-16.0,-16.0,-6.7,0,0,5361.3,38304,first routed top: lanes of r16 and clock stage of r36; port buffers only where a port meets top logic (1110); 5992 + 1240 hold buffers; extracted by the flow (SS and FF in one session); trunk 88.7-109.7 ps at SS (21.0 apart); flat timing reads the lanes receive inputs -221.2 ps (top SDC counts them from the mean arrival in a flat session)
r38,pcs_lane,routed (GDS and views),12.8,0,10.1,0,153.4,0,5.7,0,0,5909.3,41269,rebuild of r16 at 9164a7c on a new build machine (eight threads); ECO rerouted 13 nets; full sign-off passes (SIGNOFF PASS; setup +10.1 ps and hold +5.7 ps over modes and corners)
r39,isonoe_pcs,routed (GDS and views),-118.3,,,,,,-33.4,0,0,5284.3,37911,lanes of r38 at 0.27 um above the die edge; ECO-stage extraction; parasitics now pass; new VDD-VSS short at lane 0 (row parity); 88 lane shorts traced to shared lane output nets; trunk 108.0-127.3 ps (19.3 apart)
r40,pcs_lane,routed (GDS and views),42.0,0,7.1,0,233.0,0,14.3,0,0,5909.1,41285,rebuild with each shared output on its own buffered net (22 ports); route adjustment 0.20 after an overflow at 0.25; ECO rerouted 6 nets with the whole lane in the detailed router; full sign-off: every physical check passes (setup +7.1 ps; hold +9.1 ps); bench runs resets and tolerance fail
fp-a,isonoe_pcs,placement,,,,,,,,stopped,not run,,,outline 483.300 x 185.760 um (89778 um2); no pin band; global route stopped (GRT-0228) in lane 1's logic column
fp-b,isonoe_pcs,placement,-40.9,-386.3,308.8,0,319.2,0,not run,0,not run,4230.0,29277,outline 483.300 x 193.860 um (93693 um2); 8 um pin band; scratch global route with the route stage's adjustments: overflow 0 and +20.4 ps
fp-c,isonoe_pcs,placement,-41.9,-323.8,,,,,not run,0,not run,,,outline 483.300 x 190.080 um (91866 um2); 4 um pin band; scratch global route: overflow 0 after 10 extra iterations and -27.0 ps
r41,isonoe_pcs,routed (GDS and views),-69.4,-301.1,-6.0,-6.0,10.6,0,-34.5,0,0,5520.7,38535,lanes of r40; fp-b outline; spines; register stages; M5 0.216 um at 2.7 um; clock stage window 450.0-542.9 ps on global routes; 6376 hold buffers; trunk 88.7-108.0 ps (19.3 apart) extracted; full sign-off: setup -58.4 ps and hold -34.5 ps at FF; ir passes; ECO stage reported only
r42,isonoe_pcs,ECO routed (no final database),17.7,0,,,199.6,0,-11.2,0,1,5628.0,39996,lanes of r40; detailed routes in a session of their own (patches written: 56416 RECT); ECO repair on: 1427 hold buffers; routed before ECO core -69.4 ps and hold -34.5 ps; ECO detailed router held 1 short on M6 for 57 iterations; the ECO session's metrics write stopped and make deleted eco.odb
r43,pcs_lane,routed (GDS and views),53.6,0,4.8,0,194.7,0,14.7,0,0,5954.6,41681,RTL of 02fd11c (R-7 rejoin and R-8 reload); a held buffer beside every output pin; ECO detailed routes in their own session (87 nets); full sign-off: SIGNOFF PASS (setup +4.8 ps; hold +8.7 ps); timing model within 4.6 ps of routed
r44,isonoe_pcs,routed (GDS and views),-65.1,-429.1,-26.2,-33.9,38.2,0,-46.2,0,0,5439.9,37313,"lanes of r43; detailed routes in their own session; test_mode delay chain; channels 1.350 um (485.946 x 193.860 um); ECO repair stopped on DRT-1231 and the ECO stage went back to reporting; full sign-off: setup -64.0 ps and hold -46.2 ps at FF; routing read-back, lvs, gatesim pass; VSS drop 2.077%; scan-shift hold at SS passes"
r45,isonoe_pcs,ECO routed on r44 (no final database),-15.1,-29.5,-9.4,-9.4,40.7,0,-1.0,0,0,5645.7,40133,ECO on a copy of r44's routed top: repair on the extracted routes and every signal net routed again in detail from its guide; 2782 hold buffers (plain); attempt 1 with HB4 delay cells (641 hold buffers) read core -115.8 ps and hold +1.4 ps with 1 marker; see r45-isonoe_pcs-eco.rst
r46,isonoe_pcs,global route and repair on r44's placement,-3.1,-3.1,-28.8,-48.8,14.2,0,-10.2,0,not run,5403.3,36876,leaf buffers moved to the middle of their registers after the tree (347 of them); core insertion max 547.3 -> 537.9 ps; hold before repair -68.2 -> -41.5 ps; routed clock slew not measured; see r46-isonoe_pcs-clock.rst
r47,isonoe_pcs,power-grid study on r44's routed top (no flow change),,,,,,,,,,,,own static analysis matching sign-off within 0.01 mV; each lane's current enters its M5 pins at its center row; proposed second M6 strap set of 0.544 um over the lane row: VSS 14.54 -> 8.49 mV (1.21%) and VDD 12.84 -> 8.18 mV at lane 7 on a rebuilt scratch grid; see r47-isonoe_pcs-ir.rst
r48,isonoe_pcs,routed (GDS and views),-11.6,-15.8,13.3,0,44.4,0,-13.5,0,0,5407.6,37130,release 1.0: make signoff from a clean checkout of 392e66f; leaf buffers at their registers; ECO repair (34 slew and 144 hold buffers) with every net routed again from its guide; full sign-off: setup -11.6 ps (2 endpoints); hold -13.5 ps at FF (2); clock slew 79.5 ps on 8 pins; VSS 2.074%; see r48-release.rst
r48,pcs_lane,routed (GDS and views),56.0,0,4.7,0,178.2,0,2.4,0,0,5953.0,41676,release 1.0 lane: r43's flow and RTL; ECO found no miss; full sign-off passed all but record (wire length 2.5% under r43); a --record run on the same databases: SIGNOFF PASS (setup +4.7 ps; hold +2.4 ps)
r50,isonoe_pcs,trim stage on r48's ECO database (finish and views; no full sign-off),10.9,0,15.2,0,44.4,0,5.1,,0,5411.1,37168,second repair on r48 with the ECO's extraction and only the changed nets routed again (6 slew and 32 hold buffers; 94 nets); sign-off slack passes every item; 2 slew pins at 0.330 ns; see r50-isonoe_pcs-trim.rst
r49,isonoe_pcs,routed (GDS and views),-14.2,-21.6,10.3,0,47.7,0,3.4,0,0,5478.7,37803,top rebuilt on 077578d with r48's lane: lane-row M6 straps; lane grid north halo; derated lane views with a slew limit; ECO then trim; sign-off (recorded): setup -14.2 ps (3 endpoints); hold passes; VSS 1.211%; drc passes; 14 M6 spacing markers; clock slew 91.5 ps on 11 pins; see r49-isonoe_pcs-route.rst
r51,isonoe_pcs,clock stage and global route on r49's placement (not taken into the flow),-12.6,-77.0,-18.2,,,,-7.1,0,,,,tree rebuilt around the SRAM columns: TT clock-pin slew 100.4 -> 39.4 ps and 16 -> 0 pins over 60; north port registers within 16.7 ps of their mean; setup turned negative from an overshooting tap match; see r51-isonoe_pcs-clock.rst
r52,pcs_lane,routed (GDS and views),52.8,0,7.6,0,178.6,0,14.4,0,0,5953.7,41680,"rebuilt on a new build machine from 4cfebe3 (r48's flow and RTL); wire length 175,393 um (r48: 170,943); recorded sign-off run SIGNOFF PASS (setup +7.6 ps; hold +9.2 ps); see r52-rebuild.rst"
r52,isonoe_pcs,routed (GDS and views),-14.7,-41.4,-21.7,-21.7,56.8,0,-4.6,0,1,5569.2,39449,rebuilt on r52's lane from 4cfebe3 (r49's flow; functional scan inputs a setup false path); ECO 2384 hold buffers then trim; sign-off (recorded): setup -21.7 ps on scan_out[104]; hold -4.6 ps at FF (27); 2 trunk nets open after the ECO's full reroute; clock slew 59.9 ps; trunk 1.7 ps apart; flat insertion 624.0 ps; see r52-rebuild.rst
r53,isonoe_pcs,ECO on r52's routed top (no final database),-63.9,-248.6,-13.3,-13.3,51.0,0,-1.8,0,0,5564.4,39398,the ECO keeps the trunk's wide-rule nets' detailed wires: 0 trunk and spine M6/M7 markers (r52's ECO: 11) and 0 router markers; the trim's incremental detailed route then stopped on DRT-1231 at an untouched pin; see r53-isonoe_pcs-eco.rst
r54,isonoe_pcs,ECO and trim on r52's routed top (no final database),-10.4,-19.7,8.2,0,52.5,0,4.8,0,952,5423.4,37417,the ECO matches the core trees on the extracted routes (target 537.0 ps; 1 match buffer removed and 21 added; SRAM repeater) and buffers two far lane outputs: 189 hold buffers (r52: 2384); ECO route 0 markers; trees 501.3 to 607.0 ps extracted; the trim's route kept 952 markers (DRT-1231 then reroute); see r54-isonoe_pcs-eco.rst
r55,isonoe_pcs,routed (GDS and views; ECO without trim),-25.4,-83.6,-8.3,-9.0,46.8,0,-11.5,0,0,5408.3,37226,r54's ECO with the SRAM repeater one level up; trim off; sign-off (recorded): setup -11.0 ps (2 register-bus endpoints) and -8.3 ps (scan_out[103]); hold -11.5 ps at FF (27); 413 spacing markers beside the kept trunk wires; no open net; flat insertion 501.5 to 584.7 ps and skew 83.1 ps (pass); see r55-isonoe_pcs-eco.rst
r56,isonoe_pcs,trim on r55's ECO database (experiment: no slew repair),8.8,0,14.3,0,36.9,0,2.3,0,200,5414.4,37307,81 hold buffers; trim route fell back to a reroute from the guides and kept 200 markers; partial sign-off: slack passes (setup +14.3 ps; hold +2.3 ps); 1 slew pin 0.374 ns; 412 spacing markers beside the trunk; see r56-isonoe_pcs-trim.rst
r57,isonoe_pcs,ECO stopped (trunk rule at minimum width and triple spacing),-193.6,-1766.7,-10.7,-27.4,29.0,0,-22.4,0,0,5614.7,39031,rebuilt from synthesis on r52's lane; triple width and triple spacing stopped the clock stage's global route (GRT-0229); at minimum width the trunk reached the gates 176.2 to 231.9 ps at SS (r52: 172.9 to 181.3) and the ECO's tree matching stopped (FLW-0044: no target within 590 ps); the rule went back to triple width and double spacing; see r57-isonoe_pcs-trunk.rst
r58,isonoe_pcs,threshold-flavor trim on r55's ECO database (GDS and views),2.0,0,8.8,0,46.8,0,-0.3,0,0,5408.3,37226,no cell added or moved and no route; 10 cells slower and 15 faster; 5 clock buffers to SLVT; partial sign-off: setup +2.04 ps; hold -0.288 ps at FF on 2 deskew SRAM write-data pins; port-register skew 47.49 ps at FF against 47.06 (new; from the spine8 tap1 clock swaps); clock-pin slew 61.8 ps; see r58-isonoe_pcs-trim.rst
r59,isonoe_pcs,ECO (margins 15 and 25 ps) and trim on r52's routed top (no final database),-36.9,-123.0,-31.6,-57.2,5.2,0,0.8,0,0,5447.8,37758,718 hold buffers (r55: 189); routed after the ECO: core -36.9 ps; rx -70.2 ps; hold -12.6 ps; the trim left scan_out[104] at -31.6 ps behind a new 154 um pin net at 314 ps of slew; margins back to 5 and 10 ps; wns columns after the trim; see r59-isonoe_pcs-eco.rst
r60,isonoe_pcs,guarded threshold-flavor trim on r55's ECO database (GDS and views),4.4,0,8.8,0,46.8,0,0.5,0,0,5408.3,37226,port registers kept within 46.1 ps of the mean; lane 2's match buffer to RVT for the deskew SRAM inputs; partial sign-off: every slack item passes (setup +6.7 ps; hold +0.232 ps); port skew 46.03 ps; clock-pin slew 61.05 ps at TT on partial_s0[1]; see r60-isonoe_pcs-trim.rst
r61,isonoe_pcs,routed (GDS and views; ECO with leaf moves and the guarded trim from r52's routed top),3.3,0,5.4,0,36.9,0,2.0,0,0,5408.3,37226,20 leaf buffers moved; 189 hold buffers; routed after the ECO: core -30.3 ps; rx -23.4 ps; hold -21.3 ps; sign-off (recorded): slack and clocks pass (setup +5.4 ps; hold +0.166 ps; clock slew 54.5 ps); core_trunk_east_net open (parasitics and lvs fail); 399 spacing markers; see r61-isonoe_pcs-eco.rst
r62,isonoe_pcs,routed (GDS and views; r61's ECO database routed again without the trunk spacing raise),2.3,0,6.4,0,36.9,0,2.1,0,0,5408.3,37226,no open net; 428 spacing markers beside the trunk and spines; sign-off (recorded): fails only on hold -1.752 ps at FF on fec_tx_data[190] (the flow counted the north inputs from another register near the mean; 14 ps apart at FF); see r62-isonoe_pcs-eco.rst
r63,isonoe_pcs,routed (GDS and views; r62's ECO database through the trim of 4584ee0),2.3,0,6.4,0,36.9,0,2.1,0,0,5408.3,37226,trim holds input-port paths to 16 ps more hold; sign-off (recorded): SIGNOFF OPEN - every slack item passes (setup +6.4 ps; hold +1.43 ps); clocks pass (slew 54.5 ps; port registers 29.9 ps); 428 spacing markers beside the trunk (pending); flat FF hold -4.4 ps on 4 input paths; trunk 10.2 ps apart; see r63-isonoe_pcs-trim.rst
r64,isonoe_pcs,routed (GDS and views; r62's ECO database routed again with the trunk clearance of 5b7ce14),2.3,0,8.2,0,37.0,0,3.0,0,0,5408.3,37226,obstructions beside the trunk's wide wires during the route; sign-off (recorded in its own checkout): SIGNOFF FAIL - slack passes (setup +8.2 ps; hold +2.96 ps); 62 spacing markers beside the trunk (from 428); one pin at 0.3269 ns against 0.32 (electrical); own checks pass; see r64-isonoe_pcs-eco.rst
r65,isonoe_pcs,routed (GDS and views; r64's ECO database through the trim of 7055bf1),2.3,0,8.2,0,37.0,0,3.0,0,0,5408.3,37226,the trim takes a pin's driver over its slew limit to a faster flavor (326.9 to 296.1 ps); sign-off (recorded): SIGNOFF OPEN - slack passes (setup +8.2 ps; hold +2.96 ps); clocks pass; 62 spacing markers beside the trunk (pending); every own check passes; trunk 9.0 ps apart; see r65-isonoe_pcs-trim.rst
r66,isonoe_pcs,ECO detailed route stopped (r62's ECO database with the trunk clearance of d03841f),,,,,,,,0,83 (router; stopped after 8 iterations),,,bands between the spines and beyond wire ends; not converging (16379 to 83 violations in 8 iterations); reverted in 03813be; see r66-isonoe_pcs-eco.rst
r67,isonoe_pcs,ECO detailed route stopped (r62's ECO database with the trunk clearance of 2039cc9),,,,,,,,0,58 (router; stopped after 8 iterations),,,bands beside the wide wires cut only within the layer's own spacing of a trunk shape; not converging (16138 to 58 violations in 8 iterations); reverted in 8ea0147; see r67-isonoe_pcs-eco.rst
r68,pcs_lane,routed (GDS and views; make signoff from a clean checkout of af502f7),55.9,0,9.2,0,190.2,0,14.7,0,0,5954.0,41681,"sign-off SIGNOFF PASS (setup +9.2 ps; hold +8.5 ps; wire length 175,398 um, record passes); own checks pass but the timing model under the old reading (passes read at the port load plus pin capacitance); 12 chains shift; see r68-clean-build.rst"
r68,isonoe_pcs,route stage (make signoff from a clean checkout of af502f7; its ECO stopped),-93.8,-1672.4,-31.2,-97.5,30.7,0,-78.9,,0,5550.5,38245,"first detailed route killed by the kernel's out-of-memory kill (a hung crashed session beside it); rerun from the route stage; the ECO's tree matching found no target within 590 ps (FLW-0044): the clock stage's trunk came out at 203.7-242.2 ps on global routes (r52's build: 163.9-169.8); not signed off; see r68-clean-build.rst"
r69,isonoe_pcs,ECO detailed route stopped (r62's ECO database with the trunk held as special nets of 640363f),,,,,,,,,"0 (router, seventh iteration)",,,"trunk nets as special-wire copies during the route; converged in three variants, each stopped on a double free inside the router before post-processing, no database; reverted in 35fba51; see r69-isonoe_pcs-eco.rst"
r70,isonoe_pcs,route stage and ECO to its global route (the trunk routed first; clock stage on the placement of a clean build of 4f28d3d),-33.6,-154.8,-31.9,-31.9,20.8,0,-6.4,0,0,5383.0,36952,"commit 3a042a1: the trunk's nets routed alone first in the global routes of the clock and route stages, the others around them; clock stage: 5 trunk delay buffers and the gates at 156.7 to 163.7 ps (7.0 ps apart; main on the same placement: 13 buffers, 203.8 to 284.1 ps); route stage global route: the same arrivals, overflow 0; detailed route 0 violations at the seventh iteration; trunk extracted 179.2 to 193.7 ps at SS (14.5 ps apart); the ECO's tree matching found a target (526.0 ps; r68: FLW-0044), 8 hold buffers; ECO route and sign-off not run; see r70-isonoe_pcs-trunk-wires.rst"
r71,pcs_lane,routed (GDS and views; the repaired RTL of commit 8126715),41.7,0,48.9,0,179.4,0,10.1,0,0,6098.6,42892,"sign-off passes every item but goals (die 8,909.3 um2 against 8,700: the repairs added 2.8% to the cells, outline at the 58% start) and record (figures moved, then recorded); own checks pass (timing model 0.70 ps at SS); see r71-pcs_lane-repairs.rst"
r72,pcs_lane,detailed route stopped (outline held at 58.698 x 147.420 um, commit c2c01f4),,,,,,,,"6 cells by one track at 0.20 (GRT-0116); 0 at 0.15",,,,"cells at 59.6% at the floorplan and 61.3% of the free core placed, outside the plan's 58% within 2 points (the floorplan check fails); reverted in e52a77b; see r71-pcs_lane-repairs.rst"
r73,isonoe_pcs,detailed route stopped (the repaired RTL at commit c06ae80 with the trunk routed first; r71's lane),-17.3,-18.0,-34.5,-49.2,53.8,0,-2.4,0,"1,378 (router, third iteration, stopped)",5415.0,37010,"route stage figures on global routes after its repairs; clock stage: 5 trunk delay buffers, the gates at 159.4 to 164.5 ps (5.8 ps apart), tree match target 473.9 ps; stopped at about 55 minutes of detailed routing to free the cores; ECO, trim, finish and sign-off not run; see r73-isonoe_pcs-repairs.rst"
r74,pcs_lane,routed (GDS and views; make views from a clean build folder at commit 944bfdf),21.7,0,21.8,0,157.1,0,13.2,0,0,6077.7,42649,"the hunt after a SLEEP marker keeps to fast passes; sign-off SIGNOFF OPEN, 26 passed, the outline goal open (8,901.2 um2 against 8,700), figures recorded; own checks pass (timing model 0.74 ps at SS); 12 chains shift; see r74-pcs_lane-sleep-hunt.rst"
r75,isonoe_pcs,"routed (GDS and views; make views from an empty build folder, flow of commit af4bfcd, on r74)",2.2,0,4.5,0,33.5,0,-7.7,0,0 (router); 54 M6 spacing (sign-off),5420.5,37370,"clock stage: trunk 158.8-164.6 ps, but the leaf lift put core_spine9_tap2's tree at 511.7 ps mean and the trees were matched to it; ECO stopped on FLW-0044 until it took out lift buffers ahead of ten late leaves (af4bfcd); after the ECO route core -35.8 ps, hold -21.2 ps, then the trim: setup met, hold -7.7 ps at FF on SRAM write data, 3 slew pins; flat core insertion 514.8-661.6 ps, skew 146.8 ps; trunk 24.5 ps apart on the finish stage's parasitics; idle power 6.1%; 112 chains shift; see r75-isonoe_pcs-sleep-hunt.rst"
r76,isonoe_pcs,"clock stage onward on r75's placement, the first leaf lift pass counting 30 ps a buffer (change not committed); running at the end of the session",,,,,,,,0,,,,"clock stage: core_spine9_tap2's tree 474.4 to 568.1 ps (mean 499.7) on global routes against r75's 467.6 to 599.5 ps (511.7); trees matched to 499.7 ps; see r75-isonoe_pcs-sleep-hunt.rst"
r78,isonoe_pcs,clock stage only (three trials on r75's placement),,,,,,,,,,,,"long upper tree nets split and registers on upper nets given leaf buffers (commit 58798b9): core trees after matching 440.4 to 511.5 ps on global routes at SS (r76: 467.2 to 568.1 ps); not routed; see r78-isonoe_pcs-clock-split.rst"
r79,isonoe_pcs,trim only (on a copy of r75's ECO database),2.1,0,4.5,0,33.5,0,-3.0,,,5420.5,37370,"trunk branches by flavor in the trim (commit 58798b9): 197.3-219.9 ps to 211.6-219.9 ps at SS on the extracted routes with six swaps; hold -3.0 ps against r75's -7.7 ps; not routed or signed off; see r79-isonoe_pcs-trunk-flavor.rst"
r77,pcs_lane,"routed (GDS and views; make from an empty build folder, commit db43253, THREADS=7)",16.7,0,6.3,0,195.2,0,12.8,0,0,6083.3,43069,"the link-level fast hunt (lane_fast_hunt) in the lane; sign-off SIGNOFF OPEN, 26 passed, the outline goal open (8,982.0 um2 against 8,700), figures recorded (setup +6.3 ps, hold +7.4 ps, 20.19 mW, 178,890 um); see r77-rebuild.rst"
r77,isonoe_pcs,"routed (GDS and views; the clock stage of r78 and the trim of r79, flow of commit db43253, on the r77 lane; then the fix stage of commit 788aa15)",12.4,0,-0.8,-0.8,13.0,0,5.2,0,0 (router); 25 M6 spacing (sign-off),5415.4,37099,"core clock flat 453.5-532.6 ps, skew 79.1 ps; port skew, clock slew and slew pass; trunk 7.6 ps apart at SS; hold +5.2 ps; sign-off SIGNOFF OPEN, 24 passed: one scan output of lane 7 at -0.75 ps (functional mode; -16.9 ps on two before the fix stage), 25 M6 markers, outline, port-buffer tool row; see r77-rebuild.rst"
r80,pcs_lane,"routed (GDS and views; make from an empty build folder, commit 3c79dd5, THREADS=7)",16.7,0,6.3,0,195.2,0,12.8,0,0,6083.3,43069,"repeats r77 (the RTL change is in the top); sign-off SIGNOFF OPEN, 26 passed, the outline goal open (8,982.0 um2 against 8,700), figures recorded and equal to r77's; see r80-rebuild.rst"
r80,isonoe_pcs,"ECO route (first run, clock stage of r77; stopped)",,,,,,,,,,,,"SRAM clock buffers left on a 164 um upper net; trees matched to 552.0 ps at the ECO, 527.6-580.4 ps expected; routed setup -55.7 ps; stopped; see r80-rebuild.rst"
r80,isonoe_pcs,"routed (GDS and views; make from an empty build folder, flow of commit e15491c, on the lane r80, THREADS=13)",6.3,0,16.4,0,21.0,0,0.7,0,0 (router); 56 M6 spacing (sign-off),5436.3,37409,"sign-off setup +8.3 ps, hold +0.7 ps, slew and clocks pass; flat core insertion 431.0-545.9 ps, skew 115.0 ps (SRAM clock pins at both ends, over 100 ps); trunk 7.4 ps apart at SS; idle 6.0%; 311.34 mW; sign-off SIGNOFF FAIL on a stale pending row only (slack 42 of 42 without it), open routing (56 M6), outline, port-buffer tool row; see r80-rebuild.rst"
r81,pcs_lane,"routed (GDS and views; make -j2 views from an empty build folder, commit daaeb80, stage thread counts from the settings, THREADS=4)",16.7,0,6.3,0,195.2,0,12.8,0,0,6083.3,43069,"repeats r80 exactly; sign-off SIGNOFF OPEN, 27 passed (record passes), the outline goal open; see r81-repeat.rst"
r81,isonoe_pcs,"routed (GDS and views; make -j2 views from an empty build folder, commit daaeb80, stage thread counts from the settings, THREADS=4)",6.3,0,16.4,0,21.0,0,0.7,0,0 (router); 56 M6 spacing (sign-off),5436.3,37409,"repeats r80 exactly: sign-off SIGNOFF OPEN, 25 passed, setup +8.3 ps, hold +0.7 ps, figures equal to the record; open routing (56 M6), electrical (port-buffer tool row), levels, outline; flat core skew 115.0 ps (own check, listed); see r81-repeat.rst"
r82,isonoe_pcs,"ECO route (first ECO; stopped)",,,,,,,,,,,,"RTL of commit 5fec511 (core reset counts as a low detect), top laid out again by make from synthesis on the lane r81; routed setup -30.3 ps, hold -10.6 ps; ECO tree target 546.0 ps (narrowest window, 46 match buffers, SRAM clocks to 593 ps); stopped; see r82-rebuild.rst"
r82,isonoe_pcs,"routed (first finish; ECO target rule of commit cf68d56)",7.2,0,10.3,0,22.3,0,0.1,0,1 (router M3); 36 M6 spacing (sign-off),5435.4,37173,"ECO target 519.0 ps, early SRAM clock levelled; sign-off slew failed at place3066/A (340.5 ps SS) and the lane's run was not yet recorded; flat core skew 83.7 ps; see r82-rebuild.rst"
r82,isonoe_pcs,"routed (GDS and views; make from the fix stage, commit 4dd2b6c)",7.2,0,10.3,0,22.3,0,0.1,0,1 (router M3); 36 M6 spacing (sign-off),5435.6,37174,"sign-off SIGNOFF OPEN, 25 passed, open on routing (36 M6), electrical (port-buffer tool row), levels, outline; setup +10.3 ps, hold +0.1 ps; flat core insertion 492.7-576.4 ps, skew 83.7 ps; idle 6.1%; see r82-rebuild.rst"
