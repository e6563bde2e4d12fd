The compact level routed and judged: compact3
=============================================

Compact3 is compact2's floorplan with the project's bond pad
(``flow/bondpad.py``) and the clock step's fix for a clock gate across a
macro row from its gated tree (87482da), taken through detailed routing,
the three ECO passes, the finish step, the fill and sign-off, in the
working build at 8 threads on the kit's Liberty. The compact level's clean
release run (``make signoff-compact``, rel12) rebuilt its databases byte for
byte up to the third ECO pass, and compact4's final database after the
fourth (``rel12.rst``).

How it was built
----------------

The build was started three times. The first start (10:05) was stopped at
global route when compact2's ECO passes showed the clock gate fault. The
second (10:24) was spoiled by a stray ``make -p`` in the same checkout,
which ran the Makefile's first target (the compact level's synthesis copy)
and touched the copied synthesis results; the flow then found them newer
than the kept floorplan and rebuilt floorplan, placement and the tree
builder's step inside the global-route stage, over the clock step's
database. That run was stopped and its clock and tree stamps removed. The
third start (10:53) rebuilt the floorplan (equal stamps), kept the
placement, and ran the tree, the clock step and everything after.

==========================  =======  =======================================
Stage                       Minutes  Note
==========================  =======  =======================================
floorplan                   1        10:53
tree and clock step         17       to 11:10, beside main18
global route and repairs    14       to 11:24
detailed route              37       to 12:01, beside main18 and CI
ECO, three passes           24       to 12:26
finish step                 3
fill                        30       to 12:58
sign-off and checks         31       to 13:29 (sign-off); the checks after
==========================  =======  =======================================

Global route and the clock gate
-------------------------------

The clock step moved PB4's data gate beside its gated tree's root in the
hub::

   [INFO FLW-0817] u_core.u_crossbar.g_pb\[4\].u_bank.u_data_gate.u_cell: moved beside its gated tree at (901.2, 1298.6)

Global routing ended without overflow (28.41% of the resources used, wire
length 5,526,079 um). The stage's repairs ended at setup +0.104 ns and hold
+0.051 ns on the flow's constraints and estimates, against compact2's
-0.529 and +0.045 ns at the same point.

Worst path of each class on the stage's database (func, global routes made
in the script's session, kit views, slow corner for setup, fast for hold):

=====================  ==========  ==========  ================================================
Class                  Setup (ns)  Hold (ns)   Worst setup endpoint
=====================  ==========  ==========  ================================================
register to register   +0.367      -0.067      ``g_lun[1].u_lun.read_plane[1]``
reset recovery         +0.940      +0.306      ``g_pb[2].u_bank.din[31]``
SRAM read              +1.886      +1.313      ``g_pb[0].u_bank.dout[0]``
into SRAM              +1.824      -0.002      queue ``A_ADDR[0]``
clock gate enable      +0.464      +0.319      ``g_busy[0].u_held_gate``
input port             +1.116      +0.057      ``u_sync_dq.stage1[7]``
output port            +2.219      +2.128      ``ch0_dq[0]``
=====================  ==========  ==========  ================================================

The hold misses here (a scan input of a read-FIFO entry, a BIST address
pin of spare bank 0) are left to the ECO passes, as at the main level.

Detailed route and ECO
----------------------

Detailed routing reached 0 violations in 1,653 s, and 0 again after the
antenna rounds. The ECO passes, on sign-off's scaled extraction::

   [INFO FLW-1001] before ECO: slow setup 0.037 ns, hold 0.119 ns
   [INFO FLW-1001] before ECO: fast setup 2.714 ns, hold 0.000 ns
   [INFO FLW-1001] after ECO: slow setup 0.007 ns, hold 0.072 ns
   [INFO FLW-1001] after ECO: fast setup 2.716 ns, hold -0.022 ns
   [INFO FLW-1001] after ECO: slow setup 0.033 ns, hold 0.177 ns
   [INFO FLW-1001] after ECO: fast setup 2.716 ns, hold 0.050 ns
   [INFO FLW-1001] after ECO: slow setup 0.037 ns, hold 0.177 ns
   [INFO FLW-1001] after ECO: fast setup 2.716 ns, hold 0.050 ns

The passes changed 371, 84 and 23 cells and routed 728, 175 and 49 nets
again, and placed 0, 7 and 0 antenna diodes. The first pass buffered the
NAND clock pad's core pin and the clock pins over 0.17 ns; after it no
clock pin was over 0.18 ns at the slow corner (worst 0.159 ns, 14 before).

``img/compact3_routed.png`` shows the routed chip without fill.

Sign-off
--------

``make signoff-level FLOW_VARIANT=compact``, 8 threads::

   SIGNOFF FAIL fsa_chip-compact (not signed off): 25 passed; failed: macros, drc,
   electrical; open: goals; not applicable: frozen, rebuilt, levels, faults, record

=============================  =============================================
Item                           Compact3
=============================  =============================================
setup, func and bist           +0.038 ns slow, +2.150 typical, +2.716 fast
setup, shift                   +3.898 ns slow, +5.863 typical, +6.933 fast
hold, every mode               +0.177 ns slow, +0.085 typical, +0.050 fast
port skew, clock-pin slew      0.276 ns, 103.3 ps
IR drop at the virus power     VDD 2.16 mV (0.180%), VSS 2.69 mV (0.225%)
power on the virus window      91.32 mW (pads 6.92 mW)
die area                       7,354,944 um2 (ceiling 7,360,369)
signal wire on TopMetal1/2     0 um
LVS, antennas, routing         pass (27 of 27 LVS items)
DRC                            one rule: GFil.g, GatPoly 14.26% against 15%
electrical                     one net over its limits (below)
macros                         the bond pad had no Liberty or model
busy goal                      32.8 (pending row)
=============================  =============================================

Three failures, each with a cause and a fix:

- **electrical.** One net, ``net22597`` (driver ``fanout22598``, an
  ``sg13g2_buf_1``), carried 436 fF at the slow corner against 300 fF, and 9
  of its pins saw up to 2.821 ns of slew against 2.507 ns. Its loads lie
  1 mm apart, and it was routed again in the third ECO pass. The passes
  repair what the pass before left, so the third pass's own new wires are
  judged by nobody but sign-off; the pass's own closing report lists the
  net. The compact level now takes four ECO passes (``ECO_PASSES``, 8b26a16).
- **drc.** GFil.g: global GatPoly density 14.26% against 15%. Activ read
  35.68% and every metal passed. The compact die gives the empty keep-out
  and the pad ring a larger share than the main level's. The compact
  level's fill now draws a 2.0 um GatPoly bar over each Activ square in
  place of 1.4 um (``poly_bar``, f9db76c); the ECO level keeps its fill.
- **macros.** The bond pad's ``[[macro]]`` entry gave a GDS, LEF and
  netlist but no Liberty and no model. The generator now writes both, and
  ``signoff run --only macros`` on compact3 then passed 19 of 19
  (0e5dac7).

The project's checks on the same database (``make checks``, kit Liberty,
hand-off netlist): scan shift PASS (2290, 2290, 2290 and 1129 flops),
four-state PASS, power ratio PASS at 3.820 (virus 84.65 mW, workload
22.16 mW), utilization PASS at 64.98% (target 65%), clock lead 1.104 ns,
IR maps VDD 2.73 mV and VSS 3.43 mV at 1.25 times the virus power
(limit 24 mV).

The kit's pad rules (``scripts/pad_rules.sh``, the maximal deck and the main
deck's pad tables on the ring outside the core) ran once on compact3's
GDS: 0 Pad.kR, 0 Pad.d1R, 0 Pad.fR on every metal, PASS (588 s, 4 threads,
5.7 GB). On route16's GDS the same script reported Pad.kR 1,152, Pad.d1R 8
and Pad.fR 1,069 (596 on Metal2), FAIL. In deep mode the maximal deck counts
a marker once per cell context, so its Pad.kR and Pad.d1R counts are not per
pad. Sign-off's own DRC, which notes the 1,069 Pad.fR markers inside the
pad cells at the main and ECO levels (``not counted: 1069 markers inside
black boxes, where a bond pad meets its I/O cell``), noted none in compact3.

Compact4: the fixes judged
--------------------------

Compact4 is compact3's routed database taken through the fourth ECO pass,
the finish step, the wider GatPoly fill and the bond pad's views, in a
clone of 8b26a16 with 0e5dac7, f9db76c and bbf8dda taken in before its
fill (the clone's head was bbf8dda). Its ECO stage ran under 8b26a16's
Makefile, which had lost the stage's input list (restored in 59e55df); the
stage reran because its stamp changed, on the right inputs. The fourth pass
changed 2 cells and routed 2 nets again (setup +0.024 ns slow, hold
+0.050 ns fast on the ECO's extraction). Its first sign-off ended with the
session that started it; it ran again in full in the next
session (``signoff run signoff/fsa_chip-compact.toml -j 6`` in the clone,
14:34 to 15:10, beside ``make checks`` at 4 threads):
``SIGNOFF FAIL fsa_chip-compact (not signed off): 27 passed; failed:
record; open: goals``. The record item failed because that run was made
without ``--record`` in a clone whose signoff.csv held no compact row; the
goals group is the busy goal's pending row. The three items that failed in
compact3 passed:

- electrical 28 of 28, no pin over its slew, capacitance or fanout limit
  in any mode and corner;
- drc 3 of 3 with 0 markers: GatPoly 15.75% (GFil.g asks 15%), Activ
  35.68%, Metal1 to Metal5 41.09% to 48.77%, TopMetal1 53.55%, TopMetal2
  52.34%; no window rule of the density deck reported a marker, and sign-off
  noted no marker inside the pad cells;
- macros 19 of 19.

Setup +0.024 ns slow, +2.150 typical, +2.716 fast in func and bist,
+3.898 / +5.863 / +6.933 ns in shift; hold +0.177 / +0.085 / +0.050 ns in
every mode; port skew 0.276 ns (core clock, slow), clock-pin slew
103.3 ps; IR VDD 2.16 mV (0.180%), VSS 2.69 mV (0.225%); power 91.32 mW;
LVS 27 of 27; routing, antennas, equivalence, bench, gate-level runs,
mutants and coverage passed. The fourth pass took 14 ps from compact3's
worst setup path (+0.038 to +0.024 ns, a scheduler abort flag into a
held-command clock gate). ``make checks`` in the same clone: scan shift,
four-state, power ratio (3.820), utilization (64.98%), clock
measurement and IR maps (VDD 2.73 mV, VSS 3.43 mV at 1.25 times) passed,
as did their failing cases. An earlier try of the checks there failed on
the power ratio's simulator build: it was started as ``make -n checks``,
which runs the recipe because the recipe names ``$(MAKE)``, and the
simulator's own make inherited the dry-run flag and built nothing. That
was the command's fault, not the check's; the run above is the one counted.

``make check-pad-rules FLOW_VARIANT=compact`` on compact4's GDS (4 threads,
maximal deck 622 s): PAD RULES PASS, every Pad and Pas rule at 0 markers
(Pad.kR, Pad.d1R, Pad.dR, Pad.fR on Metal1 to TopMetal2 among them); the
script lists 4,825 markers of 14 other rules of the maximal deck on the
cut ring without judging them: 4,765 lie within 2 um of the core box along
which the ring is cut (Metal2 to Metal5 enclosure, pSD and NWell width and
area), and the other 60 (pSD.a, pSD.k, M2.c1 to M5.c1) inside clipped copies
of standard cells and vias, which deep mode names with a ``$`` suffix; none
is in a pad cell or a bond pad. ``make handoff FLOW_VARIANT=compact`` and
``make handoff-readback`` in the same clone wrote and read back every view
(timing on the kit's Liberty equal to sign-off's: setup +0.024 ns slow,
hold +0.050 ns fast); the read-back's keep-out case then tried release
1.0.2's GDS, which that clone does not build, and stopped, which led to the
compact level's own keep-out case (1d9deae).

CI
--

``.ci/run`` on a clean clone of bbf8dda, HOME unset, ``NUM_CORES=4``, beside
compact4's fill: passed in 30 minutes (13:44 to 14:14). It validated the
ECO and compact configurations, ran sign-off's lock, design, bench and
mutant groups, the unit benches, and at the main and compact levels the
placement, the floorplan check (every item passed), its two failing cases
and the early sign-off, then the placement checks' failing case.
