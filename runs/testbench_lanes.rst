Testbench lane count and index assertions
=========================================

Lane count
----------

The sign-off command builds the testbench from ``design.json`` with no define, and its design check refuses a testbench that overrides a parameter of the design. Run ``probe-define-1`` put ``TESS_TB_LANES=2`` into the bench's defines of a scratch copy of commit d1e0d6f, outside the repository, and ``signoff run signoff/tess.toml --only design`` failed with ``bench/parameters: 1 overrides of the design's parameters: tb/tess_tb.sv:54 tess #``. Without the define that testbench took ``LANES`` = 1 while the design stood at its default of two.

Commit 488f116 puts the lane count of the default build into the design's package, as ``DEFAULT_LANES`` = 2 in ``tess_pkg``. The top's ``LANES`` takes it as its default, and the testbench's ``LANES`` reads it unless ``TESS_TB_LANES`` is defined, so the testbench still instantiates the design with no override. ``make synth`` gave ``build/synth/tess.v`` byte for byte equal to that of commit d1e0d6f (run ``syn-14``, 98,013 cells).

Each run below used its own ``--out`` folder and three cores.

========================= ===================================================================================================
run                       result
========================= ===================================================================================================
``bench-12``              ``signoff run signoff/tess.toml --only design,bench``: design 14 of 14, bench 16 of 16 (12 of 12 runs), ``bench/parameters`` 0 overrides; ``bench_vertices_per_lane_cycle`` 1, ``bench_first_vertex_cycles`` 55 (55 to 56 over the runs)
``cov-3``                 ``--only coverage``: 100% of lines (1,213 of 1,213) and 99.765% of branches (424 of 425); the branch not reached is ``tess_segment_counter.sv`` line 59
``mut-6``                 ``--only mutants``: 27 of 30 and 17 of 20 caught in 468 s, the six survivors of ``signoff-11``
``bench-13``              ``make bench-lanes``: 12 of 12 at LANES 1, 2, 3 and 4, no listed miss; the figures of ``bench-11``, and at two lanes those of the default build
========================= ===================================================================================================

``tb/run.sh`` without ``--lanes`` (the default build) now prints ``LANES 2`` and reads 1.0000 vertices per lane-cycle in the workload and in each count section, the figures that ``tb/run.sh --lanes 2`` gives.

Seen to fail. Two scratch copies of the checkout at commit 488f116, outside the repository, were run with ``tb/run.sh`` at the default build:

* ``probe-lanes-1``: lane 1's output held idle, its vertex buffer's write valid forced low in ``tess.sv``. All 12 runs fail with ``block did not drain`` (the workload with 603 accepted curves unfinished), because the drain restores curve order and waits for lane 1's vertices. Such a design fails at either testbench.
* ``probe-lanes-2``: the scheduler issues one slot a cycle (each slot past the first held invalid), so that the two lanes together do one lane's work and every vertex is still right. ``workload`` fails with 0.5000 vertices per lane-cycle against 0.999, and ``counts`` with 0.5000 in section 1-1-5; the other 10 runs pass. The same scratch RTL under the testbench of commit d1e0d6f passes all 12 runs, with the workload at 1.0000 and the count-1 section at 2.0000.

Index assertions
----------------

Commit 8aa7b05 adds assertions beside the reads that the equivalence reference finds can pass their arrays' ends (testbench document, Index assertions): in the scheduler on the curves retired by a run, in the drain on its lane pointer, the pointer of a fetched beat and the skid buffer's head and tail, and in each lane on the record select of a valid input. ``make synth`` gave ``build/synth/tess.v`` byte for byte equal to that of commit d1e0d6f (run ``syn-15``), and the equivalence reference read the RTL with the same 13 warnings as before.

========================= ===================================================================================================
run                       result
========================= ===================================================================================================
``bench-14``              ``tb/run.sh`` at the default build: 12 of 12; ``make bench-lanes``: 12 of 12 at LANES 1, 2, 3 and 4, the figures of ``bench-13``
``bench-15``              ``signoff run signoff/tess.toml --only design,bench,coverage``: design 14 of 14, bench 16 of 16, coverage 100% of lines (1,204 of 1,204) and 99.764% of branches (422 of 423)
``eq-3``                  ``make equiv-synth``: the synthesized netlist equal to the RTL (67 s)
``probe-index-1``         scratch copies with an index forced out of range, each run with ``tb/run.sh``; every failing run stops on the assertion's message (table below)
``probe-index-2``         the skid head's copy under ``signoff run --only bench``: 4 of 16 items fail, each on ``tess_drain: skid head 3 past its 3 entries``
========================= ===================================================================================================

================================================================ ====== ============ ===============================================
scratch change                                                   LANES  runs failed  assertion that failed
================================================================ ====== ============ ===============================================
skid head wraps at 3 in place of 2                               2      4 of 12      ``skid head 3 past its 3 entries``
skid tail wraps at 3 in place of 2                               2      4 of 12      ``skid tail 3 past its 3 entries``
scheduler's lane select without ``% RECORDS``                    2      10 of 12     ``select_range`` of lane 1
drain's next lane pointer without ``% LANES``                    3      12 of 12     ``lane pointer 3 with 3 lanes``
pointer of the last lane's issued beat set to 3                  3      10 of 12     ``fetched beat's lane pointer 3 with 3 lanes``
two retired curves counted as three                              2      0 of 12      none: a run retires at most one curve at two lanes
two retired curves counted as three                              3      11 of 12     ``3 curves retired in one run``
two retired curves counted as three                              4      12 of 12     ``3 curves retired in one run``
the same without the table assertion, workload only              3      1 of 1       ``held counts moved up by 3 places``
================================================================ ====== ============ ===============================================

A first copy for the fetched beat's pointer, which moved every issued pointer one lane on, failed all 12 runs at three lanes on the vertex compare, before its assertion fired; the copy in the table changes the pointer only where it leaves the lanes. The mutant check was not run again, since it reads the RTL without its assertions.

The equivalence don't-care of these reads rests on the assertions, which simulation checks at the lane counts that the testbench runs; no proof of them was made. At two lanes the scheduler's count of retired curves and the drain's pointers cannot leave their range by the RTL's structure and widths, so their assertions guard the three- and four-lane builds.
