Runs
====

One line per run that decided something. Slack figures are at the slow corner (SS, 0.63 V, 100 C) with 5% derates; placement figures use ideal clocks and estimated wires. Cells are the synthesized netlist's, on the approved list.

=================== ======= ====== ================ ========== ======== ===== ======== === ==================================================================== =========================
run                 commit  LANES  stage reached    WNS (ps)   TNS (ps) hold  overflow DRC area                                                                 record
=================== ======= ====== ================ ========== ======== ===== ======== === ==================================================================== =========================
``syn-2``           41e898b 3      synthesis        -311 (est) n/a      n/a   n/a      n/a 185,374 cells                                                        First synthesis
``place-1``         41e898b 3      detailed place   -74.7      -33,937  n/a   n/a      n/a 189,232 cells                                                        First placement
``syn-3``           87d5e85 1      synthesis        -190 (est) n/a      n/a   n/a      n/a 113,530 cells                                                        First synthesis
``place-2``         87d5e85 1      detailed place   +2.7       0        n/a   1 (est.) n/a 288.36 x 144.18 um, 63.7%                                            First placement
``bench-3``         2a46d94 1      RTL testbench    n/a        n/a      n/a   n/a      n/a 12 of 12 runs pass                                                   First synthesis
``mut-1``           87d5e85 1      mutants          n/a        n/a      n/a   n/a      n/a 24 of 30, 15 of 20 caught                                            Mutants
``mut-2``           28cdb1e 1      mutants          n/a        n/a      n/a   n/a      n/a 28 of 30, 18 of 20 caught                                            Mutants
``syn-4``           28cdb1e 1      synthesis        -166 (est) n/a      n/a   n/a      n/a 98,579 cells                                                         First synthesis
``place-3``         28cdb1e 1      detailed place   +4.9       0        n/a   n/a      n/a 272.16 x 136.08 um, 63.5%                                            First placement
``ci-1``            31a92a1 1      early, placed    n/a        n/a      n/a   n/a      n/a sources pass, early OPEN                                             Sign-off runs
``route-0``         87d5e85 1      detailed route   -155 (grt) -37,260  +0.2  0        210 trial, macros snapped                                                Routing trial
``route-1``         9ef7967 1      detailed route   n/a        n/a      n/a   0        619 macros on M4 tracks                                                  First full pass
``route-2``         4e2a97a 1      detailed route   -9.6 (grt) n/a      n/a   0        0   macro x phase                                                        First full pass
``route-3``         348eebc 1      GDS              +2.0       0        +6.1  0        0   64.45%                                                               First full pass
``signoff-1``       348eebc 1      whole sign-off   n/a        n/a      n/a   n/a      n/a 8 checks failed                                                      Sign-off runs
``route-4``         55dea33 1      GDS              +5.4       0        +5.9  0        0   64.70%                                                               First full pass
``signoff-2``       55dea33 1      whole sign-off   n/a        n/a      n/a   n/a      n/a 6 checks failed                                                      Sign-off runs
``syn-5``           b4c7aa8 1      synthesis        n/a        n/a      n/a   n/a      n/a 101,505 cells (RTL freeze)                                           First full pass
``route-5``         e66f9a5 1      GDS              +6.5       0        +3.9  0        0   273.78 x 136.89 um, 64.21%                                           First full pass
``cov-2``           9dd277c 1      coverage         n/a        n/a      n/a   n/a      n/a 99.3% lines, 97.7% branches                                          Coverage
``mut-3``           9dd277c 1      mutants          n/a        n/a      n/a   n/a      n/a 28 of 30, 18 of 20 caught                                            Mutants
``signoff-3``       e66f9a5 1      whole sign-off   n/a        n/a      n/a   n/a      n/a rtl and record failed                                                Sign-off runs
``eq-1``            28739fe 1      equivalence      n/a        n/a      n/a   n/a      n/a final netlist equal to RTL                                           Tools
``signoff-4``       28739fe 1      whole sign-off   +11.5      0        +4.8  0        0   PASS, floorplan check failed                                         Sign-off runs
``mut-4``           ddd9658 1      gatesim, mutants n/a        n/a      n/a   n/a      n/a 28 of 30, 18 of 20 caught                                            Sign-off runs
``route-6``         6d55c92 1      GDS              -4.4       -9.9     +6.9  0        0   rows a halo off the edge                                             First full pass
``route-7``         df08c2e 1      GDS              +0.9       0        +7.4  0        0   64.29%                                                               First full pass
``signoff-5``       df08c2e 1      whole sign-off   +5.5       0        +7.3  0        0   SIGNOFF PASS, 64.29%                                                 Sign-off runs
``route-8``         a982f9e 1      GDS              +8.4       0        +6.9  0        0   64.32%                                                               First full pass
``signoff-6``       a982f9e 1      whole sign-off   +12.9      0        +6.7  0        0   SIGNOFF PASS, 64.32%                                                 Sign-off runs
``ci-2``            a982f9e 1      make ci, to GDS  +17.1      0        n/a   0        0   CI passes in 27 minutes                                              Sign-off runs
``repro-1``         ad676ce 1      GDS, two clones  n/a        n/a      n/a   n/a      n/a byte-identical results                                               Reproducibility
``plan-1``          ad676ce 1      global route     +4.8 (grt) 0        n/a   0        n/a regions from unit areas                                              Floorplan for one lane
``plan-2``          ad676ce 1      global route     -5.1 (grt) -32.2    n/a   0        n/a pins over the front                                                  Floorplan for one lane
``mut-5``           a649714 1      mutants          n/a        n/a      n/a   n/a      n/a 29 of 30, 18 of 20 caught                                            Mutants
``route-9``         644f927 1      GDS              +4.2       0        +5.1  0        0   64.17%                                                               Sign-off runs
``signoff-7``       644f927 1      whole sign-off   +7.4       0        +5.2  0        0   record failed (old figures)                                          Sign-off runs
``signoff-8``       bb194e8 1      whole sign-off   +7.4       0        +5.2  0        0   SIGNOFF PASS, of record                                              Sign-off runs
``repro-2``         2337d4f 1      GDS, two clones  n/a        n/a      n/a   n/a      n/a byte-identical results                                               Reproducibility
``signoff-9``       2337d4f 1      release sign-off +7.4       0        +5.2  0        0   SIGNOFF PASS, release 1.0                                            Sign-off runs
``ci-3``            5538323 1      make ci, to GDS  n/a        n/a      n/a   0        0   CI passes, views compared                                            Sign-off runs
``syn-6``           81f0d9f 3      synthesis        n/a        n/a      n/a   n/a      n/a 181,001 cells                                                        Area recovery
``unit-counter-4``  bba083c any    unit synthesis   0 (est)    n/a      n/a   n/a      n/a 18,061 cells, 16 stages                                              Area recovery
``syn-counter-1``   bba083c 1      synthesis        -130 (est) n/a      n/a   n/a      n/a 85,473 cells                                                         Area recovery
``unit-lane-6``     9b8ecc0 3      unit synthesis   0 (est)    n/a      n/a   n/a      n/a 32,136 cells a lane, 15 stages                                       Area recovery
``unit-coef-5``     9b8ecc0 any    unit synthesis   -10 (est)  n/a      n/a   n/a      n/a 9,523 cells                                                          Area recovery
``unit-block-2``    143a0ad 3      synthesis        -321 (est) n/a      n/a   n/a      n/a 159,330 cells                                                        Area recovery
``unit-sched-6``    df12d84 3      unit synthesis   +3 (est)   n/a      n/a   n/a      n/a 7,155 cells                                                          Area recovery
``unit-drain-5``    296f8f6 3      unit synthesis   +2 (est)   n/a      n/a   n/a      n/a 3,742 cells                                                          Area recovery
``syn-sd-2``        a5f53e3 3      synthesis        -235 (est) n/a      n/a   n/a      n/a 171,479 cells                                                        Area recovery
``bench-sd-4``      df12d84 1 to 4 RTL testbench    n/a        n/a      n/a   n/a      n/a 12, 12, 11, 12 of 12 runs pass                                       Area recovery
``syn-7``           e4ca5c9 1      synthesis        n/a        n/a      n/a   n/a      n/a 65,982 cells                                                         Area recovery
``syn-8``           e4ca5c9 2      synthesis        n/a        n/a      n/a   n/a      n/a 97,046 cells                                                         Area recovery
``syn-9``           e4ca5c9 3      synthesis        n/a        n/a      n/a   n/a      n/a 136,541 cells                                                        Area recovery
``unit-counter-10`` aeffe28 any    unit synthesis   -10 (est)  n/a      n/a   n/a      n/a 17,131 cells                                                         Area recovery
``unit-lane-12``    0e35807 3      unit synthesis   +1 (est)   n/a      n/a   n/a      n/a 30,642 cells a lane                                                  Area recovery
``unit-coef-8``     15c99ec any    unit synthesis   -20 (est)  n/a      n/a   n/a      n/a 9,062 cells                                                          Area recovery
``plan-3``          e84adfe 2      GDS              -94.0      -59,663  +3.9  0        0   drain column, chosen                                                 Floorplan with lane bands
``plan-4``          e84adfe 2      GDS              -86.1      n/a      +3.0  0        0   vertex buffers at the east edge                                      Floorplan with lane bands
``plan-5``          a23216b 3      GDS              -93.4      n/a      +3.6  0        0   as plan-3, 136,541 cells                                             Floorplan with lane bands
``plan-6``          a23216b 3      GDS              -82.3      n/a      +3.9  0        0   as plan-4, 136,541 cells                                             Floorplan with lane bands
``plan-7``          e84adfe 2      GDS              -92.4      n/a      +3.8  0        0   release 1.0's hold margins                                           Floorplan with lane bands
``clock-3``         d224deb 1      GDS              +16.1      0        +9.3  0        0   register files 40.5 to 53.3 ps ahead at FF                           Floorplan with lane bands
``syn-10``          f33ed77 2      synthesis        -239 (est) n/a      n/a   n/a      n/a 98,013 cells (RTL freeze)                                            Area recovery
``syn-11``          f33ed77 1      synthesis        n/a        n/a      n/a   n/a      n/a 63,303 cells                                                         Area recovery
``syn-12``          f33ed77 3      synthesis        n/a        n/a      n/a   n/a      n/a 136,645 cells                                                        Area recovery
``syn-13``          f33ed77 4      synthesis        n/a        n/a      n/a   n/a      n/a 163,222 cells                                                        Area recovery
``bench-10``        edeeb98 2      RTL testbench    n/a        n/a      n/a   n/a      n/a 12 of 12, first vertex 56 cycles                                     Area recovery
``trace-1``         d32188f 2      RTL trace        n/a        n/a      n/a   n/a      n/a idle latency 55 or 56 cycles                                         Plan (Units and pipeline)
``trial-2``         73c2185 2      routed report    +20.8      0        +10.1 0        0   split products, 99,616 cells                                         Area recovery
``route-10``        4bdd573 2      GDS              +10.7      0        +8.8  0        0   280.80 x 140.40 um, 62.0% planned                                    Area recovery
``bench-11``        8ae051a 1 to 4 RTL testbench    n/a        n/a      n/a   n/a      n/a 12 of 12 at each count, 56 cycles                                    Area recovery
``signoff-10``      4bdd573 2      whole sign-off   n/a        n/a      n/a   n/a      n/a design.json stale, 12 checks failed                                  Sign-off runs
``signoff-11``      21e4cc9 2      whole sign-off   +15.4      0        +8.7  0        0   29 passed, record failed                                             Sign-off runs
``eq-2``            bb4d074 2      equivalence      n/a        n/a      n/a   n/a      n/a synthesized and final netlists equal to the RTL                      Sign-off runs
``ci-4``            8ae051a 2      make ci, to GDS  n/a        n/a      n/a   0        0   failed: SLVT share, equivalence reference, a listed miss that passed Sign-off runs
``ci-5``            534b2ac 2      make ci, to GDS  n/a        n/a      n/a   0        0   CI passes in 41.7 minutes                                            Sign-off runs
``route-11``        d1e0d6f 2      GDS              +1.45      0        +9.96 0        0   trial: no SLVT before the tree, SLVT share 30.39% before recovery    Flavour recovery
``vt-1``            d1e0d6f 2      flavour recovery +10.61     0        n/a   n/a      n/a four floors on route-10's ECO database, 21.73% at 30 ps              Flavour recovery
``route-12``        684652d 2      GDS              +10.61     0        +8.71 0        0   flavour recovery at a 30 ps floor, SLVT share 21.87%                 Flavour recovery
``signoff-12``      684652d 2      whole sign-off   +15.4      0        +8.6  0        0   28 passed, rebuilt failed (views not built), record open             Flavour recovery
``probe-define-1``  d1e0d6f 2      design check     n/a        n/a      n/a   n/a      n/a a bench define refused as a parameter override                       Testbench lane count and index assertions
``syn-14``          488f116 2      synthesis        n/a        n/a      n/a   n/a      n/a 98,013 cells, netlist byte for byte as d1e0d6f's                     Testbench lane count and index assertions
``bench-12``        488f116 2      sign-off bench   n/a        n/a      n/a   n/a      n/a 12 of 12, 1.0000 vertices per lane-cycle at the default              Testbench lane count and index assertions
``cov-3``           488f116 2      coverage         n/a        n/a      n/a   n/a      n/a 100% lines, 99.77% branches                                          Testbench lane count and index assertions
``mut-6``           488f116 2      mutants          n/a        n/a      n/a   n/a      n/a 27 of 30, 17 of 20 caught                                            Testbench lane count and index assertions
``bench-13``        488f116 1 to 4 RTL testbench    n/a        n/a      n/a   n/a      n/a 12 of 12 at each count, 56 cycles                                    Testbench lane count and index assertions
``probe-lanes-1``   488f116 2      RTL testbench    n/a        n/a      n/a   n/a      n/a scratch, lane 1 idle: 0 of 12, block did not drain                   Testbench lane count and index assertions
``probe-lanes-2``   488f116 2      RTL testbench    n/a        n/a      n/a   n/a      n/a scratch, one slot a cycle: 10 of 12 (0.5000); 12 of 12 before        Testbench lane count and index assertions
``syn-15``          8aa7b05 2      synthesis        n/a        n/a      n/a   n/a      n/a 98,013 cells, netlist byte for byte as d1e0d6f's                     Testbench lane count and index assertions
``bench-14``        8aa7b05 1 to 4 RTL testbench    n/a        n/a      n/a   n/a      n/a 12 of 12 at each count and at the default                            Testbench lane count and index assertions
``bench-15``        8aa7b05 2      sign-off bench   n/a        n/a      n/a   n/a      n/a design, bench 12 of 12, coverage 100% lines, 99.76% branches         Testbench lane count and index assertions
``eq-3``            8aa7b05 2      equivalence      n/a        n/a      n/a   n/a      n/a synthesized netlist equal to the RTL                                 Testbench lane count and index assertions
``probe-index-1``   8aa7b05 2 to 4 RTL testbench    n/a        n/a      n/a   n/a      n/a scratch, indexes forced out of range: each assertion fails           Testbench lane count and index assertions
``probe-index-2``   8aa7b05 2      sign-off bench   n/a        n/a      n/a   n/a      n/a scratch, skid head wraps late: 4 runs fail on its assertion          Testbench lane count and index assertions
``ci-time-1``       d1e0d6f 2      make ci, by job  n/a        n/a      n/a   n/a      n/a each job alone on 4 cores, 37.3 minutes added up                     Sign-off runs
``ci-par-1``        ce042a1 2      make ci, to GDS  +10.7      0        +8.8  n/a      0   43 jobs side by side pass, 23.3 minutes on 4 cores                   Sign-off runs
``signoff-13``      a23cf05 2      whole sign-off   +15.4      0        +8.6  0        0   --record: runs/signoff.csv written; 29 passed, record's row to go    Sign-off runs
``ci-6``            b28a68c 2      make ci, to GDS  +10.6      0        +8.7  0        0   .ci/run on a clean clone, 43 jobs side by side, 10.3 minutes         Sign-off runs
``mut-6``           d1e0d6f 2      mutants          n/a        n/a      n/a   n/a      n/a 27 of 30, 17 of 20 caught                                            Mutants
``cov-3``           d1e0d6f 2      coverage         n/a        n/a      n/a   n/a      n/a 100% lines, 99.8% branches (424 of 425)                              Coverage
``mut-7``           d296472 2      mutants          n/a        n/a      n/a   n/a      n/a 29 of 30, 17 of 20 caught                                            Mutants
``cov-4``           07646fa 2      coverage         n/a        n/a      n/a   n/a      n/a 100% lines, 100% branches                                            Coverage
``mut-8``           07646fa 2      mutants          n/a        n/a      n/a   n/a      n/a 29 of 30, 17 of 20 caught                                            Mutants
``bench-12``        9063b50 1 to 4 RTL testbench    n/a        n/a      n/a   n/a      n/a 12 of 12 at each count, scales.txt, new carries.txt                  Mutants
``formal-1``        6b682c5 2      lane proof       n/a        n/a      n/a   n/a      n/a 19 of 19 parts proved                                                Mutants
``signoff-14``      051dd5c 2      make release     +15.4      0        +8.6  0        0   trial on a clean checkout: SIGNOFF PASS with --release, 26.0 minutes Sign-off runs
``signoff-15``      89667ed 2      make release     +15.4      0        +8.6  0        0   release 2.0: SIGNOFF PASS with --release, 23.8 minutes               Sign-off runs
``ci-7``            a9fc049 2      make ci, to GDS  +10.6      0        +8.7  0        0   .ci/run on a clean clone, machine otherwise idle, 8.5 minutes        Sign-off runs
``sim-tb-1``        0a92be5 2      RTL testbench    n/a        n/a      n/a   n/a      n/a the simulator stops at time 0 on the testbench; Verilator stands in  Tools (RTL testbench)
``sim-tb-2``        d77eb1d 2      RTL testbench    n/a        n/a      n/a   n/a      n/a stops at time 0 at the simulator's default precision, runs at 1 ps   Tools (RTL testbench)
``sim-tb-3``        d77eb1d 2      RTL testbench    n/a        n/a      n/a   n/a      n/a Verilator, 12 of 12 runs pass                                        Tools (RTL testbench)
``sim-tb-4``        90f3f14 2      RTL testbench    n/a        n/a      n/a   n/a      n/a Verilator 12 of 12, four states at 1 ps 11 of 12 (latency fails)     Tools (RTL testbench)
``sim-tb-5``        90f3f14 2      RTL testbench    n/a        n/a      n/a   n/a      n/a four states at 1 ps with Verilator's escapes, 12 of 12 pass          Tools (RTL testbench)
``sim-tb-6``        90f3f14 2      RTL testbench    n/a        n/a      n/a   n/a      n/a workload 0.4 to 0.6 s built and run, Verilator 67 s and 0.2 s        Tools (RTL testbench)
``sim-tb-7``        e1bd891 n/a    simulator cases  n/a        n/a      n/a   n/a      n/a clock precision and string escape cases on three simulators          Tools (RTL testbench)
``scheduler-1``     89667ed 1 to 4 unit test        n/a        n/a      n/a   n/a      n/a release 2.0's scheduler: 60 of 96, 0.7798 at three lanes             Scheduler at three lanes
``scheduler-2``     e82a4d2 1 to 4 unit test        n/a        n/a      n/a   n/a      n/a 96 of 96, 1.0000 at three and four lanes                             Scheduler at three lanes
``scheduler-3``     e82a4d2 1 to 4 unit faults      n/a        n/a      n/a   n/a      n/a 36 of 36 faults caught, drain 28 of 28                               Scheduler at three lanes
``scheduler-4``     89667ed 1 to 4 unit synthesis   +2 (est)   n/a      n/a   n/a      n/a 7,154 cells at three lanes                                           Scheduler at three lanes
``scheduler-5``     ffdf2f0 3      unit synthesis   +7 (est)   n/a      n/a   n/a      n/a 7,292 cells                                                          Scheduler at three lanes
``scheduler-6``     ffdf2f0 1 to 4 unit synthesis   +1 (est)   n/a      n/a   n/a      n/a 4,179, 4,767 and 11,048 cells at one, two and four lanes             Scheduler at three lanes
``scheduler-7``     ffdf2f0 3      synthesis        n/a        n/a      n/a   n/a      n/a scratch constraints: scheduler paths against release 2.0's           Scheduler at three lanes
``scheduler-8``     c86ac26 1 to 4 RTL testbench    n/a        n/a      n/a   n/a      n/a 12, 12, 11 (listed miss), 12 of 12, 54 cycles                        Scheduler at three lanes
``scheduler-9``     c86ac26 3      RTL testbench    n/a        n/a      n/a   n/a      n/a scratch prints: core_reset seed 1 ends its traffic early             Scheduler at three lanes
``backlog-1``       8308b5d 3      backlog test     n/a        n/a      n/a   n/a      n/a release 2.0's scheduler: 0.7781, fails                               Scheduler at three lanes
``backlog-2``       8308b5d 3      backlog test     n/a        n/a      n/a   n/a      n/a 1.0000 in 456 cycles, passes                                         Scheduler at three lanes
``backlog-3``       8308b5d 1 to 4 backlog test     n/a        n/a      n/a   n/a      n/a 1.0000 at one, two and four lanes; 0.6016 before at four             Scheduler at three lanes
``backlog-4``       8308b5d 3      backlog test     n/a        n/a      n/a   n/a      n/a scratch drain fault: vertex check fails                              Scheduler at three lanes
``sim-tb-1``        0a92be5 2      RTL testbench    n/a        n/a      n/a   n/a      n/a the simulator stops at time 0 on the testbench; Verilator stands in  Tools (Steps)
``lane-syn-1``      23fde5f 3      lane synthesis   -73 (est)  n/a      n/a   n/a      n/a 29,137 cells, 4,350.5 um2, SLVT 34.92%                               Lane level
``lane-floor-1``    23fde5f 3      lane floorplan   n/a        n/a      n/a   n/a      n/a 146.88 x 51.84 um derived at 67%, 66.54%                             Lane level
``lane-place-1``    c586e51 3      lane placement   +9.8       0        n/a   4 (est.) n/a 71%                                                                  Lane level
``lane-cts-1``      c586e51 3      lane clock tree  -7.2 (est) -7.6     +7.0  n/a      n/a 1,376 hold buffers                                                   Lane level
``lane-abstract-1`` c586e51 3      lane early views n/a        n/a      n/a   n/a      n/a abstract and models from the tree, to the drop folder                Lane level
``lane-grt-1``      c586e51 3      lane global rt.  -4.1 (grt) -4.1     n/a   1        n/a 74%                                                                  Lane level
``lane-route-1``    c586e51 3      lane routing     -5.1       -5.1     +5.9  0        0   before the ECO                                                       Lane level
``lane-eco-1``      c586e51 3      lane ECO         +7.8       0        +9.3  0        0   SLVT 31.57% at a floor of 30 ps                                      Lane level
``lane-eco-2``      12237c7 3      lane ECO         +7.7       0        +9.3  0        0   SLVT 25.13% at a floor of 15 ps                                      Lane level
``lane-gds-1``      12237c7 3      lane GDS         +7.7       0        +9.3  0        0   34,441 cells, 73.9%                                                  Lane level
``lane-views-1``    c5908f3 3      lane views       n/a        n/a      n/a   n/a      n/a routed views to the drop folder                                      Lane level
``lane-design-1``   10eb2d7 3      lane design      n/a        n/a      n/a   n/a      n/a bench/parameters failed                                              Lane level
``lane-signoff-1``  c5908f3 3      lane sign-off    +11.4      0        +8.4  0        0   SIGNOFF FAIL, 7 checks failed                                        Lane level
``lane-repro-1``    c69cda2 3      lane, to GDS     n/a        n/a      n/a   n/a      n/a byte-identical to lane-gds-1, GDS dates aside                        Lane level
``stitch-check-1``  ebb1360 2      scan stitching   n/a        n/a      n/a   n/a      n/a top's chains unchanged by the shared script's parameters             Lane level
``lane-check-1``    a124be3 3      lane views check n/a        n/a      n/a   n/a      n/a 4 models within 1.3 ps of the routed block's port slacks             Lane level
``lane-signoff-2``  c69cda2 3      lane, 5 checks   n/a        n/a      n/a   n/a      n/a scratch top RTL: IR 0.412%, gatesim failed                           Lane level
``lane-signoff-3``  cf7a3d9 3      lane sign-off    +11.4      0        +8.4  0        0   FAIL: bench, coverage, mutants, gatesim, record; IR 0.412%           Lane level
``lane-signoff-4``  200cd86 3      lane gatesim     n/a        n/a      n/a   n/a      n/a 22 of 24; core_reset seed 1 ends its traffic early                   Lane level
``flat-1``          865c504 3      flat timing      -40.90     -168.45  +9.31 n/a      n/a the router's session: a lane path 53 ps under the lane alone         Flat timing across the levels
``flat-2``          865c504 3      flat timing      +6.40      0        +9.31 n/a      n/a OpenSTA: func passes, shift leaves gated registers unclocked         Flat timing across the levels
``flat-3``          6bd6771 3      flat timing      +1.17      0        +9.31 n/a      n/a func and shift at SS and FF pass, +4.04 ps into the lanes            Flat timing across the levels
``flat-4``          6bd6771 3      flat cases       n/a        n/a      n/a   n/a      n/a four bad copies of the lane refused, each for its own reason         Flat timing across the levels
``checks-levels-1`` ebaca42 3      project checks   n/a        n/a      n/a   n/a      n/a top-plan-5 and lane-gds-1: SLVT, floorplan band, fast advance fail   Checks at two levels
``checks-levels-2`` ebaca42 3      project checks   n/a        n/a      n/a   n/a      n/a top layout of 03:11: skew 35.8 ps, insertion 326.3 ps fail           Checks at two levels
``equiv-levels-1``  437f2a9 3      equivalence      n/a        n/a      n/a   n/a      n/a top with no answer after 1,792 s, its stages left out                Checks at two levels
``equiv-levels-2``  437f2a9 3      equivalence      n/a        n/a      n/a   n/a      n/a both levels' synthesized and the lane's final netlist equal          Checks at two levels
``equiv-levels-3``  437f2a9 3      equivalence      n/a        n/a      n/a   n/a      n/a top-plan-5 final different at a lane's scan_in                       Checks at two levels
``equiv-levels-4``  d062a73 3      equivalence      n/a        n/a      n/a   n/a      n/a top-plan-5 and lane-gds-1 final netlists equal, mutants different    Checks at two levels
``equiv-levels-5``  1a10587 3      equivalence      n/a        n/a      n/a   n/a      n/a layout of 03:11: both levels equal, mutants different                Checks at two levels
``xsim-levels-1``   56c4495 3      four-state sim.  n/a        n/a      n/a   n/a      n/a whole netlist of top-plan-5: 4,269 checks passed                     Checks at two levels
``xsim-levels-2``   1a10587 3      four-state sim.  n/a        n/a      n/a   n/a      n/a whole netlist of the layout of 03:11: 4,269 checks passed            Checks at two levels
``views-levels-1``  97f01cd 3      views check      n/a        n/a      n/a   n/a      n/a func models pass, shift models refused at scan_in[0] to [5]          Checks at two levels
``top-plan-1``      e102020 3      global route     -11.4 (pl) -40.6    n/a   34,509   n/a lanes as blocks, drain column; failed on overflow                    Top level at three lanes
``top-plan-2``      e102020 3      routed report    -26.38     -1,325   +5.15 389      0   vertex-buffer rows at the east edge, medium mapping                  Top level at three lanes
``top-plan-3``      1123fda 3      routed report    +6.30      0        +10.4 265      0   rows at the east edge, high mapping, 48,710 cells                    Top level at three lanes
``top-plan-4``      ebd1d10 3      global route     +16.1 (pl) 0        n/a   5,598    n/a as top-plan-3 with the drain column; failed on overflow              Top level at three lanes
``top-plan-5``      f3f1d31 3      GDS              +6.30      0        +10.4 265      0   first lane abstract; sign-off refused 5,409 end-of-line faults       Top level at three lanes
``top-partial-1``   29ce9b3 3      sign-off, some   n/a        n/a      n/a   n/a      n/a placement, grid, macros pass; timing needs a typical lane model      Top level at three lanes
``top-plan-6``      29ce9b3 3      GDS              +0.96      0        +10.2 174      0   pins joined in the lane abstract, 1 nm short on the east edge        Top level at three lanes
``top-partial-2``   29ce9b3 3      sign-off, some   n/a        n/a      n/a   n/a      n/a routing: 390 end-of-line faults left on M6 at the east pins          Top level at three lanes
``top-plan-7``      83e4345 3      GDS              +8.90      0        +10.1 292      0   joined pins to the nanometre, own feed for the far rows              Top level at three lanes
``top-plan-8``      83e4345 3      GDS              +8.90      0        +10.1 292      0   trial: far rows branch off earlier feeds; not chosen                 Top level at three lanes
``top-plan-9``      83e4345 3      GDS              +9.32      0        +10.2 n/a      0   trial: BUFx24 far feeds, tree skew bound 15 ps; not kept             Top level at three lanes
``top-plan-10``     caa440f 3      GDS              +8.90      0        +10.1 292      0   343.44 x 171.72 um, 73.26%, layout of record at three lanes          Top level at three lanes
``top-plan-11``     caa440f 3      GDS              +1.91      0        +9.49 n/a      0   trial: rows on the root net fed first, trials legalized; not kept    Top level at three lanes
``top-partial-4``   caa440f 3      sign-off, some   n/a        n/a      n/a   n/a      0   placement, grid, macros, routing pass; levels fails (no lane run)    Top level at three lanes
``eq-4``            4b94e6d 3      equivalence      n/a        n/a      n/a   n/a      n/a synthesized netlist of top-plan-10 equal to the RTL, 35 boxes        Top level at three lanes
``eq-5``            4b94e6d 3      equivalence      n/a        n/a      n/a   n/a      n/a final netlist of top-plan-10 equal to the RTL, 35 boxes              Top level at three lanes
``scan-top-1``      1df7e91 3      scan shift       n/a        n/a      n/a   n/a      n/a 26,061 flops in 9 chains shifted across both levels, no mismatch     Top level at three lanes
``xsim-top-1``      ac9fc1c 3      four-state sim   n/a        n/a      n/a   n/a      n/a final netlist with the lanes' netlists: 4,269 checks passed          Top level at three lanes
``top-partial-5``   77cd16d 3      sign-off, some   n/a        n/a      n/a   n/a      n/a power and ir stop: the lane has no typical model                     Top level at three lanes
``lane-gds-2``      7a931be 3      lane GDS         +7.7       0        +9.3  0        0   main build folder, lane's stages on the merged Makefile              Lane level
``top-route-1``     eb5c58f 3      top GDS          -3.03      -3.03    +9.9  0        0   343.44 x 171.72 um; coefficient unit 3 ps short                      Top level at three lanes
``lane-signoff-5``  7a931be 3      lane sign-off    +11.4      0        +8.4  0        0   FAIL: bench, coverage, mutants, gatesim, record; IR 0.412%           Lane level
``flat-5``          44c3575 3      flat timing      -3.00      n/a      +7.8  n/a      n/a top-route-1 with lane-gds-2: boundary +10.89 in, +35.31 out          Flat timing
``top-signoff-1``   44c3575 3      top sign-off     +1.1       0        +9.8  0        0   FAIL: 11 checks; IR 1.167%, 463.6 mW, 48,688 cells                   Top level at three lanes
``lane-gds-3``      fbd17d6 3      lane GDS         +7.7       0        +9.3  0        0   the lane's index check waits for reset                               Lane level
``top-route-2``     fbd17d6 3      top GDS          +8.49      0        +9.9  0        0   lanes' scan inputs wired in the RTL; placed -57.65                   Top level at three lanes
``lane-signoff-6``  fbd17d6 3      lane sign-off    +11.4      0        +8.4  0        0   FAIL: bench, coverage, mutants, gatesim, record (all listed)         Lane level
``flat-6``          3940370 3      flat timing      +7.99      0        +8.5  n/a      n/a top-route-2 with lane-gds-3: PASS in both modes at SS and FF         Flat timing
``top-signoff-2``   3940370 3      top sign-off     +13.3      0        +9.8  0        0   FAIL: bench, coverage, mutants, gatesim, levels, record; IR 1.106%   Top level at three lanes
``ci-9``            3940370 3      make ci          n/a        n/a      n/a   n/a      n/a clean clone: 44 passed, 7 failed (lane model read too early; cases)  Sign-off runs
``ci-10``           8adca14 3      make ci          +8.49      0        +9.9  0        0   clean clone, empty home: 51 of 51 jobs passed in 20.4 minutes        Sign-off runs
``ci-11``           efb379e 3      make ci          +8.49      0        +9.9  0        0   clean clone, empty home: 51 of 51 jobs passed in 20.7 minutes        Sign-off runs
``syn-16``          a39ac46 3      synthesis        -83 (est)  n/a      n/a   n/a      n/a 48,475 cells at high effort                                          Top level at three lanes
``syn-17``          a39ac46 3      synthesis        0 (est)    n/a      n/a   n/a      n/a 49,032 cells at the highest effort                                   Top level at three lanes
``syn-18``          a39ac46 3      synthesis        -3 (est)   n/a      n/a   n/a      n/a 50,217 cells, high effort, best of four draws                        Top level at three lanes
``syn-19``          6239cfb 3      synthesis        -15 (est)  n/a      n/a   n/a      n/a highest effort on the earlier RTL; SLVT 35.86%, fails                Top level at three lanes
``unit-coef-9``     a39ac46 any    unit synthesis   +2 (est)   n/a      n/a   n/a      n/a 10,887 cells against 9,672 (6239cfb)                                 Top level at three lanes
``bench-16``        a39ac46 3      RTL testbench    n/a        n/a      n/a   n/a      n/a 11 of 12 (listed miss), first vertex 55 to 56                        Top level at three lanes
``backlog-5``       a39ac46 3      backlog test     n/a        n/a      n/a   n/a      n/a 1.0000 in 454 cycles, passes                                         Top level at three lanes
``top-plan-12``     a39ac46 3      detailed place   +18.60     0        n/a   n/a      n/a split products, highest effort, 7 threads                            Top level at three lanes
``top-route-3``     1bc4c40 3      top GDS          +9.87      0        +10.3 0        0   RTL freeze; placed +18.60; 24 register-file pins 26.2 ps ahead       Top level at three lanes
``ci-12``           1bc4c40 3      make ci          +9.87      0        +10.3 0        0   main build: 48 of 51, slack and clock checks, views                  Top level at three lanes
``top-route-4``     f914db1 3      top GDS          +9.91      0        +10.3 0        0   clock plan aim 40 ps, two buffers; advance 36.7 ps, 324.4 ps         Top level at three lanes
``ci-13``           9b607ae 3      make ci          +9.91      0        +10.3 0        0   main build: 50 of 51, committed views of top-route-2                 Top level at three lanes
``flat-7``          9b607ae 3      flat timing      +7.99      0        +9.3  n/a      n/a top-route-4 with the lane of its build: boundary +9.46, +37.96       Flat timing
``lane-signoff-7``  8713567 3      lane sign-off    +11.4      0        +8.4  0        0   OPEN: bench, coverage, mutants, gatesim, record (all listed)         Lane level
``top-signoff-3``   8713567 3      top sign-off     +15.4      0        +10.2 0        0   OPEN: bench, coverage, mutants, gatesim, levels, record; IR 1.093%   Top level at three lanes
``ci-14``           1e1b0d6 3      make ci          +9.91      0        +10.3 0        0   clean clone, empty home: 51 of 51 jobs passed in 16.1 minutes        Sign-off runs
``lane-signoff-8``  31eb5ca 3      lane sign-off    +11.4      0        +8.4  0        0   FAIL: only stale open rows; 30 of 30, 15 of 20 mutants caught         Sign-off runs
``mut-lane-1``      45e354e 3      lane unit test   n/a        n/a      n/a   n/a      n/a each of the lane's five control survivors fails the unit test        Mutants
``lane-signoff-9``  dd5fa87 3      lane sign-off    +11.4      0        +8.4  0        0   SIGNOFF PASS, recorded; IR 0.412%                                    Sign-off runs
``top-signoff-4``   02edc88 3      top sign-off     +15.4      0        +10.2 0        0   SIGNOFF PASS, recorded, levels and rebuilt pass; IR 1.093%           Sign-off runs
``bench-18``        9d15211 1-4    make bench-seeds n/a        n/a      n/a   n/a      n/a 12 of 12 and 75 of 75 reset runs at each lane count                  Testbench document
``ci-15``           b7afd0d 3      make ci          +9.91      0        +10.3 0        0   clean clone, empty home: 51 of 51 jobs passed in 34.0 minutes        Sign-off runs
``ci-16``           2775622 3      make ci          +9.91      0        +10.3 0        0   clean clone, flat cases shortened: 51 of 51 in 28.6 minutes          Sign-off runs
``lane-boundary-1`` dccdfec 3      boundary report  n/a        n/a      n/a   n/a      n/a placed lane of ci-13: registers 2.1 to 12.8 um from the west edge    Lane level
``lane-boundary-2`` dccdfec 3      boundary report  n/a        n/a      n/a   n/a      n/a routed: 2 to 4 hold buffers a record input, pin to register 168 ps   Lane level
``utilization-1``   530c90f 3      measurement      n/a        n/a      n/a   n/a      n/a whole block, lanes by cells: 55.04% floorplan, 59.46% placed         Top level at three lanes
``backlog-6``       89ccd08 4      backlog test     n/a        n/a      n/a   n/a      n/a lanes left at three: record select assertion, fails                  Figures at four lanes
``backlog-7``       89ccd08 4      backlog test     n/a        n/a      n/a   n/a      n/a package at four lanes: 1.0000 in 230 cycles, passes                  Figures at four lanes
``backlog-8``       89ccd08 2      backlog test     n/a        n/a      n/a   n/a      n/a 1.0000 in 2,484 cycles with the lanes at three, passes               Figures at four lanes
``bench-17``        89ccd08 4      RTL testbench    n/a        n/a      n/a   n/a      n/a 12 of 12, workload 1.0000, first vertex 55 to 56                     Figures at four lanes
``top-clock-1``     e5cd765 3      clock tree       +19.42     0        +10.0 n/a      n/a trial copy of the main build: top-route-4's tree, same database      Top level at three lanes
``top-clock-2``     7e2445e 3      top GDS          +9.28      0        +10.5 0        0   lane rows fed from the port: 310.4 ps, skew 32.9 ps, fails           Top level at three lanes
``top-clock-3``     7e2445e 3      clock tree       +15.98     0        +10.0 n/a      n/a every feed repeated: two rows short, a buffer before the registers   Top level at three lanes
``top-clock-4``     7e2445e 3      clock tree       +18.80     0        +10.0 n/a      n/a every macro buffer BUFx16f: no row short, mean 168.1 ps at FF        Top level at three lanes
``top-clock-5``     7e2445e 3      top GDS          +9.62      0        +10.1 0        0   short rows' macro buffers upsized: 297.9 ps, advance 48.8 ps         Top level at three lanes
``top-clock-6``     7e2445e 3      clock tree       +15.20     0        +10.0 n/a      n/a trial: root buffer BUFx16f and BUFx24, registers later; not kept     Top level at three lanes
``top-clock-7``     7e2445e 3      clock tree       +18.79     0        +10.0 n/a      n/a trial: lane feeds behind one port buffer, lane 2 short; not kept     Top level at three lanes
``top-clock-8``     7e2445e 3      top GDS          +9.62      0        +10.1 0        0   committed plan: 297.9 ps at SS, skew 25.9 ps, advance 48.8 ps        Top level at three lanes
``top-route-5``     5cfb415 3      top GDS          +9.62      0        +10.2 0        0   lane rows fed from the port, lane of ci-13; clock check not run      Top level at three lanes
``lane-slvt-1``     796bec5 3      lane GDS         +8.47      0        +10.2 0        0   trial: placement's recovery, SLVT placed 30.53%, final 22.39%        Flavour recovery
``ci-17``           796bec5 3      make ci          +15.46     0        +10.1 0        0   main build: 49 of 51; clock 308.0 ps, skew 47.4 ps at SS, fails      Top level at three lanes
``top-eco-1``       be4c7dc 3      top GDS          +13.47     0        +10.3 0        0   trial on ci-17's top: routed tree evened out, 295.2 ps, skew 21.9 ps Top level at three lanes
``ci-18``           12fed0d 3      make ci          +13.47     0        +10.3 0        0   main build: 50 of 51 (committed views stale), clock check passes     Top level at three lanes
``utilization-2``   acbf8f4 3      measurement      n/a        n/a      n/a   n/a      n/a layouts of ci-18: 55.17% floorplan, 59.62% placed, 61.23% routed     Top level at three lanes
``lane-signoff-10`` acbf8f4 3      lane sign-off    +12.3      0        +10.1 0        0   SIGNOFF PASS, recorded; IR 0.366%, 27.53 mW                          Sign-off runs
``top-signoff-5``   acbf8f4 3      top sign-off     +15.8      0        +10.0 0        0   FAIL: electrical, vout_ready has no port buffer; IR 1.158%           Sign-off runs
``ci-19``           7ed76b5 3      make ci          +12.60     0        +10.1 0        0   main build: 50 of 51 (committed views stale) in 30.5 minutes         Top level at three lanes
``utilization-3``   8599d0f 3      measurement      n/a        n/a      n/a   n/a      n/a layouts of ci-19: 55.17% floorplan, 59.62% placed, 61.23% routed     Top level at three lanes
``top-signoff-6``   8599d0f 3      top sign-off     +23.0      0        +10.1 0        0   FAIL: levels and goals, the lane's GDS from another build; recorded  Sign-off runs
``lane-signoff-11`` 8599d0f 3      lane sign-off    +12.3      0        +10.1 0        0   SIGNOFF PASS on ci-19's lane, recorded; IR 0.366%                    Sign-off runs
``top-power-1``     8599d0f 3      power only       n/a        n/a      n/a   n/a      n/a 462.1 mW with the lanes at 27.53 mW each, recorded                   Sign-off runs
``release-3-1``     efe8d70 3      make release     +23.0      0        +10.1 0        0   both levels SIGNOFF PASS --release; views' run table, exit 2         Sign-off runs
``release-3-2``     1b1ec41 3      make release     +23.0      0        +10.1 0        0   clean clone, empty home: SIGNOFF PASS --release at both, 2,861 s     Sign-off runs
``lane-r4-1``       a8ae73f 3      lane to GDS      +2.23      0        +8.9  0        0   146.88 x 49.728 um at 69.47%, placement +9.95 ps                     Top level at three lanes
``lane-r4-2``       a8ae73f 3      lane to GDS      +8.28      0        +10.3 n/a      0   143.424 x 49.728 um at 71.16%, placement +10.97 ps                   Top level at three lanes
``lane-r4-3``       a8ae73f 3      lane to GDS      +7.62      0        +8.9  8        0   133.056 x 49.728 um at 76.76%, 84.28% routed                         Top level at three lanes
``top-r4-plan-1``   a8ae73f 3      detailed place   -85.9      n/a      n/a   33,986   n/a 324 x 162 um, lane of lane-r4-1, strip 6.40 um                       Top level at three lanes
``top-r4-plan-1c``  a8ae73f 3      detailed place   -286.7     n/a      n/a   56,303   n/a as plan-1, channels blocked, density 0.72                            Top level at three lanes
``top-r4-plan-2``   a8ae73f 3      detailed place   -506.2     n/a      n/a   47,281   n/a lane of lane-r4-2, strip 9.28 um                                     Top level at three lanes
``top-r4-plan-3a``  a8ae73f 3      detailed place   -638.5     n/a      n/a   25,641   n/a lane of lane-r4-3, strip 17.92 um, timing-driven                     Top level at three lanes
``top-r4-plan-3``   a8ae73f 3      GDS              +9.59      0        +10.0 42       0   without the timing-driven loop; placement -104.0 ps, 119 over        Top level at three lanes
``utilization-4``   a8ae73f 3      measurement      n/a        n/a      n/a   n/a      n/a 61.93% floorplan, 66.00% placed, 67.97% routed                       Top level at three lanes
``utilization-5``   3213386 3      measurement      n/a        n/a      n/a   n/a      n/a layouts of r4-pass-2: 61.93% floorplan, 66.59% placed, 68.16% routed Top level at three lanes
``r4-pass-1``       1385c5a 3      make signoff     +9.59      0        +10.0 42       0   jobs 44 of 46 (slack-check, clock-check-cases), 19.3 min             Top level at three lanes
``lane-signoff-12`` 1385c5a 3      lane sign-off    +12.6      0        +8.4  0        0   FAIL: record only; IR 0.408%, 27.23 mW                               Sign-off runs
``top-signoff-7``   1385c5a 3      top sign-off     +14.5      0        +10.0 0        0   FAIL: ir 1.45%, rebuilt, levels, record                              Sign-off runs
``grid-1``          1385c5a 3      GDS, IR          +9.06      0        +9.3  15       0   M8 and M9 at 5.4 um: IR 1.229% (VDD), 1.128% (VSS)                   Top level at three lanes
``r4-pass-2``       3213386 3      make signoff     +9.06      0        +9.3  15       0   46 of 46 jobs in 23.1 min, then both levels SIGNOFF PASS, recorded   Sign-off runs
``lane-signoff-13`` 3213386 3      lane sign-off    +12.6      0        +8.4  0        0   SIGNOFF PASS, recorded; IR 0.408%, 27.23 mW, 6,616.6 um2             Sign-off runs
``top-signoff-8``   3213386 3      top sign-off     +14.6      0        +9.2  0        0   SIGNOFF PASS, recorded; IR 1.229%, 460.1 mW, 52,488 um2              Sign-off runs
``ci-20``           cdef568 3      .ci/run          +9.06      0        +9.3  15       0   clean clone, empty home: 51 of 51 jobs in 1,468 s; GDS as r4-pass-2  Top level at three lanes
=================== ======= ====== ================ ========== ======== ===== ======== === ==================================================================== =========================

``route-0`` was a trial on the flow's stock clock tree with macros moved off the floorplan's exact places. From ``route-3`` on, WNS and hold are the routed report's with extracted parasitics in mode ``func``, hold at the fast corner, and the area column gives the utilization of the core; DRC is the router's violation count. ``place-1`` used the netlist of an earlier synthesis at the same commit's units (189,232 cells, before the scheduler's prefetch was cut to its final size). At three lanes the lanes are hardened blocks, the cells are the top's own, and WNS marked (pl) is the placement's where global routing failed; overflow there is the global router's tracks over its adjusted capacity.
