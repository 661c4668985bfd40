=============================================
r21 Second stepping as an ECO, placed trial
=============================================

1 Method
========

The second stepping (rotating tie priority, ``eco/tsu_merge.patch``) was
applied by ``make -f flow/eco.mk eco`` to a copy of r18's placement after
the tree and the shift-mode hold stage (run r20, ``4_2_shift.odb`` of the
flow of 5138016), because no routed base database of the present flow
exists. The patched RTL is synthesized with the flow's settings.
``eco_patch.py`` holds the new pointer at the value that gives the base
function (``tie_ptr`` = 7), matches every base net to its counterpart in
the new netlist by simulation, and copies only the logic that differs.
New cells are placed with every other cell locked. The three pointer flops
join an existing leaf of the register tree and scan chain 6.

2 Results
=========

The table gives the checks that ran (3 threads).

==================================  =====================================
Check                               Result
==================================  =====================================
patched bench, ``eco_bench``        18 of 18 runs pass, with the six
                                    rotation cases and eight runs and four
                                    random seeds at ``+stepping=2``
rotation cases on the base RTL      all six fail, each at its own tie
                                    (``eco_bench_base``)
cells (``scripts/eco_count.py``)    152 added (3 flops), 0 removed,
                                    resized or moved, limit 300
``eco_count.py`` on a bad dump      fails (``unparsed placement``)
scan shift of the ECO netlist       all eight chains flush, chain 6 has
                                    2,189 flops
signoff ``equiv``, ``rtl``          pass (6 of 6 each)
signoff ``frozen``                  8 of 9, the filler item matches
                                    nothing on an unrouted base
merge select, ss                    +0.29 ns on the base, -2.49 ns after
                                    the ECO (placement parasitics, ideal
                                    clocks)
==================================  =====================================

The patch changes 272 of 24,638 endpoints and adds 149 gates, against the
specification's estimate of under 120. The pointer decode stands in series
in front of the final select. Sizing the new cells by their load count
recovered about 1 ns of the 2.8 ns lost.

3 Open
======

Not run: the routed part of the ECO stage (fill removal, incremental
global route, detailed route, antenna repair, fill and extraction) and
every sign-off check that needs a routed database. The select path misses
its period by 2.49 ns after the ECO, and the base holds only +0.378 ns on
that path after the tree (run r20), against the 1.6 ns reserve of finding
R8. An ECO that meets timing needs the pair results registered with the
pointer's next value, which is a change of the patch, not of the base.
