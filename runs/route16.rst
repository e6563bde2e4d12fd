The clean make signoff of the final flow: route16
=================================================

This run is one ``make signoff`` of 594252c, the commit that carries the
final flow, the final project checks and the final hand-off scripts: the
commits after it change records and documents only. It ran as one command,
``NUM_CORES=8 make signoff``, in a fresh clone with ``build/`` linked to an
empty folder under /var/cache, early in the session and with no other run on
the machine. It started at 20:08 and ended at 22:39 with exit status 0.
Route15 had run 2e5bf13, before the hand-off's per-corner Liberty models,
its read-back and the IR maps' hash file (08d2cd8, 4c3d479, 0c8f8d1) joined
the Makefile and scripts; route16 closes that gap, so that the build, the
checks, the hand-off and the release below all come from one commit.

Stage times
-----------

Read from the dates of each stage's last result:

=====================  =======  ========================================
Stage                  Minutes  Note
=====================  =======  ========================================
synthesis              1        from 20:08
floorplan, placement   5
tree and clock step    7
global route           14
detailed route         26       with two antenna rounds
ECO, three passes      19
finish step            4
fill                   29
sign-off, checks       45       side by side; from 21:54 to 22:39
=====================  =======  ========================================

The same layout as route15
--------------------------

The tree stage's database (``4_cts.odb``), the ECO's last database and the
final database ``6_final.odb`` are byte for byte equal to route15's, and so
to route14c's. ``6_final.spef`` is equal but for its date line. The final
GDS holds the same shapes in each of its 349 cells as route15's, in another
order (compared cell by cell as sets of shapes, with a one-off script that
is not part of the project). The routed picture is byte for byte route15's
(``img/route15_routed.png``).

Sign-off
--------

``signoff run signoff/fsa_chip.toml -j 8 --record --out build/signoff/full``
(signoff 1.6d), with the pending list of 594252c::

   SIGNOFF OPEN fsa_chip (not signed off): 27 passed; open: goals; not
   applicable: lock, frozen, rebuilt, levels, faults, record

Timing on sign-off's extraction, worst slack over all paths of each kind;
TNS is 0 in every mode and corner:

=====  ==========  ==============  =============
Mode   Corner      Setup (ns)      Hold (ns)
=====  ==========  ==============  =============
func   slow        +0.151          +0.083
func   typical     +2.348          +0.093
func   fast        +2.838          +0.050
bist   slow        +0.151          +0.083
bist   typical     +2.348          +0.093
bist   fast        +2.838          +0.050
shift  slow        +2.518          +0.083
shift  typical     +5.089          +0.093
shift  fast        +6.501          +0.050
=====  ==========  ==============  =============

The worst slow setup path is the core reset's recovery into a page-buffer
data register (0.151 ns), the worst register-to-register one the
scheduler's reset flag into a held-command clock gate's enable (0.205 ns).

===========  =====================================================================
Check        Result
===========  =====================================================================
slack        pass, 57 of 57 items
clocks       pass, 33 of 33: worst clock pin 83.5 ps at the typical corner
             (limit 150); port skew 0.254 ns core (limit 0.5), 0.246 ns NAND
             (0.6), 0.022 ns SPI (1.5)
electrical   pass, 28 of 28: no slew, capacitance or fanout miss
routing      pass, 5 of 5: 0 router violations, 0 opens, 0 shorts;
             4,709,249 um of wire, none on TopMetal1 or TopMetal2
goals        open, 3 of 4: TopMetal1 and TopMetal2 wire 0 um and die
             8,579,041 um2 pass; die-plane busy 32.8% against 90 (pending row)
drc          pass, 0 markers (the kit's extra rules not run, as configured;
             1,069 markers inside pad cells, where a bond pad meets its I/O
             cell, not counted)
lvs          pass, 27 of 27
antenna      pass
ir           pass: VDD 0.205% (2.46 mV), VSS 0.247% (2.96 mV) at the virus
             power, fed at the 14 pad points of each rail
power        pass: 91.55 mW on the virus window (938,442 to 990,592 ns),
             pads included
coverage     pass: lines 98.78%, branches 97.48%
mutants      pass: 26 of 30 (86.7%, 3 proved equivalent); control 19 of 20;
             survivors 10, 19, 20, 31 and control 94, as in route14c and
             route15 (their reasons: checks document, Mutants that survive
             the bench)
bench        pass; the 12 RTL runs took 59.3 s in all beside the other checks
gatesim      pass, 24 of 24, +test=bist on the final netlist among them
equiv, rtl   pass (6 of 6, scan held off)
others       design, size, structure, crossings, placement, grid,
             parasitics, constrained, sdc, exceptions, corners, macros: pass
===========  =====================================================================

``runs/signoff.csv``, written again by the run, is unchanged. The bench's run
time (59.3 s, against 57.1 s in route15 and 44.0 s in route14c) is the only
figure of the report that differs from route15's; here no other run shared
the machine, but sign-off's other checks and ``make checks`` ran beside the
bench. It stays on the project's pending row.

The project's checks
--------------------

``make checks`` ran beside sign-off and passed, with the figures of route15:

=================  ============================================================
Script             Result on route16
=================  ============================================================
scan shift         PASS: chains of 2290, 2290, 2290 and 1129 flops
four-state         PASS: 1,173 samples over 10 us after reset, 4 WE# edges
power ratio        PASS: virus 84.91 mW, workload 22.45 mW of core power, 3.782
utilization        PASS: 51.97% (target 52.0%)
clock skew         DONE: core_clk registers 1.399 ns of spread, nand_clk
                   1.211 ns, SRAM lead 1.084 ns
IR maps            DONE: at 1.25 times the virus power, worst drop 3.09 mV on
                   VDD and 3.75 mV on VSS
IR maps, bad LEF   stopped on each of the two broken LEFs, as it must
power window case  the window cut stopped on the broken SAIF, as it must
=================  ============================================================

Hand-off and release in the same clone
--------------------------------------

* ``NUM_CORES=4 make handoff`` (22:40 to 22:41): every flow stage, the
  finish step and fill kept their outputs by content; the IR maps of
  ``make checks`` were taken, since their hash file names the final database.
  Against route15's hand-off the LEF, the netlist, both Liberty models, the
  SDC files and the IR maps and pictures are byte for byte equal, the three
  SPEF files equal but for the date line, and the GDS equal as sets of
  shapes.
* ``NUM_CORES=4 make handoff-readback`` (22:41 to 22:46): ``HANDOFF READBACK
  PASS``. GDS: one top cell ``fsa_chip`` of 2929 x 2929 um, the seal ring on
  19 of 19 layers, fill on all nine fill layers. Netlist: 44,250 cells
  (7,999 scan flops, 11 SRAMs, 475 antenna diodes), 66 ports. Each SPEF:
  43,877 nets, 940.7 / 839.9 / 739.1 pF of wire at slow / typical / fast,
  no driver without parasitics beyond the 469 unconnected outputs and the
  90 port-to-pad nets. Each mode's SDC read with no warning. Timing as read
  back equals sign-off's in every mode and corner. Liberty: 54 delay tables,
  each faster in the fast model. The broken copies failed on the views that
  were broken and on no other: the GDS without fill, the slow SPEF without
  one net, the func SDC with an unknown port, and the fast model made from
  the slow one.
* ``signoff run signoff/fsa_chip.toml --release -j 8 --out
  build/signoff/release`` (from 22:40): ``SIGNOFF FAIL fsa_chip (not signed off): 28 passed; failed: goals; not
  applicable: lock, frozen, rebuilt, levels, faults`` (to 23:16). The one
  bar that it does not pass is the goal ``bench_dieplane_busy_pct``, 32.8
  against 90, since a release takes no pending row. Every other check
  passed as in the run; its bench runs took 49 s.

CI
--

``.ci/run`` with HOME unset and ``NUM_CORES=8`` passed on a fresh clone of
ee3e3f4 (this record's first commit) in about 15 minutes, from 23:18: the
function checks (design, bench, mutants 26 of 30 and control 19 of 20 with
the survivors above; the bench runs took 49 s there), the eight unit
benches, the flow through placement with the floorplan and placement checks
and their failing cases, and the early sign-off on the placed database.

Not run
-------

The model checks (``make model``) and the unit benches were not run here;
they run in CI (``make ci`` runs the unit benches), and the model checks
last ran as recorded in the README's targets table.
