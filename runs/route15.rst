The final clean make signoff: route15
=====================================

This run is the clean ``make signoff`` of the final flow: one command,
``NUM_CORES=8 make signoff``, in a fresh clone of 2e5bf13 with ``build/``
linked to an empty folder under /var/cache. 2e5bf13 carries the IR maps with
the kit's layer resistances (5b3f93b), the clock-leaf step that finds clock
nets by the timer's clock network and the ``CLOCK_LEAVES`` value in the tree
step's stamp (2e5bf13), and the failing-input cases of the IR maps and the
power window in ``make checks``. The run started at 15:15 and ended at 17:56
with exit status 0.

Stage times
-----------

=====================  =======  ========================================
Stage                  Minutes  Note
=====================  =======  ========================================
synthesis              1        from 15:15
floorplan, placement   4
tree and clock step    8
global route           22
detailed route         25       with two antenna rounds
ECO, three passes      22
finish step            4
fill                   31
sign-off, checks       43       side by side; sign-off ended at 17:53
=====================  =======  ========================================

Other runs shared the machine during parts of it (the clean-clone CI run at
4 threads, and sessions of 1 to 4 threads on route14c's database and
hand-off), which may account for the stages that took longer than in
route14c; that was not measured.

The same layout as route14c
---------------------------

The tree stage's database after the project's clock step (``4_cts.odb``),
the routed vias (374,407), the ECO's log lines and the final database
``6_final.odb`` are byte for byte or line for line equal to route14c's (the
clean ``make signoff`` of b68aa40), and the routed picture is the same file.
Every figure that sign-off wrote to ``runs/signoff.csv`` is equal to
route14c's (the committed file, written again by this run, is unchanged), and so is every figure in its report but the bench's run time.
The clock-leaf step by query therefore changed nothing in the layout, as the
trial on route14c's tree database (runs ir14c) had shown.

.. image:: img/route15_routed.png

The picture is the finish step's stream before fill
(``flow/routed_image.py``): the keep-out is the empty square at the core's
northeast corner, the eleven SRAMs the yellow blocks.

Sign-off
--------

``signoff run signoff/fsa_chip.toml -j 8 --record --out build/signoff/full``
(signoff 1.6d), with the pending list of 2e5bf13::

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

===========  =====================================================================
Check        Result
===========  =====================================================================
slack        pass, 57 of 57 items
clocks       pass: worst clock pin 83.5 ps at the typical corner (limit 150);
             port skew worst 0.254 ns (core_clk, limit 0.5)
electrical   pass, 28 of 28
routing      pass: 0 router violations, 0 opens, 0 shorts; 4,709,249 um of
             signal wire on Metal2 to Metal5, none on TopMetal1 or TopMetal2
goals        open: TopMetal1 and TopMetal2 wire 0 um and die 8,579,041 um2
             pass; die-plane busy 32.8% against 90 (pending row)
drc          pass, 0 markers (the kit's extra rules not run, as configured)
lvs          pass, 27 of 27
antenna      pass
ir           pass: VDD 0.205% (2.46 mV), VSS 0.247% (2.96 mV) at the virus
             power, fed at the 14 pad points of each rail
power        pass: 91.55 mW on the virus window (938,442 to 990,592 ns): core
             84.67 mW (macros 52.92, clock 15.08), pads 6.88 mW
coverage     pass: lines 98.78%, branches 97.48%
mutants      pass: 26 of 30 (86.7%); control 19 of 20 (95%); survivors 10,
             19, 20, 31 and control 94
bench        pass, 17 of 17; the 12 RTL runs took 57.1 s beside the checks
gatesim      pass, 24 of 24, +test=bist on the final netlist among them
equiv, rtl   pass (6 of 6, scan held off)
others       design, size, structure, crossings, placement, grid,
             parasitics, constrained, sdc, exceptions, corners, macros: pass
===========  =====================================================================

The bench's run time was 57.1 s here against 44.0 s in route14c on the same
RTL and bench; sign-off's other checks and ``make checks`` run beside it, so
the figure follows the machine's load. It stays on the project's pending
row.

The project's checks
--------------------

``make checks`` ran beside sign-off and passed:

=================  ============================================================
Script             Result on route15
=================  ============================================================
scan shift         PASS: chains of 2290, 2290, 2290 and 1129 flops
four-state         PASS: 1,173 samples over 10 us after reset, 4 WE# edges
power ratio        PASS: virus 84.91 mW, workload 22.45 mW of core power, 3.782
utilization        PASS: 51.97%
clock skew         DONE: core_clk registers 1.399 ns of spread, nand_clk
                   1.211 ns, SRAM lead 1.084 ns (as route14c)
IR maps            DONE: at 1.25 times the virus power, worst drop 3.09 mV on
                   VDD and 3.75 mV on VSS (2.48 and 3.00 mV at the virus power,
                   sign-off 2.46 and 2.96 mV), beside page buffer 4
IR maps, bad LEF   stopped on each broken LEF, as it must
power window case  the window cut stopped on the broken SAIF, as it must
=================  ============================================================

After the run
-------------

In the same clone, after a pull of 4c3d479 (which changes the hand-off step,
its read-back and the IR maps' hash file, and no stage input):

* ``make gds`` reported all eight stages with inputs unchanged, and the
  finish and fill steps kept, which shows by content that 4c3d479 builds the
  same chip as 2e5bf13.
* ``make handoff-ir`` stopped first (``build/checks/ir holds no maps of the
  final database``), since 2e5bf13's maps script wrote no hash; the maps
  script then ran again (3 minutes), wrote the same two maps byte for byte
  and the hash, and ``make handoff`` wrote every view (1 minute at 4
  threads). Its two Liberty models hold the same lines as the trial on
  route14c's database, in another order of timing groups.
* ``make handoff-readback`` passed on every view (GDS, netlist, the three
  SPEF files and the SDC of each mode, the two Liberty models; timing equal
  to sign-off's) and rejected the four broken copies: the GDS without fill,
  the slow SPEF without one net, the func SDC with an unknown port, and the
  fast model made from the slow one (54 of 54 arcs not faster).
* After the tag, 0c8f8d1 made the read-back's Liberty reader fail on a
  table entry that is not a number (it had skipped such entries); that
  read-back passed again on the same views, and the broken copies failed on
  the same four views.
* ``signoff run signoff/fsa_chip.toml --release -j 6 --out
  build/signoff/release`` (18:05 to 18:40): ``SIGNOFF FAIL fsa_chip (not
  signed off): 28 passed; failed: goals``, the goal
  ``bench_dieplane_busy_pct`` at 32.8 against 90 alone, since a release
  takes no pending row.

CI
--

``.ci/run`` with HOME unset and ``NUM_CORES=8`` passed on a fresh clone of
a5cbe00 (the records after the run) in about 16 minutes, unit benches
included, as it had on ae944b0 at 4 threads while route15 ran, and again on
0c8f8d1 (the read-back and Makefile mends) in about 17 minutes.

Not run
-------

Route15 did not repeat the model checks (``make model``) or the unit benches
outside CI; those ran in CI on 5e67e96 and in the clean-clone CI run of
ae944b0 (unit benches).
