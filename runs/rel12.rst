Release 1.2's clean build and sign-off: rel12
=============================================

Rel12 is one ``make signoff-compact`` of 1d9deae: the compact level rebuilt
from a clean checkout, from the main level's synthesis (run here, since the
build folder started empty) through the copy of its results, floorplan,
placement, both clock steps, global and detailed routing, the four ECO
passes, the finish step, the fill, sign-off and the project's checks. It
ran as one command, ``NUM_CORES=8 make signoff-compact``, in a fresh clone
with ``build/`` linked to an empty folder under /var/cache, started 1 hour
7 minutes into the session, from 15:41 to 18:01 (2 hours 19 minutes), with
exit status 0.

A first start from d990556 at 15:11 was stopped at 15:40 in detailed
routing, to take in 1d9deae: the hand-off read-back's keep-out case, which
at the compact level tried to read release 1.0.2's GDS, a file that a
compact-only build does not make (found on compact4's views). 1d9deae
changes no input of any stage before the read-back. The second start wrote
over the first one's log and build, so no figure of the first is kept; its
row in the runs table says only where it stopped. Rel12 did not have the
machine to itself: main19's ECO-level fill (8 threads) until 16:04, the pad
rules on compact4's GDS (4 threads, 16:16 to 16:25) and a CI run of d21a6f6
(4 threads, 16:25 to 16:51) ran beside it.

Stage times
-----------

Read from the dates of each stage's last result:

=====================  =======  ==============================================
Stage                  Minutes  Note
=====================  =======  ==============================================
synthesis and copy     1        from 15:41; the main level's synthesis, copied
                                and compared file by file
floorplan              0.5
placement              3.5
tree and clock step    5        to 15:51
global route           11       to 16:02; overflow 0 (28.41% used,
                                5,526,079 um)
detailed route         31       to 16:32; 0 violations, antennas 0
ECO, four passes       29       to 17:01
finish step            3
fill                   22       to 17:26
sign-off, checks       33       side by side; from 17:27 to 18:00
=====================  =======  ==============================================

The same layout as compact4
---------------------------

The databases compared, by SHA-1, are byte for byte compact3's up to the
third ECO pass (``2_floorplan.odb``, ``3_place.odb``, ``4_1_cts.odb``,
``4_cts.odb``, ``5_3_fillcell.odb``, ``5_4_eco1.odb``, ``5_4_eco2.odb``,
``5_4_eco3.odb``), and the final database ``6_final.odb`` is compact4's
(SHA-1 e2e727f3e0a7). The final GDS shows no difference from compact4's in
KLayout's ``strmcmp`` (cells, instances and shapes); the files differ in
the order of their records. The routed picture ``img/rel12_routed.png``
is drawn from this run's GDS before fill.

The ECO passes on the level's extraction (flow/eco.tcl's own report):

=====  ======  ======  ===================  ===================
Pass   Cells   Nets    Slow setup before,   Fast hold after
               routed  after (ns)           (ns)
=====  ======  ======  ===================  ===================
1      371     728     +0.037, +0.007       -0.022
2      84      175     +0.007, +0.033       +0.050
3      23      49      +0.033, +0.037       +0.050
4      2       2       +0.037, +0.024       +0.050
=====  ======  ======  ===================  ===================

The second pass placed 7 antenna diodes. The fourth pass buffers the one
net that the third pass's reroute left over its capacitance and slew limits
(compact3's electrical failure), at 13 ps of the worst slow setup path.

Sign-off
--------

``signoff run signoff/fsa_chip-compact.toml -j 8 --record --out
build/signoff/compact`` (signoff 1.6d), with the pending list of 1d9deae::

   SIGNOFF OPEN fsa_chip-compact (not signed off): 27 passed; open: goals;
   not applicable: lock, frozen, rebuilt, levels, faults, record

The lock group is not applicable in the clone, which has no copy of the
locked limits beside it; the level's configuration reads the locked
compact limits from ``signoff/``. The record item wrote the level's 19
figures to ``runs/signoff.csv``, committed with this record.

Timing on sign-off's extraction on the kit's Liberty, worst slack over all
paths of each kind; TNS is 0 in every mode and corner:

=====  ==========  ==============  =============
Mode   Corner      Setup (ns)      Hold (ns)
=====  ==========  ==============  =============
func   slow        +0.024          +0.177
func   typical     +2.150          +0.085
func   fast        +2.716          +0.050
bist   slow        +0.024          +0.177
bist   typical     +2.150          +0.085
bist   fast        +2.716          +0.050
shift  slow        +3.898          +0.177
shift  typical     +5.863          +0.085
shift  fast        +6.933          +0.050
=====  ==========  ==============  =============

The worst slow setup path runs from the scheduler's abort flag
(``abort_pending[2]``) into a held-command clock gate's enable; the worst
fast hold path is a scheduler entry's plane bit into a held command's scan
input.

===========  =====================================================================
Check        Result
===========  =====================================================================
slack        pass, 57 of 57 items
clocks       pass, 33 of 33: worst clock pin 103.3 ps at the typical corner
             (limit 150); port skew 0.276 ns core (limit 0.5), 0.148 ns NAND
             (limit 0.6) at the slow corner
electrical   pass, 28 of 28: no pin over its slew, capacitance or fanout limit
ir           pass: VDD 0.180% (2.16 mV) at a spare bank's gated clock root in
             the hub, VSS 0.225% (2.69 mV) at the SRAM clock root; fed at the
             twelve core pads
power        pass: 91.32 mW on the virus window, typical corner, pads included
drc          pass, 0 markers, with fill and seal ring and the kit's
             recommended rules; density: Activ 35.68%, GatPoly 15.75%,
             Metal1 to Metal5 41.09% to 48.77%, TopMetal1 53.55%, TopMetal2
             52.34%, no window rule marker; no marker inside the pad cells
lvs          pass, 27 of 27
antenna      pass
routing      pass, 5 of 5: 0 of 43,934 signal nets open, 0 shorts, 0 rule
             violations, no net above TopMetal2
size         pass: 30,134 cells, buffers and ties aside
bench        pass, 17 of 17; the twelve runs took 44 s
goals        open, 3 of 4: die area 7,354,944 um2 against at most 7,360,369,
             signal wire 0 um on TopMetal1 and on TopMetal2; the busy goal at
             32.8 against 90 (pending row)
===========  =====================================================================

Design, structure, placement, crossings, equivalence, parasitics, corners,
grid, exceptions, constrained, sdc, macros (19 of 19, the bond pad's views
among them), coverage, gate-level runs (24 of 24), rtl and mutants passed.

The project's checks
--------------------

``make checks`` beside sign-off, on the hand-off netlist with its 380
antenna diodes and the kit's Liberty (``build/checks-compact/``): scan shift
PASS (chains of 2290, 2290, 2290 and 1129 flops, one lockup latch),
four-state PASS (1,173 samples over 10 us), power ratio PASS at 3.820
(virus 84.65 mW, workload 22.16 mW of core power), utilization PASS at
64.98% (target 65%), clock lead of the SRAMs 1.104 ns over the registers,
IR maps VDD 2.73 mV and VSS 3.43 mV at 1.25 times the virus power, at the
same places as sign-off's worst (limit 24 mV). Their cases: the IR maps
rejected both broken technology LEFs, the power window cut rejected the
broken SAIF, and the ECO diode step gave every listed pin its diode in
both runs.

Hand-off and release
--------------------

In the same clone after sign-off, ``NUM_CORES=4 make handoff
FLOW_VARIANT=compact`` kept every stage by content (the IR maps taken from
``make checks`` by the database's hash) and wrote the views to
``build/handoff-compact/``; ``make handoff-readback FLOW_VARIANT=compact``
then read them back on the kit's Liberty: HANDOFF READBACK PASS.

=============  =================================================================
View           Result
=============  =================================================================
GDS            one top cell ``fsa_chip``, 2712 x 2712 um, 114 masters placed;
               seal ring on 19 of 19 layers; fill shapes on all 9 layers
               (TopMetal1 26,755, Metal2 401,637 at the extremes); no fill in
               the keep-out below TopMetal2
netlist        44,131 cells (7,999 scan flops, 11 SRAMs, 380 antenna
               diodes), 43,934 nets, 66 ports, no warning
SPEF           43,868 nets at each corner, no warning; 544 drivers without
               parasitics, all exempt (454 dummy loads, 90 on the port to pad
               nets); wire capacitance 931.3, 831.5 and 731.8 pF
SDC            func, shift and bist with 3 clocks each, no warning
Liberty        slow at 1.08 V and 125 C, fast at 1.32 V and -40 C, 167 tables
               each; the fast model faster on all 54 delay arcs (at most 0.54
               of the slow mean); 15 kit files over 3 corners read for timing
timing         setup +0.024 ns slow in func and bist, +3.898 ns in shift;
               hold +0.177 / +0.085 / +0.050 ns in every mode, equal to
               sign-off's figures
=============  =================================================================

The broken copies failed where they should and nowhere else: the GDS
without fill (no fill shapes on any of the 9 layers), the slow SPEF without
one net (``_42522_/Y`` without parasitics, in each mode), the func SDC with a
port that the chip does not have (``tgt_busy_n``), the fast Liberty model
that is the slow one (54 of 54 delay tables not faster), and the copy of
the GDS with one Metal1 fill square in the keep-out (``fill in the
keep-out: Metal1 1``).

After the release, daa871a moved the choice of the keep-out case into the
level's read-back settings with a file rule for the compact copy (no case
changed); ``make check-handoff-readback-fails FLOW_VARIANT=compact`` on
rel12's views with that Makefile rejected the same five copies.

``signoff run signoff/fsa_chip-compact.toml --release -j 8 --out
build/signoff/compact-release`` on the same build, beside the hand-off and
read-back (18:03 to 18:29)::

   SIGNOFF FAIL fsa_chip-compact (not signed off): 28 passed; failed:
   goals; not applicable: lock, frozen, rebuilt, levels, faults

A release run takes no pending row, so the busy goal fails it; every other
item passed, the record item among them (21 of 21 against
``runs/signoff.csv`` as rel12's sign-off had written it, the file committed
with this record). Release 1.2 is 1d9deae with this layout.
