================================================
r16 The committed placement flow from a checkout
================================================

1 Run
=====

A clean checkout of commit 0ffcbaa was taken through detailed placement
and a global route of the placement (``make place grt``) with its settings: routability-driven and timing-driven
global placement with open row channels, setup repair on every failing
endpoint for up to 60 passes, 7 threads. The synthesized netlist of the
RTL of 6a3556e was copied in with its stamp, since the RTL and synthesis
settings are those of r14. Timing is at the slow corner with ideal clocks
in the flow's constraints (``tsu_flow.sdc``: the ``func`` constraints with
the test inputs free, 5% derates, 0.36 ns setup uncertainty).

2 Result
========

The global placement and the electrical repair repeated trial tD of r15
line for line (the same progress lines and a WNS of -3.474 ns after
``resize.tcl``), as the thread count and settings were the same. The
longer setup repair is the only difference.

====================================  ============
Figure                                Value
====================================  ============
WNS after ``resize.tcl``              -3.474 ns
WNS after setup repair                -0.618 ns
WNS after legalization and repair     -0.496 ns
TNS                                   -1.477 ns
Worst hold (ideal clocks)             +0.060 ns
Largest move in legalization          80 um
Cells placed, taps left out           116,035
Cell area, taps included              1,234,693 um2
====================================  ============

The picture shows the placement (north up; cells grey, SRAMs dark).

.. image:: r16_layout.png

3 Global route
==============

``make grt`` then routed the legal placement globally (ten overflow
iterations, before scan stitching and the clock tree): 162,338 overflow
(met1 23,699, met2 96,774, met3 10,884, met4 30,981) and 11.98 m of wire,
with met2 at 108.1%. The overflow lies over the whole logic area, not only
at the macro edges and the east edge, as in r15.

4 Not run
=========

Scan stitching, the clock tree and the route after them were not run on
this placement.
