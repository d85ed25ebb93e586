run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,utilization_pct,slvt_pct,note
tile_trial_place,2026-12-20,1aff12c,ecc_tile,place,0,0,15.2,,,8672.7,37252,46.6,2.2,first synthesis and placement; ideal clocks and placement parasitics at SS; worst setup +4.1 ps from rst_n to host_cmd_ready
tile_place_budgets,2026-12-20,dcd8e2e,ecc_tile,place,0,0,15.7,,,8429.8,36511,47.0,2.1,RETURN_DEPTH 38 and the partition budgets of the specification; worst setup +24.2 ps at return_buffer.count; ideal clocks at SS
quadrant_trial_place,2026-12-20,bb105dd,ecc_quadrant,place,-110.8,-1241.6,5.8,,,2887.1,23400,10.7,0.9,one top reset register for every lane; all 51 misses start at it; tile views from the tile's placed database
quadrant_reset_copies,2026-12-20,ad5a920,ecc_quadrant,place,-460.4,-31633.1,5.7,,,3115.6,25868,11.8,1.2,a reset copy for each lane; the strips' fences left the repair no room to buffer along them; not kept
quadrant_buffer_lanes,2026-12-20,7a543af,ecc_quadrant,place,119.8,0,5.7,,,3062.0,25618,11.6,0.0,fences stop two rows short of the tiles; no failing endpoint; tile views from the routed tile
tile_first_pass,2026-12-20,59e25ec,ecc_tile,place,-18.9,-31.9,-2.4,,,8441.7,36577,47.1,7.4,ideal clocks and placement parasitics; misses from host_rd_ready through the return credit and occupancy counters
tile_first_pass,2026-12-20,59e25ec,ecc_tile,cts,0,0,10.0,,,8825.4,40349,49.2,1.7,worst setup +26.5 ps at SS; insertion 246.6 ps at SS and 140.2 ps at FF; tree skew 14.8 ps
tile_first_pass,2026-12-20,59e25ec,ecc_tile,grt,0,0,10.1,0,,8899.9,41172,49.6,1.7,worst setup +23.6 ps at SS; the first routes overflowed 226 tracks on 179 edges
tile_first_pass,2026-12-20,59e25ec,ecc_tile,route,0,0,5.6,0,0,8899.9,41172,49.6,1.7,extracted; worst setup +35.4 ps at SS; router clean in its sixth pass
tile_first_pass,2026-12-20,59e25ec,ecc_tile,signoff,0,0,5.1,0,0,8899.9,41172,49.6,1.7,SIGNOFF FAIL on ir alone (VDD 0.776% and VSS 0.647% against 0.5%); setup +37.5 ps at SS; hold +5.1 ps at FF
tile_second_pass_hold20,2026-12-20,6e5cb71,ecc_tile,route,0,0,15.1,0,0,9483.5,48943,52.5,1.6,working tree with HOLD_SLACK_MARGIN 20; 8184 hold buffers at the cap; over the 52% utilization target; not kept
tile_second_pass,2026-12-20,6e5cb71,ecc_tile,cts,0,0,10.0,,,,,,,M5 straps every 5.4 um; insertion 234.3 to 253.4 ps at SS; skew 19.0 ps; 1553 hold buffers; worst setup +34.9 ps
tile_second_pass,2026-12-20,6e5cb71,ecc_tile,route,0,0,9.4,0,0,8916.3,41334,49.4,1.9,flow extraction; worst setup +44.1 ps at SS; router clean
tile_second_pass,2026-12-20,a7b0a24,ecc_tile,signoff,0,0,9.0,0,0,8916.3,41334,49.4,1.9,SIGNOFF PASS; setup +52.0 ps at SS; IR 0.38% VDD and 0.37% VSS; 13.7 mW; the run before it on the same layout failed ir only on stale pending rows
quadrant_run3,2026-12-20,d1acab7,ecc_quadrant,grt,,,,,,,,,,global route stopped (DRT-0073): tile scan pins a quarter M4 pitch off the top's tracks
quadrant_run4,2026-12-20,d1acab7,ecc_quadrant,cts,0,0,-88.3,,,,,,,hold repair stopped at its 20% cap (7247 buffers); misses at the PHY input registers
quadrant_run6,2026-12-20,d1acab7,ecc_quadrant,route,0,0,5.4,,0,5309.4,49044,,0.3,delay cells freed and a 60% hold cap; sign-off slack passed; electrical failed on the mclk and rst_n port buffers
quadrant_run7,2026-12-20,4b4d616,ecc_quadrant,signoff,0,0,-5.9,2,0,5633.7,52879,,0.3,slack and electrical only: hold -5.9 ps at FF on host_rd_ready into five tiles; setup +8.2 ps
quadrant_run8,2026-12-20,4b4d616,ecc_quadrant,route,0,0,-9.3,,0,5296.2,49324,,,working tree with a 20 ps top hold margin; flow hold worse; not kept
quadrant_run9,2026-12-20,4b4d616,ecc_quadrant,route,-5.5,-189.1,-10.1,,0,5174.9,46400,,,working tree with margin 20 and six-row lanes; not kept
quadrant_run10,2026-12-20,4b4d616,ecc_quadrant,signoff,0,0,-5.9,2,0,5633.7,52879,,0.3,same database as run 7; equiv and rtl found 128 tile scan inputs rewired by the layout; run stopped
quadrant_b1,2026-12-20,4b4d616,ecc_quadrant,route,0,0,-24.2,,0,5184.9,45158,,,working tree with the tiles on a clock branch of their own; tiles within 24 ps of each other; hold worse; not kept
quadrant_run11,2026-12-20,30f890d,ecc_quadrant,route,0,0,3.7,4,0,5133.0,46739,,0.3,lock-up latches in the RTL and the top segment after tile 7; flow extraction; setup +19.2 ps at SS
quadrant_run11,2026-12-21,30f890d,ecc_quadrant,signoff,0,0,-1.6,4,40270,5133.0,46739,,0.3,SIGNOFF FAIL: hold -1.6 ps at FF in shift mode (one endpoint); 40270 V6 spacing markers; setup +20.2 ps; IR 1.34% VDD and 1.25% VSS and levels pass in a second run; 135.7 mW
quadrant_run12,2026-12-21,0f7433e,ecc_quadrant,route,0,0,7.7,2,0,5390.2,50124,,0.3,V6 cuts of the grid's M2-to-M7 stacks at a 0.078 um pitch (46 nm apart); flow extraction; setup +31.1 ps at SS; not signed off
quadrant_run12,2026-12-21,7cf95cd,ecc_quadrant,signoff,0,0,-0.1,2,,5390.2,50124,,0.3,slack and electrical only: hold -0.07 ps at SS in shift mode (host_rd_ready[3] into tile 3); setup +36.0 ps; scan_clk port buffer resized and split by repair
quadrant_run13,2026-12-21,7cf95cd,ecc_quadrant,route,0,0,5.5,,0,6114.5,58472,,0.9,working tree: hold repaired in shift mode after the functional repair (7251 more hold cells); flow setup +10.2 ps; kept and carried into run 15
quadrant_run14,2026-12-21,7cf95cd,ecc_quadrant,signoff,0,0,-1.0,,0,6114.4,58472,,0.9,working tree: run 13 and the scan_clk buffer kept; slack and electrical only: hold -1.0 ps at FF in shift mode; setup +29.3 ps; kept and carried into run 15
quadrant_run15,2026-12-21,db53075,ecc_quadrant,route,0,0,3.5,2,0,4941.4,43247,,0.4,clock mux rebuilt as OA22 without its consensus term; flow extraction; setup +39.3 ps at SS
quadrant_run15,2026-12-21,db53075,ecc_quadrant,signoff,0,0,3.1,2,,4941.4,43247,,0.4,slack and electrical only: setup +40.0 ps at SS; hold +5.0 ps (func) and +3.1 ps (shift) at FF; equiv and rtl pass
quadrant_x1,2026-12-21,a6569ce,ecc_quadrant,route,0,0,6.5,,0,4976.1,44083,,,working tree: run 15 with the tree's -max_skew at 80 ps (the tree builder's own suggestion); tree skew 71.8 ps against 49.5; flow setup +28.1 ps against +39.3; not kept
tile_second_pass_e2e,2026-12-21,5ef7ce7,ecc_tile,signoff,0,0,9.0,,0,8916.3,41334,49.4,1.9,make signoff on a fresh clone: same DEF and views as the second pass; SIGNOFF PASS
quadrant_run15,2026-12-21,5ef7ce7,ecc_quadrant,signoff,0,0,3.1,2,0,4941.4,43247,,0.4,make signoff on a fresh clone: 28 checks pass; record fails (figures moved from run 11's and five never recorded); IR 1.36%; 136.4 mW; flat timing -5.7 ps setup and -3.1 ps hold
quadrant_run15,2026-12-21,a6569ce,ecc_quadrant,signoff,0,0,3.1,2,0,4941.4,43247,,0.4,full run with --record on the same layout: SIGNOFF PASS (29 checks); figures as in the make signoff run
quadrant_run15_rebuilt,2026-12-21,0f17472,ecc_quadrant,route,0,0,3.5,,0,4941.4,43247,,0.4,run 15 rebuilt cell for cell as the baseline of the trunk; flat timing with the top's own reference: setup +22.6 ps (func SS); hold -5.0 ps (func SS); -4.9 ps (func FF); -6.8 ps (shift FF)
tile_outline52,2026-12-21,85f893c,ecc_tile,place,,,,,,8485.2,,49.3,,working tree: core sized from the placed area for 52% (die 170.64 x 114.48 um) with the return-buffer change
tile_outline52,2026-12-21,85f893c,ecc_tile,route,0,0,9.6,,0,8890.5,41091,52.0,,working tree: flow extraction; setup +15.8 ps at SS (host_rd_ready into issue.credits)
quadrant_t1,2026-12-21,78fbd30,ecc_quadrant,cts,,,,,,,,,,working tree: H-tree of BUFx12f every 95 um; tiles' pins 2.8 ps apart at 463 ps (SS); registers 64 ps apart; not kept
quadrant_t2,2026-12-21,78fbd30,ecc_quadrant,route,0,0,-6.1,,0,4809.6,41721,,,working tree: BUFx24 every 185 um; low-threshold mux and clock port buffers; top registers 77 ps apart at CTS; setup +16.3 ps; not kept
quadrant_t3,2026-12-21,78fbd30,ecc_quadrant,cts,-49.6,,,,,,,,,working tree: bank roots and balance step; lock-up latches on the banks miss the half cycle into the next tile; not kept
quadrant_t4,2026-12-21,fdcc573,ecc_quadrant,route,0,0,0.7,,0,4576.7,38788,,,working tree: latch roots amid their latches; 11110 hold buffers; flat hold -10.5 ps at FF on 607 host-input endpoints
quadrant_t5,2026-12-21,fdcc573,ecc_quadrant,route,0,0,9.9,,0,4739.7,40956,,,working tree: t4 with a top hold margin of 20 ps; flat setup +4.8 ps at SS on host_rd_ready; not kept
tile_run16,2026-12-21,030866d,ecc_tile,route,0,0,8.9,,0,8977.2,41933,52.5,,host inputs at a minimum input delay of -20 ps; flow extraction; setup +18.1 ps at SS; built again in the closing run of 05ce824 (same DEF as the working tree); SIGNOFF PASS
quadrant_run16,2026-12-21,030866d,ecc_quadrant,route,0,0,6.1,,0,4522.5,37954,,,designed trunk and bank balance on the run 16 tile; 10192 hold buffers; flat timing passes: setup +19.3 ps (func SS); hold +1.4 ps (func FF) and +0.3 ps (shift FF)
quadrant_t6,2026-12-21,030866d,ecc_quadrant,route,0,0,4.8,,0,4711.0,40110,,,working tree: run 16 with a top hold margin of 20 ps; flat setup +10.4 ps; hold +3.5 ps; 12400 hold buffers; not kept
quadrant_t7,2026-12-21,030866d,ecc_quadrant,route,0,0,7.0,,0,4633.3,39085,,,working tree: run 16 with the banks 11 ps after the tiles; flat setup +6.6 ps; hold -1.9 ps at FF; not kept
quadrant_run17,2026-12-21,85ecac0,ecc_quadrant,route,0,0,3.5,,0,4575.1,38599,,0.9,tiles' clk pins at 22 ps hold uncertainty; 10845 hold buffers; flat with sign-off extraction setup +14.3 ps and hold +3.5 ps; sign-off failed clocks only (latch slew 66.7 ps at TT); not kept
quadrant_run18,2026-12-21,82ec258,ecc_quadrant,route,0,0,2.0,,0,4577.0,38473,,0.6,run 17 with far latches moved to a nearer leaf; 10672 hold buffers; worst clock slew 39.2 ps at TT (flow extraction); flat with sign-off extraction setup +21.0 ps and hold +4.8 ps; built from 1c67fa2 and again in the release run of 82ec258 and the closing run of 05ce824 (same DEF); SIGNOFF PASS
quadrant_base11,2026-12-21,97a26ef,ecc_quadrant,route,0,0,1.2,,,4577.0,38473,,,release 1.0 rebuilt with the tree's database saved before repair; same DEF as run 18; 10672 hold buffers (4958 tree and 5714 global route); baseline of release 1.1
quadrant_x3,2026-12-21,86e8657,ecc_quadrant,route,0,0,8.8,,,,,,,working tree: hold cells at both repairs and hold alone; shift first; outputs timed as sign-off; margins 20 and 15 ps; 10206 hold buffers; sign-off setup +24.5 ps; not kept
quadrant_x4,2026-12-21,86e8657,ecc_quadrant,route,-0.7,,7.5,,,,,,,working tree: x3 at margins 15 and 15 ps; 9351 hold buffers; setup -19.3 ps at global route; not kept
quadrant_x5,2026-12-21,86e8657,ecc_quadrant,route,0,0,4.9,,,,,,,working tree: x3 at margins 25 and 15 ps; 14274 hold buffers; not kept
quadrant_y1,2026-12-21,86e8657,ecc_quadrant,route,0,0,4.1,,,,,,,working tree: func first; margins 3 and 15 ps; 9078 hold buffers (1000 to 1500 a pass for coupling after global route); not kept
quadrant_w1,2026-12-21,86e8657,ecc_quadrant,route,0,0,4.3,,,,,,,working tree: shift mends misses only after global route; 7 ps more hold uncertainty at the tiles; 8756 hold buffers; not kept
quadrant_v1,2026-12-21,86e8657,ecc_quadrant,route,0,0,0.0,,,,,,,working tree: misses only after global route; 16 ps at the tiles; setup repair after hold; 6258 hold buffers; not kept
quadrant_v2,2026-12-21,86e8657,ecc_quadrant,route,0,0,11.8,,,,,,,working tree: v1 with 17 ps at the tiles and 19 ps at the tree; 7548 hold buffers; flat setup -5.4 ps; not kept
quadrant_rc2,2026-12-21,86e8657,ecc_quadrant,route,0,0,2.9,,,,,,,working tree: v1 without the setup repair after hold; 6258 hold buffers; sign-off setup +37.9 ps; not kept
quadrant_rc3,2026-12-21,dd8143f,ecc_quadrant,route,0,0,5.3,,,,,,,working tree: 21 ps at the tiles in the functional pass only; 7195 hold buffers; flat setup -3.4 ps (host_cmd into tile 1); not kept
quadrant_g1,2026-12-21,dd8143f,ecc_quadrant,route,0,0,2.1,,,,,,,working tree: rc3 with 40 ps more setup uncertainty at the tiles; 7842 hold buffers; flat setup +12.7 ps and hold +5.8 ps; not kept
quadrant_rc4,2026-12-21,dd8143f,ecc_quadrant,route,0,0,1.3,,,,,,,working tree: rc3 with 20 ps more setup uncertainty at the tiles; 7264 hold buffers; not kept
quadrant_g2,2026-12-21,dd8143f,ecc_quadrant,route,0,0,2.8,,,4306.8,,,,rc3 with 55 ps more setup uncertainty at the tiles; 7127 hold buffers; sign-off setup +55.7 ps and hold +3.4/+2.8 ps at FF; flat setup +4.5 ps and hold +7.0 ps; power 134.62 mW; built again from dd8143f at eight threads (same DEF); release 1.1
quadrant_m1,2026-12-21,dd8143f,ecc_quadrant,route,0,0,5.9,,,,,,,working tree: rc3 with the setup repair after the hold repair; 7165 hold buffers; flat setup -13.4 ps; not kept
quadrant_m2,2026-12-21,dd8143f,ecc_quadrant,route,0,0,8.4,,,,,,,working tree: m1 with 24 ps at the tiles; 7397 hold buffers; flat setup -13.9 ps; not kept
quadrant_p1,2026-12-21,dd8143f,ecc_quadrant,route,0,0,12.8,,,,,,,working tree: m2 with the setup of host_cmd bit 39 guarded by 30 ps; 7528 hold buffers; flat setup -13.0 ps; not kept
quadrant_p2,2026-12-21,dd8143f,ecc_quadrant,route,0,0,10.2,,,,,,,working tree: p1 with 45 ps; 7460 hold buffers; flat setup -14.3 ps; not kept
tile_r1,2026-12-22,9f5dcc1,ecc_tile,route,,,,,,,,,,working tree: host_cmd bits 38 and 39 kept out of the repairs with -50 ps minimum input delay; the long branches were padded too (setup from bit 38 into command_space +44.1 -> +26.7 ps in the tile); not kept
tile_r2,2026-12-22,9f5dcc1,ecc_tile,route,0,0,7.8,,,8980.2,41944,52.5,1.6,working tree: the same at -30 ps; setup from bit 38 into front.closed +20.2 -> +84.1 ps in the tile; the layout tool's reading (setup +31.9 ps at SS)
tile_r3,2026-12-22,9209230,ecc_tile,route,0,0,9.7,,,8974.9,42214,52.5,,r2 with host_rd_ready too; the layout tool's reading (setup +25.3 ps at SS); release 1.2's tile; rebuilt from its tree stage in the same folder and in another with the same DEF
quadrant_q1,2026-12-22,9f5dcc1,ecc_quadrant,route,0,0,2.1,,,,,,,working tree: tile r2 with derated views; 15 ps hold uncertainty at the tiles' pins; guard 23 ps; 7157 hold buffers; sign-off hold FF +3.7/+2.1 ps; flat setup +12.5 ps; not kept
quadrant_q2,2026-12-22,9209230,ecc_quadrant,route,0,0,6.0,,,,,,,tile r3 with derated views on sign-off's extraction; 14 ps hold and 27 ps setup uncertainty at the tiles' pins; guard 26 ps; 6754 hold buffers; sign-off hold FF +7.5/+6.0 ps, setup SS +30.8 ps; flat setup +29.9 ps, flat hold +8.1 ps; release 1.2's quadrant
release_1_2,2026-12-22,d097cf7,ecc_quadrant,signoff,0,0,6.0,,0,4323.6,34809,,0.9,release run: make signoff on a fresh clone; SIGNOFF PASS at both levels; record compared; views' comparisons listed misses; DEFs equal tile r3 and quadrant q2
tile_s1,2026-12-22,fccfedd,ecc_tile,route,0,0,7.1,,,,,,,working tree: r3 with every port buffer moved to its pin after global placement; sign-off slack setup +32.2 ps hold FF +7.05 ps; views on q2 up to +1.0 ps better (host inputs at FF); folder not kept
quadrant_t1,2026-12-22,fccfedd,ecc_quadrant,route,0,0,9.3,,,,,,,working tree: tile s1 and the clock trunk without its rule of double width and spacing; sign-off setup SS +16.3 ps hold FF +9.26/+9.72 ps; setup repair after global routing short; not kept
tile_s2,2026-12-22,d05170a,ecc_tile,route,0,0,9.3,,,8958.3,41930,52.4,1.8,s1 with a BUFx12f at the clk pin ahead of the tree; sign-off setup +39.6 ps hold FF +9.27 ps; full sign-off PASS with --record; views pass their comparison; release 1.2's tile
quadrant_t2,2026-12-22,d05170a,ecc_quadrant,route,0,0,7.1,,,4365.8,35572,,0.9,working tree: tile s2 and the trunk without its rule; sign-off setup +16.7 ps hold FF +8.4/+7.1 ps; electrical fails (scan_en BUFx2 351 ps); flat setup +13.9 ps; views comparison passes; not kept
quadrant_t3,2026-12-22,d05170a,ecc_quadrant,route,0,0,5.3,,,4274.3,34206,,0.9,working tree: tile s2 with the trunk's rule kept; sign-off setup +27.5 ps hold FF +6.8/+5.3 ps; electrical fails as t2; flat setup +25.0 ps; not kept
quadrant_t4,2026-12-22,d05170a,ecc_quadrant,route,0,0,6.5,,,4303.4,34520,,1.2,working tree: t3 with a last slew repair with scan_en free; sign-off setup +26.5 ps hold FF +7.7/+6.5 ps; electrical passes; flat setup +25.0 ps hold +9.3 ps; global route read tile inputs up to 24.8 ps better; hand-off views -2.5 to +0.7 ps
quadrant_t5,2026-12-22,d05170a,ecc_quadrant,route,0,0,7.2,,,4268.9,33942,,1.3,working tree: t4 with 9 ps hold at the tiles' pins and allowance 22 ps; sign-off setup +33.8 ps hold FF +7.9/+7.2 ps; flat setup +32.7 ps hold +9.3/+8.9 ps; 6236 hold cells; allowance check fails (28 ps needed)
quadrant_t6,2026-12-22,d05170a,ecc_quadrant,route,0,0,5.4,,,4356.6,34948,,1.3,t5 with allowance 30 ps; sign-off setup +28.1 ps hold FF +6.8/+5.4 ps; flat setup +26.8 ps hold +8.4/+7.4 ps; 7242 hold cells; 134.70 mW; allowance check passes (28 ps needed); release 1.2's quadrant
release_1_2,2026-12-22,d05170a,ecc_quadrant,signoff,0,0,5.4,,0,4356.6,34948,,1.3,release run: make signoff on a fresh clone in 61 min; SIGNOFF PASS at both levels; record compared; views-compare passes; views-model-compare the listed miss; DEFs equal tile s2 and quadrant t6; make views and its four checks pass in the same clone
eco1_e1,2026-12-22,be889c7,ecc_quadrant,eco,0,0,5.7,,0,4368.4,35058,,1.3,working tree: ECO 1 on release 1.2's routed quadrant; 127 cells added 17 removed 0 moved; route clean; sign-off setup +28.6 ps hold FF +6.9/+5.7 ps; 411 nets rerouted; levels failed and tile power left out because the tile's GDS was remade after its sign-off in this build
release_1_3,2026-12-22,79b27db,ecc_quadrant,eco signoff,0,0,5.7,,0,4368.4,35058,,1.3,release run: make signoff on a fresh clone in 105 min; release 1.2 rebuilt byte for byte and SIGNOFF PASS at both levels; ECO SIGNOFF PASS 31 checks with frozen; record compared; flat setup +26.8 ps hold +8.8/+8.0 ps; hand-off views 269 of 76854 items over (listed)
virus_window_w1,2026-12-23,347bf48,ecc_quadrant,signoff,0,0,5.4,,0,4356.6,34948,,1.3,working tree from an empty build folder: make signoff --record with the tile's power in the virus window; DEFs equal release 1.2's sums; tile SIGNOFF PASS 16.57 mW IR 0.459/0.437%; quadrant 156.02 mW IR 1.637/1.523%; ECO 156.04 mW; combined 2.516/2.353%; quadrant and ECO fail on the power goal alone (listed in f3f373b)
virus_window_release,2026-12-23,f3f373b,ecc_quadrant,signoff,0,0,5.4,,0,4356.6,34948,,1.3,release run: make signoff on a fresh clone in 196 min; tile SIGNOFF PASS; quadrant and ECO SIGNOFF OPEN on the listed power goal alone (156.02/156.04 mW); record compared at all three; ir-combined 2.515/2.353% and 2.516/2.353%
plain_python_release,2026-12-24,930b305,ecc_quadrant,signoff,0,0,5.4,,0,4356.6,34948,,1.3,release run: make signoff on a fresh clone in 120 min on a machine without matplotlib; prerequisites 11 of 11; tile SIGNOFF PASS; quadrant and ECO SIGNOFF OPEN on the listed power goal alone (156.02/156.04 mW); record compared at all three; ir-combined 2.515/2.353% and 2.516/2.353%; IR maps drawn as SVG
