run,netlist,core_um,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_mm2,utilization_pct,note
r01,full RTL (48777 cells),-,synthesis,-0.27,,,,,0.844,,synthesis estimate; 44748 cells without buffers; 9679 registers
r02,full RTL (48909 cells),2240,placement,-1.991,-195.852,-0.420,,,,,no setup repair and wirelength-driven global placement
r03,full RTL (48909 cells),2240,placement,-0.449,-2.526,-0.422,,,,60.6,setup repair after detailed placement; only tx_data fails
r04,full RTL (48909 cells),2240,placement,0.546,0.000,-0.465,,,1.066,60.5,timing-driven global placement added
r05,r04 layout,2240,global route,,,,0.8% of die over 100% (peak 163%),,1.066,60.5,global route fails (GRT-0116) past the packet buffers
r06,full RTL (47160 cells),2440,placement,0.431,0.000,-0.473,,,1.056,50.6,core from measured area; quarter-density blockage in the middle channel
r07,r06 layout,2440,global route,,,,1327 tracks on 1206 edges (peak 95%),,1.056,50.6,global route finishes; small overflow beside the inner rows and the east pads
r08,full RTL AES_SBOX_COLUMNS=8 (46136 cells),-,synthesis,-0.24,,,,,,,synthesis estimate; 9692 registers; latest path is the scan-out stand-in
r09,full RTL AES_SBOX_COLUMNS=8 (46136 cells),2440,placement,0.169,0.000,-0.472,,,,,both corners; placement repair before the clock tree
r10,r09 layout,2440,clock tree,0.068,0.000,0.100,,,,,short rx_ready branch and tapped tx_clk; -1.41 ns on rx_ready before the clock muxes were fixed
r11,r10 layout,2440,global route,,,,1811 tracks (peak 113%),,,,horizontal at the channel mouths and vertical in the east pad gap
r12,stitched scan chains,2440,global route,0.150,0.000,0.100,1807 tracks,,,,soft blockages at the channel mouths clear the mouths; tree skew 0.43 to 0.61 ns
x1,r12 with cells padded by two sites,2440,global route,-0.84,,0.100,26538 tracks,,,,rejected
r13,r12 with tree skew bounded,2440,detailed route,0.192,0.000,0.102,4413 tracks (all with free tracks),0,,51,adjustments 0.65 and 0.5; detailed route clean in 12 s
x2,r13 tree,2440,global route,,,,168 tracks,,,,adjustments 0.45 and 0.35
r14,r13 ECO in the functional mode,2440,ECO route,0.300,,-0.870,,0,,51,extracted before the ECO; sign-off: setup met everywhere; shift and capture hold -1.80 ns; shift clock slew 2.78 ns
r15,r13 netlist,2440,detailed route,0.202,0.000,0.101,329 tracks,0,,51,adjustments 0.45 and 0.35
r16,r15 with shift clock cells fixed,2440,detailed route,0.204,0.000,0.102,402 tracks,0,,51,377 of them in the east gap beside the south strips
r18,r16 ECO in three modes,2440,ECO route,-0.350,,-0.003,,0,,51,sign-off slow and fast; test_mode net slew 2.71 ns
r19,r16 ECO with 0.3 ns setup margin and case-analysis nets buffered,2440,ECO route,-0.227,-0.227,-0.044,402 tracks,0,1.078,51.2,final layout; sign-off figures; electrical and clocks pass
x4,r19 with a second repair after routing,2440,ECO route,,,,,0,,,the flow's own extraction read +0.23 ns; 6 nets changed
x5,r19 with 0.5 ns setup margin,2440,ECO route,,,0.03,,0,,,hold margin lost; not kept
r20,BIST strobe registered in each wrapper (46190 cells),2440,detailed route,-0.205,,0.049,1478 tracks (all with free tracks),0,,,chains stitched after global placement; one Metal5 pin a port; sign-off slack and equiv only
r21,r20 with ECO on sign-off SPEF,2440,ECO route,-0.116,,-0.101,,0,,,SPEF reached only the first mode's scenes; tx_clk tapped in phase; equiv passes
r22,r21 with a SPEF for each ECO scene,2440,ECO route,0.209,0.000,0.111,1098 tracks (all with free tracks),0,1.094,51.4,setup and hold met in every mode and corner; power ir and gatesim pass
r23,r22 with core_clk root rebuilt by hand and shift_clk3 branches balanced,2440,ECO route,0.208,0.000,0.052,1360 tracks (all with free tracks),0,1.096,51.5,whole sign-off run; fill over the SRAMs; RTL freeze
x6,r23 netlist with a 60 um gap between the I/O cells and the core,2440,global route,,,,52 tracks (all with free tracks),,,,the 40 um gap held most of r23's 1360 tracks; built as r24
r24,r23 with the 60 um pad gap (3200 um die),2440,ECO route,0.201,0.000,0.011,52 tracks (all with free tracks),0,1.107,51.6,whole sign-off SIGNOFF OPEN (mutants) but shift IR drop 3.34% on VDD; not kept
x7,r23 netlist; core 2420 um; Metal2 and Metal4 blocked in the pad gaps beside the strips,2420,global route,0.16,,0.10,5292 tracks,,,,buses forced into the row channels; context lookup and AES logic placed there took their tracks
x8,x7 with the row channels held to 25% cell density,2420,global route,-0.57,,0.10,24503 tracks,,,,logic pushed into the middle passages beside the packet buffers; wirelength 9.65 m
r25,ctx_loader reset fix (46263 cells); core 2420 um; strips 40.32 um in from the west and east core edges with no cells beside them,2420,global route,0.15,,0.10,29 tracks on 26 edges,,,,pad gaps free again; remaining edges in the logic band at the middle passages' mouths; wirelength 7.52 m
pdn40,r23 netlist; core 2420 um; drawn joins from the supply pads to the core ring; 40 um pad gap,2420,placement,0.204,0.000,-0.478,,,,51.8,IR drop fed at the pads: shift VDD 1.29% VSS 1.56%; workload x1.25 VDD 0.51% VSS 0.44%
pdn60,pdn40 with a 60 um pad gap (3180 um die),2420,placement,0.287,0.000,-0.414,,,,51.5,shift VDD 1.47% VSS 1.18%; workload x1.25 VDD 0.47% VSS 0.87%; median cell drop 0.1 mV above pdn40
pdn40-60,pdn40 placement with its pad gap widened to 60 um in a scratch session,2420,placement,,,,,,,,IR drop fed at the pads: shift VDD 1.30% VSS 1.58%; workload x1.25 VDD 0.51% VSS 0.44%; only the gap and the joins differ from pdn40
x9,r25 with placement density 0.50 in place of 0.60,2420,global route,0.15,,0.10,86 tracks on 76 edges,,,,spread cells lengthened wires (8.15 m) and moved the hot spots without clearing them
r26,ctx_loader reset fix; core 2420 um; edge channels,2420,ECO route,0.21,,0.05,23 tracks on 23 edges (all with free tracks),0,,,partial sign-off: crossings (tx_ready synchronizer first stage feeding tx_data[12] in capture) and port skew of rx_clk (0.535 ns against 0.5) failed
r28,r26 with drawn supply pad joins and the port register clock step in the ECO round,2420,ECO route,0.21,,0.06,34 tracks on 34 edges (all with free tracks),0,1.110,52.5,whole sign-off stopped at DRC for r30; clocks 44 of 44; crossings failed as r26; power workload name stale
r29,r28 with two columns of cuts from the Metal1 rails to the TopMetal1 straps,2420,global route,0.15,,0.10,4 tracks on 4 edges,,,,the full-width via stacks had blocked a third of the vertical tracks in the logic band; wirelength 7.36 m
r30,r29 with the synchronizer stitch fix,2420,ECO route,0.23,,-0.063,3 tracks on 3 edges (all with free tracks),0,1.113,52.6,whole sign-off: crossings (buffer between the tx_ready stages) and hold at a scan input failed; LVS 25 of 25; stopped in the density deck
x10,r30 with the first 40 um of the band in front of each packet buffer passage kept free of cells,2420,global route,0.15,,0.10,2 tracks on 2 edges,,,,the last edges stay at the northwest passage mouth beside packet buffer 0; not kept
r31,r30 with the stitch following buffers and more ECO hold rounds,2420,ECO route,0.22,,0.07,2 tracks on 2 edges (all with free tracks),0,,,partial sign-off: crossings 16 of 16; slack 78 of 78; clocks 44 of 44; routing; power; ir
x11,r31 routed again with Metal3 kept 20% for pins from 10 um outside to 70 um inside the logic band edges,2420,global route,0.15,,0.10,none,,,,kept as r32; wirelength 7.30 m
r32,r31 with Metal3 kept 20% for pins near the logic band's edges,2420,final GDS,0.224,0.000,0.060,none,0,1.102,52.4,make signoff from a fresh clone of 1d624b7: SIGNOFF PASS (29 passed) and every step passes; release 1.0
e1,r32 with the receive abort ECO (13 cells added),2420,final GDS,0.224,0.000,0.060,none,0,1.102,52.4,make signoff from a clean clone of 3411425: base DEF equal to r32; SIGNOFF PASS (30 passed) and every step passes; release 1.1
r33,release 1.1 RTL at 8.0 ns (46445 cells),2420,route and ECO round,0.002,0.000,-0.054,2 tracks on 2 edges (all with free tracks),0,,,sign-off slack 76 of 78: shift hold at the fast corner from rx_data to the chains' first scan inputs; placed WNS +0.233 ns with ideal clocks
r34,r33 with rx_data to the chains' first scan inputs held to one rx_clk period,2420,final GDS,0.061,0.000,0.137,2 tracks on 2 edges (all with free tracks),0,1.111,52.6,sign-off slack 78 of 78 and clocks 44 of 44; worst setup an SRAM read
r34f,r34 rebuilt from clean clones of b387a6c and b1c7548,2420,final GDS,0.061,0.000,0.137,2 tracks on 2 edges (all with free tracks),0,1.111,52.6,make signoff: SIGNOFF PASS (29 passed) under tevel_chip_125 and every step passes (b1c7548); same final DEF as r34 in both; SIGNOFF PASS (29) under tevel_chip; release 2.0
r35a,2.1 RTL with seq_unit and part of pkt_ctrl gated,2420,final GDS,0.026,0.000,0.137,,,1.099,52.3,power 74.01 mW; SRAMs moved up their read registers' tree; core_clk skew 0.764 ns (run record 27)
r35b,and ctx_lookup and ctx_loader gated,2420,final GDS,0.213,0.000,0.134,,,,,shift_clk2 insertion 3.654 ns and skew 0.703 ns behind single gates over whole banks; the workload met the bench fault bench_tx_before_link_reset on its netlist
r35c,every gate of the plan,2420,final GDS,0.203,0.000,0.126,,,1.057,51.6,power 43.97 mW; utilization under 52% on the 2.0 core; SRAMs up to 1 ns ahead of their read registers
r35d,r35c with gate copies of at most 16 flops,2400,final GDS,-0.082,,0.131,,,1.059,52.5,power 47.69 mW; one SRAM clock from a net 1 mm away with 1.1 ns of slew; core_clk skew 1.373 ns
r35e,r35d with SRAM clocks from nets within 400 um and delay buffers,2400,final GDS,-0.136,,0.108,,,1.070,52.7,power 47.95 mW; AES round short; core_clk skew 0.686 ns and shift_clk2 insertion 3.539 ns
r35f,r35e with each SRAM on its own buffer (clean builds of a58aa01 and 3d7d600),2400,final GDS,,,,,,,,slack 78 of 78; core_clk skew 0.638 ns; power 47.89 mW (instance sum); sign-off rtl check could not map the FIFO storage
r35g,r35f with the SRAMs aimed 0.13 ns ahead (clean builds of d4f6425 and 21f27a6),2400,final GDS,-0.074,,,,,,,slack 76 of 78 (AES round in func and mbist); clock trees within their limits
r36,2.1 RTL with each FIFO entry a register of its generate block (clean build of e2af2fb),2400,final GDS,0.212,0.000,0.133,,0,1.068,52.65,SIGNOFF FAIL (28 passed; gatesim: synthesized-netlist runs meet the locked bench fault); power 48.06 mW; make clock-tree: u_ctx_hash2's SRAM 59 ps late at the fast corner
r37,r36 with the ECO stage setting each SRAM clock ahead at both corners (clean builds of d40a22d and f669d2f),2400,final GDS,0.212,0.000,0.133,,0,1.068,52.65,SIGNOFF OPEN (28 passed; gatesim: synthesized-netlist runs meet the locked bench fault); power 48.05 mW (46.65 mW at 8.51 ns); all 14 SRAMs 31 to 250 ps ahead; core_clk skew 0.528 ns
r37r,r37 judged with the fixed bench (clean build of fc18383; final DEF equal),2400,final GDS,0.212,0.000,0.133,,0,1.068,52.65,SIGNOFF PASS (29 passed; nothing pending); gatesim 24 of 24; mutants 27 of 30 and 17 of 20; power 48.05 mW (46.65 mW at 8.51 ns); make signoff passed every step in 80 minutes
r38,2.2 RTL with the two sequence-state mends (make gds of 112bb3c),2400,final GDS,0.210,0.000,0.110,,0,1.063,52.58,sign-off slack 78 of 78; make clock-tree FAIL: core_clk skew 0.608 ns (u_ctx_salt0's clock 0.27 ns ahead of its read registers)
r39,r38 with the ECO stage delaying SRAM clocks earlier than the skew limit allows (clean build of 54af772),2400,final GDS,0.210,0.000,0.111,,0,1.063,52.58,SIGNOFF PASS (29 passed; nothing pending); power 47.45 mW whole workload; core_clk skew 0.504 ns; shift_clk2 insertion 3.499 ns
