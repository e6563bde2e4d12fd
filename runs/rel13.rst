The repairs laid out: rel13
===========================

Rel13 rebuilds the levels after the RTL and constraint repairs of 5a91711
and cd3245e (design review L10 to L12: the reservation after a read, the
NAND reset taken as a synchronized level, the timed release of ``tgt_dq``).
Every stage changed, since synthesis did. It ran in fresh clones with
``build/`` linked to empty folders under /var/cache, on a machine whose
/var/cache had been emptied, so nothing was reused from earlier sessions.

* Main and ECO level: ``NUM_CORES=8 make signoff`` in a clone of cd3245e,
  from 03:16. A first start from 5a91711 at 02:51 was stopped at 03:15 in
  the clock step, when the FIFO's unit bench found the fault that cd3245e
  mends; no figure of it is kept.
* Compact level: ``NUM_CORES=6 make signoff-compact`` in a second clone of
  cd3245e, from 03:16, which stopped in global routing (below). After
  42a109f the same clone ran ``NUM_CORES=7 make FLOW_VARIANT=compact
  signoff-level`` from 05:01, which redid global routing onwards, the
  earlier stages' inputs being unchanged.

The two builds shared the machine with each other, with trial runs on
their databases and with the bench and CI runs of the later commits, so
their stage times are longer than route17's and rel12's.

Stage times
-----------

Main level, from the dates of each stage's log:

=====================  =======  ==============================================
Stage                  Minutes  Note
=====================  =======  ==============================================
synthesis              1        from 03:16; 30,101 logic cells (sign-off's
                                count), 8,003 registers
floorplan, placement   6
tree and clock step    7        to 03:30
global route           20       to 03:50; overflow 0 (22.09% used,
                                5,763,196 um)
detailed route         38       to 04:28; 0 violations, antennas 0
ECO, three passes      26       to 04:54: 306, 43 and 23 cells
finish step            6
fill                   38       05:00 to 05:38
sign-off, checks       61       05:38 to 06:39 (sign-off), beside the
                                ECO level's build
=====================  =======  ==============================================

The main level on the platform's libraries
-------------------------------------------

.. image:: img/rel13_routed.png
   :width: 400
   :alt: Routed main level of rel13 (cd3245e), fill not drawn


Before its ECO passes the routed database read setup +0.167 ns and fast
hold -0.078 ns on sign-off's extraction (flow/eco.tcl's own report); after
the third pass +0.124 ns and +0.050 ns.

``signoff run signoff/fsa_chip.toml -j 8 --record`` (signoff 1.6d)::

   SIGNOFF FAIL fsa_chip (not signed off): 20 passed; failed: bench,
   coverage, mutants, gatesim, crossings, antenna, electrical; open: goals;
   not applicable: lock, frozen, rebuilt, levels, faults, record

Three items failed on the layout, and four on the bench that the clone
held:

* crossings: ``u_core.u_spi_regs.reset_bits[2] to u_core.u_nand1_reset.stage1:
  stage 1 of 2 (u_core.u_nand1_reset.stage1) must feed one flip-flop of its
  own clock and nothing else, and feeds scan_lockup_3``. The scan stitch had
  ended chain 3's NAND part on that synchronizer's first stage, so its output
  also fed the chain's lockup latch, which no held scan mux separates from
  it. The stitch already kept a first stage from the end of a chain, not
  from the end of the NAND part. a6eb88c extends the rule; on rel13's
  netlist its placements end the NAND part on ``u_nand1_reset.stage2``
  (main level) and ``u_channel0.u_core_reset_to_nand.stage2`` (compact),
  and the crossing check on those placed databases passes, 13 of 13.
* electrical: ``fanout22801/X`` at 423.1 fF against 300 (a buffer of drive 1
  whose net also carries three of the ECO passes' antenna diodes), the slew
  of its 10 loads up to 2.655 ns against 2.507, and ``A_DOUT[27]`` of the
  first spare bank at 69.5 fF against 64. The third pass's diodes and the
  SRAM driver, which the passes skipped, were left to sign-off.
* antenna: ``net22786 on Metal3 at wire22800/A (ratio 467.68, at most
  200.00)``, a wire of the third pass.
* bench, gatesim, coverage and mutants: ``+test=multiplane`` expected a
  buffer wait that came from the extra reservation (the clone held
  cd3245e's bench; da9a079 mends the run), and coverage and mutants stop
  on a run that fails without a mutant.

a6eb88c gives the main level a fourth ECO pass and buffers an SRAM output
over its capacitance limit beside the pin. Neither has been through a whole
run. With 9d41009's bench (``tb/`` and ``design.json`` checked out into the
clone), ``signoff run signoff/fsa_chip.toml --only bench,gatesim`` on the
same databases passed: bench 12 runs, gatesim 24 of 24 (synthesized and
final netlists, three random starts and all ones).

The project's checks (``make checks``) passed: scan shift (chains of 2313,
2313, 2314 and 1193 flops), four-state, power ratio 3.649 (virus 86.50 mW,
workload 23.71 mW of core power), utilization 52.27%, the SRAM clock lead
1.147 ns, IR maps at 1.25 times the virus power 3.16 mV (VDD) and 3.05 mV
(VSS), and both failing cases.

Timing passed in every mode and corner (slack 57 of 57, clocks 33 of 33,
constrained, exceptions and sdc). The release path of ``tgt_dq``, timed by
hand on this database with the flow's extraction at the slow corner: clock
network 2.969 ns, ``dq_oe`` to the pad 3.81 ns, arrival 6.783 ns against
8.434 ns, slack +1.651 ns (the turn-on, a four-cycle path, +17.968 ns).

The ECO level
-------------

Its first step timed the main level's final database on the kit's
libraries::

   [INFO FLW-1031] slow setup: worst -0.0484 ns, 4 failing endpoints
   [INFO FLW-1031] fast hold: worst 0.0181 ns, 0 failing endpoints
   [INFO FLW-1032] 16 slew, capacitance or fanout misses off the pads
   [INFO FLW-1033] 20 failing endpoints and limit misses on the kit's libraries

The four endpoints are the scheduler's held-command registers, and the
misses are the buffer and SRAM pins above plus a fanout of 10 on that
buffer. The clone's Makefile (cd3245e) stopped there, as the level had
needed no repair since route17. b03c67f adds the repair: the main level's
ECO passes go on with the kit's libraries. The ECO level ran in rel13's
clone with b03c67f's Makefile and ECO configuration, the other files at
cd3245e, as ``NUM_CORES=4 make FLOW_VARIANT=eco signoff-level`` from 05:39,
beside the main level's sign-off. Its passes were numbered 4 to 6 (a6eb88c
numbers them 5 to 7, after the main level's fourth)::

   pass 4: 359 cells, 675 nets; setup -0.048 to -0.010 ns, fast hold 0.018 to -0.076 ns
   pass 5: 18 cells, 22 nets; setup +0.071 ns, fast hold +0.002 ns
   pass 6: 11 cells, 8 nets; setup +0.026 ns, fast hold +0.048 ns

Its finish step and fill followed (fill from 06:38, on four threads). To
have the layout's verdict before the session ended, the timing, crossing,
antenna, frozen and goal checks ran on its final database while the fill
ran, ``signoff run signoff/fsa_chip-eco.toml --only
timing,antenna,crossings,frozen,goals,routing -j 8`` from 06:42::

   SIGNOFF FAIL fsa_chip-eco (not signed off): 9 passed; failed:
   crossings, antenna, electrical, goals

============================  =================================================
Check                         ECO level, kit libraries
============================  =================================================
setup, func and bist          +0.026 ns slow, +2.205 typical, +2.747 fast
setup, shift                  +1.631 ns slow
hold                          +0.154 ns slow, +0.081 typical, +0.048 fast
clock-pin slew                107.2 ps at typical
port skew                     0.276 ns worst
electrical                    25 of 28: A_DOUT[27] and A_DOUT[25] of the first
                              spare bank at 69.76 and 67.59 fF against 64
antenna                       ``u_core.u_channel1.u_mover.xbar_req[43]`` on
                              Metal4, ratio 200.91 against 200
crossings                     the main level's scan item
frozen                        5 of 5 (ports, pins, pin order, outline, logic)
ECO size                      223 cells added, 8 resized, 10 moved, 0 removed,
                              968 nets routed again (goals: within bounds)
============================  =================================================

The goals item failed only on the figures that this partial run does not
make (the busy share and the die area). Sign-off's frozen check, which
stopped on release 1.1's ECO without a change, runs on this ECO and passes,
so its ``tool:`` rows are removed. In the trial pass of a6eb88c's
``flow/eco.tcl`` on rel13's main-level database (kit libraries) both A_DOUT
pins were buffered beside the pin::

   [INFO FLW-1023] u_core.u_crossbar.g_spare[0].u_bank.g_spare.u_spare.u_macro/A_DOUT[27]: SRAM output over its capacitance limit, buffered beside the pin
   [INFO FLW-1023] u_core.u_crossbar.g_spare[0].u_bank.g_spare.u_spare.u_macro/A_DOUT[25]: SRAM output over its capacitance limit, buffered beside the pin

The ECO level's fill, from 06:38 on four threads, was stopped unfinished at
07:21 to give the machine to the last CI run, since its whole sign-off
could not have ended before the session's close: the ECO level's DRC, LVS,
IR drop, power, gate-level runs and project checks are not part of this
record.

The compact level
-----------------

The first start stopped in global routing::

   Metal2          393745        130086           33.04%             0 /  1 /  7
   Metal3          431303        190111           44.08%             1 /  0 /  1
   Metal4          627824        120602           19.21%             0 /  1 / 28
   Total          2182836        647414           29.66%             1 /  2 / 36
   [WARNING GRT-0115] Global routing finished with congestion.
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The tiles over lay in the strip between the west pads and the core, at the
height of the upper macro rows (x 316 to 446 um, y 1,476 to 1,512 um),
where the west band's vertical wires had spilled: the floorplan check counts
199 wires wholly west of the spine across the PB2/PB3 row against 121 usable
tracks in the 54 um band. On the same tree database, 40 rounds in place of
20 left 25 tiles over; 0.3 on Metal2 in place of 0.4 routed clean in 16
rounds (28.40% used). 42a109f set that for a west band under 100 um;
the final flow makes it a level setting, ``GLOBAL_ROUTE_METAL2_ADJUSTMENT``,
0.4 in ``flow/config.mk`` and 0.3 in ``flow/compact.mk``. The
second start's global route was clean; its repairs ended at setup +0.115 ns
and hold +0.050 ns on the flow's estimates. Detailed routing reached 0
violations after 73 minutes on the loaded machine, and its antenna check
found one net over the ratio; the run was stopped at 06:31 in the router's
round after the diodes. Its placement has the same scan fault as the main level
(chain 3's NAND part ends on ``u_channel0.u_core_reset_to_nand.stage1``),
so its sign-off would fail the crossing check, and it could not have
finished before the session's end (its ECO passes, fill and sign-off took
85 minutes in rel12 on a machine of its own). The compact level is to be rebuilt from
a6eb88c.

CI
--

``.ci/run`` on a clean clone of a6eb88c (HOME unset, ``NUM_CORES=4``,
from 06:30, beside the builds): design 14 of 14, bench 12 runs (70 s in
all), coverage (lines 98.9%, branches 97.4%); mutants failed, 25 of 30 caught
(at least 85%) and control 20 of 20. The draw had changed with the RTL: the
old survivors 10, 19, 20 and 31 came back, and a new one, 30, changes no
logic (the compare that it touches feeds only an OR that already holds the
one step value it adds), but sign-off's prover left it undecided, so it
counts. It stands in ``signoff/pending`` as a ``tool:`` row and in the
checks document's table of survivors. ``make ci-function`` on a clean clone
of 2928bde (``NUM_CORES=6``, beside the ECO level's fill) then proved mutant
30 equivalent and drew another: mutants 26 of 30 and 20 of 20, design,
bench and coverage passing (``SIGNOFF PARTIAL``, 4 passed). ``.ci/run`` on
a clean clone of abc72cf (HOME unset, ``NUM_CORES=8``, the machine
otherwise idle, 07:21 to 07:52) passed as a whole, with the same
figures, and sign-off noted both times that nothing
failed under the ``tool:`` row, so the row is removed. A run on a machine
as loaded as the first may again leave mutant 30 undecided. The unit benches and both levels'
placement with the floorplan checks and the early sign-off then ran on
their own (the first CI run had stopped at the mutants), ``make unit``, both
levels' ``ci-flow`` and ``check-place-fails`` in the same clone
(``NUM_CORES=6``, 06:53 to 07:17): all passed, the floorplan check 29 of 29
at each level, its broken databases rejected, and the early sign-off
``SIGNOFF PARTIAL`` with 3 passed at each level.

What was not run
----------------

* No level has been built with a6eb88c's flow: the stitch rule, the SRAM
  output buffers and the fourth ECO pass were tried only on rel13's
  placement and on one ECO pass of its database.
* The compact level has no sign-off of this RTL. Hand-off views and their
  read-back were not made at any level.
