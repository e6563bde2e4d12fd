Macro edges on the router's tiles, smaller clock buffers
========================================================

This run takes the RTL of commit 5509628 from synthesis through global
routing on route1's outline (2071.68 um core, 2872 um die), with the flow of
commit 002cf76. It was stopped in the first incremental global route after
repair, and its measured cell area after the clock trees set the frozen
outline.

Tiles
-----

The global router's tiles are 7.2 um squares from the die's origin. In
route1 most of the 132 overflowing tiles lay along the page buffers' spine
edges and pin edges, and in each case the macro edge sat deep inside the tile
(6.4 um of 7.2 at PB4's east edge, 5.8 um at its south edge, 5.6 um at its
pin edge, 4.5 um at PB5's east edge). Such a tile keeps only a sliver of
tracks, and the congestion report shows it as ``capacity:0 usage:1``. The
macro script now moves each page buffer by up to seven sites and rows so that
its pin edge and its spine edge lie on a tile boundary or just past one::

   [INFO FLW-0206] u_core.u_crossbar.g_pb\[4\].u_bank.g_main.u_pb.u_macro at (540.48, 1364.58) MX, tile intrusion x 0.16 y 0.72
   [INFO FLW-0206] u_core.u_crossbar.g_pb\[5\].u_bank.g_main.u_pb.u_macro at (1526.40, 1364.58) MX, tile intrusion x 0.00 y 0.72

PB4 and PB5 moved down by 26.4 um, so the hub lost that much height. The
first global route then ended with 59 overflowing tiles after its 20 rounds
(route1's first call: 594 after 25 rounds, with the clock NDR still on)::

   Metal2          378863        100142           26.43%             0 /  1 /  1
   Metal3          704804        211395           29.99%             1 /  0 / 11
   Metal4          921657        157198           17.06%             0 /  2 / 27
   Metal5         1201091        245713           20.46%             1 /  1 / 20
   Total          3206415        714448           22.28%             2 /  4 / 59

What was left sat in channel C2 (PB5 to PB7, x 2074 to 2167 um), in the spine
below the top edge of PB6 and PB7, and at PB4's west corner. The frozen
outline in `route3`_ gives the channels 200 um and the spine 230 um.

Clock buffers
-------------

The tree builder had characterized only ``sg13g2_buf_16`` and used it on
every level. With a buffer list, ``sg13g2_buf_4`` leaves and no
non-default rule, it still put ``sg13g2_buf_16`` on every branch level of
the 140 gated trees. A second tree on the same placement with
``-tree_buf sg13g2_buf_8`` halved that:

================================  ===========  ===========  ================
Clock buffers after the tree       route1       route2       route2, buf_8
                                                             branches
================================  ===========  ===========  ================
sg13g2_buf_16                      2,528        1,948        890
sg13g2_buf_8                       0            0            1,102
sg13g2_buf_4                       0            462          462
clock buffer area (um2)            114,653      95,067       73,069
cell area (um2)                    898,433      880,775      857,870
utilization on this outline        54.9%        54.5%        53.9%
================================  ===========  ===========  ================

The last column's cell area, taken after scan, the trees and hold repair
(1,034 hold buffers), is the one that the frozen outline comes from (the
specification's Core outline): S = 2108.5 um.

Incremental routing
-------------------

Repair on global-route parasitics took 229 s. The incremental global route
that follows it had run for 13 minutes without ending when the run was
stopped, as in route1. ORFS calls it without ``-allow_congestion`` and with
the first call's 20 rounds, and each round reroutes well beyond the repaired
nets. ``flow/global_route_pre.tcl`` now gives those calls
``-allow_congestion`` and three rounds.

.. image:: img/route2_place.png
   :width: 45%
.. image:: img/route2_congestion.png
   :width: 45%

Not run: detailed routing and everything after it.

.. _route3: route3.rst
