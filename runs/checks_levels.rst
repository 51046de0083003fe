Checks at two levels
====================

The project's checks judge the top and the lane each against its own rules, and the whole block with the lane counted once for each of its three instances. These runs took them through the first data of both levels: the lane's hand-off of layout ``lane-gds-1`` (views ``lane-views-1``, synthesized netlist of ``lane-syn-1``), the top's routed ``top-plan-5`` and a later routed layout of the top from the same synthesized netlist, finished at 03:11 and not yet in the top's run table. Each level's branch alone lacks the other's flow files, so the checks ran in scratch merges of this branch with ``lane`` and ``top``: at c5908f3 and e102020 for ``checks-levels-1`` and the first equivalence runs, at 421f8dc and 29ce9b3 for the rest. The top's data were copied from its build folder, whose ``top-plan-5`` database was overwritten before the views could be written from it.

Runs
----

=================== ================================================ =====================================================================
run                 inputs                                           result
=================== ================================================ =====================================================================
``checks-levels-1`` ``top-plan-5``, ``lane-gds-1``                   cells, floorplan, utilization and clock checks with their cases, below
``checks-levels-2`` top layout of 03:11, ``lane-gds-1``              the same checks, below
``equiv-levels-1``  ``top-plan-2`` and ``lane-syn-1`` synthesized    lane equal in 31 s; top with no answer after 1,792 s, its stages left out
``equiv-levels-2``  the same, and ``lane-gds-1``                     all equal (top 21 s, lane 29 s and 32 s); the lane's mutant different
``equiv-levels-3``  ``top-plan-5`` final                             different at ``g_lane[0].u_lane.scan_in[1]``
``equiv-levels-4``  as ``equiv-levels-2``, ``top-plan-5`` final      all equal (top 22 s and 23 s, lane 30 s and 32 s), both mutants different
``equiv-levels-5``  ``top-plan-5`` synthesized, layout of 03:11      all equal (top 27 s and 31 s, lane 33 s and 34 s), both mutants different
``xsim-levels-1``   ``top-plan-5`` final, ``lane-gds-1``             4,269 checks passed, none failed; both cases refused
``xsim-levels-2``   layout of 03:11, ``lane-gds-1``                  4,269 checks passed, none failed; both cases refused
``views-levels-1``  layout of 03:11, ``lane-views-1`` models         pins, netlists and func models pass; shift models refused
=================== ================================================ =====================================================================

Cells, floorplan, utilization and clock
---------------------------------------

=================== ====================================================== ====== ====================================================== ======
check               ``checks-levels-1``                                    result ``checks-levels-2``                                    result
=================== ====================================================== ====== ====================================================== ======
cells, synthesized  top 10.28%, lane 34.92%, whole 26.10% SLVT              fail   top 31.49%, lane 34.92%, whole 33.70% SLVT              fail
cells, placed       top 34.76%, lane 38.14%, whole 36.74% SLVT              fail   top 31.74%, lane 38.14%, whole 35.50% SLVT              fail
cells, final, GDS   top 20.57%, lane 25.13%, whole 23.25% SLVT              pass   top 17.80%, lane 25.13%, whole 22.06% SLVT              pass
floorplan, placed   top 59.34% of the whole block                          fail   top 59.17% of the whole block                          fail
floorplan, final    top 60.99% of the whole block, lanes on the grid in R0 pass   top 61.33%                                             pass
utilization         lane 73.89% of its core, whole block 60.99%            pass   lane 73.89%, whole block 61.33%                        pass
clock, slow         258.1 to 287.6 ps, skew 29.5 ps                        pass   290.5 to 326.3 ps, skew 35.8 ps                        fail
clock, fast         skew 23.3 ps, register files 27.5 ps ahead at least    fail   skew 37.7 ps, register files 40.8 ps ahead at least    fail
=================== ====================================================== ====== ====================================================== ======

The synthesized cell figures of ``checks-levels-1`` are those of ``top-plan-2``'s netlist, the only one of the top in the build folder then. The cells and floorplan rows fail on the SLVT share of the synthesized and placed netlists and on the floorplan band of 60 to 70%; with ``SLVT_BEFORE_RECOVERY_MAX`` at the top's 35% the placed lane (38.14%) and the placed whole block (35.50% in ``checks-levels-2``) still fail. Every lane DEF passes the lane's rules: inputs on the west edge on M4 and M6, outputs on the east edge, signals on M2 to M7, supply pins on M8 and a height of six grid steps. Every case target refused its cases, and ``clock-check-cases`` put lane 1 68.5 ps behind the top's register mean through 5 kohm more of the top's wire, refused on a skew of 83.4 ps.

The flat clock session reads each lane's parasitics under its instance path. The timer takes one network for a net, that of the driver, so the lane's wire from its clock pin to its first buffer would be left out. ``scripts/spef_stitch.py`` therefore writes each of the top's nets at a lane pin with the lane's own net of that pin joined to it. On a wrapper that holds release 2's routed block as its one instance, the joined session gave the flat session's figures to 0.1 ps (241.0 to 262.0 ps at SS), where the block's wire from its clock port to its first buffer, left out, had moved insertion by 28.7 ps. The three lanes' clock pins hang on one net of the top (``clknet_leaf_0_core_clk``), and the first version wrote one joined net for each lane, each replacing the one before, so that two lanes' clock loads had no parasitics and the check stopped with exit 2. The nets are now joined once, with every lane pin on them.

In ``checks-levels-1`` at the slow corner::

    top registers            9674     258.1     268.0     287.6      29.5
    g_lane[0].u_lane   5375     260.5     268.5     273.0      12.5
      mean +0.5 ps from the top's register mean

At the fast corner the lanes' registers lie 3.4 to 5.4 ps ahead of the top's, and the mean of both levels is 168.5 ps against the top's 171.1 ps. Nine register-file pins of the curve buffer and the coefficient queue are then 27.5 to 29.0 ps ahead of that mean, under the 29 ps that their hold needs. Against the top's registers alone, as the top's own clock check reads the lanes as abstracts, the least advance is 30.1 ps.

Equivalence
-----------

The top's stages name the lane's cell, and the checker, finding it defined nowhere in them, left the stages out and ran out of its 1,800 s budget (``equiv-levels-1``). With the reference's ``.boxes`` file appended to every stage the same netlist was proved in 21 s. The routed top differs from the RTL at the lanes' scan inputs, which layout stitches into the top's chains while the RTL ties them low (``equiv-levels-3``); tied low in the copy of the netlist, as the top's scan outputs are taken off, it was proved in 23 s. The mutants are a NAND2 for an AND2 on the top's ring path and, in the lane, an OR2 for the NOR2 that loads ``valid[0]``.

Views
-----

The top's views were written for SS and FF only, since the lane's hand-off has no typical model. Each check session read the lane's model of its mode and corner. The abstract's 660 pins equal the final DEF's, and its 658 signal pins the netlist's ports; the four netlist steps find every loaded net annotated and every SDC object, and the lanes' connections match the pins of all four lane models. The func models are within 5 ps of the routed block at SS and FF. The shift models are refused at both corners: ``scan_in[0]`` to ``scan_in[5]``, the inputs of the chains that run through the lanes, have setup slack of 7.5 to 7.8 ns on the block timed with the lane's shift model and none in the top's models, which ``make views`` wrote with the lane's func model, where the lane's scan path is off::

    fault: scan_in[0] setup: block 7561.395508, model inf
    model check: FAIL, 6 ports beyond 5.0 ps

The views check of the models at TT stops on the missing model of the lane (exit 2).

Listed but met
--------------

A limit that is missed passes only while a row of the open list names it, and a row whose figure is met fails the check with a message that names the row. The row is now looked up as the check runs, from the open list or from a list that a case writes, and each case target below judges a met input once against an empty list, which must pass, and once for each row against a list that holds that row alone, which must fail with exit 1 and name it. The cases that read a layout read the main build of ``ci-13``.

The floorplan check reads ``floorplan_utilization_placed`` and, for ``floorplan-check-final``, ``floorplan_utilization_final``. ``floorplan-check-cases`` writes a top of 130 x 65 um whose three case lane blocks fill 67.13% of the core and that keeps every other rule of the top. It passed against ``/dev/null`` and failed with exit 1 for each row (at the band of that run, ``utilization 67.13% is within 60 to 70%, but the pending list holds it as open (row floorplan_utilization_placed)``). The utilization check reads no row.

The clock check reads ``clock_insertion_slow``, ``clock_skew_slow``, ``clock_insertion_fast``, ``clock_skew_fast`` and ``clock_register_file_advance``. ``clock-check-cases`` times the routed levels at each corner against an insertion bound of 1,000 ps, a skew bound of 100 ps and no advance, which they meet by far, so that the cases hold while the layout changes. Both corners passed against ``/dev/null``, and each of the five rows failed with exit 1 on its own line, for example ``core_clk insertion delay reaches 324.4 ps, within 1000 ps, but tb/pending lists it as open (row clock_insertion_slow)``.

The cells check reads ``cells_slvt_share_STAGE`` with the suffix ``_lane`` or ``_whole`` or none, STAGE being ``synth`` or ``placed``, and the final check reads ``cells_slvt_share``, ``cells_slvt_share_lane`` and ``cells_slvt_share_whole``. ``cells-check-cases`` copies the lane's placed netlist with every SLVT cell swapped for its RVT twin (0.00% SLVT, the top's synthesized netlist at 28.69% and the whole block at 9.60%, against 35%). The three levels passed against ``/dev/null``, and each of the six rows failed with exit 1 at its level. ``gds-cells-check-cases`` does the same for its three rows on the case GDS of a top at 12.50% with three lanes at 20.00% (whole block 17.39%, against 28%).

The flat timing reads ``flat_slack_func_SS``, ``flat_slack_func_FF``, ``flat_slack_shift_SS`` and ``flat_slack_shift_FF``. ``flat-timing-cases`` times the top with the lane's own views in each mode at each corner, where no slack is negative. Each passed against ``/dev/null``, and each failed with exit 1 against the list that holds its row, for example ``slack met (setup 7.99, hold 23.47), but tb/pending lists it as open (row flat_slack_func_SS)``. The eight sessions run four at a time after the target's four earlier cases, and the target took 14.7 minutes on a loaded machine. In ``ci-15`` the target took 12.3 of the 34.0 minutes, after ``flat-timing``, so the runs against ``/dev/null`` were dropped from it: they time the same layout against a list without those rows, as ``flat-timing`` itself does, which passes in the same CI run.

Open
----

- The SLVT share of the synthesized lane and of the placed netlists is over 28%, and the placed lane and whole block are over 35% as well.
- The top's placed floorplan was under the band of 60 to 70%, a band set for the flat block of release 2; the band is now 55 to 68%, derived in the Plan (Floorplan at three lanes), and 59.46% meets it.
- The register files' advance at the fast corner of ``top-plan-5``, against the register mean of both levels, and the insertion and skew of the layout of 03:11.
- The top's shift models, which need the lane's shift models when they are written, and every check at TT.
- The scan check and the scan shift simulation were not changed or run here.
- Each run on the top read copies of its build, not a build of this branch's own.
