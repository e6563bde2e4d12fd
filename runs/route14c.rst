One clean make signoff: route14c
================================

This run is the single clean ``make signoff`` of the closure work: one command,
``NUM_CORES=8 make signoff``, in a fresh clone of b68aa40 with ``build/``
linked to an empty folder under /var/cache. The flow inputs of b68aa40 are
those of 4b62126 (the commit after it changes the specification and the
integration notes only). It rebuilt the chip from synthesis with the
clock-leaf step of the tree stage in (``CLOCK_LEAVES`` = 1, the default) and
ran sign-off beside the project's checks. The run started at 10:25 and ended
at 12:48 with exit status 0.

Route14b, the same chain at 4b62126, was cut off in its fill step when its
machine was shut down; none of its files remain. The figures read from its
global-route and ECO logs while it ran (global route setup -0.474 and hold
+0.034 ns, 2 clock pins over 0.18 ns and 3 clock buffers in the ECO's first
pass, setup +0.151 and hold +0.083 / +0.050 ns after the third) equal
route14c's, as one expects of runs at a fixed thread count.

Beside it, route14a ran the same commit with ``NUM_CORES=6 make signoff
CLOCK_LEAVES=0``, that is without the clock-leaf step, for comparison. It
reproduced route13 in every figure that both records give (global route
setup -0.452 ns, ECO pass 1 with 54 clock buffers, sign-off setup
+0.103 ns, hold +0.050 ns fast, worst clock pin 126.7 ps), so route13's
figures stand for the chain without the step.

Stage times
-----------

=====================  =======  ========================================
Stage                  Minutes  Note
=====================  =======  ========================================
synthesis              1        from 10:25 (the clone and its make start)
floorplan, placement   5
tree and clock step    7        the project's step most of it
global route           17       with the flow's repairs
detailed route         27       34,148 to 0 markers; two antenna rounds
ECO, three passes      19
finish step            3
fill                   27
sign-off, checks       35       side by side
=====================  =======  ========================================

The clock-leaf step
-------------------

The step (``flow/clock_leaves.tcl``, runs leaves13) gives each group of a
gated leaf's sinks that lies across an SRAM row from its buffer a buffer of
its own, and sizes the driver up. Against route14a, the same commit without
it:

=========================================  ===============  ===============
Figure                                     route14a (= 13)  route14c
=========================================  ===============  ===============
global route, setup / hold slow (ns)       -0.452 / -0.089  -0.474 / +0.034
before the ECO, setup slow (ns)            -0.648           -0.475
before the ECO, hold slow / fast (ns)      +0.041 / -0.024  +0.052 / -0.024
clock pins over 0.18 ns slow, before ECO   99, worst 0.389  2, worst 0.186
ECO pass 1, clock buffers                  54               3
ECO pass 1, hold buffers                   105              164
ECO pass 1, nets routed again              739              708
ECO passes 2 and 3, hold buffers           37, 1            12, 0
sign-off setup, slow (ns)                  +0.103           +0.151
sign-off hold, slow / fast (ns)            +0.072 / +0.050  +0.083 / +0.050
worst clock pin, typical (ps)              126.7            83.5
core_clk register spread, slow (ns)        1.664            1.399
nand_clk register spread, slow (ns)        1.088            1.211
SRAM lead over core_clk registers (ns)     1.214            1.084
sign-off clock skew figure (ns)            1.705            1.417
standard-cell area (um2)                   901,965          900,271
=========================================  ===============  ===============

The register spreads and the SRAM lead are ``scripts/clock_skew.tcl`` in
``make checks`` on each run's final database; the other rows are the ECO's
log lines and sign-off's figures. The step pays: the clock slew is met out of
detailed routing at all but two pins, the ECO's clock buffers fall from 54 to
3, and the core clock's register arrivals spread 0.27 ns less. It moves the
NAND clock's spread up by 0.12 ns and the SRAM lead down by 0.13 ns, both
within their limits (port skew 0.246 ns against 0.6 ns; the lead's target is
about 1 ns). The first ECO pass added more hold buffers (164 against 105),
because the earlier clock at the leaves shortened some short paths; the
rise of the NAND clock's spread was not looked into.

The ECO
-------

=================  ==========================  =======================  =======================
Figure             pass 1                      pass 2                   pass 3
=================  ==========================  =======================  =======================
before, setup      -0.475 ns                   +0.153 ns                +0.136 ns
before, hold       +0.052 / -0.024 ns          +0.083 / -0.088 ns       +0.083 / +0.050 ns
changes            pad buffer on nand_clk,     12 hold buffers,         2 antenna diodes
                   3 clock buffers, 6 limit    8 antenna diodes
                   drivers, 3 weak drivers,
                   164 hold buffers
cells changed      442                         36                       2
nets routed again  708                         61                       2
router             2,812 to 0 in 5 rounds      362 to 0 in 4 rounds     85 to 0 in 4 rounds
after, setup       +0.153 ns                   +0.136 ns                +0.151 ns
after, hold        +0.083 / -0.088 ns          +0.083 / +0.050 ns       +0.083 / +0.050 ns
=================  ==========================  =======================  =======================

Hold is slow / fast, on the stage's own extraction with sign-off's scale.
Global route ended with no overflow. Detailed routing went from 34,148
markers to 0 in eight rounds; antenna repair then put 65 diodes on 56 nets
(1,453 markers back to 0 in five rounds) and 5 on 2 more nets, after which
the antenna check found none and the router none.

.. image:: img/route14c_routed.png

The picture is the finish step's stream before fill
(``flow/routed_image.py``): the keep-out is the empty square at the core's
northeast corner, the eleven SRAMs the yellow blocks.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/fsa_chip.toml -j 8 --record --out
build/signoff/full`` (signoff 1.6d) with the pending list of b68aa40::

   SIGNOFF OPEN fsa_chip (not signed off): 27 passed; open: goals; not
   applicable: lock, frozen, rebuilt, levels, faults, record

Lock is not applicable because the clean clone has no locked copy beside it;
CI's lock check compares the limits. Frozen, rebuilt, levels and faults have
nothing listed for this design, and record writes the figures to
``runs/signoff.csv`` (committed from this run).

Timing on sign-off's extraction, worst slack over all paths of each kind:

=====  ==========  ==============  =============  ============  ===========
Mode   Corner      Setup (ns)      Hold (ns)      Recovery      Removal
=====  ==========  ==============  =============  ============  ===========
func   slow        +0.151          +0.083         +0.151        +1.017
func   typical     +2.348          +0.093         +3.424        +0.575
func   fast        +2.838          +0.050         +5.263        +0.340
bist   slow        +0.151          +0.083         +0.151        +1.017
bist   typical     +2.348          +0.093         +3.424        +0.575
bist   fast        +2.838          +0.050         +5.263        +0.340
shift  slow        +2.518          +0.083         --            --
shift  typical     +5.089          +0.093         --            --
shift  fast        +6.501          +0.050         --            --
=====  ==========  ==============  =============  ============  ===========

TNS is 0 in every mode and corner, since no path fails. The worst func setup
path at the slow corner is the core reset's recovery into a page-buffer data
register (0.151 ns); the worst register-to-register setup is the scheduler's
reset flag into a held-command clock gate's enable (0.205 ns). The worst fast
hold (0.050 ns) is a scheduler entry register's scan input. A dash: shift
has no recovery or removal item (the resets are bypassed in test mode).

===========  =====================================================================
Check        Result
===========  =====================================================================
slack        pass, 57 of 57 items (table above)
clocks       pass: worst clock pin 83.5 ps at the typical corner (limit 150);
             port skew worst 0.254 ns (core_clk, limit 0.5)
electrical   pass, 28 of 28: no slew, capacitance or fanout miss
routing      pass: 0 router violations, 0 opens, 0 shorts, no net above
             TopMetal2
goals        open: TopMetal1 and TopMetal2 signal wire 0 um, die 8,579,041 um2
             pass; die-plane busy 32.8% against 90 (pending row)
drc          pass, 0 markers (591 rules with density)
lvs          pass, 27 of 27 (512,080 instances, 44,416 nets, 70 ports)
antenna      pass
ir           pass: VDD 0.205% (2.46 mV), VSS 0.247% (2.96 mV) at the virus
             power, fed at the 14 pad points of each rail
power        pass: 91.55 mW on the virus window (938,442 to 990,592 ns): core
             84.67 mW (macros 52.92, clock 15.08), pads 6.88 mW
coverage     pass: lines 98.78%, branches 97.48%
mutants      pass: 26 of 30 (86.7%, 3 proved equivalent); control 19 of 20
             (95%, 1 equivalent); survivors 10, 19, 20, 31 and control 94
bench        pass, 17 of 17; the 12 RTL runs took 44.0 s beside the checks
gatesim      pass, 24 of 24: the 12 runs on the synthesised and on the final
             netlist, +test=bist among them
equiv, rtl   pass (6 of 6, scan held off)
others       design, size, structure, crossings, placement, grid,
             parasitics, constrained, sdc, exceptions, corners, macros: pass
===========  =====================================================================

Sign-off's utilisation figure (50.14%) counts cells over the whole core;
the project's figure below takes the keep-out off the core, as the
specification does.

The project's checks
--------------------

``make checks`` ran beside sign-off and passed:

============  =================================================================
Script        Result on route14c
============  =================================================================
scan shift    PASS: chains of 2290, 2290, 2290 and 1129 flops (chain 3 with
              one lockup latch), up to 3,515 bits checked on each
four-state    PASS: 1,173 samples over 10 us after reset, 4 WE# edges
power ratio   PASS: virus 84.91 mW, workload 22.45 mW of core power, 3.782
              (at least 1.3); all pins annotated
utilization   PASS: 51.97% (900,271 um2 of cells over the core less the
              keep-out)
clock skew    DONE: table above
IR maps       DONE: at 1.25 times the virus power, worst drop 9.92 mV on
              VDD (at a clock buffer of the NAND channel's command FIFO,
              (1351, 1531)) and 8.31 mV on VSS, limit 24 mV
============  =================================================================

The maps read about three times sign-off's worst drop for the same power
(VDD 9.92 / 1.25 = 7.94 mV against 2.46 mV). Only the worst drops were
compared on this run; on route13's database (runs power13) the mean drops
agreed and the hot spot differed in the same way, and the cause was not
found. It was found afterwards on this run's database (runs ir14c): the maps
solved with the resistances that the platform's ``setRC.tcl`` leaves in the
database, Metal1 ten times the kit's and each via a tenth. With the kit's,
the maps read 3.09 mV (VDD) and 3.75 mV (VSS) at 1.25 times, that is 2.48
and 3.00 mV at the virus power against sign-off's 2.46 and 2.96 mV.

After the run
-------------

In the same clone, on the same database:

- ``make handoff`` and ``make handoff-readback`` (4 threads, 13:53 to 13:58):
  every view read back. The netlist holds 44,250 cells (7,999 scan flops,
  11 SRAMs, 475 antenna diodes) and 66 ports; each SPEF 43,877 nets with no
  driver left without parasitics beyond the 469 dummy loads and the 90
  port-to-pad nets; wire capacitance 940.7, 839.9 and 739.1 pF at slow,
  typical and fast; the GDS one top cell of 2929 um square with the seal ring
  on 19 of 19 layers and fill on all nine fill layers. Timing as read back
  equals sign-off's in every mode and corner (func slow setup +0.151, fast
  hold +0.050 ns). The three broken copies failed on the GDS, the slow SPEF
  and the func SDC, and passed on every other view.
- ``signoff run signoff/fsa_chip.toml --release -j 6 --out
  build/signoff/release``: see the README's release section.
- ``tests/cases/power_window_case.sh`` on the checks' virus SAIF: the power
  ratio's window cut stopped on the SAIF with every net's time at 0 set to 0
  ("a net at 0 for less than the time before the window"). Its first form,
  which broke only the first net of the file, passed unseen, because that net
  lies in a package scope that the cut drops; the case now breaks every net.

- ``.ci/run`` in a fresh clone of d2c0900 (this record's commit before
  its last corrections), with HOME unset and ``NUM_CORES=8``: passed in 12
  minutes, with the eight unit benches, the function checks, the flow
  through placement, the floorplan and placement checks with their broken
  cases, and the early sign-off on the placed database.

Not run or left open
--------------------

- The die-plane busy goal stays open (pending row).
- The bench's time, 44.0 s beside the checks here and 37.1 s in route14a's
  run, stays as the project's own pending row.
- ``CLOCK_LEAVES`` on the command line is not part of the tree stage's
  content stamp, which covers the configuration file only; a build switched
  by the command line alone must start clean, as route14a did.
- The clock-leaf step finds the tree's buffers by name (``clkbuf_*``,
  ``clkload*``).
- The project's power ratio, scan shift and four-state checks read the
  flow's ``6_final.v``, which leaves out the antenna diodes; they simulate,
  so the diodes change nothing in the logic, but the power ratio reads the
  SPEF against that netlist, so the diode loads are missing from its figure
  (on route13, 32 nets had loads cut off this way).
