First synthesis and the choice of LANES
=======================================

Runs ``syn-2`` and ``syn-3`` synthesized the whole block on the approved list at the slow corner, with registers kept by name and polarity. The plan's unit table summed to 82,000 cells at three lanes. At three lanes the block came to 185,374 cells:

======================== ========= ========= =========
unit                     syn-2     syn-3     plan
======================== ========= ========= =========
lane (each)              33,425    35,383    18,500
segment counter          36,242    38,918    6,000
coefficient unit         20,765    20,532    6,500
scheduler                12,604    5,803     3,500
drain                    6,646     5,114     2,200
coefficient queue        2,446     2,448     1,500
curve buffer             1,582     1,581     1,000
configuration and ring   1,953     1,994     2,000
intake                   865       868       2,000
vertex buffer (each)     231       298       600
total                    185,374   113,530   82,000
======================== ========= ========= =========

``syn-2`` is at LANES = 3, ``syn-3`` at LANES = 1 (the scheduler and drain shrink with the lane count, and the lane grew by its final timing fixes).

Cause. The lane holds nine multiplies split over two stages each and a 23-digit SRT divide (about 16,000 cells of product trees, 8,300 of divide and 5,100 registers). The segment counter evaluates the conic bound as a chain of exactly rounded short-float operations (roots, products, a divide), with twelve squares and seven products, most of them duplicated between the cubic and conic paths. The coefficient unit carried 225 record bits through the counter's 20 stages while it waited for the count, about 14,000 cells.

Decision. LANES is the plan's sizing parameter, accepted from 1 to 4, and is set to the value that comes nearest 82,000 cells. At the sizes of ``syn-2`` the candidates were 73,000 plus the per-lane cost: LANES = 1 gave 113,530 cells and LANES = 2 about 150,000, so LANES = 1 was taken. It is also the only value under the roughly 110,000 cells that sign-off fits on one machine. At one lane the block has 24 register files, not the 32 of the plan, and sends one vertex a cycle.

Fix and next. The coefficient unit now takes its record from a second read of the curve buffer (commit 2a46d94): 20,532 cells became 9,907, and the testbench's idle latency rose from 62 to 63 cycles (run ``bench-3``). The segment counter's area is being cut by sharing its cubic and conic datapaths. LANES is chosen again once both units are at their new size.

Testbench at LANES = 1, run ``bench-3``: 12 of 12 runs pass; 1.0000 vertices per lane-cycle in the workload and in the 1, 1, 5 and 1, 1, 1, 5 sections from a full buffer; the largest first-vertex delay is 63 cycles.
