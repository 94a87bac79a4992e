.. ======================================================================
.. r02_legalization.rst  Legalization after repair near the keep-out
.. ======================================================================

=====================================
r02: repair before legalization
=====================================

1. Cause
========

In r02 the worst func setup slack at placement fell from -0.105 ns (r01) to
-0.858 ns. Global placement had left 67 cells inside the monitor keep-out,
and setup repair, which ran before detailed placement, added about 110
buffers there. Detailed placement then moved these cells out of the
blockage, some of them by up to 130 um, which broke the repaired paths.

2. Fix
======

The design is legalized right after global placement
(``flow/legalize.tcl``), and setup repair runs on the legal placement,
followed by another legalization (``flow/repair_placed.tcl``).

==========  ===========  ===========
Run         WNS (ns)     TNS (ns)
==========  ===========  ===========
r02         -0.858       n/a
r03         -0.116       -0.121
==========  ===========  ===========
