The ECO level judged on one build: rel19
========================================

Rel18 (``runs/rel18.rst``) judged the ECO level by sign-off, but its
machine was shut down before the level's ``make checks`` ended, and its
``build/`` went with it. Rel19 ran on a new machine (15 cores, 47 GB;
OpenROAD 26Q2, KLayout 0.30.8, Icarus Verilog 13.0, signoff 1.6d), in a
new checkout of f7bd33a, whose flow, constraints and RTL are those of
b4287df (the session's commits from eb2e9bf on change only records and
documents), with an empty ``build/`` (a link to a folder under
/var/cache).
It builds the main level again, then the ECO level on its final database,
and judges the ECO level by ``make checks`` and sign-off on that one build. It also
runs the main level's keep-out and TopMetal2 checks on its filled GDS,
which rel18 could not, and the compact level again up to the end of its
ECO passes, to compare with rel17.

CI
--

``.ci/run`` with HOME unset, on a clean clone of f7bd33a (the flow of
eb2e9bf), from 07:06 beside the main level's build, at nice 10: passed in
26 minutes. The function checks ended ``SIGNOFF PARTIAL`` with design,
bench (17 of 17 items; the twelve runs took 50 s), coverage and the mutant
check passed: 26 of 30 caught, control 20 of 20. Sign-off's proof that
mutant 30 changes no output ended within its 20 s of processor time on
this machine, and sign-off noted the pending row ``fsa_chip*:mutants:all``
as unused (the row stays, as the pending list gives). The unit benches,
the TopMetal2 case and both levels' placement, floorplan checks, early
sign-off and placement cases passed.

The builds
----------

``make FLOW_VARIANT=base NUM_CORES=8 eco`` from 07:05 and ``make
FLOW_VARIANT=compact NUM_CORES=7 eco`` from 07:19, the thread counts of
every earlier build of each level.

The compact level's ``synth`` target runs the main level's synthesis
target, whose stages, unchanged, touch their outputs so that the flow's
date checks keep them. Started 14 minutes after the main level, it touched
the main level's synthesis results (07:19) after that level's floorplan,
placement, tree and clock step had run. When the main level's route stage
called the flow's route target (07:56), the flow found its synthesis newer
than everything after it: it ran the floorplan, placement and tree again,
copied the tree's database over ``4_cts.odb``, which drops the project's
clock step (``flow/cts.tcl``), and started global route again. That run
was stopped at 08:35, before it wrote anything, so the global route of
07:18 to 07:56, made on the first chain, was kept. With the clock step's
stamp removed, make ran that step again (08:38 to 08:44) on the tree's
new database and went on from the kept global route. The rerun clock
step's ``4_cts.odb`` holds 43,078 instances, every one of them in the kept
``5_1_grt.odb`` under its name (global route's repair adds 2,543, moves
3,392 and resizes 91); the flow's copy without the clock step had 41,372.
The first runs' databases were gone, so the stages run twice were not
compared byte for byte. Rel17 started both levels together and met no
such rerun.

=====================  ==============  ==============
Stage ends             Main level      Compact level
=====================  ==============  ==============
placement              07:11           07:24
tree and clock step    07:18           07:31
global route           07:56           07:42
detailed route         09:07           08:26
ECO passes             09:42 (five)    09:36 (six)
finish step            09:48           --
fill                   10:15           --
=====================  ==============  ==============

Main level. Global route used 22.16% of the resources with no overflow
and detailed route ended at 0 violations. The ECO passes changed 723, 82,
29, 7 and 1 cells and routed 1,180, 168, 54, 9 and 1 nets again, rel17's
counts; after pass 5 the flow's timing reads setup +0.139 ns (slow) and
hold +0.050 ns (fast), and the final database holds 45,650 standard cells
of 931,616 um2 (``scripts/utilization.tcl``: 52.69%), rel17's figures.

Compact level. Global route used 26.94% with no overflow. The ECO passes
changed 266, 21, 23, 12, 1 and 1 cells, rel17's counts, and after pass 6
the flow's timing reads setup +0.169 ns (slow) and hold +0.051 ns (fast),
rel17's figures. Its finish step, fill and judgment were not run again:
rel18 judged rel17's layout.

The ECO level
-------------

The orchestration of the run (a script outside the repository) started
the ECO level's stage once the main level's finish step had written
``6_final.odb``, so that it ran beside the main level's fill: the commands
of ``make FLOW_VARIANT=eco eco-route`` without its first one (the main
level's GDS, then being filled), then the finish part of ``keepout-gds``,
the hand-off netlist (``make -o eco-route -o keepout-gds FLOW_VARIANT=eco
handoff-netlist``) and, after the main level's fill, the level's own fill
(``make -o eco-route FLOW_VARIANT=eco keepout-gds``).

The first step on the kit's libraries (09:48) read setup -0.063 ns at 3
endpoints (slow corner) and hold +0.004 ns (fast corner), and passes 5 to
7 followed, to 10:08, with rel18's figures:

====  =====  ====  =========  =========
Pass  Cells  Nets  Setup      Hold
====  =====  ====  =========  =========
5     12     4     +0.083 ns  +0.003 ns
6     1      1     +0.094 ns  +0.003 ns
7     1      1     +0.094 ns  +0.003 ns
====  =====  ====  =========  =========

Each pass's detailed route ended at 0 violations. The finish step ended at
10:13 and the fill, keep-out free below TopMetal2, ran from 10:15 to
10:43. The routed picture drawn from the level's GDS without fill
(``flow/routed_image.py``) equals rel18's byte for byte
(``img/rel18_eco_routed.png``).

Project checks
--------------

The level's ``make checks``, in five groups side by side with the same
commands and logs as the target (a make file outside the repository that
takes the target's lines): the scan shift, the four-state check, the
power ratio with the IR maps and their two cases, and the utilization,
clock lead and ECO case from 10:13 on the hand-off netlist and final
database; the keep-out, its case and the TopMetal2 check from 10:43 on the
filled GDS. Every check passed:

=============================  ==========================================
Check                          ECO level, rel19
=============================  ==========================================
scan shift                     4 chains of 2313, 2313, 2314 and 1193
                               flops flush
four-state check               1,173 samples
power ratio (virus over        3.643 (86.78 / 23.82 mW of core power)
workload)
utilization                    52.69%
SRAM clock lead (mean, slow)   1.215 ns
IR maps at 1.25 times the      VDD 3.03 mV, VSS 3.57 mV
virus power
TopMetal2 wide-line space      0 TM2.bR (3,821 polygons)
keep-out                       no cell, macro, wire or via below
                               TopMetal2, no fill there
ECO case                       the first step counted 94 failing endpoints
                               under the raised setup uncertainty
=============================  ==========================================

The IR maps rejected both broken technology LEF files, the power ratio's
window cut rejected its broken SAIF, and the keep-out check rejected its
drawn Metal2 wire.

The main level's keep-out and TopMetal2 checks ran on its filled GDS at
10:43: no cell, macro, wire or via below TopMetal2 (fill on every layer
there, as the level is drawn), and 0 TM2.bR in 3,821 TopMetal2 polygons;
the keep-out check rejected its drawn Metal2 wire.

Sign-off
--------

``signoff run signoff/fsa_chip-eco.toml -j 8 --record --out
build/signoff/eco`` from 10:43, beside the GDS checks and the power ratio
and IR maps, ended at 11:25::

   SIGNOFF OPEN fsa_chip-eco (not signed off): 29 passed; open: goals;
   not applicable: rebuilt, levels, faults, record

The only open item is the busy goal (32.8 against 90), on the pending
list. The mutant check passed, 26 of 30 caught and control 20 of 20: the
proof that mutant 30 changes no output ended in time, and sign-off noted
the pending row ``fsa_chip*:mutants:all`` as unused. The frozen check
passed (5 of 5) with 1 cell added, 0 removed, 8 resized, 5 moved and 39
nets rerouted. Every figure that sign-off records equals rel18's, so
``runs/signoff.csv`` did not change:

==========================  ================================================
Setup, func and bist        +0.094 ns slow, +2.252 typical, +2.778 fast
Setup, shift                +3.184 ns slow, +5.462 typical, +6.699 fast
Hold                        +0.114 ns slow, +0.058 typical, +0.003 fast
Clock-pin slew              115.7 ps at typical
Port skew                   0.285 ns worst (slow corner)
IR drop                     VDD 0.199% (2.39 mV), VSS 0.235% (2.82 mV)
Power, virus window         93.41 mW
Placed cells                45,651; 931,662 um2 of cells
Wire                        4,857,974 um, 387,458 vias, 0 um on TopMetal1
                            and TopMetal2, 0 router violations
DRC                         4 of 4 items, 0 markers: the kit's 591 rules and
                            density with fill and seal ring, the GDS against
                            the database, the project's TopMetal2 deck
LVS                         27 of 27 items
Antennas                    1 of 1 items
Bench                       twelve runs in 53 s; gatesim 24 of 24
Coverage                    lines 98.9%, branches 97.4%
==========================  ================================================

Not run
-------

* The main level's sign-off and its other project checks were not run
  again on this build; its ECO passes, cell count and area equal rel17's,
  which sign-off judged whole, and rel18 ran the rest of its checks.
* The compact level's finish step, fill, sign-off and checks were not run
  again; rel18 judged rel17's layout, whose ECO passes this build repeats.
* No CI run was made of the commits of this session, which change only
  records and documents; CI of f7bd33a passed, as above.
