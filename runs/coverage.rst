Coverage
========

The sign-off command's coverage check counts the lines and branches of the RTL that the twelve testbench runs reach together, with the instances of a module counted as one. Run ``cov-1`` ran it on the sources of commit 6e8f612, and run ``cov-2`` on the same RTL with the testbench of this change, both as ``signoff run signoff/tess.toml --only coverage``. Both pass the bar of 90%::

    cov-1  lines     98.821 % (at least 90), 1257 of 1272 covered
           branches  96.875 % (at least 90), 341 of 352 covered
    cov-2  lines     99.292 % (at least 90), 1263 of 1272 covered
           branches  97.727 % (at least 90), 344 of 352 covered

The check gives totals and the list of what it did not reach. The table splits that list by module; every module that is not in it has all its lines and branches reached in both runs. The check prints the first four lines of its list, and the rest were read from the run's own data files (``coverage/line0/*.dat``).

.. list-table::
   :header-rows: 1

   * - module
     - lines not reached, ``cov-1``
     - ``cov-2``
     - branches not reached, ``cov-1``
     - ``cov-2``
   * - ``tess_float_decrement``
     - 3 (32 to 34)
     - 0
     - 1 (32, exactly 2^16)
     - 0
   * - ``tess_float_round``
     - 3 (25 to 27)
     - 0
     - 1 (25, rounding carry)
     - 0
   * - ``tess_reset_sync``
     - 0
     - 0
     - 1 (17, ``scan_mode`` high)
     - 0
   * - ``tess_float_sum``
     - 3 (26 to 28)
     - 3
     - 1 (26, quarter scale)
     - 1
   * - ``tess_lane``
     - 2 (453, 454)
     - 2
     - 1 (453, point at -2^23)
     - 1
   * - ``tess_scheduler``
     - 4 (294, 295, 322, 327)
     - 4
     - 4 (175, 294, 322, 327)
     - 4
   * - ``tess_drain``
     - 0
     - 0
     - 2 (59, 178)
     - 2
   * - total
     - 15 of 1,272
     - 9 of 1,272
     - 11 of 352
     - 8 of 352

Cause. No case file held a curve whose short-float product rounds up to 2^16, where the rounding carries into the exponent, nor a conic whose r itol is exactly 2^16, the one value above 2 at which sub1 is exact. Such a product lies in an interval of width 2^15 just below 2^31, out of products from 2^30 to 2^32, so curves of random shape almost never give one. The scan ports were held at 0, so the reset synchronizer's test-mode path was never taken.

Fix. The new case file ``carries.txt``, written by ``tb/gen_carries.py`` with the reference model, holds 108 curves (11,760 vertices) built so that each of the counter's products carries in turn, and 28 conics at r itol = 2^16. The ``extremes`` run plays it after ``rounding.txt``. The ``core_reset`` run ends with a core reset in traffic with ``scan_mode`` high and ``scan_en`` low, and checks that ``cin_ready`` and ``vout_valid`` fall from the first ``core_clk`` edge after ``core_rst_n`` falls, as the interface document gives for that mode, besides the checks of every core reset. What remains is unreachable at LANES = 1, with the reasons listed in the testbench's README (section Unreachable code).

Checks of the checks. Each was run in a scratch copy with the testbench runner:

* With ``scan_mode`` held low at the design while the testbench raises its own, ``core_reset`` seed 1 fails with ``vout_valid high 1 core_clk edges after core_rst_n fell``.
* With the rounding carry of ``tess_float_round`` left at the lower exponent (2^15 in place of 2^16), ``extremes`` fails at the first curve of ``carries.txt`` (``curve 787 (tag 0001, count 373) vertex 1``). The testbench of commit 6e8f612 passes on the same design.
* With the carry giving 0xFFFF at the lower exponent, one unit low, ``extremes`` passes. The next operation rounds up and absorbs the unit at these places, which the README lists as a limit.
* With the exact case of ``tess_float_decrement`` removed, all twelve runs pass. 0xFFFF times the weight term rounds up to the same value as 2^16 times it, so this branch changes no output; the curves reach it but cannot check it.

The whole testbench (``tb/run.sh``) passes 12 of 12 runs after the change. It took 75 s, of which the runs take 4.2 s and the build the rest; ``extremes`` grew from 1.2 s to 1.5 s and 103,794 vertices.

Not run: gate-level simulation of the new ``scan_mode`` reset. In the synthesized netlist ``scan_mode`` drives only the reset synchronizer's bypass, but the scan-inserted final netlist was not simulated.

After the review of the first full pass
---------------------------------------

Run ``mut-5`` (commit a649714, with the quarter-scale branch of the sum removed and the new output-hold, configuration-switch and clock-gate checks) reached 99.53% of lines (1,262 of 1,268) and 97.99% of branches (342 of 349). The lines and branches left unreached are those that the testbench document lists, at moved line numbers in ``tess_lane.sv``; the quarter branch is no longer among them. Runs ``signoff-7`` and ``signoff-8`` gave the same figures.

Release 2 at two lanes
----------------------

Run ``cov-3`` ran ``signoff run signoff/tess.toml --only coverage -j 4`` on commit d1e0d6f (the frozen RTL of release 2 at its default of two lanes, with the case files of that commit), in 54 seconds on 4 cores::

    lines     100 % (at least 90), 1213 of 1213 covered
    branches  99.765 % (at least 90), 424 of 425 covered; not rtl/tess_segment_counter.sv:59 (cond_then)
    note: 14 points in constant functions, or in code that constants switch off, are not counted

The branch left is the first arm of ``odd ? 17'h08000 : 17'h10000`` in the counter's ``root_input``: a root input whose 16-bit rounding carries, at an odd exponent. It is reachable, for the span square and the dp square (testbench document, section Unreachable code), but no case file held such a curve: the carry needs a squared length within 2^11 of 2^27 (or within 2^7 of 2^23 for dp), which curves of random shape almost never give, and release 1.0's ``carries.txt`` aimed at the products of the count chain before release 2 replaced it.

Fix. ``tb/gen_carries.py`` was rewritten for the present chain: ``carries.txt`` now holds 36 curves, four at each rounding that can carry (the root inputs of the span and dp squares at even and odd exponents, c, the sum, and z at even and odd exponents). Run ``cov-4`` ran the same command on the case files of commit 07646fa (the RTL unchanged), with ``-j 3`` in 70 seconds::

    lines     100 % (at least 90), 1213 of 1213 covered
    branches  100 % (at least 90), 425 of 425 covered

=========== ======= ================== ===================
run         commit  lines              branches
=========== ======= ================== ===================
``cov-3``   d1e0d6f 1,213 of 1,213     424 of 425
``cov-4``   07646fa 1,213 of 1,213     425 of 425
=========== ======= ================== ===================

Nothing is excluded. The lines that no run reached and that the check does not count, each switched off by a constant at two lanes, are listed with their reasons in the testbench document (section Unreachable code); they were read from ``cov-4``'s own coverage data with the simulator's coverage tool. Coverage was run at the default of two lanes only; the bench-lanes runs at one, three and four lanes are not measured for coverage.
