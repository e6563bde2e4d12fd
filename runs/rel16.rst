The ECO level within its frozen goals: rel16
============================================

Rel15's ECO level rerouted 2,004 nets against the frozen check's goal of
at most 2,000. Rel16 finds the cause in the hold margin of its first pass,
builds the level again with its passes repairing only the hold that fails
(23f6ce2), and shows that the main and compact levels, whose ECO command is
unchanged, give the databases that rel15 and rel14 judged. It ran in two
clones, each with ``build/`` linked to a folder of its own under
/var/cache, besides the trials and CI clones named below:

* rel15's clean clone, moved to 23f6ce2: ``NUM_CORES=8 make
  FLOW_VARIANT=eco keepout-gds handoff-netlist`` from 21:31, which first
  reruns the main level's ECO stage (its stamp reads ``flow/eco.tcl``),
  then ``make FLOW_VARIANT=eco signoff-level``, by a shell script outside
  the repository;
* rel14's compact-level clone, moved to 23f6ce2: ``NUM_CORES=7 make
  FLOW_VARIANT=compact eco`` from 21:31, the thread count of its build.

Cause
-----

The ECO level's first step timed the main level's final database on the
kit's libraries at setup -0.063 ns (3 endpoints, slow corner) and hold
+0.004 ns (fast corner), and pass 5 of rel15 then reported::

   [INFO RSZ-0046] Found 403 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 121 hold buffers.
   [INFO FLW-1003] 743 new, resized or reconnected cells
   [INFO FLW-1004] 863 nets to route again
   [INFO FLW-1024] 583 nets on SRAM pins that touch a GCell line, near them, to route again

No hold path failed: the 403 endpoints were those under the flow's 0.05 ns
hold margin, which ``flow/eco.tcl`` applied on top of the constraints' 50
ps of hold uncertainty. Setup needed 8 resized cells and 2 pin swaps. The
ECO passes time on sign-off's extraction (rel15's ECO level: +0.027 ns of
fast hold in the flow and in sign-off), so the margin serves no check
there, and an ECO on a frozen database should change only what fails.
23f6ce2 makes the margin a setting, ``ECO_HOLD_MARGIN``: 0.05 ns at the main
and compact levels (their command is unchanged), 0 at the ECO level, where
it is written into the level's ``eco.settings`` for its stage stamp.

A first trial, before the cause was found, kept the margin and narrowed the
SRAM-net rule of 60c3f4b instead: SRAM pins near the GCells of the new
global routes, after the incremental global route, rather than near the pin
boxes of the nets to route. On a copy of rel15's pass-5 inputs (four
threads, stopped before the detailed route), the new routes of the 1,644
nets on changed cells covered 13,838 GCells, and the SRAM nets within
reach of them were:

======  ==================================  ==================================
Reach   Routes of every net on the changed  Routes of the 863 nets that had
        cells                               wires
======  ==================================  ==================================
2       330                                 122
4       459                                 268
6       584                                 426
8       665                                 585
======  ==================================  ==================================

Rel15's rule took 583 there. A detailed-router box is 7 GCells, so a reach
under 6 is not founded, and at 6 or more the new rule takes as many nets as
the old one: the changed cells lie beside the SRAMs. The trial was dropped
and its script not kept.

The main and compact levels
---------------------------

The main level's ECO stage, rerun at 23f6ce2 (eight threads, 21:31 to
22:17), went through the same five passes (723, 82, 29, 7 and 1 cells) and
wrote ``5_route.odb`` equal to rel15's byte for byte (sha1 b53c5e23...); the
finish step's and the fill's stamps, which read that database's content,
were unchanged, and neither ran. The compact level's ECO stage, rerun at
seven threads (21:31 to 22:18), went through its five passes (266, 25, 21,
12 and 1 cells) and wrote ``5_route.odb`` equal to rel14's byte for byte
(sha1 45c62edd...). Both levels are therefore the layouts judged in rel15
and rel14, with the same sign-off configuration.

The ECO level
-------------

.. image:: img/rel16_eco_routed.png
   :width: 400
   :alt: Routed ECO level of rel16 after its seventh ECO pass, fill not drawn

The first step on the kit's libraries read the main level's final database
as in rel15 (setup -0.063 ns at 3 endpoints, slow corner; hold +0.004 ns,
fast corner), and the three passes followed with the ECO level's hold
margin of 0:

====  =====  ====  =========  =========  ==================================
Pass  Cells  Nets  Setup      Hold       Note
====  =====  ====  =========  =========  ==================================
5     12     4     +0.083 ns  +0.003 ns  8 resized and 2 pin swaps for
                                         setup, 1 hold buffer; 0 SRAM nets
6     1      1     +0.094 ns  +0.003 ns  1 pin swap (setup margin)
7     1      1     +0.094 ns  +0.003 ns  1 pin swap; no antenna violation
====  =====  ====  =========  =========  ==================================

Cells are the new, resized or reconnected cells; nets are those routed
again, besides the SRAM nets of 60c3f4b's rule (none in any pass). Setup is
at the slow corner and hold at the fast one, on the scaled extraction after
the pass. Each pass's detailed route ended at 0 violations and each
antenna check at 0 nets. The passes took 22:18 to 22:39.

The finish step and the fill (keep-out free below TopMetal2) ran from 22:39
to 23:18. Sign-off, ``signoff run signoff/fsa_chip-eco.toml -j 8 --record``
from ``make FLOW_VARIANT=eco signoff-level`` (23:18 to 00:20, beside the
level's checks)::

   SIGNOFF FAIL fsa_chip-eco (not signed off): 27 passed; failed: mutants, goals;
   not applicable: lock, rebuilt, levels, faults, record

The frozen check passed (5 of 5) and its goals with it: 1 cell added, 0
removed, 8 resized, 5 moved and 39 nets rerouted, against 1,000, 0, 1,000,
1,000 and 2,000 (rel15: 394, 0, 9, 125 and 2,004). The goals check failed
on the busy goal (pending) and on the pending row of rel15's miss, under
which nothing now fails; 2676a3d removes it. The mutant check read 25 of 30:
mutant 30's proof ran out of its time again (below). Every other item
passed:

==========================  ================================================
Setup, func and bist        +0.094 ns slow, +2.252 typical, +2.778 fast
Setup, shift                +3.184 ns slow, +5.462 typical, +6.699 fast
Hold                        +0.114 ns slow, +0.058 typical, +0.003 fast
Clock-pin slew              115.7 ps at typical
Port skew                   0.285 ns worst (slow corner)
IR drop                     VDD 0.198% (2.38 mV), VSS 0.235% (2.82 mV)
Power, virus window         93.41 mW
Placed cells                45,651; utilization 50.83% (sign-off's count)
Wire                        4,857,974 um, 387,458 vias, 0 on TopMetal1
                            and TopMetal2, 0 router violations
DRC                         591 rules and density, 0 markers, with fill and
                            seal ring; Activ 35.65%, GatPoly 15.51%, Metal1
                            to Metal5 39.08 to 47.96%
LVS                         504,890 instances, 45,922 nets, 70 ports
Bench                       twelve runs in 69 s; gatesim 24 of 24
==========================  ================================================

With the pending row removed (2676a3d), sign-off ran again on the same
build, ``signoff run signoff/fsa_chip-eco.toml -j 8 --record`` from 00:23
to 01:23, while the level's checks ended::

   SIGNOFF FAIL fsa_chip-eco (not signed off): 27 passed; failed: mutants; open: goals;
   not applicable: lock, rebuilt, levels, faults, record

Its figures equal the first run's but for the bench's time (77 s); the
goals check is open on the busy goal alone, and the mutant check again read
25 of 30 on mutant 30's proof.

The level's ``make checks`` (from 23:18, on the netlist that it hands off)
passed in whole:

* scan shift: four chains of 2313, 2313, 2314 and 1193 flops flush;
* four-state check: 1,173 samples over 10 us after reset;
* power ratio: virus 86.78 mW against workload 23.82 mW of core power,
  3.643 (at least 1.3);
* utilization 52.69% (target 52%, within 1 point);
* SRAM clock lead over the registers 1.215 ns (mean, slow corner);
* IR maps at 1.25 times the virus power: VDD 3.00 mV, VSS 3.57 mV;
* keep-out: nothing below TopMetal2 and no fill there, and the drawn
  Metal2 wire rejected;
* the first step counted 94 failing endpoints under the raised
  uncertainty of its failing case, and the IR maps and the power window
  cut rejected their broken inputs.

The fast hold of +0.003 ns is the database's own margin on the kit's
libraries (+0.004 ns before the passes): the ECO level no longer adds the
main level's 0.05 ns above the constraints' hold uncertainty. Rel15's level
ended at +0.027 ns with 121 hold buffers more.

The mutant check
----------------

The check sits at its bar (26 of 30), and one of the 26 is mutant 30,
which changes no output and counts as caught only once sign-off's prover
shows that. Rel16's runs of it, on the same RTL and bench:

==============================  ==============================  ==  ===================
Run                             Beside it                       -j  Result
==============================  ==============================  ==  ===================
the check alone, clone of       two pass-5 trials, 4 threads    8   26 of 30, 571 s
1029b86, 21:18                  each (load 11 at 21:26)
the check alone with the trial  the main and compact levels'    4   25 of 30, mutant 30
configuration below, 21:34      ECO stages, 8 and 7 threads         undecided
CI of 23f6ce2, 22:22            the ECO level's passes, 8       8   26 of 30, 611 s
                                threads
ECO level's sign-off, 23:18     the level's checks              8   25 of 30, mutant 30
                                                                    undecided
ECO level's sign-off again,     the level's checks              8   25 of 30, mutant 30
00:23                                                               undecided
the check alone (ECO level's    nothing (the machine idle)      8   25 of 30, mutant 30
configuration), 01:25                                               undecided
CI of 8154af9, 01:41            nothing                         8   25 of 30, open under
                                                                    the new row
==============================  ==============================  ==  ===================

Sign-off writes each proof's command beside its log. Mutant 30's is ABC
under ``prlimit --cpu=20``, so the prover gets 20 s of processor time. Its
proof input, copied while the first run above went on, was given to the
same ABC command by hand: it needed 23.3 s (load about 11), 21.3 and
23.8 s (load about 4), 22.3 to 23.7 s with four copies side by side (load
about 9), and
26.5 to 29.4 s with the machine otherwise idle (01:23), 17.3 s of a 20.5 s
run in one step (``&scorr``). A passing run's log shows the proof
ending 19.5 s after its command was written. The verdict therefore turns on
the machine's speed at that minute, and not on the design or the bench.

Since the check misses its bar in most runs for a cause in the command,
the miss now stands in the pending list as a 'tool:' row for every level
(``fsa_chip*:mutants:all``), with the figures above. Where the proof ends
in time, sign-off reports the row as unused and the check fails on that,
so neither the row nor its absence gives a steady verdict. No own check
stands in: a proof of the mutant would repeat sign-off's.

The trial configuration added the core-side pins of the ``scan_en`` and
``test_mode`` pads to the ``[[inserted]]`` table's held inputs, since
survivor 20 shows only when a clock gate's test pin rises and sign-off sets
such a mutant aside where that input is held. It was not set aside: its
set-aside analysis reached its own time limit without a result. The trial
was not kept. No new test was found for survivors 10, 19, 20 and 31; the
checks document gives why each stands.

CI
--

``.ci/run`` on a clean clone of 23f6ce2 (HOME unset, ``NUM_CORES`` as CI
leaves it, 8), 22:22 to 22:52, beside the ECO level's passes: passed.
Design, bench (twelve runs in 70 s), coverage (lines 98.9%, branches 97.4%)
and mutants (26 of 30, control 20 of 20), the unit benches, both levels'
placement with the floorplan checks, their failing cases and early
sign-off, and the placement checks' failing case.

Again on a clean clone of 8154af9, which adds the mutant check's pending
row, from 01:41 with nothing else running: passed in 29 minutes. The
function checks ended ``SIGNOFF PARTIAL`` with the mutant check open under
the new row (25 of 30, mutant 30 undecided; bench runs 83 s), and every
later target of ``make ci`` passed as above.

Not run, and left
-----------------

* No level is signed off. The busy goal is open at every level (pending
  list), and the ECO level's sign-off fails the mutant check on mutant
  30's proof time; the main level's sign-off of rel15 and rel16's CI run
  passed it on the same RTL and bench.
* The main and compact levels were not judged again: their routed
  databases equal those that rel15 and rel14 judged, and their sign-off
  configuration has not changed since but for the pending list (the ECO
  level's row gone, the mutant check's row added in 8154af9). Their fill,
  hand-off and checks were not rerun.
* Passes 6 and 7 each swapped the inputs of one cell for the flow's 0.1 ns
  setup margin (+0.083 and +0.094 ns before them), a change that sign-off's
  limits do not need; it was left, as the frozen goals hold with it.
* The rejected SRAM-net trial's script was not kept; 60c3f4b's rule stands
  at every level, and took no net at the ECO level here.
* No release or ``--release`` run was made.
