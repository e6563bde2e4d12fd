Frozen outline through global routing, stopped in antenna repair
================================================================

This run takes commit 58169ac from synthesis through global routing on the
frozen outline (core 2108.64 x 2109.24 um, die 2910 um) with 8 threads, on a
new machine with an empty build folder. Synthesis to the clock trees took
minutes; the global-route step ran for 2 h 03 min and stopped with
GRT-0232 in the incremental route of antenna repair.

Two runs before it, route3 and route4, were stopped by hand, and this
record stands for them too (their rows in the runs table come from the
figures below). Their findings went into this run's flow:

- route3 (flow of 0e21dfe, RTL of 5509628) reached 52 overflowing tiles in the
  first global route and 51.94% utilization after the trees. Repair on
  global-route parasitics took setup from -3.5 to -0.26 ns and left hold at
  -0.308 ns on scan inputs, and the
  incremental route inside antenna repair (20 rounds) had not ended after
  40 minutes. Its placement picture and RUDY map are ``img/route3_*.png``.
- route4 (RTL of 36f21b4) overflowed 2,218 tiles, most on Metal3 over the
  west pads, with hold at -4.77 ns on global-route parasitics. The router used the band between the pads and the die edge,
  which holds no obstruction in the database, as a road around the core
  (clock nets of page buffer 4, repair-buffer nets 880 um long). The same
  global route on route3's tree database with Metal1 to Metal5 blocked over
  the pad ring gave 44 tiles.

The flow now blocks the pad ring at global route (FLW-0103) and gives antenna
repair three congestion rounds with overflow allowed.

Global route
------------

::

   [INFO FLW-0103] pad ring blocked on Metal1 to Metal5, 290 um deep
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          294754        108605           36.85%             1 /  3 / 305
   Metal3          568100        227323           40.01%             2 /  1 / 58
   Metal4          719876        172095           23.91%             0 /  4 / 355
   Metal5          966155        284512           29.45%             3 /  1 / 29
   Total          2548885        792535           31.09%             6 /  9 / 747

The first global route ended with 747 overflowing tiles, against 52 in
route3 on the same outline. The tracks lost to the pad-ring blockage (2.5
million left, against route2's 3.2 million) lie outside the core, so they do
not explain it, and the cause was not found in this run. The global-route
congestion map was not drawn. The pictures below are of the tree database:
its RUDY map (20 um bins, peak 1.17, 11 bins over 1.0) is hottest at the pin
edges of the two lower page-buffer stacks and along the spine.

Timing and repair
-----------------

================================  ===========  ===========
Figure                             after tree   global route, after repair
================================  ===========  ===========
setup WNS, slow (ns)               -0.221       -0.391
setup TNS, slow (ns)               -0.6         -9.1
hold WNS (ns)                      -1.140       -0.188
cells                              --           43,123
utilization                        52.33%       --
================================  ===========  ===========

Setup on global-route parasitics started at -2.465 ns (338 endpoints) and
repair left -0.391 ns at the scheduler's held-busy clock gate
(``g_busy[0].u_held_gate``), the same gating check as in route3. Hold after
the tree stopped at -1.140 ns on the target strobe synchronizer's first
stage (``u_sync_strobe.stage1[2]``), which hold repair did not move. At
global route the worst hold was -0.188 ns on a scan input (SCD) of the
channel 0 command FIFO. The utilization is that of ``scripts/utilization.tcl``
on the tree database.

Antenna repair then inserted 287 diodes for 170 violations, and its
incremental route stopped the step::

   [INFO GRT-0015] Inserted 287 diodes.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The router settings given before ``repair_antennas`` did not reach its
incremental route.

.. image:: img/route5_place.png
   :width: 45%
.. image:: img/route5_congestion.png
   :width: 45%

Not run: detailed routing, the ECO stage, the GDS, sign-off beyond the
function checks, and the project's checks on the final netlist.
