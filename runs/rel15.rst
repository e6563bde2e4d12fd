The repairs judged whole: rel15
===============================

Rel15 judges every level of the repaired RTL in whole with the final flow:
the main level's fill, DRC, LVS, bench and project checks, which rel14 did
not reach; the ECO level, built again from the main level's final database;
and the compact level's project checks and hand-off, which rel14 stopped.
It ran in three clones, each with ``build/`` linked to a folder of its own
under /var/cache:

* rel15: a clean clone of 5d62b4f (the flow of 5788614, rel14's final
  commit), ``NUM_CORES=8 make FLOW_VARIANT=base eco`` from 15:24, then the
  steps of ``make signoff-build`` without the compact level (the main
  level's GDS, its sign-off and checks beside the ECO level's build, then
  the ECO level's sign-off and checks), by a shell script outside the
  repository from 17:21. The clone moved to 3dc3881 before the ECO level
  (below); that commit changes one Makefile recipe of the ECO level, which
  no stage of the main level reads. At 19:14 that script was replaced by
  one that started the ECO level's ``signoff-level`` as soon as its GDS
  was made, beside the main level's checks, to save the wait for them.
  That sign-off was stopped at 19:20, once it had failed its crossing
  check on a pending row that nothing failed under (the ECO level's rows
  from rel13); the clone moved to ee9c4c0, which removes the three rows,
  and ``signoff run signoff/fsa_chip-eco.toml -j 8 --record`` ran again
  from 19:20 beside the level's checks, which went on.
* rel14's main-level clone (79b051b), whose routed database was kept: its
  fill from 15:24 (``NUM_CORES=6 make FLOW_VARIANT=base gds``), then
  sign-off with the final pending list (the one file taken from 5d62b4f),
  ``signoff run signoff/fsa_chip.toml -j 6 --record`` from 16:06, and
  ``make checks`` beside it. From 17:13 the same clone, with 3dc3881's
  Makefile line, ran the ECO level's ECO passes (``NUM_CORES=4 make
  FLOW_VARIANT=eco eco-route``) as an early look.
* rel14's compact-level clone (5788614), whose final database was kept:
  ``make FLOW_VARIANT=compact checks`` from 15:30, then ``make handoff`` and
  ``make handoff-readback`` at that level from 17:00.

The main level at the final commit
----------------------------------

The clean build of the final flow gave rel14's main-level databases byte
for byte: the synthesis, floorplan, placement and clock-tree databases, the
detailed route (``5_2_route.odb``) and the routed database after the ECO
passes (``5_route.odb``, sha1 b53c5e23...), through the same five passes
(723, 82, 29, 7 and 1 cells). Only the global route's database differs in
its bytes; its log differs from rel14's in folder names and run times
alone (the same overflow, wire, repairs and slacks). The main level at the
final commit is therefore the layout that rel14 built at 79b051b, and the
sign-off below, made on that database in rel14's clone, judges it.

Stage minutes of the clean build (from its logs; beside the other clones'
runs):

=====================  =======  ==============================================
Stage                  Minutes  Note
=====================  =======  ==============================================
synthesis, floorplan,  6        from 15:24
placement
tree and clock step    7        to 15:37; hold repair ends at -0.237 ns
global route           40       to 16:17; overflow 0; repairs end at setup
                                -0.131 ns and hold -0.322 ns on the flow's
                                estimates (the clock skew of rel14's record)
detailed route         26       to 16:43; 0 violations, antennas 0
ECO, five passes       38       to 17:21: 723, 82, 29, 7 and 1 cells
finish step            5        to 17:26
=====================  =======  ==============================================

Sign-off of the main level
--------------------------

``signoff run signoff/fsa_chip.toml -j 6 --record`` in rel14's clone, on
its final database and filled GDS, 16:06 to 16:58::

   SIGNOFF OPEN fsa_chip (not signed off): 27 passed; open: goals;
   not applicable: lock, frozen, rebuilt, levels, faults, record

The open item is the busy goal, 32.8 against 90, on the pending list. Every
other item passed: design, size, structure, equivalence (6 of 6), crossings
(13 of 13), placement, antenna (every net), parasitics, electrical (28 of
28), slack (57 of 57), corners, bench (17 of 17 items; twelve runs in 71 s),
grid, coverage, power, exceptions, constrained, clocks (33 of 33), sdc,
routing, macros, gatesim (24 of 24), ir, rtl, mutants, LVS (504,902
instances, 45,921 nets and 70 ports compared, no open or short) and DRC
(591 rules and density, 0 markers, with fill and seal ring; the 1,069 pad
exit markers inside the kit's pad cells are not counted, as before).

==========================  ================================================
Setup, func and bist        +0.139 ns slow, +2.272 typical, +2.793 fast
Setup, shift                +3.228 ns slow, +5.500 typical, +6.760 fast
Hold                        +0.166 ns slow, +0.098 typical, +0.050 fast
Clock-pin slew              114.7 ps at typical
Port skew                   0.285 ns worst (slow corner)
IR drop                     0.234% (2.81 mV)
Power, virus window         93.15 mW
Logic cells, registers      30,324 and 8,133 (sign-off's count)
Placed cells                45,650; utilization 50.83% (sign-off's count)
Wire                        4,857,929 um, 387,446 vias, 0 router violations
Density                     Activ 35.58%, GatPoly 16.33%, Metal1 to Metal5
                            40.04 to 48.93%, TopMetal1 53.64%, TopMetal2
                            52.44%
Coverage                    lines 98.9%, branches 97.4%
Mutants                     26 of 30, control 20 of 20
==========================  ================================================

In the clean build's clone, ``make FLOW_VARIANT=base signoff-level`` ran
the same sign-off on that clone's own GDS (``-j 8 --record``, from 18:02),
beside the ECO level's build and the level's checks. From 18:06 its
processes ran at nice 8, to leave the processors to the ECO level's build::

   SIGNOFF FAIL fsa_chip (not signed off): 26 passed; failed: mutants; open: goals

Every figure of its report equals the run above but two: the bench's time
(69.8 s) and the mutants, 25 of 30 caught. Mutant 30 (channel 0's
sequencer, a bit of the step stuck in a compare that changes no output) was
counted as a survivor: sign-off counts a mutant whose proof is still
undecided after about a minute as one, and its proof did not end in time
(this run was at a lower priority on a loaded machine; the ECO level's
runs below failed the same way at normal priority). The run above proved it
equivalent and drew another, which the bench caught (26 of 30). The check alone again
in that clone, ``signoff run signoff/fsa_chip.toml --only mutants -j 6``
from 18:54 beside the ECO level's fill and the level's checks, at normal
priority: ``PASS mutants 2 of 2 items``, 26 of 30 with mutant 30 proved
equivalent. The RTL and bench are those of every level's sign-off. The check
sits at its bar (26 of 30 needed), so a run in which that proof times out
fails; CI's run of 3dc3881 beside the builds failed the same way (below),
and so did the ECO level's sign-off. The clean clone's ``make checks``
beside its sign-off passed with the figures below.

The project's checks (``make checks``, beside it, on the flow's final
netlist and SPEF) all passed, in rel14's clone and again in the clean
clone, with the same figures:

* scan shift: four chains of 2313, 2313, 2314 and 1193 flops (one lockup
  latch) flush;
* four-state check: 1,173 samples over 10 us after reset;
* power ratio: virus 86.50 mW against workload 23.64 mW of core power,
  3.659 (at least 1.3);
* utilization 52.69% (target 52%, within 1 point);
* SRAM clock lead over the registers 1.201 ns (mean, slow corner);
* IR maps at 1.25 times the virus power: VDD 2.98 mV, VSS 3.56 mV (limit
  24 mV);
* the IR maps rejected both broken technology LEFs, and the power window
  cut rejected the broken SAIF.

The ECO level
-------------

.. image:: img/rel15_eco_routed.png
   :width: 400
   :alt: Routed ECO level of rel15 after its seventh ECO pass, fill not drawn

The first ``make FLOW_VARIANT=eco eco-route``, in rel14's clone at 17:00,
stopped at once::

   /bin/sh: 1: cannot create .../results/ihp-sg13g2/fsa_chip/eco/eco.settings: Directory nonexistent

The recipe writes the level's pass setting before the ECO stage that makes
the level's results folder; the ECO levels of rel13 and earlier ran in
builds where that folder existed, so a clean ``make signoff`` would have
stopped here. 3dc3881 makes the folder first. With it the early look in
rel14's clone (four threads, 17:13 to 17:55) and the clean build's ECO
level (eight threads, from 18:02) gave the same passes. The first step,
on the kit's libraries and sign-off's extraction, read the main level's
final database at setup -0.063 ns (3 failing endpoints, slow corner) and
hold +0.004 ns (fast), and the passes went on:

====  =====  =========  =========  ===================================
Pass  Cells  Setup      Hold       Note
====  =====  =========  =========  ===================================
5     743    +0.041 ns  +0.027 ns  from -0.063 ns and +0.004 ns
6     24     +0.106 ns  +0.027 ns
7     2      +0.106 ns  +0.027 ns  no antenna violation in its report
====  =====  =========  =========  ===================================

Setup is at the slow corner and hold at the fast one, on the scaled
extraction after the pass. Every pass's detailed route ended at 0
violations, and the seventh pass found no limit miss and no gate over the
antenna ratio, so no further pass followed. The finish step and the fill
(with the keep-out left free below TopMetal2) ran from 18:38 to 19:14.

Sign-off of the ECO level, ``signoff run signoff/fsa_chip-eco.toml -j 8
--record`` from 19:20 to 20:16 (the second start, above)::

   SIGNOFF FAIL fsa_chip-eco (not signed off): 27 passed; failed: mutants, goals;
   not applicable: lock, rebuilt, levels, faults, record

Two items failed:

* goals: the frozen check's goal on rerouted nets, ``nets_rerouted: 2004
  (at most 2000)``, besides the busy goal on the pending list. The frozen
  check itself passed (5 of 5: no change of ports, pins, pin order, outline
  or logic) and counted 394 cells added, 0 removed, 9 resized and 125
  moved. The passes named 891 nets on the cells that they changed (863, 27
  and 1) and 767 nets on SRAM pins that touch a GCell line near those (583
  and 184), which 60c3f4b routes afresh against the detailed router's stop
  on such pins; the other 346 of the 2,004 are nets whose wires changed in
  the incremental detailed route, which were not read one by one. The
  SRAM-net rule takes the pin boxes of the nets to route widened by 8
  GCells; a rule by the new guides would take fewer nets. It was not
  written in this session, and the level was not built again.
* mutants: 25 of 30, mutant 30's proof undecided, as in the clean clone's
  main-level sign-off. The check alone again, ``signoff run
  signoff/fsa_chip-eco.toml --only mutants -j 6`` from 20:03 (beside the
  level's checks and the end of its sign-off), read 25 of 30 the same way.

Every other item passed: design, size, structure, placement, crossings (13
of 13), antenna, frozen, equivalence (6 of 6), parasitics, bench (twelve
runs in 76 s), electrical (28 of 28), grid, slack (57 of 57), constrained,
exceptions, clocks, corners, sdc, coverage, routing, macros, power, gatesim
(24 of 24), ir, rtl, DRC (591 rules and density, 0 markers, fill and seal
ring) and LVS (503,528 instances, 46,315 nets and 70 ports compared).

==========================  ================================================
Setup, func and bist        +0.106 ns slow, +2.253 typical, +2.778 fast
Setup, shift                +3.182 ns slow, +5.460 typical, +6.699 fast
Hold                        +0.160 ns slow, +0.100 typical, +0.027 fast
Clock-pin slew              115.7 ps at typical
Port skew                   0.284 ns worst (slow corner)
IR drop                     VDD 0.198% (2.38 mV), VSS 0.235% (2.82 mV)
Power, virus window         93.43 mW
Placed cells                46,045; utilization 50.97% (sign-off's count)
Wire                        4,870,209 um, 389,498 vias, 0 on TopMetal1
                            and TopMetal2
Density                     Activ 35.66%, GatPoly 15.51%, Metal1 to Metal5
                            39.10 to 47.97%, TopMetal1 52.66%, TopMetal2
                            52.44%
==========================  ================================================

The level's ``make checks`` ran beside its sign-off, from 19:14, on the
netlist that it hands off: the scan shift flushed all four chains (2313,
2313, 2314 and 1193 flops, one lockup latch) and the four-state check
passed (1,173 samples). The power ratio, whose simulation build takes
about an hour on this machine, and the checks after it had not ended when
the session's work was landed, and were stopped: utilization, the clock
measurement, the IR maps and the failing cases did not run at this level.

The compact level's checks and hand-off
---------------------------------------

On rel14's compact level (the final database of 5788614, SIGNOFF OPEN with
27 passed in rel14), ``make FLOW_VARIANT=compact checks`` passed in whole:

* scan shift: 2313, 2313, 2314 and 1193 flops (hand-off netlist);
* four-state check passes;
* power ratio: virus 86.32 mW against workload 23.17 mW, 3.726;
* utilization 65.32% (target 65%, within 1 point);
* SRAM clock lead 1.142 ns (mean, slow corner);
* IR maps at 1.25 times: VDD 2.89 mV, VSS 3.60 mV;
* the ECO passes' diode step gave each listed pin its diode in both runs;
  the IR maps' and power window's failing cases were rejected.

``make handoff FLOW_VARIANT=compact`` then wrote the level's views (the
stages' stamps unchanged, nothing rebuilt) and ``make handoff-readback
FLOW_VARIANT=compact`` read all of them back on the kit's Liberty:
``HANDOFF READBACK PASS`` (15 views; 44,143 cells with 8,133 scan flops, 11
SRAMs and 371 antenna diodes; no fill in the keep-out below TopMetal2) and
rejected every broken copy, among them its own GDS with one fill square in
the keep-out. No release was made of it.

CI
--

``.ci/run`` on a clean clone of 3dc3881 (HOME unset, ``NUM_CORES=6``, from
17:44, beside the builds) failed in 13 minutes: design, coverage (lines
98.9%, branches 97.4%) and bench (twelve runs in 72 s) passed, and the
mutant check read 25 of 30, mutant 30's proof undecided as above. ``make
ci`` stops at its first failing target, so the unit benches and the two
levels' placement steps did not run in it. Again on a clean clone of
1b406c3 (the record's first commit; HOME unset, ``NUM_CORES`` as CI leaves
it, 8), from 20:19 with the ECO level's checks the only other work: design,
bench (twelve runs) and coverage passed, and the mutant check read 25 of 30
in the same way, mutant 30 undecided; CI failed there in 16 minutes. The
targets of ``make ci`` after that check then ran by hand in the same clone
(20:35 to 21:03): the unit benches, both levels' placement with the
floorplan checks, their failing cases and early sign-off, and the placement
checks' failing case all passed.

Of the seven runs of the mutant check in rel15, two proved mutant 30
equivalent and passed (the main level's sign-off in rel14's clone at
16:06, and the check alone in the clean clone at 18:54) and five left it
undecided and failed (CI at 17:44 and 20:19, the clean clone's main-level
sign-off, the ECO level's sign-off and its rerun), at machine loads from
about 1 to 15; the failures do not follow the load. The landing CI runs
the same check and can fail the same way.

The keep-out
------------

823eafb adds the keep-out check of the final GDS (``scripts/keepout_gds.py``,
``make check-keepout`` and its failing case, both now in ``make checks``;
the checks document gives what it reads). It was run by hand on the three
levels' final GDS, with the same commands, after the checks above had
started: the main level has no drawn shape below TopMetal2 in the keep-out,
and fill on Activ, GatPoly, Metal1 to Metal5 and TopMetal1 there; the ECO
level (rel15) and the compact level (rel14's GDS) have nothing below
TopMetal2 there. A Metal2 wire drawn 5 um into the keep-out of a copy of
each level's unfilled GDS was rejected, and with ``fill=none`` the main
level's GDS failed on its fill.

Not run, and left
-----------------

* No level was signed off: the busy goal is open everywhere (pending
  list); the ECO level fails its goal on rerouted nets (2,004 against
  2,000) and, with the clean clone's main-level sign-off, the mutant check
  (mutant 30's proof). The ECO level was not built again with a tighter
  SRAM-net rule; that rule is the next change.
* The compact level was not rebuilt: its database is rel14's at 5788614;
  3dc3881 to ee9c4c0 change the ECO level's recipe, the checks and the
  pending list, which its stages do not read.
* No release or ``--release`` run was made of any level.
* The mutant check sits at its bar; the four survivors that the bench
  misses and mutant 30's proof time-out are listed in the README.
