Reproducibility
===============

A layout of record must be the one that a clean checkout of its commit builds. Run ``route-8`` was built in a working tree, and run ``ci-2``, a clean clone of the same commit, built a different one (core_clk insertion 245 to 260 ps against 236 to 249 ps, setup +17.1 ps against +12.9 ps).

Two clean builds of one commit
------------------------------

Run ``repro-1`` cloned commit ad676ce twice, into ``/tmp/repA`` and ``/tmp/rep_second_path_B`` with build folders of their own, and ran ``make synth floorplan place cts grt route eco finish`` in both side by side at the pinned 8 threads. ``make digests`` gives the sha256 of each stage's result, with the GDS's library and structure dates zeroed. The two builds gave the same digest for every file:

================================ ================================================================
result                           sha256 (both builds of ``repro-1``)
================================ ================================================================
synthesized netlist              a13cc14893f448b3e433d823e5892088e3882fcf014cd3713bad9c0ef223d417
floorplan database               e5f76e6ca8c3210f4287bb793e36d116ac619055c9d1d72c601ed72c546bad44
placed database                  a6d236c2cb950bd14698dd01836b6094ae051811f6e55c996a800abf7f66462d
placed DEF                       99eff56d3c0f2eb5120cc72e1c6716fe73c894b40f53865e12bed80c2b838bc6
clock tree database              634640da3b4606f3a856daf52ce9b12fa0f217a53019230c1424b9aa1d689746
global route database            51886dc8df3ba4fa39bbc7df21ef3699b11034557631f470f46194b9f48370ef
routed database after the ECO    a83fee3fb40ea701e29afefdb49b247ce301c5a33d2c073b60f2470e060644d8
final database                   5ffcefdd0a3abdba9b6861e5c5df4eb2e2293454b3efdac22992e904dbbefb46
final DEF                        e6c58d97efba811d359066d9b6184075baf06d09cba429662ab8a96bf185fbbe
final netlist                    9607ee32316f95c9b3ee775a1d7e5de537c0e782cfb930da31c32f90cae24286
GDS, dates zeroed                66dfe54aa15d1d521ca0432d1733f94545f319f6ccfc0661a119637958628f79
================================ ================================================================

The GDS files themselves differ only in the dates of their library and structure headers. Neither the checkout's path nor the build folder's reaches any result, and the flow gives the same result at a fixed thread count.

Cause of the difference
-----------------------

The synthesized netlist of the working tree equalled the clean builds'. Its floorplan database differed, and the floorplan log shows why::

    working tree:  repair_timing -setup_margin 0 -hold_margin 5 ...
    clean clone:   repair_timing -setup_margin 10 -hold_margin 5 ...

The working tree's floorplan was built before the setup margin of 10 ps went into the flow settings, and every later stage restarted from it, since each make target starts from the database of the stage before it and nothing compared that database's inputs with the present ones. The layout of ``route-8`` was therefore not the one that its commit builds.

Each layout stage now records the content digest of every file and setting that it reads (netlist, approved list, constraints, flow scripts and settings, the layout tool, the thread count, the ECO margins), and the next stage starts only if the digests of its predecessor still match the present inputs; synthesis records the RTL's in the same way. A changed input fails the next stage with the file that changed::

    stage inputs: the stage before was built from other inputs than the present ones (.../synth/inputs.txt)
      now       1162ffbf...  rtl/tess_sync.sv
      built from bcabec0c...  rtl/tess_sync.sv

That case was made by appending a comment line to an RTL file of a built clone and running ``make floorplan``.

The builds of the sign-off of record
------------------------------------

Run ``repro-2`` compares the two clean builds of the sign-off runs: ``signoff-8``'s, a clone of commit bb194e8 in ``/tmp/recA``, and ``signoff-9``'s, a clone of commit 2337d4f in ``/tmp/recB_other_path/tess``, each made by ``make signoff`` from an empty build folder with an empty home folder. The commits differ only in ``runs/``, which no stage reads. ``make digests`` gave the same digest for every result in both:

================================ ================================================================
result                           sha256 (both builds of ``repro-2``, layout ``route-9``)
================================ ================================================================
synthesized netlist              ead4934a91ef7829c95a66d96ab7ae39acd75eedacae2ddd130bcf986e0c8d21
floorplan database               3b42939da53a66dc8103ece38d48d7c1537e1f3fdf7342ded54942af3c76ae55
placed database                  0067333272669f3e7fd0e1d7e459b7c079470f8f6f5df399ea613b2246146a35
placed DEF                       13e6eb1c56261e07ae84ef4e3d09b63b6a2f621b92450d086e240ad54ef575cb
clock tree database              6edf05701a96c9852088516769c40ca18239791e2dd85662fae82b3d9c617944
global route database            d177d64b15dfe640365e8461e84ecf02b95335006d04511ad62f48376db74efc
routed database after the ECO    15beccf2f11cd8115dfac3d31f1b9d02a34f3ccd3eba3dee90327bc9fdfcbf8e
final database                   b8e8766113a621ab40cc944d512223c7936da00b213912f2a961d5ee92c7d424
final DEF                        886044a935ab0992f24be707398c8526e611f672d18f1beb4b269afd6f8cd037
final netlist                    192ab4ec56465f60612919ae070c2483c9d72e277a992669f74f83ed850f69f1
GDS, dates zeroed                7cc37082f900e1709f400350331ef7bcdd903ad285cccdafe00a616d18701b02
================================ ================================================================
