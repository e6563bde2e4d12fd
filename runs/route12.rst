The ECO without clock leaf resizing: route12
============================================

This run took route10's routed database (5_3_fillcell.odb of 40b472e)
through the ECO stage of 5dde204 with 6 threads, then the finish step, the
fill and sign-off (8 threads). It differs from route11 in the stage alone:
the first pass no longer puts clock leaf buffers a size up, and an SRAM
input over its slew limit was to get a buffer beside the pin. The three
passes took 25 minutes, the finish step 4 and the fill 27.

What changed and why
--------------------

In route11 the leaf resizing raised sign-off's count of clock pins over
150 ps at the typical corner from 56 to 70 (worst 250 to 326 ps), after the
resized buffers' nets were routed again. Without it the tree stays as the
flow built it, and only the nand_clk pad's new buffer moves clock arrivals.

=================  ==========================  ==========================  ==========================
Figure             pass 1                      pass 2                      pass 3
=================  ==========================  ==========================  ==========================
before, setup      -0.336 ns                   +0.109 ns                   +0.109 ns
before, hold       -0.054 / -0.038 ns          +0.045 / -0.070 ns          +0.053 / +0.051 ns
changes            pad buffer on nand_clk,     1 repair_design buffer,     1 limit driver buffered,
                   19 repair_design buffers,   2 resized, 1 limit          2 diodes
                   8 limit drivers buffered,   driver buffered, 10 hold
                   2 weak drivers, 58 hold     buffers, 8 diodes
                   buffers
nets routed again  555                         56                          4
router             2,688 to 0 in 5 rounds      589 to 0 in 6 rounds        119 to 0 in 4 rounds
antenna nets       7                           2                           0
after, setup       +0.109 ns                   +0.109 ns                   +0.109 ns
after, hold        +0.045 / -0.070 ns          +0.053 / +0.051 ns          +0.052 / +0.051 ns
=================  ==========================  ==========================  ==========================

Hold is slow / fast, on the stage's own extraction with sign-off's scale.
Two faults of the stage showed in its logs and were not mended in this run:

- The step for SRAM inputs logged no pin (FLW-1017) in any pass, although
  the final report lists three A_DIN pins of one page buffer over their
  0.595 ns limit. Why the step did not see them was not found.
- The step's count (FLW-1016, 29, 21 and 21) counts every driver that it
  looked at, pad cells that it leaves alone included; it buffered 8, 1 and
  1 drivers.

The weak-driver step buffered the held-command clock gate's one-drive nand3
(1.746 ns stage) and one nor2b in the first pass, which is what closed
route10's setup miss.

Sign-off
--------

``signoff run signoff/fsa_chip.toml -j 8 --record --out build/signoff/full``
on the clone at 85304db (the flow of 5dde204 and the pending list without
the slack and DRC rows), 42 minutes::

   SIGNOFF OPEN fsa_chip (not signed off): 23 passed; open: mutants,
   routing, clocks, electrical, goals; not applicable: lock, frozen,
   rebuilt, levels, faults, record

===========  =====================================================================
Check        Result
===========  =====================================================================
slack        pass, 57 of 57 items: setup +0.109 ns slow (func, bist), +2.725 ns
             slow (shift); hold +0.052 ns slow and +0.051 ns fast in every mode
electrical   open: 3 inputs of page buffer 5's SRAM over their 0.595 ns slew
             limit at the slow corner (worst A_DIN[49] at 0.640 ns); no
             capacitance or fanout miss
clocks       open: 56 of 8,000 clock pins over 150 ps at the typical corner,
             worst 249.8 ps, as route10; port skew passes (worst 0.295 ns)
drc          pass, 0 markers
lvs          pass, 27 of 27
antenna      pass
ir           pass: VDD 0.126% (1.51 mV), VSS 0.117% (1.41 mV) at the virus power
power        pass: 36.42 mW on the virus
coverage     pass: lines 98.8%, branches 97.5%
bench,       pass (17 of 17; the 12 RTL runs took 57.2 s beside the other
gatesim      checks, 43.4 s in route11's run), 24 of 24 on the final netlist
mutants      open: 24 of 30 (80%); mutant 30's equivalence proof did not end in
             its 20 s of CPU this time, where it did in route10 and route11
routing      open: the tool: row
goals        open: dieplane_busy_pct 32.8
===========  =====================================================================

The project's checks (``make checks``, 45 minutes beside sign-off) all pass (Project
checks, Results on the chip): power ratio 1.753, utilization 52.03%, IR maps 8.00 mV (VDD) and
5.50 mV (VSS) at 1.25 times the virus power, SRAM clock lead 1.188 ns.

``make handoff`` then built the hand-off views from this database (4
threads). It merged the GDS and ran the fill again before them, for a
reason not found; the new fill has the same size (8,027,114 bytes) as the
one that sign-off judged, but the two files were not compared byte for
byte.

Weak points of the stage as committed
-------------------------------------

Read again after the run, in ``flow/eco.tcl`` and ``flow/eco_extract.tcl``
(not changed since, so that the chain still rebuilds this run):

- The two scripts each choose the pass's input database with the same three
  lines.
- Pin and net names go from the timer's report back to the timer through a
  bracket escape that is written out four times. The SRAM-input step depends
  on it and never fired; a failed lookup there is skipped without a
  message, which hides the cause.
- Clock nets are told apart by name (``clknet*`` and the nets of the new pad
  buffer), not by the timer's clock network.
- The step for drivers over a limit and the weak-driver step insert the same
  buffer beside a driver with their own copies of the code.
- Two comments name "route8's second pass" for what was seen on the second
  pass of the first try on route10's database (which is route8's, figure
  for figure).
- The stage's content stamp hashes the whole scripts, so a comment change
  also runs the three passes again.
