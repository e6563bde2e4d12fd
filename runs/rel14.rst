The repairs laid out again: rel14
=================================

Rel14 builds every level from the final RTL (cd3245e, unchanged since) with
the flow of a6eb88c and later: the scan stitch that keeps a synchronizer's
first stage from the end of chain 3's NAND part, the SRAM output buffer
beside the pin, four ECO passes at the main level and passes 5 to 7 at the
ECO level. It ran in fresh clones with ``build/`` linked to empty folders
under /var/cache; the machine kept rel13's folders, which were not read.

The commits named here are those of the final branch. Two clones ran
trees that the branch holds only in part; they are named by what they held.

* Main and ECO level: ``NUM_CORES=8 make signoff`` in a clone of 95ed33d
  from 08:19. Its first ECO pass stopped in the detailed router (below).
  The clone moved to 60c3f4b, which changes ``flow/eco.tcl`` only, and
  ``NUM_CORES=8 make signoff-build`` from 10:46 redid the ECO passes and the
  steps after them, the earlier stages' inputs being unchanged. (A first
  form of that change, which routed all 957 such nets afresh in every pass,
  ran from 10:23 and was stopped at 10:45 for the narrower rule.) At 11:44
  the kernel stopped the main level's fill for want of memory (KLayout at
  25.8 GB, beside the compact level's fill and a CI run on a 47 GB machine),
  and the build ended there, with no sign-off. From 12:24 the clone, moved
  to 79b051b (the ECO pass loop below), ran ``NUM_CORES=8 make eco`` only.
* Compact level: ``NUM_CORES=7 make signoff-compact`` in a clone of 95ed33d
  from 08:19, which stopped in global routing (below). A second clone, of
  95ed33d with the Metal5 change, ran ``NUM_CORES=7 make signoff-compact``
  from 09:24. It had reached the ECO passes when it moved to 60c3f4b with
  the Metal5 change (the final tree without 79b051b), and ``NUM_CORES=7 make
  FLOW_VARIANT=compact signoff-level`` from 10:46 redid the ECO passes and
  every later step; its sign-off is below. From 12:31 the same clone, moved
  to the final commit 5788614, ran ``make FLOW_VARIANT=compact
  signoff-level`` again, which redid the ECO passes onwards. The stages
  before the ECO passes read no file that differs between these trees, and
  their stamps did not change.

The final commit differs from the main level's 79b051b in the Metal5
setting: ``flow/route_layers.tcl`` reads it from the level's configuration,
which gives the main level the 0.15 that the file had as a constant.
``flow/config.mk`` is an input of every stage, so a rebuild of the main level
from the final commit redoes every stage with the same values; that rebuild
was not run.

The protocol models
-------------------

rumur (Debian's 2025.02.02-1) was installed on this machine, and ``make
model`` ran in the working tree at 95ed33d from 08:21, beside the two
builds, in 19 minutes. The models are unchanged since they were written;
the runs give the state counts that the models document records:

===============  ===========  ========  ==========
Run              States       Search    Result
===============  ===========  ========  ==========
single           5,590,292    246 s     no error
paired           4,178,772    158 s     no error
split            1,318,902    51 s      no error
scheduler        3,000,731    129 s     no error
===============  ===========  ========  ==========

``make -C model counterexamples`` then caught all ten planted faults, each
on its named property (``s1_reuse`` on ``buffer.has.exactly.one.owner`` to
``r4_no_fail`` on ``deadlock``).

The compact level's global route
--------------------------------

The first start's global route (flow of 95ed33d, Metal5 at 0.15) ended its
20 rounds congested::

   Metal3          431303        186333           43.20%             1 /  0 /  1
   Metal4          627824        114616           18.26%             0 /  1 / 65
   Total          2233045        638058           28.57%             1 /  1 / 66
   [WARNING GRT-0115] Global routing finished with congestion.
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

From round 15 on, one horizontal tile stayed one track over, moving up and
down the column at x 504 um between PB2's top (y 1,038 um) and the spare
bank's bottom (y 1,183 um), where the west band's wires leave for the hub;
the 65 Metal4 edges over came from layer assignment. The stage then stopped
at the flow's estimate after its antenna repair, as it has after every
congested end of this stage (rel13's first compact start and its global
route trial stopped the same way; rel13's clean second start did not).

Three trials on the same tree database, each ``make grt`` with the change
alone (two threads each, side by side):

=========================  ==========================  =====================
Change                     Global route                After the repairs
=========================  ==========================  =====================
Metal5 0.05 (from 0.15)    clean in 10 rounds, 26.94%  setup +0.115 ns,
                           used; every incremental     hold +0.050 ns
                           round clean
Metal3 0.4 (from 0.5)      clean in 11 rounds          setup -0.577 ns,
                                                       hold +0.048 ns
both                       clean in 11 rounds          setup +0.075 ns,
                                                       hold +0.050 ns
=========================  ==========================  =====================

Metal5 carries no cell pin, and the SRAMs leave it open, so the share it gives
up takes nothing from pin access; Metal3 is where the cells' pins are
reached. 5788614 makes Metal5's share a level setting, ``GLOBAL_ROUTE_METAL5_ADJUSTMENT``, 0.15 in ``flow/config.mk`` and
0.05 in ``flow/compact.mk``; the floorplan check on the compact level's
placed database reads it and passes.

The main level's first ECO pass
-------------------------------

The main level's global route was clean (22.16% used), but its repairs
ended at setup -0.131 ns and hold -0.322 ns on the flow's estimates: hold
repair left the worst endpoint, ``u_channel0.u_cmd_fifo.g_entry[0].entry_data[0]``,
untouched through 480 iterations. The path is clock skew. At the slow corner
the capture clock reaches the entry's clock gate 1.03 ns after the launch
clock reaches the scheduler's send gate: ``clkbuf_3_3_1_core_core_clk``
(a buf_8) drives 0.566 pF to four leaf buffers spread over 750 um, and the
leaf that drives the entry's gate 325 um away takes 1.09 ns. Detailed
routing ended at 0 violations in 18 minutes.

The ECO's first pass read setup +0.101 ns and hold -0.316 ns (fast corner)
on sign-off's scaled extraction, put in 312 hold buffers (723 cells changed,
1,180 nets to route again) and stopped in the incremental detailed route::

   Completing 30% with 1664 violations.
   [ERROR DRT-1231] Pin u_core.u_crossbar.g_pb\[2\].u_bank.g_main.u_pb.u_macro/A_ADDR[7] does not have access point

No net of PB2 had changed. PB2's lower edge, where its pins lie, is on the
GCell line at y = 907.2 um (126 GCells of 7.2 um). The router stops when a
worker box holds a pin but none of its access points, and its boxes start
on GCell lines; the pass's new wires beside PB2 made the box below the edge
rip up that net's old wire. Trials on the pass's database before its
detailed route (three or four threads each):

* the same route, alone: stopped the same way;
* that one net's wire removed first: no stop, 5,872 violations after the
  first round and 908 after the second;
* the same net removed from the routed database before the ECO: 3, then 0
  violations;
* the whole pass with every net on an SRAM pin that touches a GCell line
  routed afresh (957 nets: the lower-edge pins of PB2, PB3, PB6 and PB7,
  and five others): 0 violations after five rounds; setup +0.077 ns, hold
  +0.040 ns (fast) and +0.133 ns (slow) on the scaled extraction.

Routing all of them afresh in every pass would move some 970 unchanged nets
each time. 60c3f4b therefore takes only the pins within 8 GCells (more than
the router's first box of 7) of the box that spans the pins of a net that
the pass routes again: 858 nets in that first pass, A_ADDR[7] among them.
A rule limited to the SRAMs that the pass's own nets reach took 482 nets
and left PB2 out.

The compact level without the further ECO passes
------------------------------------------------

The compact level's ECO passes (60c3f4b's rule, the final tree without
79b051b) changed 266, 25, 21 and 12 cells, and took 1 net on an SRAM pin
that touches a GCell line in each pass. After the third pass the scaled
extraction read setup +0.207 ns and hold +0.051 ns. The fourth pass's own
antenna report named one violation. Sign-off (``signoff run
signoff/fsa_chip-compact.toml -j 7 --record``, from 11:48) had passed every
item it reached but one when it was stopped at 12:30 for the run below:
design, size, structure, crossings (13 of 13: the scan stitch of a6eb88c
holds), placement, equiv, grid, bench (12 runs in 60 s), parasitics,
electrical (28 of 28: the SRAM outputs are buffered), slack (57 of 57),
corners, clocks, constrained, exceptions, sdc, coverage, routing, power,
macros, gatesim (24 of 24), ir, rtl, mutants and LVS (27 of 27). DRC had not
ended. It failed::

   FAIL  antenna      0 of 1 items passed, 284 s
           fail nets: 1 nets break an antenna rule: net22382 on Metal3 at fanout19585/A (ratio 492.64, at most 200.00)

That net is a wire of the fourth and last pass, which no pass after it
checked; the main level's fourth pass also left one net in its report.
79b051b runs the passes from ``flow/eco_passes.sh``: while the last pass's
report names a violation, one more pass follows, at most two. On a copy of
that fourth-pass database a fifth pass put one diode on fanout19585/A,
routed that net (and one SRAM net) again, and its report named no
violation; the scaled extraction still read setup +0.207 ns and hold +0.051
ns. The loop's other branches were run with a stub flow command: a clean
report after the configured passes, one and two further passes, the limit,
and a missing report (which stops the stage).

CI
--

``.ci/run`` on a clean clone of the final tree without 79b051b (HOME
unset, ``NUM_CORES=6``, from 11:22 beside the builds) passed as a whole in
28 minutes: design 14 of 14, bench 12 runs in 56 s, coverage, mutants,
the unit benches, both levels' placement with the floorplan checks and
early sign-off, and the failing cases. 79b051b changes only the ECO
targets, which CI does not run.

The main level's ECO passes
---------------------------

With 60c3f4b's rule the main level's passes ran to the end (10:46 to
11:13), and again with 79b051b's loop from 12:24, with the same four
passes and a fifth. Per pass, on sign-off's scaled extraction after the
pass (setup at the slow corner, hold at the fast corner):

====  =====  ====  =========  ==========  =========  ========
Pass  Cells  Nets  SRAM nets  Diodes in   Setup      Hold
====  =====  ====  =========  ==========  =========  ========
1     723    1180  858        0           +0.077 ns  +0.040 ns
2     82     168   670        18          +0.098 ns  +0.028 ns
3     29     54    501        2           +0.141 ns  +0.050 ns
4     7      9     242        5           +0.139 ns  +0.050 ns
5     1      1     71         1           +0.139 ns  +0.050 ns
====  =====  ====  =========  ==========  =========  ========

"Cells" are new, resized or reconnected cells, "Nets" the nets on them
routed again, "SRAM nets" the nets on SRAM pins that touch a GCell line
taken with them, and "Diodes in" the diodes that the pass put on the gate
pins that the wires of the pass before it left over the antenna ratio. The
fourth pass's report named one violation, so the fifth followed; its report
named none. Every pass's detailed route ended at 0 violations. The first
pass's hold repair (312 buffers) answers the clock skew above. The SRAM
nets are many at this level because the lower edges of PB2, PB3, PB6 and
PB7 lie on GCell lines, and most nets to route span an SRAM row.

The main level's sign-off without its fill
------------------------------------------

.. image:: img/rel14_main_routed.png
   :width: 400
   :alt: Routed main level of rel14 (79b051b) after its fifth ECO pass, fill not drawn

The main level's finish step then ran (``make gds`` from 13:01, stopped
once the finish step had written ``6_final.odb``, before the fill, whose
memory the compact level's fill held at the time). Sign-off judged that
database on every check that reads no GDS and runs no simulation,
``signoff run signoff/fsa_chip.toml --only
structure,crossings,placement,antenna,parasitics,electrical,slack,corners,clocks,constrained,exceptions,sdc,routing,macros,grid,equiv,power,ir
-j 8`` from 13:12::

   SIGNOFF FAIL fsa_chip (not signed off): 15 passed; failed: crossings, antenna, electrical

Those three failed only on the pending list: ``nothing fails under the
pending row fsa_chip:crossings: remove the row``, and the same for antenna
and electrical. The rows that rel13's failures had put there are removed.
Every judged item passed: crossings 13 of 13 (the stitch), the antenna
check on every net, electrical 28 of 28 (the SRAM outputs), slack 57 of 57,
clocks 33 of 33, equivalence 6 of 6. Figures:

=========================  ==================================================
Setup, func and bist       +0.139 ns slow, +2.272 typical, +2.793 fast
Setup, shift               +3.228 ns slow
Hold                       +0.166 ns slow, +0.098 typical, +0.050 fast
IR drop                    0.234% (2.81 mV)
Power, virus window        93.15 mW
Placed cells               45,650
Wire                       4,857,929 um, 0 router violations
=========================  ==================================================

The fill, DRC, LVS, the bench, gate-level runs, coverage and mutants
were not run on this layout, nor the project's checks (``make checks``);
the ECO level was not built again. There was not time for the main level's
fill and whole sign-off after the compact level's.

The compact level at the final commit
-------------------------------------

.. image:: img/rel14_compact_routed.png
   :width: 400
   :alt: Routed compact level of rel14 (5788614), fill not drawn

From 12:31 the compact level's clone at 5788614 redid the ECO passes with
the loop: the same four passes (266, 25, 21 and 12 cells; the fourth's
report named one violation), then a fifth (one diode, one net, and the one
SRAM net on a GCell line), whose report named none; setup +0.207 ns and
hold +0.051 ns on the scaled extraction. Every pass's detailed route ended
at 0 violations. The finish step, the fill (from 13:11; KLayout held 20.7 GB while it ran)
and sign-off followed, ``signoff run signoff/fsa_chip-compact.toml -j 7
--record`` from about 13:41::

   SIGNOFF OPEN fsa_chip-compact (not signed off): 27 passed; open: goals;
   not applicable: lock, frozen, rebuilt, levels, faults, record

The open item is the busy goal, 32.8 against 90, on the pending list. Every
other check passed, among them antenna (0 nets), crossings (13 of 13),
electrical (28 of 28), DRC (591 rules and density, 0 markers, fill and
seal ring), LVS (269,920 instances, 44,413 nets, 70 ports), gatesim (24 of
24), coverage, mutants, equivalence and rtl.

==========================  ================================================
Setup, func and bist        +0.207 ns slow, +2.115 typical, +2.708 fast
Setup, shift                +0.948 ns slow
Hold                        +0.142 ns slow, +0.087 typical, +0.051 fast
Clock-pin slew              100.6 ps at typical
Port skew                   0.274 ns worst (slow corner)
IR drop                     VDD 0.191% (2.29 mV), VSS 0.238% (2.85 mV)
Power, virus window         92.95 mW
Logic cells, registers      30,324 and 8,133 (sign-off's count)
Placed cells                44,044
Wire                        4,640,095 um, 0 router violations
Bench on RTL                12 runs in 67 s
==========================  ================================================

The project's checks ran beside it (``make checks``): the scan shift on
the hand-off netlist flushed all four chains (2313, 2313, 2314 and 1193
flops, one lockup latch) and the four-state check passed; the power ratio,
which came next, was stopped unfinished at 14:29 to land the session's
work, so the utilization, clock lead, IR maps and failing cases after it
did not run.
No hand-off or release run was made of this level.

Read again and left
-------------------

The diffs of ``flow/eco.tcl``, ``flow/route_layers.tcl``,
``flow/config.mk``, ``flow/compact.mk``, ``Makefile`` and
``scripts/timing_classes.tcl`` since 95ed33d were read once more.
``flow/eco_passes.sh`` runs its two flow calls (extraction, pass) in two
places, the configured passes and the further ones; folding them into one
function would change the ECO stage's input and call for the ECO passes
of both levels again, so it was left. The SRAM-net rule in ``flow/eco.tcl``
is a general rule of the incremental route, not a case for one macro, but
it is coarse (the pin boxes of the nets to route, widened by 8 GCells).
