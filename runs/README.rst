Runs
====

One line per run that decided something. Slack figures are at the slow corner (SS, 0.63 V, 100 C) with 5% derates; placement figures use ideal clocks and estimated wires. Cells are the synthesized netlist's, on the approved list.

=========== ======= ====== ================= ========== ============ ====== ========== ===== ============================ =========================
run         commit  LANES  stage reached     WNS (ps)   TNS (ps)     hold   overflow   DRC   area                         record
=========== ======= ====== ================= ========== ============ ====== ========== ===== ============================ =========================
``syn-2``   41e898b 3      synthesis         -311 (est) n/a          n/a    n/a        n/a   185,374 cells                First synthesis       
``place-1`` 41e898b 3      detailed place    -74.7      -33,937      n/a    n/a        n/a   189,232 cells                First placement        
``syn-3``   87d5e85 1      synthesis         -190 (est) n/a          n/a    n/a        n/a   113,530 cells                First synthesis       
``place-2`` 87d5e85 1      detailed place    +2.7       0            n/a    1 (est.)   n/a   288.36 x 144.18 um, 63.7%    First placement        
``bench-3`` 2a46d94 1      RTL testbench     n/a        n/a          n/a    n/a        n/a   12 of 12 runs pass           First synthesis       
``mut-1``   87d5e85 1      mutants           n/a        n/a          n/a    n/a        n/a   24 of 30, 15 of 20 caught    Mutants        
``mut-2``   28cdb1e 1      mutants           n/a        n/a          n/a    n/a        n/a   28 of 30, 18 of 20 caught    Mutants        
``syn-4``   28cdb1e 1      synthesis         -166 (est) n/a          n/a    n/a        n/a   98,579 cells                 First synthesis       
``place-3`` 28cdb1e 1      detailed place    +4.9       0            n/a    n/a        n/a   272.16 x 136.08 um, 63.5%    First placement        
``ci-1``    31a92a1 1      early, placed     n/a        n/a          n/a    n/a        n/a   sources pass, early OPEN     Sign-off runs         
``route-0`` 87d5e85 1      detailed route    -155 (grt) -37,260      +0.2   0          210   trial, macros snapped        Routing trial      
=========== ======= ====== ================= ========== ============ ====== ========== ===== ============================ =========================

Hold, routing and DRC are reached only by the trial ``route-0``, which used the flow's stock clock tree and macros moved off the floorplan's exact places. ``place-1`` used the netlist of an earlier synthesis at the same commit's units (189,232 cells, before the scheduler's prefetch was cut to its final size).
