run,commit or state,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,area (um2),cells
place-1,working tree before the first commit (RTL of 04:51),place,-0.01,-0.01,-0.76 (ideal clocks; not repaired),0,not run,1954400,85291
scan-1a,stitched from place-1 without hop buffers,scan,-1.16,-9.91,not repaired,not run,not run,not reported,86638
scan-1b,stitched from place-1 with hop buffers,scan,-0.09,-0.23,not repaired,not run,not run,not reported,not reported
place-2,working tree before the first commit (RTL of 05:00),place,-0.10,-0.18,not repaired,0,not run,1958392,85590
scan-2,stitched from place-2,scan,-0.07,-0.07,not repaired,not run,not run,not reported,85803
place-3,working tree before the first commit (RTL of 05:33),place,0.00,0.00,not repaired,0,not run,1958312,85579
scan-3,stitched from place-3,scan,-0.01,-0.01,not repaired,not run,not run,not reported,85777
place-4,netlist of place-3 with global placement as its own stage,place,-0.10,-0.43,not repaired,0,not run,1950947,84763
place-5,working tree after the first commits (RTL of 06:19),place,-0.02,-0.02,not repaired,0,not run,1955567,84383
scan-5,stitched from place-5,scan,0.00,0.00,not repaired,not run,not run,not reported,84580
cts-1a,tree on scan-3 with 100 um between buffers and the south macros tapped beside the clk pin,cts,not repaired,not repaired,not repaired,not run,not run,not reported,not reported
cts-1b,tree of 400 um buffer spacing on scan-5 with the south macros tapped beside the clk pin,cts,-0.01,-0.03,0.03,not run,not run,2027206,not kept
cts-1c,tree of cts-1b with every macro tapped at the core centre and clock fanout split to 8,cts,0.10,0.00,0.03,not run,not run,2028396,86656
groute-1,global route of cts-1b with four passes of setup repair,groute,-0.74,-14.27,0.01,0,not run,2032707,87092
groute-2,global route of cts-1c with a 500 um wire limit,groute,-0.53,-8.03,0.03,0,not run,2051024,88292
droute-1,detailed route of groute-2 with one antenna round,droute,-0.45,-0.88,0.00,0,0,2051073,88301
postroute-1,repair of droute-1 on extracted parasitics with the changed nets rerouted,postroute,stopped in detailed route (DRT-1010),not run,not run,not run,not run,not reported,not reported
postroute-2,repair of droute-1 on extracted parasitics with every signal net rerouted,postroute,-0.01,-0.01,0.02,0,0,2051309,88316
final-1,fill and views of postroute-2,final,-0.01,-0.01,0.02,0,0,2051309,88316
signoff-1,sign-off of final-0 (droute-1 with fill),signoff,-0.62,not reported,-0.005 (shift fast),0,0 (DRC clean),2051073,88301
signoff-2,sign-off of final-1 (postroute-2 with fill),signoff,-0.147,-0.24,met,0,0 (DRC clean),2051309,88316
place-6,clean checkout at c6b4a99 (fitted layer RC; place margin 0.60 ns),place,-0.03,-0.03,not repaired,0,not run,1969405,85578
scan-6,stitched from place-6 (scan margin 0.65 ns),scan,0.24,0.00,not repaired,not run,not run,not reported,85822
cts-6,tree on scan-6 (cts margin 0.68 ns),cts,0.20,0.00,0.02,not run,not run,2046205,88122
groute-3,global route of cts-6 at bf3cc0e with 172 read-data buffers (groute margin 0.57 ns),groute,-0.02,-0.02,0.03,0,not run,2068605,89287
droute-2,detailed route of groute-3,droute,not timed,not timed,not timed,0,0,not reported,not reported
postroute-3,one ECO round on droute-2 with sign-off's extraction settings,postroute,0.184,0.00,0.034,0,0,not reported,not reported
final-2,fill and views of postroute-3,final,0.18,0.00,0.03,0,0,2068725,89394
signoff-3,make signoff from the clean checkout at bf3cc0e on final-2,signoff,0.437,0.00,-0.071 (shift fast),0,0 (DRC clean),2068725,89394
eco-1,shift-mode hold ECO on postroute-3 at 5aaf3d3 (21 delay cells),eco,0.16,0.00,0.048 (shift fast),0,0,not reported,not reported
final-3,fill and views of eco-1,final,0.16,0.00,0.05,0,0,2069074,not reported
signoff-4,whole signoff run on final-3 at d6a1196,signoff,0.448,0.00,0.080 (shift and func fast),0,0 (DRC clean),not reported,89416
decap-1,27865 decap cells (1.06 nF) on groute-3 before detailed routing and one antenna round,droute,not timed,not timed,not timed,0,0,not reported,117245
cts-7,cts-6 rerun on scan-6 in the working tree of b05843f with the first clock wire RC loaded after the tree,cts,0.21,0.00,0.03,not run,not run,2039116,not reported
groute-4,trial at 4b22e77 with core Metal5 straps and the 3:2 die,groute,0.14,0.00,0.03,0,not run,not reported,88698
signoff-5,make signoff from the clean checkout at e94c6d3,signoff,0.0008,0.00,-0.027 (shift fast),0,0 (DRC clean),1266932 (no fill or decap),88120
eco-2,shift-mode hold ECO at the fast corner alone on signoff-5 at 525fedf (59 delay cells),eco,0.05,0.00,0.027 (shift fast; flow),0,0,2054870,not reported
signoff-6,whole signoff run on eco-2 at 525fedf,signoff,0.050,0.00,-0.0005 (func and shift fast),0,0 (DRC clean),1267900 (no fill or decap),88182
eco-3,shift-mode hold ECO with the SDC read after extraction on signoff-5 at 39859d7 (88 delay cells),eco,0.01,0.00,0.042 (shift fast; flow),0,0,not reported,not reported
signoff-7,whole signoff run on eco-3 at 39859d7 (slew miss at one SRAM input),signoff,0.0065,0.00,0.042,0,0 (DRC clean),1268400 (no fill or decap),not reported
eco-4,electrical ECO stage on the eco-3 layout at b49bc70 (3 buffers in 5 nets),eco,0.045,0.00,0.044 (func; flow),0,0,not reported,not reported
signoff-8,"signoff run --only slack,electrical,clocks,parasitics,routing,antenna,placement on eco-4",signoff,0.045,0.00,0.044,0,not run,1268400 (no fill or decap),not reported
clock-2,via resistance share in the clock wire RC fitted on the signoff-5 tree (in-sample),rc,n/a,n/a,n/a,n/a,n/a,n/a,n/a
signoff-9,make signoff from a clean checkout at b49bc70 (trial; stale pending rows),signoff,0.0734,0.00,0.0485,0,0 (DRC clean),1268652 (no fill or decap),88233
signoff-10,make signoff from a clean checkout at 85ee042 (closure run; SIGNOFF PASS),signoff,0.0734,0.00,0.0485,0,0 (DRC clean),1268652 (no fill or decap),88233
signoff-11,signoff run --release on the signoff-10 layout (85ee042; release 1.0),signoff,0.0734,0.00,0.0485,0,0 (DRC clean),1268652 (no fill or decap),88233
cts-2a,"tree with buf_4 leaves and no dummy loads on the signoff-10 stitched database (clock-pin slew check fails, hclk split)",cts,0.27,0.00,0.03,not run,not run,not reported,not reported
cts-2b,"as cts-2a with buf_8 inside the tree (clock-pin slew check fails, tail unit's tree)",cts,0.26,0.00,0.03,not run,not run,not reported,not reported
cts-2c,"as cts-2a with buf_8 splits where a split drives tree buffers (committed tree)",cts,0.27,0.00,0.03,not run,not run,not reported,not reported
eco-5,"electrical ECO stage on signoff-10's hold ECO layout with a planted setup and hold miss (fails: setup and one SRAM input slew left)",eco,-0.114,not reported,0.040 (func; flow),not reported,0,not reported,not reported
place-6,"trial of the gated RTL (2476fe8) through placement; a second repair round strung 23 rebuffer cells on a weight unit path",place,-0.51,-3.21,not repaired,not run,not run,1970689,not reported
place-6b,"place-6 with rebuffer chains stripped after each of three repair rounds",place,-0.20,-1.17,not repaired,not run,not run,not reported,not reported
eco-6,"electrical ECO stage with the placement estimate before repair (48be25a) on eco-5's failed output (fails: one setup endpoint left)",eco,-0.084,not reported,0.053 (func; flow),not reported,0,not reported,not reported
cts-3a,"tree of cts-2 on the gated RTL; the builder balances eleven bank gates by delaying the register tree (3.16 ns)",cts,-0.42 (before repair; stopped),not reported,-0.48,not run,not run,not reported,not reported
cts-3c,"bank gates off the builder, rooted, clustered and lifted without a reach limit (clock-pin slew check fails, 0.152 ns)",cts,-0.31,-1.76,0.03,not run,not run,not reported,not reported
cts-3d,"lift within 600 um, hclk free registers delayed, weight product clocked late by two buf_4",cts,-0.06,not reported,0.03,not run,not run,not reported,not reported
power-2,"make power-cts on cts-2c (release 1.0 netlist, sized tree) and cts-3e (gated RTL, bank-gate trees): 76.39 and 69.08 mW over the whole run, 88.14 and 80.97 mW at six users",power,n/a,n/a,n/a,n/a,n/a,n/a,n/a
cts-3e,"committed bank-gate trees (6e98c08) on the database of cts-3, beside the release run",cts,0.06,not reported,0.03,not run,not run,not reported,not reported
signoff-12,"make signoff from a clean checkout at f3d51b1 (release 1.1 attempt; stopped by RSZ-0074 in the post-route stage's second round)",postroute,-0.033,not reported,0.029,0,0 (router),2025660 (groute),not reported
power-3,"signoff run --only power,goals on the detailed-routed database of signoff-12 (before post-route repair, hold ECO and fill): 70.14 mW, clock 12.35 mW",droute,not run,not run,not run,0,0 (router),not reported,117103 (with fill and decap)
signoff-12b,"signoff-12's build taken on from the post-route stage at ba909df (a restart): round 2 ends with setup -0.012 ns and five SRAM input slews over 0.595 ns; stopped in the hold ECO by the session's end",postroute,-0.012,not reported,0.031,0,not run,not reported,not reported
postroute-4,"post-route stage on a copy of signoff-12's routed database at 077b288, changed nets rerouted only (stopped: DRT-1010 on 39 SRAM nets)",postroute,not reported,not reported,not reported,not run,not run,not reported,not reported
postroute-5,"as postroute-4 at 33691a8, with every SRAM net rerouted (stopped: DRT-1010 on port net hrdata[27])",postroute,not reported,not reported,not reported,not run,not run,not reported,not reported
postroute-6,"as postroute-5 at 17b3426, with port nets too (router read 510128 violations: the in-session extraction had rewritten the wires)",postroute,not reported,not reported,not reported,not run,510128 (router; stopped),not reported,not reported
postroute-7,"as postroute-6 at 4526863, extraction in a second session: one round, 2532 nets rerouted, 0 misses",postroute,0.039,0.00,0.030,0,0 (router),not reported,not reported
postroute-8,"post-route stage at 2609808 on signoff-12's routed database, SRAM buffers after the incremental route starts; hold ECO 13 delay cells",postroute,0.037,0.00,0.031,0,0 (router),not reported,not reported
signoff-13,"make signoff from a clean checkout at 4526863 (release 1.1 attempt; stopped in the hold ECO, after post-route round 2 ended with 0 misses)",eco,0.036,0.00,0.031,0,0 (router),not reported,not reported
postroute-9,"post-route stage at 2c00ac6 on signoff-13's routed database: one slow load buffered, one round",postroute,0.076,0.00,0.031,0,0 (router),not reported,not reported
signoff-14,"make signoff from a clean checkout at 2c00ac6: SIGNOFF PASS, every project check passing (release 1.1)",signoff,0.0732,0.00,0.0500,0,0,1245709,89508
signoff-15,"signoff run --release on signoff-14's layout: SIGNOFF PASS, record 16 of 16 (release 1.1)",signoff,0.0732,0.00,0.0500,0,0,1245709,89508
postroute-10,"post-route stage and hold ECO at 41ec6c6 plus the working tree's flow/reroute.tcl on release 1.1's routed database: only changed nets routed again (19 and 28), sign-off timing and routing passed on the hold ECO's output",eco,0.0821,0.00,0.0500,not reported,0,not reported,not reported
eco-7,"electrical ECO at 41ec6c6 plus the working tree (extracted SPEFs read over the estimate) on release 1.1's hold ECO output with a planted setup miss of -0.028 ns and hold miss of -0.126 ns: repaired, sign-off timing and routing passed",eco_electrical,0.0412,0.00,0.0500,not reported,0,not reported,not reported
eco-7b,"control: the electrical ECO of 41ec6c6 (placement estimate alone) on eco-7's planted layout, stopped by RSZ-0074 in repair_timing",eco_electrical,not reached,not reached,not reached,not run,not run,not reported,not reported
cts-4a,"tree stage at 41ec6c6 plus the working tree's flow/cts.tcl on release 1.1's stitched database, every builder tree's branch buffers moved to their loads; stopped after the bank-gate lift (u_input beat bank at 2.324 ns)",cts,not repaired,not repaired,not repaired,not run,not run,not reported,not reported
cts-4b,"tree stage at 41ec6c6 plus the working tree's flow/cts.tcl on release 1.1's stitched database, branch buffers of the gated trees moved to their loads",cts,0.06,0.00,0.03,not run,not run,2005570,87945
cts-4c,"global route of cts-4b",groute,-0.22,-1.17,0.03,0,not run,2031764,89275
spares-1,"a772a8f with the spare scripts of 815a652 and the hclk change of de25684, synthesis to tree stage, then global route of the tree without the branch-buffer moves",groute,-1.28,-41.41,0.03,0,not run,2047762 (tree stage),not reported
signoff-16,"make signoff at de25684 from a clean checkout (release 1.2 attempt): SIGNOFF FAIL on parasitics (6 spare tie nets partial), every other check passing",signoff,0.0738,0.00,0.0507,0,0,1286263,92258
signoff-17,"make signoff at 198159d from a clean checkout (release 1.2): SIGNOFF PASS, every project check passing",signoff,0.1742,0.00,0.0518,0,0,1285976,92249
signoff-18,"signoff run --release on signoff-17's layout at 198159d: SIGNOFF PASS, record 16 of 16",signoff,0.1742,0.00,0.0518,0,0,1285976,92249
eco1-1,"ECO stage of 641f45f on a copy of signoff-17's build (release 1.2), then signoff --only logic on fde_eco1: all logic checks and frozen pass",eco,0.174,0.00,0.052,0,not run,not reported,92249
manifest-1,"make final at bcda289 in a clean clone (base inputs of 198159d): final database byte for byte equal to signoff-17's, MANIFEST PASS",final,same database as signoff-17,,,,,,
eco1-2,"ECO stage of 9f536f1 on a copy of signoff-17's build, then a whole signoff run of fde_eco1 without record: every check's items pass; routing and drc fail only on their stale pending rows, record open",eco,0.174,0.00,0.052,0,see record,not reported,92249
signoff-19,"make signoff at 1c50e56 from a clean checkout (release 1.3): base rebuilt equal to the manifest, ECO stage in two passes, SIGNOFF PASS with every project check passing",signoff,0.1742,0.00,0.0518,0,0,1285976,92249
signoff-20,"signoff run --release on signoff-19's layout at 1c50e56: SIGNOFF PASS, record 16 of 16",signoff,0.1742,0.00,0.0518,0,0,1285976,92249
eco2-1,"make eco2 at 388b98a on a clean base rebuild (manifest equal), two passes; signoff run of fde_eco2 without record: 30 checks pass, record fails as unrecorded",eco,0.1742,0.00,0.0518,0,0,1285976,92249
signoff-21,"make signoff at 24f82b7 from a clean checkout (release 1.4), restarted once in the same clone after the post-route stage stopped for want of FLOW_HOME: base equal to the manifest, ECO stage in two passes, SIGNOFF PASS with every project check passing",signoff,0.1742,0.00,0.0518,0,0,1285976,92249
signoff-22,"signoff run --release on signoff-21's layout at 24f82b7: SIGNOFF PASS, record 16 of 16",signoff,0.1742,0.00,0.0518,0,0,1285976,92249
ci-1a,".ci/run at 7bc8734 in a clean clone on eight cores, parts one after another: 2,330 s, pass",place,0.09 (placement estimate),0.00,n/a,0,not run,2007910,not reported
ci-1b,".ci/run at 4af3a37 in a clean clone on eight cores, parts side by side, side jobs under nice -n 10: 1,384 s, pass; placed database equal to ci-1a's",place,0.09 (placement estimate),0.00,n/a,0,not run,2007910,not reported
ci-1c,".ci/run at a5bfcd0 in a clean clone on eight cores, side jobs in the idle scheduling class: 1,259 s, pass; placed database equal to ci-1a's",place,0.09 (placement estimate),0.00,n/a,0,not run,2007910,not reported
ci-1d,".ci/run at a5bfcd0 in a clean clone on fifteen cores: 1,219 s, pass; placed database equal to ci-1a's",place,0.09 (placement estimate),0.00,n/a,0,not run,2007910,not reported
ci-1e,".ci/run at 6093fba in a clean clone on eight cores, side jobs in the idle scheduling class: 1,323 s, pass; placed database equal to ci-1a's",place,0.09 (placement estimate),0.00,n/a,0,not run,2007910,not reported
ci-1f,".ci/run at 620d145 in a clean clone on eight cores, side jobs in the idle scheduling class: 1,213 s, pass; placed database equal to ci-1a's",place,0.09 (placement estimate),0.00,n/a,0,not run,2007910,not reported
