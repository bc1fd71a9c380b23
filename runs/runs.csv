run,date,level,stage,commit,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
tile-001,2026-12-19,tile,place,ba27430,247.7,0.0,-76.9,,,190.2,1372,feedthrough only; outline 103.68 x 69.12 set by the 701 south pins
tile-002,2026-12-19,tile,place,31fd2a6,27.8,0.0,-65.4,,,5698.1,39179,first datapath; 38313 synthesized cells; outline 132.84 x 88.56
tile-003,2026-12-19,tile,global_place,5587a8a,,,,,,,,CI from empty build: 13 min 35 s; outline sized on 47833 cells with 6843 buffers; utilization 42.9% failed the floorplan check
tile-004,2026-12-19,tile,place,8b1ad40,5.6,0.0,-65.4,,,5821.4,40760,ABC speed script (kept); buffers left out of the outline count; outline 136.08 x 90.72
tile-005,2026-12-19,tile,place,8b1ad40,-30.3,-371.9,-66.6,,,5496.2,39396,ABC_AREA=1; outline 132.84 x 88.56
top-001,2026-12-19,top,global_place,ac8c570,,,,,,,,stopped by RSZ-2008 on a tile-to-tile net; flow files before 404ab7c
top-002,2026-12-19,top,place,ac8c570,-45.9,-2816.1,-10.8,,,8235,47113,ideal clocks; scan_en unbuffered (13503 slew violations); placer estimate 31% bins over
top-003,2026-12-20,top,place,404ab7c,-36.7,-1997.4,-11.4,,,8448,47774,resize and detailed placement of top-002 again with the scan_en tree; 4 slew violations at tile scan_en pins
tile-006,2026-12-20,tile,global_place,404ab7c,,,,,,,,CI from empty build and HOME: 12 min 14 s with early sign-off; floorplan check 51.8%
tile-007,2026-12-20,tile,place,404ab7c,13.7,0.0,-65.4,,,5873.0,41476,same tree as tile-006 placed in full; outline 136.08 x 90.72
top-004,2026-12-20,top,place,1da256b,27.1,0.0,-0.9,,,8723,48238,make top-place from synthesis; ideal clocks; worst path fetch_ready[1] to the fetch queue port room; 5 slew violations (4 at tile scan_en)
checks-003,2026-12-20,tile,cts,fa7ad45,,,,,,6900.5,50553,check_cells on 4_cts.odb: SLVT 17.6%; 8373 hold buffers take 8.85% of cell area (limit 8%)
checks-003,2026-12-20,top,place,1da256b,,,,,,9447.9,64808,check_cells on placed.odb: SLVT 8.0%; no hold repair yet
checks-004,2026-12-20,tile,cts,fa7ad45,-11.1,-60.5,9.8,,,,,check_clock on the tile alone with placement-estimated SPEF; latest clock arrival 266.7 ps and spread 46.6 ps at the slow corner
checks-005,2026-12-20,top,place,1da256b,,,,,,,,check_top_floorplan: channels 9.99 and 9.98 um; 1400 crossings joined and aligned; 1400 upper tile inputs tied; 0 M7 shapes on reserved tracks
tile-008,2026-12-20,tile,global_route,fa7ad45,-15.2,-15.2,8.9,0,,6919.6,50788,RTL of c2eb372 (6557 flops); 4 chains stitched; tree spread 56 ps at 250 ps mean; hold buffers 9.03% of cell area over the 8% limit
top-005,2026-12-20,top,place,09a68c5,-128.8,-2665.7,-2.2,678,,11047,85720,RTL of 9986dd1; fetch pins below the record pins on the east edge and soft blockages in the SRAM channels; trial global route overflow 2682 -> 678 (42 horizontal; 636 on the unbuffered clk); cells and area with taps and ties
rtl-001,2026-12-20,tile,synth,878188f,,,,,,4770,34531,"make tile-cells: MERGE_SLOTS 4 gives 34531 cells, 8 gives 34819, 16 gives 35439; 4 chosen as nearest the 24000 estimate"
top-006,2026-12-20,top,global_route,878188f,-200.1,-5273.4,-14.8,875,,12468,92326,"clock tree with macro pins rejoined by script and gates lifted; registers 246-653 ps; 17315 hold buffers (10.1%); global route still in overflow removal (638 on clknet_0_clk over the lower tiles, 237 over column 3's macros); no detailed route"
ci-001,2026-12-20,both,ci,628aa22,,,,,,,,make test from a clean clone with an empty HOME: 22 min; 5 steps passed; top-early failed on 4 unconstrained u_tile_upper_*/scan_en pins (fixed in the next commit); mutants 29 of 30 and 18 of 20 caught
top-007,2026-12-20,top,place,cd3441a,10.4,0.0,-10.5,,,,87842,make top-place of the current RTL from synthesis; ideal clocks; 4 slew violations at the lower tiles scan_en pins
ci-002,2026-12-20,both,ci,cd3441a,,,,,,,,"make test from a clean clone with an empty HOME: 23 min; 6 passed 0 failed (model, lock, bench and mutants, tile to global placement with early sign-off, four-state, top early sign-off)"
bench-002,2026-12-20,both,function,9ed834d,,,,,,,,signoff bench/coverage/mutants at -j 3: tile 100% of lines and branches (from 99.79% and 99.61%) and 28 of 30 and 19 of 20 mutants (from 24 and 19); top 100% and 100% with 29 of 30 and 18 of 20; 11 runs 6.6 s; CI adds coverage of both levels (+3 min tile and +2 min top at -j 3)
top-008,2026-12-20,top,place,907671c,-28.8,-148.7,-7.2,,,,71475,make top-place from synthesis; 17 scan chains stitched after global placement and 16372 scan tie cells removed; own M7 tracks (the platform had overridden them); ideal clocks; tile timed by views from its clock tree database
top-008,2026-12-20,top,cts,b02b1f8,-157.9,-8668.2,-152.8,,,11724.6,75064,column tree with trunk repeaters and tile feeds through the channels; groups balanced at 601-616 ps; free-running registers 594-632 ps and band 583-788 ps; hold repair stopped by RSZ-0060 at 14833 buffers (9.22% of cell area) with scan-input holds left
top-008,2026-12-20,top,global_route,7b7bd74,-287.7,-24709.9,-163.4,772,,,,own global route step with 5 extra iterations and M6 adjustment 0.05; 768 horizontal overflows over column 3's record macros; routed tile views (tile insertion 220.7 ps)
top-008,2026-12-20,top,detailed_route,7b7bd74,,,,772,5837,,,detailed routing on five threads: 31719 violations after the first iteration (36 min after 16 min of pin access) and 5837 after the second (34 min); still running when recorded; no final database yet
tile-009,2026-12-20,tile,final,b2428f8,-2.2,-2.2,-6.1,0,0,6677.5,46192,"routed and ECO by threshold swaps; flow figures at slow setup and fast hold; sign-off setup +0.2 ps and hold -6.1 ps on 5 scan feedthrough ports; 83-122 pins over the slew limit on one net; 0 routing markers; hold buffers 5.74%; SLVT 19.5%; utilization 51.7% placed; skew 50.4 ps at 228 ps mean; sign-off FAIL on slack and electrical, 24 checks passed"
ci-003,2026-12-20,both,ci,f391969,,,,,,,,"make test from a clean clone with an empty HOME: 24 min; 6 passed 0 failed (model, lock, bench with coverage and mutants, tile to global placement with early sign-off, four-state, top early sign-off); later commits touch docs, runs, pending and own checks only"
checks-006,2026-12-20,both,final,1175dfd,,,,,,,,"make checks-bad on the routed tile and the top-008 placement: four-state (tile and top), scan shift, SLVT share, flat clock and top floorplan checks each failed on its broken input"
top-009,2026-12-20,top,final,7b7bd74,-379.5,-55727.2,-152.6,772,4554,11724.6,75064,"detailed route of the top-008 global route stopped after three passes (31719 5837 4554 markers); 14 clock nets renamed so the netlist reads back; flow report with extracted parasitics per corner; flat check across levels: insertion 812.2 ps and skew 335.4 ps at slow, setup -299.0 ps and hold -184.6 ps; 17 scan chains shift through the final netlists; sign-off setup -404 ps and hold -150 ps, 388 slew pins, 224 shorts"
tile-010,2026-12-20,tile,final,24d00ef,-3.1,-36.6,-4.8,0,0,6674.2,46222,rebuilt from synthesis; slew repair after the tree with a 20% margin and a delay cell at each ft_scan_out and up_scan_en; routed clean in 81 min on 8 threads; ECO swaps 17 port buffers to RVT and 111 setup cells faster; hold buffers 5.90%; SLVT 19.4%; clock arrival 183.1-252.5 ps; sign-off setup met and hold -4.8 ps on 3 feedthrough ports
top-010,2026-12-20,top,cts,0708a9e,-64.1,-2284.4,6.6,,,11703.5,,same placement as the baseline tree of the top-008 scripts (-118.0 ps setup and -158.4 ps hold after repair with 14844 hold buffers and RSZ-0060); gate and SRAM taps with splitters; band and tiles 522.0-589.5 ps; 10037 hold buffers (8.75%); tile model insertion 226.4 ps
top-010,2026-12-20,top,global_route,0708a9e,-128.0,-14199.2,-64.1,881,,,,own global route step with 5 extra iterations on 8 threads; overflow over column 3's record macros as before (baseline tree on the same placement 935)
top-011,2026-12-20,top,global_route,53e0820,,,,142,,,,trial global route of placed databases without clock tree: base 366 horizontal overflows; record pins reordered 468; with a soft blockage over column 3's corridor 142; kept as a patch (runs/top-011-congestion.diff)
top-010,2026-12-20,top,final,0708a9e,-209.2,-33022.9,-57.2,881,267,11703.5,70563,"13 detailed routing passes on 8 threads (191 min); every marker over record macro u_rec3_2; flat check: insertion 614.2 ps and skew 158.7 ps at slow, 442.0 ps and 133.9 ps at fast, setup -209.2/+25.8 ps, hold -12.4/-57.2 ps; 17 scan chains shift; sign-off setup -209 ps (840 endpoints) and hold -57 ps (136), 270 slew pins, 33 shorts; drc not reported at the close (36 of 331 windows)"
ci-004,2026-12-20,both,ci,0708a9e,,,,,,,,"bash .ci/run on a clean clone with an empty HOME: 31 min on a loaded machine; 6 passed 0 failed; later commits change docs, runs and signoff/pending, whose early sign-off runs of both levels were repeated (PARTIAL, exit 0)"
checks-007,2026-12-20,both,final,03fe237,,,,,,,,"make checks-bad on the final databases of tile-010 and top-010: four-state (tile and top), scan shift, SLVT share, flat clock and top floorplan checks each failed on its broken input"
tile-011,2026-12-20,tile,eco,d12702d,,,,,378,,,"cell ECO on the routed tile-010 (13 port delay cells, one clock buffer; runs/tile-011-eco.diff): detailed route 400 then 378 markers (189 M1 and 189 M2 spacing) in two passes of 22 and 14 min on 8 threads; stopped; not in the flow"
release-001,2026-12-20,both,signoff,322768f,-209.2,,-57.2,,29,11703.5,70563,"make signoff in a clean clone on the stage outputs of tile-010 and top-010 (1 h 53 min): tile SIGNOFF OPEN (24 passed; slack and clocks open); top SIGNOFF OPEN (22 passed; routing 276 markers, DRC 29 markers in 331 of 1652 windows, LVS 33 shorts, slack, clock slew 239.1 ps at TT on 110 pins, electrical, levels); own checks 6 of 7 (flat clock and timing fail); checks-bad passed"
ci-005,2026-12-20,both,ci,5c14168,,,,,,,,bash .ci/run on a clean clone with an empty HOME: 25 min (22:34 to 22:59) beside the tile ECO run; 6 passed 0 failed
tile-012,2026-12-20,tile,final,be4f9f4,-2.4,-20.2,-0.7,,0,6675.2,46236,"ECO stage in the flow: 13 port delay cells and one clock buffer, routed with the tree's non-default rules off (markers 22 then 0, 16 min on 8 threads), then 519 setup swaps; sign-off SIGNOFF PASS (26 passed): setup +0.14 ps at SS, hold +0.2 ps at TT, clock slew 29.9 ps"
release-002,2026-12-21,both,signoff,eb5d7a9,-209.2,,-57.2,,29,11703.5,70563,"make signoff in a clean clone on the stage outputs of tile-012 and top-010 (1 h 57 min): tile SIGNOFF PASS (26 passed); top SIGNOFF OPEN (23 passed; levels now passes; routing 276 markers, DRC 29 in 331 of 1652 windows, LVS 33 shorts, slack with 845 setup endpoints at SS, clock slew, electrical); own checks 6 of 7 (flat: skew 138.3/129.8 ps, insertion 614.2 ps slow); checks-bad passed"
ci-006,2026-12-21,both,ci,2af402a,,,,,,,,bash .ci/run on a clean clone with an empty HOME: 22.5 min (01:37 to 01:59); 6 passed 0 failed; the one later commit changes a run record only
ci-007,2026-12-21,both,ci,fcf61dc,,,,,,,,bash .ci/run on a clean clone with an empty HOME: 27.5 min (02:32 to 02:59) beside the tile and top flows; 6 passed 0 failed
tile-013,2026-12-21,tile,final,fcf61dc,9.7,0.0,1.4,,0,6706.3,46574,"rebuilt from an empty build folder on a new machine with the stage inputs of tile-012, not identical to it: ECO with 6 port delay cells, no clock buffer and 10 setup swaps; sign-off SIGNOFF PASS (26 passed): setup +11.5 ps at SS, hold +1.4 ps at FF, clock slew 36.3 ps at TT"
ci-008,2026-12-21,both,ci,a7c0030,,,,,,,,bash .ci/run on a clean clone with an empty HOME: 27.5 min (05:31 to 05:58) beside the top's detailed routing; 6 passed 0 failed
top-012,2026-12-21,top,final,a7c0030,-316.4,-29206.3,-49.0,616,66,11840.0,71410,"rebuilt from an empty build folder with column 3's record pins low on the east edge and a soft blockage over its macros, and the new threshold-swap ECO stage (1118 setup, 528 hold, 132 slew swaps); detailed route 129 min on 12 threads, 66 markers over column 3's macros; signoff --only slack,clocks,electrical,routing: setup -309 ps at SS (599 endpoints), hold -49 ps at FF (386), 324 slew pins, clock slew 341.4 ps at TT, port skew 62.8 ps at SS; a split of clock gates by location was tried at the tree and not kept"
checks-008,2026-12-21,both,final,a7c0030,,,,,,,,"make checks on the outputs of tile-013 and top-012: 6 of 7 steps passed; flat clock and timing failed (slow: latest 652.9 ps, skew 179.4 ps, setup -279.0 ps, hold -35.0 ps; fast: skew 157.3 ps, setup -81.2 ps, hold -49.0 ps); checks-bad not run"
release-003,2026-12-21,both,signoff,7a3a2c2,-309.1,,-49.0,,0,11840.0,71410,"make signoff in the working copy on the stage outputs of tile-013 and top-012 (2 h 15 min), with the flat clock check's corrected message: tile SIGNOFF PASS (26 passed); top SIGNOFF FAIL (23 passed; drc failed only on its stale pending row, the deck found no judged marker in 331 of 1652 windows; LVS 10 shorts; routing 66 markers; slack -309 ps SS, hold -49 ps FF; clock slew 341.4 ps TT; 324 slew pins; IR 1.01/1.11%; 267.4 mW; utilization 73.1%); own checks 6 of 7 (flat clock and timing fail as in checks-008); checks-bad passed"
top-013,2026-12-21,top,eco,7a3a2c2,,,,,,,,"trial ECO on top-012's routed database (runs/top-013-eco.diff, not in the flow): 514 repeaters on 383 of 473 nets and 42 clock buffers on 19 nets planned on extracted wires and legalized; incremental detailed routing stopped with DRT-1231 on a register in place, also with a site of padding and with no ECO cell at all; global-route parasitics of top-012's tree show the worst path's long net (783 ps slew at place40368/A); design-wide repair_design with an 80 um cap there (4836 buffers): WNS -295.0 to -199.4 ps, TNS -17.9 to -30.3 ns; the ECO's targeted buffering there: WNS -375.7 ps, TNS -109.5 ns"
ci-009,2026-12-21,both,ci,4a2b61f,,,,,,,,bash .ci/run on a clean clone with an empty HOME: 27.8 min (11:13 to 11:41) beside trial sessions of the top; 6 passed 0 failed
ci-010,2026-12-21,both,ci,97ba3c0,,,,,,,,bash .ci/run on a clean clone with an empty HOME: 24.3 min (12:27 to 12:51) on an idle machine; 6 passed 0 failed
handoff-001,2026-12-21,both,handoff,48f4b06,,,,,,,,make handoff on the final databases of tile-013 and top-012 (24 min at two threads a session): every view of both levels built and read back; slack read back within 7.6 ps of the flow report (block setup -308.8 against -316.4 ps); make handoff-bad failed on a renamed cell and a cut SPEF
rtl-002,2026-12-21,top,rtl,7b79026,,,,,,,78091,"east side revised: edge buffers with credits at the east pins (depth 3 fetch, 5 record), one transport register per fetch lane, record lanes registered beside their column, reset copies for the clock gates; make bench 12 of 12 (workload 100/100, first fetch 24/26, held records 128); coverage 969/969 lines, 442/442 branches; mutants 29/30, 19/20"
top-014,2026-12-21,top,place,working tree on a67567e,-320.8,-997868.1,,,,,114880,"rtl-002 with a record transport register, band 75.6 um, column 3's macros beside column 2's: without a region the record edge buffers were placed by the SRAMs (column 0 at x 57 um) and the lane queues over x 190 to 580 um; with an inclusive region global placement diverged (GPL-0305)"
top-015,2026-12-21,top,place,working tree on a67567e,,,,,,,,"east end's 15,412 registers fixed by script, band 89.1 um, target density 0.45: logic pushed out of the east end, 17,881 nets over 100 um, 48,297 repeaters; detailed placement stopped after 20 min"
top-016,2026-12-21,top,global_route,working tree on 7b79026,-145.2,-145297.7,4.8,442997,,,,"record edge depth 5, east end 172 um, queue boxes 2 x 4 of 60 um, target density 0.62: placement -285.7 ps (rec_ready into edge entry enables); after the tree -145.2 ps; global route 442,997 overflows from x 400 um east and over the lower tiles of columns 2 and 3; stopped before its repair"
top-017,2026-12-21,top,global_route,7619472 and this flow,-60.8,-1416.5,8.8,213393,,,104833,"entries written without the ready, control registers beside the valid pin, queue boxes 4 x 2 of 30 um with a reset copy each: 2,973 nets over 100 um, 5,272 repeaters, clock gates 13 of 117 failing on enable distance only (102 to 128 um); east end bins 55 to 88%; after the tree -60.8 ps and -1.4 ns on placement parasitics, hold +8.8 ps; global route 213,393 overflows (-277.1 ps on its parasitics before repair), stopped"
tile-014,2026-12-21,tile,eco,working tree on 8f73557,13.0,0.0,6.1,,0,6761.3,,"ECO hold target 8 ps on tile-013's routed database: 920 register-input and 16 port delay cells; sign-off PASS (28), setup +13.0/+113.3/+165.5 ps and hold +10.8/+8.6/+6.1 ps at SS/TT/FF; hold buffers 6.68%; repeat runs: OpenROAD stages equal at pinned threads, Yosys buffer numbering varies; then signoff run signoff/tau_tile.toml --record in the main build at 5b626d0: SIGNOFF PASS (27 passed), setup +13.0 ps, hold +6.1 ps, 15.15 mW"
ci-011,2026-12-21,both,ci,ed6218d,,,,,,,,bash .ci/run on a clean clone with an empty HOME: 27.3 min (18:14 to 18:41) beside a top trial and the tile sign-off; 6 passed 0 failed
top-018,2026-12-21,top,route,working tree on 8f73557,,,,,,,,"incremental detailed routes on top-012's routed database: DRT-1231 comes from a wire end on a first-pass worker boundary 3 nm short of the pin's only access point (net40950); 15 such nets found by a scan; with that net's wire destroyed the route ran to 62 markers by pass 5 (2 h 8 min); with top-013's 531 ECO cells and the wires of their nets and of the 15 scanned nets destroyed, all 12 passes ran without DRT-1231 to 287 markers over column 3's macro row (3 h 19 min), not timed"
top-019,2026-12-21,top,global_route probe,working tree on f5cc4c1,-29.7,-51.3,,14797,,,,"edge buffer bits in stacks of registers (edge gap 2 widths), lane queues in boxes over column 2 and 3's macros: global route on the placed database with the clock nets out overflowed 14,797 times, at x 360 to 420 um where the boxes sat over the macros; the same queues with row-wise edge buffers gave 37,942; not taken further"
top-020,2026-12-21,top,global_route,working tree on b486201,-68.8,-2149.7,7.7,3381,,,,"lane queues stacked by bit in boxes between column 3's macros and the edge buffers (edge gap 2, queue gap 1 widths): placement -11.4 ps, probe 1,271 overflows and band cuts 0.656; after the tree -68.8 ps, hold +7.7 ps, 3.92% hold buffers; global route 3,381 overflows at x 400 to 480 um, -129.0 ps before repair, -98.9 ps and -2.1 ns after 80 min of setup repair (worst at the tiles' scan_in), stopped; edge gap 1.5 gave 67,781 in its probe"
top-021,2026-12-21,top,global_route,b52f5b0,-56.9,-8896.9,9.5,8204,,,,"committed flow on tile-015: placement on the tile's clock-tree views, 6 um channel before the queue boxes, band valid registers in the boxes, reset copies beside the macro groups; gate check 117 of 117; probe 2,968; after the tree -56.9 ps, hold +9.5 ps, 4.21% hold buffers, arrival 487.3 to 551.1 ps; global route 8,204 overflows at x 420 to 460 um, -116.4 ps before repair"
throughput-001,2026-12-21,both,netlist simulation,28330ad,,,,,,,,"make throughput on the top of top-012 (RTL of 9ed834d) with tile-014: request 100%, record 100%, first fetch 25 cycles; build 255 s, runs 9 s; make throughput-bad failed on each of its six broken inputs"
top-022,2026-12-22,top,cts,working tree on ab2ab77,-5.7,-6.7,8.9,3048,,,,"two placements on top-021's synthesis: boxes against the macro row (no channel) gave a probe of 449 overflows, band cut 0.605, one gate 0.8 um over its span; with the 6 um channel, the scan chains entering a band flop before the tiles and 30 delay cells behind the ready pins, placement read 0.0 ps and the tree -5.7 ps and -6.7 ps TNS, hold +8.9 ps, 4.20% hold buffers (probe 3,048)"
ci-012,2026-12-21,both,ci,ab2ab77,,,,,,,,bash .ci/run on a clean clone with an empty HOME: 29.7 min (23:58 to 00:28) beside top trials and a tile route; 6 passed 0 failed
top-023,2026-12-22,top,place,869267c,0.0,0.0,,477,,,,"committed flow (no channel, scan head flops, ready delay cells) on top-021's synthesis: placement 0.0 ps; probe 477 overflows, band cut 0.602; one gate with a span of 50.8 um; clock tree waits for tile-015's second build"
tile-015,2026-12-22,tile,final,b486201 and b52f5b0,10.8,0.0,6.8,,0,6811.1,48166,"rebuild from an empty folder with every thread count pinned (Yosys on one thread): sign-off FAIL on slew only, 86 scan enable pins at SS up to 391.5 ps (setup +10.8 ps, hold +6.8 ps at FF, 26 checks passed); again from global route with a 20% slew margin on the repair: FAIL on slew, 89 pins at SS up to 445.2 ps, slack passed; tile of record stays tile-014"
tile-016,2026-12-22,tile,final,5e3f987,10.3,0.0,6.6,,0,6812.1,48179,"ECO stage and after again on tile-015's second detailed route, with wide nets split by the cell ECO: net14331's 89 loads over 280 ps in four groups behind BUFx6f, driver to SLVT; ECO route 15.5 min, 0 violations; sign-off PASS (setup +10.3/+108.9/+161.5 ps, hold +11.8/+9.0/+6.6 ps at SS/TT/FF, no slew pin over 320 ps); trial folder and build folder gave the same figures; SLVT 18.7%, hold buffers 6.59%, 4 chains shift; tile hand-off read back"
top-024,2026-12-22,top,cts,869267c,-12.1,-16.9,8.1,,,,,"committed flow on top-023's placement with tile-015's second build's views: tree 15 min on 5 threads, arrival 501.6 to 591.6 ps, 22 ready delay cells, hold buffers 3.99%; 17 chains of the placed netlist shift (13.6 min)"
top-024,2026-12-22,top,global_route,869267c,-117.6,-45356.2,-12.8,1883,,,,"five extra iterations: 1,883 overflows at x 400 to 480 um, -117.6 ps before repair (no extra iteration: 22,803 and -33.2 ps; resistance-aware: 1,836 and -118.0 ps); worst from lane queue offers through the crossbar grant; repair after slew and long wires (1,218 buffers) started at -177.4 ps on 929 endpoints and did not converge, stage stopped after 63 min"
top-025,2026-12-22,top,place,trial patch on 869267c,0.0,0.0,,3904,,,,"lane queue boxes two across and four high: probe 3,904 overflows (top-023 477), timing probe 3,951 and -54.2 ps (top-023 516 and -48.5 ps), band cut 0.679 and 1.021 of router capacity; not kept"
ci-013,2026-12-22,both,ci,2574c45,,,,,,,,bash .ci/run on a clean clone with an empty HOME: 22.7 min beside a tile rebuild; 6 passed 0 failed
ci-014,2026-12-22,both,ci,00d4eff,,,,,,,,bash .ci/run on a clean clone with an empty HOME: 25.9 min beside a tile rebuild; 6 passed 0 failed
tile-017,2026-12-22,tile,eco,00d4eff,11.1,,-1.7,,,,,"rebuild from an empty folder in a clean clone: netlist byte-identical to two scratch syntheses in other folders; detailed route 73.8 min with 0 violations; ECO planned 1 wide-net buffer, 105 port and 681 register delay cells; the incremental route stopped with DRT-1231 on two untouched registers pins; no sign-off"
tile-018,2026-12-22,tile,signoff,b8fb971,10.8,0.0,2.8,,0,6705.9,46754,rebuild from an empty folder in a clean checkout; ECO route unrouted the nets of 498 instances abutting 777 new cells and routed with 0 violations on its first attempt; SIGNOFF PASS 27; setup +10.8/+112.7/+164.8 and hold +10.5/+9.1/+2.8 ps SS/TT/FF; hand-off read-back PASS
top-026,2026-12-22,top,cts,9540ffd,-114.3,-8810,-12.2,1744,,,,"committed flow on tile-018 views; after the tree setup 0.0 and hold +8.3 ps; global-route probe of the tree database without repair: 1,744 overflows (M2 574, M4 852, M6 284), setup -114.3 ps on its parasitics, worst band cut 0.639 of free tracks at x 409.8 um"
top-027,2026-12-22,top,cts,aaba2da,-49.9,-5854,-9.7,31,,,,"column 2 macros west and column 3 east of the descriptor pair, east end from x 376.1 um, queue boxes 34.0 um wide at 1.6 register widths; after the tree setup 0.0 and hold +8.5 ps; probe: 31 overflows, setup -49.9 ps, worst band cut 0.544 of free tracks at x 470.3 um"
top-028,2026-12-22,top,grt,aaba2da,-1.5,-1.5,0.2,31,,,,"flow global-route stage on top-027 tree database, 25 min on 12 threads: first route 31 overflows and -49.9 ps; 1,019 slew/long-wire buffers; setup repair to +1.0 ps; hold +0.2 ps against the 10 ps margin; end -1.5 ps from a lane queue's offer_port into a fetch edge buffer's data; incremental routes still congested, count not measured; no detailed route"
ci-015,2026-12-22,both,ci,2d0e263,,,,,,,,bash .ci/run on a clean clone with an empty HOME: 13 min beside top runs; 6 passed 0 failed
top-029,2026-12-22,top,cts,13a0732,-95.0,-9839,-17.7,41,,,,"record column reset copies and lane valid/first-beat registers held half way from macros to tile column during global placement: gate check PASS 117 (top-027 FAIL 5 of 117); after the tree setup -2.9 and hold +7.6 ps; probe 41 overflows, setup -95.0 ps on its parasitics, worst on lane queue 4 grant loop"
top-029g,2026-12-22,top,grt,13a0732,-2.4,-2.4,5.8,41,,,,"flow global-route stage on top-029 tree database, 30 min on 12 threads: 1,081 slew/long-wire buffers, setup repair to +0.2 ps, end setup -2.4 ps (grant loop into fetch_edge data) and hold +5.8 ps; slew pins over 320 ps remain (worst 350.7 ps); no detailed route"
ci-016,2026-12-22,both,ci,150f083,,,,,,,,bash .ci/run on a clean clone with an empty HOME: 14 min beside a top global route; 6 passed 0 failed
tile-019,2026-12-22,tile,final,7d2150d,10.5,0.0,2.4,0,0,6707.5,46790,"second rebuild from an empty folder (new machine), 61 min to views: SIGNOFF PASS 27; setup +10.5/+111.8/+163.9, hold +11.0/+9.5/+2.4 ps SS/TT/FF; 803 ECO delay cells (777 in tile-018); repeat on the same machine: synthesis and placement identical, clock tree connects pins of 2 nets in another order, 20 nets' global-route guides differ"
top-030g,2026-12-22,top,grt,5b0cf39,-15.3,-112.6,7.8,0,,,,"global-route stage with up to 15 congestion iterations, a second slew/long-wire pass and the gate (overflow 0, setup within 5%): first route 0 overflow after 11 iterations, -65.4 ps before repair; 281 long-wire buffers in the second pass; gate passed; 36 min on 12 threads"
top-030,2026-12-22,top,final,5b0cf39,-20.0,-361,-10.4,0,0,16721.4,102362,"first detailed route of the revised top: 27 min, 0 router violations; threshold-swap ECO; SIGNOFF FAIL (20 passed; open slack, electrical, clocks port skew 50.7 ps, routing 1 marker; equiv and rtl fail on lower tiles' scan_in pins, fixed in the configuration; lvs passes); clock slew 50.0 ps at TT; IR 0.99/1.09%; 159.9 mW"
checks-009,2026-12-22,both,final,d9e0a0d,-20.0,-125.7,-39.4,,,,,"make checks on top-030 with tile-019: 8 of 9 steps pass; checks-clock fails: flat skew 132.7 ps slow (103.9 fast), insertion 592.6 ps (met), hold -39.4 ps slow and -23.2 ps fast at fetch_lane[2] registers fed from u_tile_lower_2; make checks-bad passes"
throughput-002,2026-12-22,both,netlist simulation,d9e0a0d,,,,,,,,"make throughput on the final netlists of top-030 and tile-019: request 100%, record 100%, first fetch 26 cycles"
handoff-002,2026-12-22,both,handoff,d9e0a0d,-20.0,,-7.4,,,,,"make handoff on tile-019 and top-030: every view of both levels written and read back; block read-back equals the final report (setup -20.0 ps slow, hold -7.4 ps fast)"
ci-017,2026-12-23,both,ci,ca1ba85,,,,,,,,bash .ci/run on a clean clone with an empty HOME: 12 min beside the top-031 route; 6 passed 0 failed
top-031,2026-12-23,top,final,2879844,-12.6,-185,6.5,0,0,16767.0,103007,"setup repair after the second slew pass (GRT end +0.8 ps, 0 overflow); DRT 32 min, 0 violations; tile's cell ECO on the routed top: 1,245+73 swaps, 38 slew buffers, 357+244 delay cells, ECO route retried once after DRT-1231 and clean; sign-off: setup -12.6 ps SS (42 input paths into early port registers), hold, slew, routing, DRC, LVS, equiv, rtl, levels pass; port skew 51.1 ps SS"
checks-010,2026-12-23,both,final,412e515,4.4,0.0,13.4,,,,,"make checks on top-031 with tile-019: 8 of 9 steps pass; checks-clock fails on skew alone (134.5 ps slow, 105.0 ps fast; insertion 594.1 ps); flat setup +4.4/+189.6 ps and hold +13.4/+6.5 ps slow/fast"
throughput-003,2026-12-23,both,netlist simulation,412e515,,,,,,,,"make throughput on the final netlists of top-031 and tile-019: request 100%, record 100%, first fetch 26 cycles"
handoff-003,2026-12-23,both,handoff,412e515,-12.4,,6.5,,,,,"make handoff on tile-019 and top-031: every view of both levels written and read back; block setup -12.4 ps slow (flow report -17.8), hold +6.5 ps fast"
ci-018,2026-12-23,both,ci,f9b3955,,,,,,,,bash .ci/run on a clean clone with an empty HOME: 11 min; 6 passed 0 failed
top-032,2026-12-23,top,final,,-14.9,-276,6.5,0,,,,"first build of the clock ECO in a clone from top-031's routed database, working tree before 0ce9425 (no whole-leaf stages, ceiling or split margin; mode SDC read before extraction); flat slow: insertion 596.8 ps, skew 103.0 ps, setup -12.7 ps; sign-off --only timing: setup -14.9 ps SS (62 endpoints), port skew 48.7 ps"
top-033,2026-12-23,top,final,0ce9425,11.5,0,5.9,0,0,16780.6,102994,"clock ECO (177 BUFx6f: 57 leaf nets, 79 sink groups, 6 tiles) then the cell ECO with setup sizing (18 cells) and port budgets resolved on extracted wires, on top-031's routed databases; ECO route retried once after DRT-1231; SIGNOFF PASS, 29 checks: setup +11.5/+149.7/+217.0 ps, hold +21.6/+12.8/+5.9 ps SS/TT/FF, port skew 45.2 ps, IR 0.98/1.08%, 281.2 mW"
checks-011,2026-12-23,both,final,0ce9425,11.5,0.0,5.9,,,,,"make checks on top-033 with tile-019: 9 of 9 steps pass; flat insertion 594.4/408.8 ps, skew 95.8/90.1 ps, setup +11.5/+206.8 ps, hold +13.2/+5.9 ps slow/fast; top hold buffers 4.49%, SLVT 7.2%"
throughput-004,2026-12-23,both,netlist simulation,0ce9425,,,,,,,,"make throughput on the final netlists of top-033 and tile-019: request 100%, record 100%, first fetch 26 cycles"
handoff-004,2026-12-23,both,handoff,0ce9425,11.5,,5.9,,,,,"make handoff on tile-019 and top-033: every view of both levels written and read back; block setup +11.5 ps slow and hold +5.9 ps fast in both read-back and flow report"
ci-019,2026-12-23,both,ci,bd90c87,,,,,,,,bash .ci/run on a clean clone with an empty HOME: 12 min; 6 passed 0 failed
release-004,2026-12-23,both,signoff,2617f32,7.8,0.0,6.9,0,0,16767.9,102862,"make signoff from a clean clone in an empty build folder, one command, 240 min: tile SIGNOFF PASS (26 passed; 28 with --release after the locked limits were linked beside the clone), setup +11.1/+113.0/+165.0, hold +10.1/+8.8/+2.5 ps SS/TT/FF; top SIGNOFF FAIL on electrical alone (28 slew pins of net49262 over 320 ps at SS, worst 356.6 ps), setup +7.8/+114.8/+169.6, hold +22.0/+12.4/+6.9 ps, port skew 44.0 ps, clock slew 49.9 ps; make checks 9/9 (flat insertion 593.4/413.5, skew 86.3/92.3 ps), checks-bad passed, throughput 100/100/26; make handoff read back both levels"
ci-020,2026-12-23,both,ci,f99da71,,,,,,,,bash .ci/run on a clean clone with an empty HOME: 10.5 min; 6 passed 0 failed
ci-021,2026-12-23,both,ci,0bb06b5,,,,,,,,bash .ci/run on a clean clone with an empty HOME: 10.7 min; 6 passed 0 failed
checks-012,2026-12-24,top,place,e98472e,,,,,,,,"block mode of check_floorplan on build/top/placed.odb from make top-place in an empty build folder, working tree: every item passes (2475 signal pins on their edges and layers, supply pins on M7, 22613 scan flops, 22 macros); the copy with req_valid on the east edge fails on pin edge alone"
ci-022,2026-12-24,both,ci,74e4153,,,,,,,,"bash .ci/run on a clean clone with an empty HOME, beside the first 16 minutes of release-005: 16 min; 6 passed 0 failed"
release-005,2026-12-24,both,signoff,74e4153,,,,8,,,,"make signoff from a clean clone in an empty build folder, one command, 149 min: tile SIGNOFF PASS (27 passed), setup +10.7/+113.7/+165.6, hold +11.2/+9.5/+2.5 ps; top stopped at the global route gate with overflow 8 after the incremental routes of the repairs (setup WNS +0.1 ps), so no top sign-off, checks or throughput"
ci-023,2026-12-24,both,ci,bb5afdf,,,,,,,,"bash .ci/run on a clean clone with an empty HOME, at nice 19 beside release-006: 16 min; 6 passed 0 failed"
release-006,2026-12-24,both,signoff,3828d1d,-99.1,,-18.7,0,0,,,"make signoff resumed from release-005 stages (tile, top to clock tree), stopped at 05:41 in the top ECO plan: tile SIGNOFF PASS (27; mutants 28/30); top global route full reroute 0 overflow, setup -33.4 ps at gate; detailed route 0 violations; routed -99.1/-18.7 ps setup/hold, after swaps and sizing +11.4/-20.4 ps; 131 slew pins over 320 ps; u_tile_lower_3 clock pin 383.3 ps, its registers to 613.9 ps over the flat 595 ps"
ci-024,2026-12-24,both,ci,a85c13e,,,,,,,,"bash .ci/run on a clean clone with an empty HOME: 18 min; 6 passed 0 failed"
release-007,2026-12-24,both,signoff,8fa354a,9.9,0.0,-0.3,0,0,16850.5,104172,"make signoff resumed from release-006 stages (tile, top to detailed route), 06:41-08:53: tile SIGNOFF PASS (27; mutants 28/30); clock plan took 2 balance stages out of u_tile_lower_3 feed (pin 383.3 to 350.5 ps); top final database, SIGNOFF FAIL (27 passed): 18 slew pins at SS (worst 490.3 ps), hold -0.3 ps at FF; setup +9.9/+138.1/+210.4, hold +23.8/+13.5/-0.3 ps; own checks: flat insertion 630.7 ps (crossbar registers under a rerouted clock net), skew 131.3/100.6 ps, hold fast -0.3 ps, one clock gate span 55.1 um fail, the rest pass; checks-bad passed; throughput 100/100/26"
ci-025,2026-12-24,both,ci,fd64fe5,,,,,,,,"bash .ci/run on a clean clone with an empty HOME, at nice 19 beside release-008: 24 min; 6 passed 0 failed"
release-008,2026-12-24,both,signoff,fd64fe5,9.2,0.0,7.7,0,,,104013,"make signoff resumed from release-007 stages (top from its ECO stage): tile SIGNOFF PASS (27); top SIGNOFF FAIL (27 passed): 4 slew pins at SS (worst 422.6 ps), 3 clock pins at TT over 60 ps (61.5 ps); setup +9.2/+138.2/+211.5, hold +23.3/+13.1/+7.7 ps; own checks: flat insertion 610.4 ps, skew 111.1/100.2 ps, one clock gate span 55.1 um fail; throughput and checks-bad passed"
release-009,2026-12-24,both,signoff,92fca37,9.9,0.0,7.5,0,0,16838.0,103982,"make signoff resumed from release-008 stages (top from its ECO stage), 15:23-18:49: tile SIGNOFF PASS (27); top SIGNOFF PASS (29): setup +9.9/+137.7/+212.2, hold +23.4/+13.0/+7.5 ps, clock slew 49.2 ps at TT, port skew 41.4 ps; own checks: flat insertion 587.2 ps, skew 87.9 ps slow but 100.5 ps fast (fail), clock gate span 55.1 um (fail); throughput 100/100/26 and checks-bad passed"
ci-026,2026-12-24,both,ci,f405b20,,,,,,,,"bash .ci/run on a clean clone with an empty HOME, at nice 19 beside release-010: 19 min; 6 passed 0 failed"
release-010,2026-12-24,both,signoff,d9a4be8,-0.3,-0.3,8.0,0,0,,103714,"make signoff from an empty build folder, 15:31-21:17 (346 min): tile SIGNOFF PASS (27); top CTS split 3 clock gates into 4 clones, global route gate overflow 0 setup +0.9 ps; top SIGNOFF FAIL (28 passed, equivalence included): setup -0.31 ps at SS on 1 of 49571 endpoints, TT/FF +154.6/+221.9, hold +23.3/+13.4/+8.0 ps; own checks: gate check pass (widest 30.6 um), flat skew 88.8/76.4 ps pass, flat insertion 595.1 ps and flat setup -0.3 ps slow fail; throughput and checks-bad passed"
ci-028,2026-12-24,both,ci,f2db085,,,,,,,,"bash .ci/run on a clean clone with an empty HOME, beside release-011: 15 min; 6 passed 0 failed"
release-011,2026-12-25,both,signoff,b6cb0e7,11.0,0.0,5.0,0,0,16784.2,103746,"make signoff from an empty build folder, 22:36-04:07 (331 min): tile SIGNOFF PASS (27); top SIGNOFF FAIL (28 passed): slack failed only on the stale pending row tau_top:slack, every timing item met, setup +11.0/+143.8/+208.6, hold +23.6/+14.0/+5.0 ps; own checks 9 of 10: flat insertion 598.9 ps slow fail (column-2 leaf below a clock buffer the ECO sized and routed again), skew 96.8/85.9 ps, flat setup +11.0 ps pass; gate check, throughput 100/100/26 and checks-bad passed"
release-011-slack,2026-12-25,top,signoff,237f00f,11.0,0.0,5.0,,,,,"signoff run signoff/tau_top.toml --only slack on release-011's database with the pending row removed, own output folder: PASS, 36 of 36 items; one group, not a whole sign-off"
release-012,2026-12-25,both,signoff,4acebe9,-70.7,,,0,,,,"make signoff from an empty build folder, from 05:12: tile SIGNOFF PASS (27; 46780 cells, setup +10.7/+110.6/+162.6, hold +10.9/+9.4/+2.8 ps); top stopped at the global route gate at 07:08 (overflow 0, setup WNS -70.7 ps against -47.2 ps, paths from core_reset to column-3 edge buffers); later steps failed on the missing routed top and a full disk"
ci-030,2026-12-25,both,ci,ab66665,,,,,,,,"bash .ci/run on a clean clone with an empty HOME, beside release-013: 13 min; 6 passed 0 failed"
release-013,2026-12-25,both,signoff,4acebe9,2.8,0.0,7.9,0,0,16795.7,103641,"make signoff from an empty build folder, 07:16-12:26 (310 min): tile SIGNOFF PASS (27; 46770 cells); top global route gate -17.7 ps; top SIGNOFF PASS (29), setup +2.8/+155.8/+225.0, hold +25.2/+14.7/+7.9 ps, IR 0.82%, 281.2 mW; own checks 10 of 10: flat insertion 582.4/411.1 ps, skew 84.2/95.8 ps, flat setup +2.8 ps, hold +14.6/+7.5 ps, gate check 121 gates; throughput 100/100/26 and checks-bad passed"
