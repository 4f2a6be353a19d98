run,level,stage reached,WNS (ps),TNS (ps),logic WNS (ps),hold (ps),overflow,DRC count,area (um2),utilization,cells,record
p1,l1_bank,placed,-163.3,-110597.1,-116.0,-5.4,0.099,not routed,9512,58%,19429,placement_repair.rst
s1,l1_bank,placed,-188.6,-179542.3,-119.0,-5.3,0.099,not routed,9470,58%,18697,placement_repair.rst
s2,l1_bank,placed,-143.2,-155312.5,-130.3,-5.6,0.099,not routed,9442,57%,18304,placement_repair.rst
s3,l1_bank,placed,-173.2,-143981.3,-122.5,-5.8,0.100,not routed,9438,57%,18179,placement_repair.rst
p2,l1_bank,placed,-101.9,-142143.0,-101.9,-5.4,0.099,not routed,9534,58%,19733,placement_repair.rst
p3,l1_resp,placed,-110.0,-335259.7,-103.8,-5.5,0.098,not routed,4994,58%,25897,resp_regions.rst
p4,l1_resp,placed,-128.6,-405951.3,-42.7,-5.9,0.098,not routed,4979,58%,26037,resp_regions.rst
p5,l1_cache,placed,-345.0,-277919.8,-125.1,-6.2,0.099,not routed,81978,24%,26272,first_placement.rst
p6,l1_bank,placed,-101.9,-142143.0,-101.9,-5.4,0.099,not routed,9534,58%,19733,first_placement.rst
p7,l1_resp,placed,-128.6,-405951.3,-42.7,-5.9,0.098,not routed,4979,58%,26037,first_placement.rst
p8,l1_cache,placed,-225.5,-268759.8,-117.7,-6.3,0.099,not routed,not recorded,24%,25477,top_regions.rst
p9,l1_cache,placed,-2113.9,-5786077.6,not measured,-6.2,not recorded,not routed,not recorded,25%,27391,top_regions.rst
p10,l1_cache,placed,-218.6,-271161.2,-85.7,-6.3,0.099,not routed,81941,24%,25391,top_regions.rst
c1,l1_bank,global placement,-119.4,-116314.7,-119.4,-5.3,0.099,not routed,9510,58%,19400,ci_flow.rst
p11,l1_cache,placed,-336.6,-294155.2,-63.6,-6.9,0.093,not routed,82029,24%,26093,top_regions.rst
b1,l1_bank,final (routed and filled),-81.4,-588.5,-0.9,4.7,1,439,3871,60%,23166,bank_first_route.rst
b2,l1_bank,final (routed and filled),-70.8,-1318.3,-44.1,8.6,1,439,3749,59%,21872,bank_first_route.rst
b3,l1_resp,global route (stopped on overflow),-107.6,-4177.5,-66.9,6.8,63274,not routed,5446,63%,32141,resp_global_route.rst
b4,l1_bank,final (routed and filled),-75.1,-565.6,-0.4,3.9,1,439,3802,59%,22929,bank_first_route.rst
k1,l1_bank,placed,+25.2,0.0,+25.2,not judged,not routed,not routed,,,,scan_constraints.rst
k1,l1_resp,placed,-30.8,-338.0,-30.8,not judged,not routed,not routed,,,,scan_constraints.rst
k1,l1_cache,placed,+29.2,0.0,+29.2,not judged,not routed,not routed,,,,scan_constraints.rst
g1,l1_cache,global route (stopped on overflow),-72.3,-337.8,not measured,-17.7,68316,not routed,4968,27%,31681,top_channels.rst
g2,l1_cache,global route (overflow accepted),-38.7,-234.6,not measured,-32.0,48050,not routed,4934,27%,31331,top_channels.rst
g3,l1_cache,global route (overflow accepted),-75.8,-436.7,not measured,+3.9,67234,not routed,4870,27%,31083,top_channels.rst
g4,l1_cache,global route (overflow accepted),-105.9,-458.9,not measured,-55.8,96804,not routed,4983,27%,31608,top_channels.rst
g5,l1_cache,global route (overflow accepted),-219.1,-2096.8,not measured,-6.6,102122,not routed,5005,27%,32121,top_channels.rst
g6,l1_cache,global route (stopped on overflow),-335.5,-57983.7,not measured,-54.3,67277,not routed,4870,27%,31083,top_channels.rst
r0,l1_resp,global route (stopped on overflow),-757.0,-538485.8,-25.9,1.6,62035,not routed,5304,61%,30729,resp_fence.rst
r1,l1_resp,floorplan (global placement stopped on regions),not reached,not reached,not reached,not reached,not reached,not routed,not reached,not reached,not reached,resp_fence.rst
r2,l1_resp,global route,-933.7,-1006931.9,-104.3,9.1,18780,not routed,5563,64%,33280,resp_fence.rst
r3,l1_resp,global placement (trial route),-126.0,-2468.8,-126.0,-3.4,30799,not routed,4925,57%,25761,resp_lane_bands.rst
r4,l1_resp,global route,-202.2,-17669.0,-146.0,9.6,13228,not routed,5801,67%,36342,resp_route.rst
r5,l1_resp,global placement (trial route),-103.5,-7794.7,-103.5,-5.1,13297,not routed,4978,58%,25892,resp_route.rst
r6,l1_resp,global route,-202.2,-17669.0,-146.0,9.6,13228,not routed,5801,67%,36342,resp_route.rst
r7,l1_resp,final (routed and filled),-144.6,-6247.1,-87.4,3.3,17051,0,5779,67%,36969,resp_route.rst
b5,l1_bank,final (routed and filled),+1.9,0.0,+1.9,-32.9,1,0,3784,59%,22474,bank_signoff_b5.rst
r8,l1_resp,final (routed and filled),-47.5,-2128.2,-47.5,5.5,17196,0,6352,64%,38848,resp_ready.rst
e1,l1_bank,eco (hold padded and rerouted),+1.2,0.0,+1.2,+0.2,not measured,0,3785,59%,22479,bank_eco_hold.rst
b6,l1_bank,final (routed and filled),+2.0,0.0,+2.0,-4.1,1,0,3791,59%,22712,bank_port_skew.rst
r9,l1_resp,detailed route (200 violations; extraction failed),-49.7,-1256.4,-36.3,9.0,47528,200,6386,65%,40047,resp_output_buffer.rst
b7,l1_bank,eco (sign-off run),-6.2,not recorded,-6.2,+5.3,1,0,3791,59%,22712,bank_signoff_b8.rst
b8,l1_bank,eco (sign-off run),-18.3,not recorded,-18.3,+5.3,1,0,3725,59%,21713,bank_signoff_b8.rst
r10,l1_resp,eco (sign-off run),+4.8,0.0,+4.8,+5.9,17196,0,6352,64%,38849,resp_signoff_r10.rst
t1,l1_cache,placed,-52.7,-52.7,-52.7,-6.3,not measured,not routed,4271,,23681,top_channels.rst
n1,l1_cache,global route (stopped on overflow),-138.8,not kept,not measured,not kept,77510,not routed,4984,,32317,top_route.rst
n2,l1_cache,global route (stopped on overflow),-50.9,-88.4,not measured,-37.8,60960,not routed,5141,,31888,top_route.rst
n3,l1_cache,global route (stopped on overflow),-24.9,-63.6,not measured,-45.9,77927,not routed,4937,,31807,top_route.rst
n4,l1_cache,"placed (clock stage stopped, placed database routed)",not reached,not reached,not measured,not reached,64863,not routed,4253,,23378,top_route.rst
n5,l1_cache,global route (stopped on overflow),-29.2,-427.6,not measured,-5.4,75568,not routed,4948,,31598,top_route.rst
b9,l1_bank,eco (sign-off run),+3.9,0.0,+3.9,+6.3,1,0,3781,59%,22757,bank_signoff_b9.rst
b10,l1_bank,eco (sign-off run of slack),-3.2,-4.0,-3.2,+1.7,not kept,0,3769,59%,22268,partitions_pass_through.rst
b11,l1_bank,eco (sign-off run),+4.2,0.0,+4.2,+6.4,7,0,4161,59%,24333,partitions_pass_through.rst
b12,l1_bank,eco (sign-off run),-0.6,-0.6,-0.6,+8.8,7,0,4162,59%,24344,partitions_pass_through.rst
r11,l1_resp,eco (sign-off run),+11.7,0.0,+11.7,-0.4,21427,0,6381,65%,39716,partitions_pass_through.rst
r12,l1_resp,eco (sign-off run),+11.7,0.0,+11.7,+6.4,21427,0,6388,65%,39807,partitions_pass_through.rst
q1,l1_cache,global route (overflow accepted),-106.3,-128.0,not measured,-6.4,54074,not routed,4811,,29623,top_pass_through.rst
q2,l1_cache,global route (overflow accepted),-2.7,-3.4,not measured,-73.2,72160,not routed,4835,,29931,top_pass_through.rst
q3,l1_cache,global route (overflow accepted),-244.6,-10572.8,not measured,-59.8,193626,not routed,4894,,30407,top_pass_through.rst
q4,l1_cache,global route (overflow accepted),-1784.6,-318180.2,not measured,-493.8,549176,not routed,5143,,33621,top_pass_through.rst
q5,l1_cache,global route (overflow accepted),-1408.5,-100822.5,not measured,-59.1,294259,not routed,4915,,31007,top_pass_through.rst
q6,l1_cache,global route (overflow accepted),-93.0,-709.6,not measured,-69.1,11907,not routed,4790,,29457,top_pass_through.rst
q7,l1_cache,global route (overflow accepted),-4.5,-4.5,not measured,-22.9,13094,not routed,4834,,29316,top_pass_through.rst
t2,l1_cache,final (routed with overflow; router stopped at its time limit),-34.6,-53.5,not measured,-130.3,12752,117826,5815,,38974,top_pass_through.rst
t3,l1_cache,eco (sign-off run; routed with overflow),-176.0,not kept,not measured,-15.6,13465,140040,6199,,47906,top_pass_through.rst
t4,l1_cache,eco (sign-off run; routed with overflow),-176.0,not kept,not measured,-15.6,13465,140040,6199,,47906,signoff_t4.rst
u1,l1_cache,global route (overflow accepted),-538.5,-199178.3,-538.5,-31.1,13012,not routed,6153,87.6%,47460,top_response_pins.rst
u2,l1_cache,global route (overflow accepted),-232.0,-43848.2,-232.0,-36.6,12022,not routed,5866,87.3%,43641,top_response_pins.rst
u3,l1_cache,global route (overflow accepted),-599.6,-157866.0,-599.6,-2.8,22164,not routed,6068,87.5%,47443,top_response_pins.rst
u4,l1_resp,eco,7.9,0.0,0.0,9.7,27795,0,6405,65.0%,39703,top_response_pins.rst
u4,l1_cache,route (three passes of the detailed router; overflow accepted),-345.3,-44319.6,-266.5,-12.7,5530,64071,5609,87.1%,40309,top_response_pins.rst
u5,l1_cache,global route (overflow accepted),-374.1,-115388.7,-374.1,-71.0,23287,not routed,6652,88.1%,52636,top_response_pins.rst
u6,l1_cache,global route (overflow accepted),-117.9,-2227.5,-117.9,-66.7,6631,not routed,5391,86.9%,37966,top_response_pins.rst
u7,l1_cache,clock (stopped),-19.0,-19.0,0.0,-64.4,not routed,not routed,4749,86.2%,30000,top_response_pins.rst
u8,l1_cache,global route (overflow accepted),-190.4,-6095.7,-190.4,3.9,6757,not routed,5390,86.9%,38561,top_response_pins.rst
u9,l1_cache,clock,-4.4,-4.4,not measured,-78.7,not routed,not routed,4690,86.2%,29651,top_response_pins.rst
r13,l1_resp,eco (sign-off run),7.9,0.0,0.0,9.7,27795,0,6405,65.0%,39703,top_response_pins.rst
t5,l1_cache,eco (sign-off run; routed with overflow),-19.0,not kept,not measured,4.1,6757,9822,5415,86.9%,38910,top_response_pins.rst
u10,l1_cache,route (seven passes of the detailed router; overflow accepted),-206.8,-7221.4,-206.8,1.2,6757,1394,5390,86.9%,38561,top_response_pins.rst
u11,l1_cache,clock,7.3,0.0,not measured,-65.8,not routed,not routed,4878,86.4%,32006,top_response_pins.rst
t6,l1_cache,route (stopped in the detailed router),-179.8,-7420.3,-179.8,-28.3,18168,14895,5437,,38271,top_response_pins.rst
t7,l1_cache,eco (sign-off run; routed with overflow),-49.2,not kept,not measured,2.1,6757,7198,5417,86.9%,38912,top_response_pins.rst
b30,l1_bank,eco (built for the second top floorplan; returns closed against 23 fF),7.8,0.0,0.0,6.7,not recorded,0,4166,59.4%,24294,top_second_floorplan.rst
r30,l1_resp,eco (returns all on the north edge; clock mid-north),13.1,0.0,0.0,10.0,not recorded,0,6481,65.8%,41014,top_second_floorplan.rst
v1,l1_cache,global route (placed abstracts),-108.1,-3200.7,-108.1,-15.6,23590,not routed,5817,,42334,top_second_floorplan.rst
v2,l1_cache,global route (placed abstracts),-54.1,-406.3,-54.1,-179.3,9660,not routed,5025,86.5%,32790,top_second_floorplan.rst
v3,l1_cache,global route (placed abstracts),not kept,not kept,not kept,not kept,5301,not routed,,,,top_second_floorplan.rst
v4,l1_cache,global route (placed abstracts),not kept,not kept,not kept,not kept,18026,not routed,,,,top_second_floorplan.rst
v5,l1_cache,global route (placed abstracts),-1108.7,-355332.7,-1108.7,-562.1,186506,not routed,5551,,38458,top_second_floorplan.rst
v6,l1_cache,global route (placed abstracts),-86.3,-1077.1,-83.5,-210.2,1065,not routed,5512,,39289,top_second_floorplan.rst
h1,l1_cache,global route (overflow accepted),-110.1,-5089.3,-110.1,-31.1,9914,not routed,5489,87.0%,39757,hold_rtl.rst
w1,l1_cache,eco (stopped: the ECO stage met a net kept free of cells),-274.2,-6038.5,not measured,-15.2,2125,882,5142,86.6%,34459,top_second_floorplan.rst
w2,l1_cache,global route,-93.3,-878.8,-93.3,4.9,2737,not routed,4964,86.4%,32821,top_second_floorplan.rst
w3,l1_cache,eco,-3.9,-5.1,not measured,6.1,2148,0,5387,86.9%,37037,top_second_floorplan.rst
w4,l1_cache,eco (sign-off of layout; timing and decks),-14.0,-31.0,not measured,-3.3,2027,0,5085,86.6%,33947,top_second_floorplan.rst
b31,l1_bank,eco (returns at most 100 ps),17.8,0.0,0.0,7.9,not recorded,0,4194,59.6%,24326,top_second_floorplan.rst
r31,l1_resp,eco (upper credits and scan outputs at most 100 ps),26.0,0.0,0.0,10.0,not recorded,0,6362,64.5%,39373,top_second_floorplan.rst
w5,l1_cache,route (stopped with violations),not kept,not kept,not kept,not kept,559,3691,,,,top_second_floorplan.rst
b20,l1_bank,eco (sign-off run),+8.1,0.0,+8.1,+7.0,7,0,4166,59.4%,24294,resp_growth.rst
r20,l1_resp,eco (not signed off),+5.7,0.0,0.0,+10.0,31444,0,6410,65.0%,40132,resp_growth.rst
r21,l1_resp,eco (sign-off run; placement failed),+10.5,0.0,+10.5,+9.1,40463,0,6088,61.8%,34597,resp_growth.rst
r22,l1_resp,eco (sign-off run),+12.0,0.0,+12.0,+9.8,30326,0,6118,62.1%,35242,resp_growth.rst
w6,l1_cache,route (stopped),not kept,not kept,not kept,not kept,13503,not kept,,,,top_second_floorplan.rst
w7,l1_cache,route (stopped with violations),not kept,not kept,not kept,not kept,3563,3821,,,,top_second_floorplan.rst
b32,l1_bank,eco (chains by clock net; dropped),-1.0,-1.7,not measured,8.0,not recorded,0,4058,58.8%,22538,top_second_floorplan.rst
i1,l1_cache,io eco (L2 pins on the east edge; overflow accepted),-23.3,-350.0,-23.3,1.5,not measured,23343,5419,86.9%,38912,io_eco.rst
i2,l1_cache,io eco (fill buffers beside their pins; two repair rounds),+7.1,0.0,0.0,0.6,not measured,19914,5418,86.9%,38912,io_eco.rst
f0,l1_cache,eco (the final code before the clean run; layout equal to f1),-33.2,-44.0,-33.2,1.9,2979,0,5325,86.8%,37366,signoff_f1.rst
f1,l1_bank,sign-off (make signoff from a clean checkout of 74665a8),17.9,0.0,17.9,8.3,not recorded,0,4194,59.6%,24326,signoff_f1.rst
f1,l1_resp,sign-off (make signoff from a clean checkout of 74665a8),12.4,0.0,12.4,9.3,not recorded,0,6110,62.0%,34915,signoff_f1.rst
f1,l1_cache,sign-off (make signoff from a clean checkout of 74665a8),-35.1,-53.0,-35.1,-3.7,2979,0,5325,86.8%,37366,signoff_f1.rst
i3,l1_cache,io eco (sweep keeps 6 ps of hold; setup repaired to 15 ps),+1.3,0.0,0.0,3.9,not measured,21031,5419,86.9%,38912,io_eco.rst
i4,l1_cache,io eco on f1's base (stopped in the first repair round),not kept,not kept,not kept,not kept,not measured,10341,,,,io_eco.rst
n1,l1_resp,sign-off (inputs buffered at their pins; not kept),23.7,0.0,23.7,9.8,not recorded,0,6066,61.6%,34608,top_eco_closure.rst
n3,l1_cache,route (on n1's u_resp; not kept),-49.4,-490.3,-49.4,-2.5,1924,8416,5099,86.6%,33516,top_eco_closure.rst
n5,l1_cache,ECO stage on f0's final database (two rounds),6.0,0.0,6.0,10.8,2979,0,5346,86.8%,37426,top_eco_closure.rst
n8,l1_cache,ECO stage on f0's final database (leaves and gate rehung; two rounds),1.0,0.0,1.0,8.4,2979,0,5260,86.7%,36716,top_eco_closure.rst
f2,l1_bank,sign-off (make signoff from a clean checkout of d15ba46),17.9,0.0,17.9,8.3,not recorded,0,4194,59.6%,24326,signoff_f2.rst
f2,l1_resp,sign-off (make signoff from a clean checkout of d15ba46),12.4,0.0,12.4,9.3,not recorded,0,6110,62.0%,34915,signoff_f2.rst
f2,l1_cache,sign-off (make signoff from a clean checkout of d15ba46),-10.4,-17.9,-10.4,3.2,2979,0,5261,86.7%,36717,signoff_f2.rst
i11,l1_cache,io eco on f2's base (make in f2's checkout),-37.7,-375.3,-37.7,4.9,2490,1468,5252,86.7%,36790,io_eco.rst
e2,l1_cache,ECO stage on OpenROAD's extraction of f2's final database (four rounds),-414.8,-2332.9,-414.8,8.8,not recorded,1075,5399,86.9%,38146,top_touchup.rst
e7,l1_cache,touch-up on OpenROAD's extraction of f2's ECO database,8.6,0.0,0.0,3.4,not recorded,0,5261,86.7%,36717,top_touchup.rst
f3,l1_bank,sign-off (make signoff from a clean checkout of c2aa8c7),17.9,0.0,17.9,8.3,not recorded,0,4194,59.6%,24326,signoff_f3.rst
f3,l1_resp,sign-off (make signoff from a clean checkout of c2aa8c7),12.4,0.0,12.4,9.3,not recorded,0,6110,62.0%,34915,signoff_f3.rst
f3,l1_cache,sign-off (make signoff from a clean checkout of c2aa8c7),7.8,0.0,7.8,0.8,2979,0,5261,86.7%,36717,signoff_f3.rst
i12,l1_cache,io eco on f3's base (built by make signoff in run f3),-53.3,-180.0,-53.3,4.8,not recorded,1585,5250,86.7%,36783,io_eco.rst
i13,l1_cache,io eco on f3's base (make at 3fbb59d; two runs equal),-174.1,-320.9,-174.1,3.9,not recorded,1863,5251,86.7%,36790,io_eco.rst
m1,l1_cache,touch-up on f3's ECO rounds; sign-off slack and clocks,-2.5,-2.5,-2.5,5.1,not recorded,0,not recorded,86.7%,not counted,top_touchup.rst
m2,l1_cache,touch-up on f3's ECO rounds; sign-off slack,-1.9,-1.9,-1.9,not recorded,not recorded,0,not recorded,86.7%,not counted,top_touchup.rst
m3,l1_cache,touch-up on f3's ECO rounds; sign-off slack and clocks,-0.7,-0.7,-0.7,5.4,not recorded,0,not recorded,86.7%,not counted,top_touchup.rst
m5,l1_cache,touch-up on f3's ECO rounds; sign-off slack and clocks,7.0,0.0,7.0,5.1,not recorded,0,not recorded,86.7%,36723,top_touchup.rst
f4,l1_bank,sign-off (make signoff from a clean checkout of 287d5b5),17.9,0.0,17.9,8.3,not recorded,0,4194,59.6%,24326,signoff_f4.rst
f4,l1_resp,sign-off (make signoff from a clean checkout of 287d5b5),12.4,0.0,12.4,9.3,not recorded,0,6110,62.0%,34915,signoff_f4.rst
f4,l1_cache,sign-off (make signoff from a clean checkout of 287d5b5),7.0,0.0,7.0,5.1,2979,0,5265,86.7%,36723,signoff_f4.rst
i14,l1_cache,io eco on f4's base (built by make signoff in run f4),-335.3,-501.6,-335.3,0.6,not recorded,1773,not recorded,86.7%,not counted,io_eco.rst
x4,l1_cache,touch-up with the hold trim on f4's ECO rounds; sign-off of every check (record failed on the cell area),6.9,0.0,6.9,4.9,not recorded,0,4954,86.4%,32623,hold_trim.rst
x6,l1_cache,x4's touch-up again without its report lines (DEF and netlist equal to x4's),5.5,0.0,5.5,1.7,not recorded,0,4954,86.4%,32623,hold_trim.rst
x7,l1_cache,x6 with the route step shared with the touch-up's reroute as committed in 125ac27 (DEF and netlist equal to x4's),5.5,0.0,5.5,1.7,not recorded,0,4954,86.4%,32623,hold_trim.rst
f5,l1_bank,sign-off (make signoff from a clean checkout of fe36a24),17.9,0.0,17.9,8.3,not recorded,0,4194,59.6%,24326,signoff_f5.rst
f5,l1_resp,sign-off (make signoff from a clean checkout of fe36a24),12.4,0.0,12.4,9.3,not recorded,0,6110,62.0%,34915,signoff_f5.rst
f5,l1_cache,sign-off (make signoff from a clean checkout of fe36a24),6.9,0.0,6.9,4.9,2979,0,4954,86.4%,32623,signoff_f5.rst
i15,l1_cache,io eco on f5's base (built by make signoff in run f5),-31.2,-202.9,-31.2,0.2,not recorded,2067,not recorded,not recorded,not counted,io_eco.rst
y1,l1_cache,probe: hold chains merged into fewer HB cells on f5's final layout; taken back (hold -0.2 ps),7.3,not recorded,7.3,-0.2,not recorded,0,not recorded,not recorded,not counted,hold_trim.rst
i16,l1_cache,global-route trials of the I/O ECO stage's pins and moves on f5's base (make io-eco-trial-NAME); best trial N; none routable,not recorded,not recorded,not recorded,not recorded,1937,not routed,not recorded,not recorded,not counted,io_eco.rst
f6,l1_bank,sign-off (make signoff from a clean checkout of fedf937; layouts equal to f5),17.9,0.0,17.9,8.3,not recorded,0,4194,59.6%,24326,signoff_f6.rst
f6,l1_resp,sign-off (make signoff from a clean checkout of fedf937; layouts equal to f5),12.4,0.0,12.4,9.3,not recorded,0,6110,62.0%,34915,signoff_f6.rst
f6,l1_cache,sign-off (make signoff from a clean checkout of fedf937; layouts equal to f5),6.9,0.0,6.9,4.9,2979,0,4954,86.4%,32623,signoff_f6.rst
i17,l1_cache,io eco on f6's base (built by make signoff in run f6; DEF equal to i15),-31.2,-202.9,-31.2,0.2,not recorded,2067,not recorded,not recorded,not counted,io_eco.rst
f7,l1_bank,sign-off (make signoff from a clean checkout of c7009ea; layouts equal to f6),17.9,0.0,17.9,8.3,not recorded,0,4194,59.6%,24326,signoff_f7.rst
f7,l1_resp,sign-off (make signoff from a clean checkout of c7009ea; layouts equal to f6),12.4,0.0,12.4,9.3,not recorded,0,6110,62.0%,34915,signoff_f7.rst
f7,l1_cache,sign-off (make signoff from a clean checkout of c7009ea; layouts equal to f6),6.9,0.0,6.9,4.9,2979,0,4954,86.4%,32623,signoff_f7.rst
i18,l1_cache,io eco on f7's base (built by make signoff in run f7; DEF equal to i15),-31.2,-202.9,-31.2,0.2,not recorded,2067,not recorded,not recorded,not counted,io_eco.rst
a1,l1_cache,top alone with the held store turn's mask ahead of the arbiter; through the ECO rounds and stopped,-346.2,-5664.9,-346.2,-0.4,not recorded,337082,6248,87.7%,48475,store_turns.rst
a2,l1_cache,top alone of e94ef4a again on this machine (reference; the flow's figures of f7's layout),5.5,0.0,5.5,1.7,2979,0,4954,86.4%,32623,store_turns.rst
a3,l1_cache,top alone with the held store turn's mask registered; to global route,-30.4,-92.2,not recorded,9.9,2315,not routed,5201,86.7%,34665,store_turns.rst
f8,l1_bank,sign-off (make signoff from a clean checkout of aefce43; layouts equal to f7),17.9,0.0,17.9,8.3,not recorded,0,4194,59.6%,24326,store_turns.rst
f8,l1_resp,sign-off (make signoff from a clean checkout of aefce43; layouts equal to f7),12.4,0.0,12.4,9.3,not recorded,0,6110,62.0%,34915,store_turns.rst
f8,l1_cache,through the touch-up (make signoff from a clean checkout of aefce43); stopped before sign-off (flat timing in a4),5.7,0.0,5.7,not recorded,2315,0,5047,86.5%,32602,store_turns.rst
a4,l1_cache,flat timing across the hierarchy on f8's layouts (FAIL on hold),8.9,0.0,8.9,-2.7,not recorded,0,5047,86.5%,32602,store_turns.rst
a5,l1_cache,touch-up of fb5bcc6 on f8's ECO rounds; sign-off with --record (SIGNOFF PASS),25.1,0.0,25.1,7.6,2315,0,5069,86.5%,32782,store_turns.rst
f9,l1_bank,sign-off (make signoff from a clean checkout of d357e20; layouts equal to f7),17.9,0.0,17.9,8.3,not recorded,0,4194,59.6%,24326,signoff_f9.rst
f9,l1_resp,sign-off (make signoff from a clean checkout of d357e20; layouts equal to f7),12.4,0.0,12.4,9.3,not recorded,0,6110,62.0%,34915,signoff_f9.rst
f9,l1_cache,sign-off (make signoff from a clean checkout of d357e20; DEF equal to a5),25.1,0.0,25.1,7.6,2315,0,5069,86.5%,32782,signoff_f9.rst
i19,l1_cache,io eco on f9's base (built by make signoff in run f9),-27.9,-176.3,-27.9,-5.8,not recorded,2087,5069,86.5%,32819,io_eco.rst
i20,l1_cache,io eco on f9's base with the rounds on OpenROAD's extraction (dev run of 3eeecbc plus that change); sign-off of every check,-28.9,-131.2,-28.9,3.6,not recorded,2023,5081,86.6%,33071,io_eco.rst
i21,l1_cache,i20 with the buffers of late lane inputs beside their pins; sign-off of every check,-26.9,-95.0,-26.9,4.0,not recorded,2042,5080,86.6%,33065,io_eco.rst
i22,l1_cache,i21 with slew and load repaired on the last wires (the stage of 7090df9); sign-off of every check,-28.1,-102.3,-28.1,4.1,not recorded,1636,5080,86.6%,33075,io_eco.rst
f10,l1_bank,sign-off (make signoff from a clean checkout of 4c29ae8; layouts equal to f9),17.9,0.0,17.9,8.3,not recorded,0,4194,59.6%,24326,signoff_f10.rst
f10,l1_resp,sign-off (make signoff from a clean checkout of 4c29ae8; layouts equal to f9),12.4,0.0,12.4,9.3,not recorded,0,6110,62.0%,34915,signoff_f10.rst
f10,l1_cache,sign-off (make signoff from a clean checkout of 4c29ae8; DEF equal to f9),25.1,0.0,25.1,7.6,2315,0,5069,86.5%,32782,signoff_f10.rst
i23,l1_cache,io eco on f10's base (built by make signoff in run f10; DEF equal to i22),-28.1,-102.3,-28.1,4.1,not recorded,1636,5080,86.6%,33075,io_eco.rst
f11,l1_bank,sign-off (make signoff from a clean checkout of 7b25828; figures equal to f10; the run was stopped during the top's sign-off),17.9,0.0,17.9,8.3,not recorded,0,4194,59.6%,24326,signoff_f12.rst
f11,l1_resp,sign-off (make signoff from a clean checkout of 7b25828; figures equal to f10),12.4,0.0,12.4,9.3,not recorded,0,6110,62.0%,34915,signoff_f12.rst
i24,l1_cache,io eco built by run f11 on its base; the stage's own figures (its sign-off was not run),-28.0,-101.6,-28.0,4.2,not recorded,1633,not recorded,not recorded,not recorded,io_eco.rst
f12,l1_bank,sign-off (make signoff from a clean checkout of 2cea0d0; figures equal to f10; no gap marker),17.9,0.0,17.9,8.3,not recorded,0,4194,59.6%,24326,signoff_f12.rst
f12,l1_resp,sign-off (make signoff from a clean checkout of 2cea0d0; figures equal to f10; no gap marker),12.4,0.0,12.4,9.3,not recorded,0,6110,62.0%,34915,signoff_f12.rst
f12,l1_cache,sign-off (make signoff from a clean checkout of 2cea0d0; figures equal to f10; no gap marker),25.1,0.0,25.1,7.6,2315,0,5069,86.5%,32782,signoff_f12.rst
i25,l1_cache,io eco on f12's base (built by make signoff in run f12); sign-off of every check; 143 gap markers,-27.4,-97.8,-27.4,3.2,not recorded,1999,5080,86.6%,33067,io_eco.rst
