Every level on the repaired grid: rel18
=======================================

Rel17 (``runs/rel17.rst``) built the main and compact levels on the power
grid of b4287df, which keeps the kit's recommended TopMetal2 wide-line
space (TM2.bR), and judged the main level whole by sign-off. Rel18 judges
the rest on the same grid:

* the ECO level, built on rel17's main-level database, by sign-off and
  ``make checks``;
* the compact level of rel17, by sign-off and ``make checks``;
* the main level of rel17, by the project checks that rel17 did not run
  (scan shift, four-state check, power ratio, IR maps and their cases).

The work ran in the checkout at f7bd33a, whose flow, constraints and RTL
are those of b4287df (the commits after it change the TopMetal2 check's
handling of a layout without TopMetal2, its report code, the sign-off IR
feed points, records and documents), with rel17's ``build/`` (a link to a
folder under /var/cache) kept from the session before.

The seal ring and the finish step
---------------------------------

The checkout was laid anew, so ``flow/config.mk`` was newer than the kept
seal ring and make wrote the ring again. The kit's seal-ring script writes
the date into the GDS, and the finish step's stamp reads the ring's bytes,
so the main level's finish step ran again (02:50 to 02:56). Its stream
equals rel17's but for the date fields of its 333 cells: with those fields
set to zero both files have the same hash (2,664 bytes differ in all).

The finish step copies its stream over ``6_final.gds``, so the main
level's fill had to run again. It ran from 02:58 beside the compact level's
sign-off and both levels' checks, and the kernel killed it for memory at
03:46 (29 GB resident, of 47 GB). So that the ECO level need not wait for
it, the ECO level's ECO stage ran as the commands that ``make -n
FLOW_VARIANT=eco eco-route`` prints, without its first one (the main
level's GDS), and its GDS and hand-off netlist with ``make -o eco-route
FLOW_VARIANT=eco keepout-gds handoff-netlist``. The compact level's
hand-off netlist was written with ``make -o keepout-gds
FLOW_VARIANT=compact handoff-netlist``, so that its finish step and fill,
rel17's, were not redone. The main level's fill was started again at
06:42, alone, to be followed by its keep-out and TopMetal2 checks on the
filled stream. The session's machine was shut down at about 07:00, before
the fill ended, and its ``build/`` went with it; rel19
(``runs/rel19.rst``) built the levels again on a new machine.

The ECO level
-------------

.. image:: img/rel18_eco_routed.png
   :width: 400
   :alt: Routed ECO level of rel18 after its seventh ECO pass, fill not drawn

The first step on the kit's libraries, from 03:50, read rel17's main-level
database as rel16 read rel15's (setup -0.063 ns at 3 endpoints, slow
corner; hold +0.004 ns, fast corner), and passes 5 to 7 followed with the
level's hold margin of 0, from 03:50 to 04:33:

====  =====  ====  =========  =========
Pass  Cells  Nets  Setup      Hold
====  =====  ====  =========  =========
5     12     4     +0.083 ns  +0.003 ns
6     1      1     +0.094 ns  +0.003 ns
7     1      1     +0.094 ns  +0.003 ns
====  =====  ====  =========  =========

Cells are the new, resized or reconnected cells and nets those routed
again; setup is at the slow corner and hold at the fast one, on the scaled
extraction after the pass. Each pass's detailed route ended at 0
violations and its antenna check at 0 nets. Every figure of the table is
rel16's. The finish step and the fill (keep-out free below TopMetal2) ran
from 04:33 to 05:35, the hand-off netlist was written at 05:36, and
``make -o eco-route -o keepout-gds FLOW_VARIANT=eco NUM_CORES=8
signoff-level`` ran sign-off (``signoff run signoff/fsa_chip-eco.toml -j 8
--record``) and the level's ``make checks`` side by side from 05:37.

Sign-off ended at 06:41::

   SIGNOFF OPEN fsa_chip-eco (not signed off): 28 passed; open: mutants,
   goals; not applicable: rebuilt, levels, faults, record

Both open items are on the pending list: the mutant check read 25 of 30
(control 20 of 20), and the goals check the busy goal. The frozen check
passed (5 of 5) and its goals with it: 1 cell added, 0 removed, 8 resized,
5 moved and 39 nets rerouted, against 1,000, 0, 1,000, 1,000 and 2,000.
Every other item passed, with rel16's figures on the earlier grid but for
0.01 mV of VDD drop:

==========================  ================================================
Setup, func and bist        +0.094 ns slow, +2.252 typical, +2.778 fast
Setup, shift                +3.184 ns slow, +5.462 typical, +6.699 fast
Hold                        +0.114 ns slow, +0.058 typical, +0.003 fast
Clock-pin slew              115.7 ps at typical
Port skew                   0.285 ns worst (slow corner)
IR drop                     VDD 0.199% (2.39 mV; rel16 2.38 mV), VSS
                            0.235% (2.82 mV)
Power, virus window         93.41 mW
Placed cells                45,651; 931,662 um2 of cells
Wire                        4,857,974 um, 387,458 vias, 0 um on TopMetal1
                            and TopMetal2, 0 router violations
DRC                         4 of 4 items, 0 markers: the kit's 591 rules and
                            density with fill and seal ring, the project's
                            deck (3,821 TopMetal2 polygons, no TM2.bR)
LVS                         27 of 27 items
Bench                       twelve runs in 88 s; gatesim 24 of 24
Coverage                    lines 98.9%, branches 97.4%
==========================  ================================================

The compact level
-----------------

Rel17's compact layout (its image is rel17's), judged by ``signoff run
signoff/fsa_chip-compact.toml -j 4 --record --out build/signoff/compact``
from 02:51 to 04:33, beside the main level's fill and both levels'
checks::

   SIGNOFF OPEN fsa_chip-compact (not signed off): 27 passed; open:
   mutants, goals; not applicable: rebuilt, frozen, levels, faults, record

Both open items are on the pending list: the mutant check read 25 of 30
(control 20 of 20; mutant 30's proof ran out of its time, as in the main
level's rel17 sign-off) and the goals check the busy goal (32.8 against
90). Every other item passed. Beside rel14's figures, on the earlier grid
and the layout before its second ECO pass changed:

==========================  =============================  ==================
Figure                      Rel18, rel17's layout          Rel14
==========================  =============================  ==================
Setup, func and bist        +0.169 ns slow, +2.113         +0.207, +2.115,
                            typical, +2.707 fast           +2.708
Setup, shift                +0.950 ns slow                 +0.948
Hold                        +0.143 ns slow, +0.087         +0.142, +0.087,
                            typical, +0.051 fast           +0.051
Clock-pin slew              100.6 ps at typical            100.6 ps
Port skew                   0.280 ns worst (slow corner)   0.274 ns
IR drop                     VDD 0.193% (2.31 mV), VSS      2.29 / 2.85 mV
                            0.238% (2.85 mV)
Power, virus window         92.95 mW                       92.95 mW
Placed cells                44,044; 912,879 um2 of cells   --
Wire                        4,639,928 um, 386,656 vias,    4,640,095 um
                            0 um on TopMetal1 and
                            TopMetal2, 0 router
                            violations
DRC                         4 of 4 items, 0 markers: the   0 markers
                            kit's 591 rules and density
                            with fill and seal ring, the
                            project's deck (3,521
                            TopMetal2 polygons, no
                            TM2.bR)
LVS                         27 of 27 items                 passes
Antennas                    1 of 1 items                   pass
Bench                       twelve runs in 108 s;          --
                            gatesim 24 of 24
Coverage                    lines 98.9%, branches 97.4%    --
==========================  =============================  ==================

Project checks
--------------

``make checks`` at the main and compact levels from 02:58 and 02:51 (the
compact level's on the netlist that it hands off). Every check of each run
passed:

=========================  ==================  ==================
Check                      Main level          Compact level
=========================  ==================  ==================
scan shift, chains of      2313, 2313, 2314,   2313, 2313, 2314,
flops                      1193                1193
four-state check           1,173 samples       1,173 samples
power ratio (virus over    3.659 (86.50 /      3.726 (86.32 /
workload, core power)      23.64 mW)           23.17 mW)
utilization                52.69%              65.32%
SRAM clock lead (mean,     1.201 ns            1.141 ns
slow corner)
IR maps at 1.25 times the  VDD 3.01 mV,        VDD 2.93 mV,
virus power                VSS 3.56 mV         VSS 3.60 mV
TopMetal2 wide-line space  0 TM2.bR (3,821     0 TM2.bR (3,521
                           polygons)           polygons)
keep-out                   nothing below       nothing below
                           TopMetal2 but fill  TopMetal2, no fill
=========================  ==================  ==================

In each run the IR maps rejected both broken technology LEF files, the
power ratio's window cut rejected its broken SAIF and the keep-out check
its drawn Metal2 wire; at the compact level the ECO diode case passed
(4 diodes, each on its pin's net, in both runs).

At the main level the keep-out and TopMetal2 checks read ``6_final.gds``
while its fill was being made again, so they judged the finish step's
stream without fill. Rel17 ran both on that level's filled GDS, whose
stream differs from this one only in its date fields, and both passed
there.

Not finished
------------

* The ECO level's ``make checks``, started at 05:37 beside its sign-off,
  had written the logs of its scan shift and four-state check when the
  machine was shut down; they were not read, and none of that run's
  results is on record. Rel19 ran the level's checks again.
* The main level's fill and its checks on the filled stream, as above.
* No CI run was made of the checkout; its flow, constraints and RTL were
  those of b4287df, whose CI run passed in rel17.
