TopMetal2 wide-line space: rel17
================================

A check from a clean checkout of 7f6edb7 found the main level's final GDS
breaking one of the kit's recommended rules that sign-off does not run::

   fsa_chip:drc:rule/TM2.bR: 32 of 'Min. space beside a line wider than
   5.0 um, over a run of more than 50.0 um, is 5.0 um' at (1464.00, 508.05)
   in fsa_chip, (1464.00, 612.09) in fsa_chip, (1464.00, 716.13) in
   fsa_chip and 29 more

Rel17 finds the places, adds a check of the rule to sign-off, ``make
checks`` and CI, moves the power grid's TopMetal2 shapes apart, and builds
and judges the levels again from an empty ``build/`` (a link to a folder
under /var/cache) in the working checkout, at b4287df and the commits after
it that change only records and documents.

The rule and the kit's deck
---------------------------

TM2.bR asks for 5.0 um of space beside a TopMetal2 line wider than 5.0 um
where the two run side by side for more than 50 um (the kit's rule table:
``TM2_bR`` 5.0, ``TM2_bR_w`` 5.0, ``TM2_bR_cr`` 50.0; not checked within
IND regions). Sign-off runs the kit's main deck without its recommended
rules, so its DRC never judged it.

The kit's deck does have the rule. Its TopMetal2 table alone
(``-rd tables=topmetal2 -rd no_feol=true -rd no_beol=true``, recommended
rules on, deep mode) ran on two 10 um TopMetal2 lines 100 um long, 4.0 um
apart, executed TM2.bR and reported 0 markers. In KLayout 0.30.8 its
separation check between the TopMetal2 layer and that layer's own wide
lines finds nothing: run by hand on the same two lines, ``sep`` with the
default shielding gave 0 edge pairs, with ``transparent`` 2 (one from each
side), and ``space`` with the same projection limit 1. So the kit's deck
cannot stand in for the check.

``signoff/tm2_wide_space.drc`` (c0fc467) measures the rule with the kit's
table values and without shielding. Sign-off runs it as the project's own
deck at every level (``[decks] own``), ``scripts/tm2_rules.sh`` runs it on a
level's final GDS in ``make checks`` (``make check-tm2-rules``), and
``tests/cases/tm2_rules_case.sh`` (``make check-tm2-rules-fails``, in CI)
requires it to fail two 10 um lines 4.0 um apart (2 markers at 1 place)
and to pass them 5.0 um apart. On each of the kit's I/O cells
``sg13g2_IOPadVdd``, ``sg13g2_IOPadIn``, ``sg13g2_IOPadOut30mA`` and
``sg13g2_Corner`` alone it finds nothing.

The places
----------

Before the change, a GDS of the main level's floorplan grid at 7f6edb7
(every TopMetal2 special wire and the pads' TopMetal2 pins and
obstructions, written from ``2_floorplan.odb`` by a script outside the
repository) gave 64 markers at 32 places, the count of the report above:

* 20 places where the two 10 um stripes of a mesh pair run 4.0 um apart
  across the whole core (2,184 um), at y = 506.05 to 510.05 um and every
  pad pitch (104.04 um) above, among them the three places of the report;
* 4 places at the north and south VDD pads, 3.0 um gaps over 54 um between
  the pieces of a strap that ``flow/pad_straps.tcl`` slits where it is wider
  than 30 um;
* 8 places at the east and west pads, 3.0 um gaps over 77 to 78 um between
  a strap piece and the shape beside it.

The compact level's floorplan grid at 7f6edb7 gave 64 markers at 32 places
in the same way.

The change
----------

b4287df keeps 5.0 um on TopMetal2 wherever the grid draws beside a wide
line:

* ``flow/pdn.tcl``: the mesh pairs' stripes 5.0 um apart (were 4.0 um);
  each pair still lies between the straps of one pad;
* ``flow/pad_straps.tcl``: on TopMetal2 a strap is cut 5.0 um round the
  other net's shapes (3.0 um before), ends 5.0 um short of its own net's
  shapes beside it (2.1 um) and is slit 5.0 um apart where wider than
  30 um (3.0 um). TopMetal1, which has no such rule, keeps its figures.

At the main level the north and south VDD straps now have two pieces
each, in place of the three that the two gaps of each in the list above
show; the east and west VDD pads have two TopMetal2 pieces and two via
arrays each, and the VSS pads three TopMetal1 pieces each (the floorplan
log's FLW-0707 lines). On the floorplan grids of both levels at b4287df the
deck finds no marker.

The builds
----------

The two levels were built side by side from an empty ``build/`` at
b4287df, with their thread counts of earlier builds (the main level 8, the
compact level 7), from 20:30: ``make FLOW_VARIANT=base NUM_CORES=8 gds``
and ``make FLOW_VARIANT=compact NUM_CORES=7 keepout-gds``. The compact
level's fill was stopped at 00:36, while the main level's fill held 26 GB
and 13 GB were left, and ran again after it. Times are the stage logs'
(the two levels shared the machine throughout):

=====================  ==============  ==============
Stage ends             Main level      Compact level
=====================  ==============  ==============
placement              20:45           20:37
tree and clock step    20:57           20:49
global route           21:43           21:09
detailed route         22:33           22:37
ECO passes             23:47 (five)    00:11 (six)
finish step            23:53           00:16
fill                   00:48           01:39
=====================  ==============  ==============

Main level. The ECO passes changed 723, 82, 29, 7 and 1 cells, as in
rel15, and rerouted 1,180, 168, 54, 9 and 1 nets. The final database holds
45,650 standard cells of 931,616 um2, rel15's figures
(``scripts/utilization.tcl``: 52.69% against 52%).

Compact level. The ECO passes changed 266, 21, 23, 12, 1 and 1 cells;
passes 5 and 6 followed because passes 4 and 5 each left one net over the
antenna ratio on their new wires, and pass 6 is the last that the flow
allows. Rel14 took five passes (266, 25, 21, 12 and 1), so from the second
pass on the layout is not rel14's. After pass 6 the flow's own timing reads
setup +0.169 ns (slow) and hold +0.051 ns (fast).

Sign-off of the main level
--------------------------

``signoff run signoff/fsa_chip.toml -j 5 --record --out
build/signoff/full`` on the final database and filled GDS, from 00:48,
beside the compact level's fill and checks::

   SIGNOFF OPEN fsa_chip (not signed off): 27 passed; open: mutants,
   goals; not applicable: frozen, rebuilt, levels, faults, record

Both open items are on the pending list: the busy goal (32.8 against 90)
and the mutant check, 25 of 30 (control 20 of 20), where sign-off's proof
of mutant 30 ran out of its 20 s of processor time again. Every other item
passed, DRC with 4 of 4 items (the kit's main rules, density, wells and
the project's own deck) and LVS 27 of 27. Sign-off's figures equal rel15's
on its database of the earlier grid in every line below:

==========================  ================================================
Setup, func and bist        +0.139 ns slow, +2.272 typical, +2.793 fast
Setup, shift                +3.228 ns slow, +5.500 typical, +6.760 fast
Hold                        +0.166 ns slow, +0.098 typical, +0.050 fast
Clock-pin slew              114.7 ps at typical
Port skew                   0.285 ns worst
IR drop                     0.234% (2.81 mV)
Power, virus window         93.15 mW
Logic cells                 30,324 (sign-off's count)
Placed cells                45,650; utilization 50.83% (sign-off's count)
Wire                        4,857,929 um, 387,446 vias, 0 um on TopMetal1
                            and TopMetal2
Bench                       twelve runs in 101 s
Coverage                    lines 98.9%, branches 97.4%
==========================  ================================================

By these figures the grid's change left the main level's cells, wires
and timing as they were; the databases were not compared byte for byte,
since rel15's are gone with the machine.

Sign-off ran the project's deck as its own (``drc/own0.log``): 3,821
TopMetal2 polygons, no TM2.bR item.

The compact level's layout
--------------------------

After its fill (00:48 to 01:39), ``signoff run
signoff/fsa_chip-compact.toml --only drc,lvs,antenna -j 4 --out
build/signoff/compact-layout`` started at 01:39. The antenna check passed
(1 of 1 items, 104 s); its LVS extraction and the kit's DRC decks were
still running at 02:03, when the session's work was landed, so the run
gave no DRC or LVS verdict, and the run's end is not on record. The rest of
the level's sign-off was not started, so its timing, power, IR drop,
function and goals are not judged on this build.

Project checks
--------------

=========================  ======================  ======================
Check                      Main level              Compact level
=========================  ======================  ======================
``make check-tm2-rules``   PASS, 0 TM2.bR          PASS, 0 TM2.bR
                           (3,821 TopMetal2        (3,521 polygons)
                           polygons)
``make check-keepout``     PASS (fill on every     PASS (no fill below
                           layer, as before)       TopMetal2)
``scripts/utilization``    52.69% (52%)            65.32% (65%)
``scripts/clock_skew``     SRAM lead 1.201 ns      not run
=========================  ======================  ======================

The scan shift, four-state check, power ratio and IR maps of ``make
checks`` did not run at either level in this session: the power ratio's
netlist build alone takes about 100 minutes, and the IR maps read its
activity file. The ECO level was not built: its build, fill and sign-off
take about three hours, which the session did not have after the two
levels' builds. Its last build (rel16) has the earlier grid.

CI
--

``.ci/run`` with HOME unset on a clean clone of b4287df, from 23:31 at nice
10 beside both levels' builds: passed in 51 minutes. The function checks
ended ``SIGNOFF PARTIAL`` with the mutant check open under its pending row
(25 of 30), the bench runs took 110 s, the TopMetal2 case passed (a failure
at 4.0 um, a pass at 5.0 um), and both levels' placement, floorplan checks
and early sign-off passed on the new grid. The commits after b4287df
change the check's handling of a layout without TopMetal2, the sign-off
IR feed points, records and documents.

Not run, and left
-----------------

* The ECO level's build and sign-off on the new grid, the compact level's
  sign-off beyond its antenna check, and the main and compact levels'
  scan shift, four-state check, power ratio and IR maps (above).
* The releases' own GDS files were not checked for TM2.bR; they were
  drawn by the grid code of 7f6edb7 (the same mesh spacing and strap
  clearances since release 1.0), and the integration notes list the rule
  as a known issue of every release.
* The kit's deck's TM2.bR, which finds nothing in this KLayout, was left as
  the kit has it; the project's deck stands beside it.
* The previews of the floorplan grids were made by a script outside the
  repository (TopMetal2 special wires and the pads' TopMetal2 pin and
  obstruction boxes written to a GDS); the checks of record are those on
  the final GDS files, by sign-off and ``make check-tm2-rules``.
