Frozen outline through placement: outline8
==========================================

This run took the outline that the RTL freeze derived from route7's routed
cell area (core 2128.32 x 2128.14 um, die 2929 um, commit 0e0e396) from
synthesis through placement with 4 threads, then through the CI flow steps:
the floorplan check, its broken-database cases, the placement checks' cases
and the early sign-off. It was run to see that the new outline places and
passes those checks before it landed; nothing was routed.

=======================================  ======================================
Item                                     Result
=======================================  ======================================
macro stack below the keep-out           1,625.06 um of 1,728.14 um
utilization after placement              49.2% (778,532 um2 of cells)
setup after placement repair             +0.149 ns (ideal clocks)
floorplan check                          23 of 23 items pass
broken databases, placement checks       rejected, as they must be
early sign-off                           sdc, constrained, exceptions pass
=======================================  ======================================

The floorplan check's utilization item now expects 49.2% after placement,
within half a point, because route7 gained 2.8 points between placement and
its routed database (route2 had gained 2.1). The first run of the check on
this outline, with the former 49.9%, failed that item at 49.2%.

The IR feed points in the sign-off configuration were regenerated from this
run's floorplan.
