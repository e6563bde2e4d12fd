Compact floorplans at global route: compact1 and compact2
=========================================================

The compact level puts the main level's netlist into a 1911.36 x 1912.68 um
core (the specification, Floorplan, Compact derivative). Both trials ran
from f890727's flow on the kit's Liberty: synthesis copied from the main
level, then floorplan, placement, the tree and the clock step, and global
route with its repairs. Compact1 ran at 8 threads in the working build,
compact2 at 6 threads (8 for the later stages) in a build of its own.

Compact1: the plan's first split
--------------------------------

Bands as the plan gives them: west band 73 um, spine 195 um, east band
74 um, south band 90 um, C1 160 um, hub 300 um, C2 160 um, spare bank 0 at
the hub's west end. As placed, the two-row tile move and the row snap gave
a south band of 79.38 um, channels of 175.32 um, a hub of 284.94 um and a
stack top at 1,500.32 of 1,512.68 um.

The placer's own estimate already had 21.4% of its tiles over (the main
level: 18.4%), and the RUDY map (``img/compact1_congestion.png``) ran
hottest over PB2/PB3 and at the spine's mouths. Global routing did not
clear in its 20 rounds::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal3          431309        186013           43.13%             0 /  1 /  1
   Metal4          628276        118406           18.85%             0 /  1 / 25
   Metal5          729351        216535           29.69%             1 /  1 /  2
   Total          2183184        648138           29.69%             1 /  3 / 28

The gcells over lay in the spine at the top of PB4/PB5, where C2's return
data enter it (x 932 and 1,004 um from the core's west edge), and at the
hub's west end below the spare bank (x 90 um). The stage then stopped in
its antenna repair: after the last round of diodes the flow's
``estimate_parasitics -global_routing`` found no routes (EST-0005). Its
repairs had reached setup +0.035 ns and hold +0.050 ns on the global
routes before that.

The floorplan check, written for this level in the meantime, counted 629
nets across the PB2/PB3 row against 529 usable tracks in the 197 um spine
as placed, and found spare bank 0's halo 2.7 um past the hub: the tile move
had lifted the bank a row after the row snap had put it down.

Compact2: a wider spine
-----------------------

Two changes, each from a finding above. The spine is 235 um and the outer
bands 54 um, which the count of the row's crossing nets asked for, and the
hub's spare bank takes the row snap without a tile move. The heights are
unchanged.

Global routing cleared after 11 extra rounds (115 s) and stayed clear through
its repairs::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          393745        131556           33.41%             0 /  0 /  0
   Metal3          431303        180694           41.89%             0 /  0 /  0
   Metal4          627824        118270           18.84%             0 /  0 /  0
   Metal5          729964        191628           26.25%             0 /  0 /  0
   Total          2182836        622148           28.50%             0 /  0 /  0

Wire length fell from 5,751,360 to 5,540,306 um (route16: 5,686,012 um).
The stage's first timing repair reached setup +0.040 ns (compact1:
+0.035 ns). After its second electrical repair and the timing repair
that follows it, the flow read setup -0.529 ns and hold +0.045 ns on its
own constraints and global-route estimates, where route16 read -0.474 and
+0.034 ns at the same point and met sign-off once routed. The table of runs
gives the first repair's figures for both trials.

The worst path of each class on the stage's database (func,
``scripts/timing_classes.tcl`` with global routes made in its session, the
kit's slow views for setup and fast views for hold):

=====================  ============  =============================================
Class                  Setup / hold  Worst endpoint (setup)
                       (ns)
=====================  ============  =============================================
register to register   +0.398 /      ``g_pb[4].u_bank.wen``
                       -0.020
reset recovery         +1.098 /      ``g_pb[2].u_bank.din[31]``
                       +0.234
SRAM read              +1.778 /      ``g_pb[0].u_bank.dout[0]``
                       +1.291
into SRAM              +2.056 /      queue ``A_ADDR[7]``
                       -0.020
clock gate enable      +0.630 /      ``g_busy[1].u_held_gate``
                       +0.299
input port             +1.274 /      ``u_sync_dq.stage1[0]``
                       +0.005
output port            +2.184 /      ``ch1_cle``
                       +2.119
=====================  ============  =============================================

The hold misses (-0.020 ns into PB0's ``A_DIN[22]``) are left to the ECO
passes, as at the main level.

The floorplan check passes every item on compact2's placement. The spine
has 629 usable tracks (490 a layer, 65 closed on each by five via stacks);
659 nets cross the PB2/PB3 row, of which 195 lie wholly west and 154 wholly
east of the spine, with 121 and 150 usable tracks in the outer bands, so
388 need the spine. Placed utilization is 61.1% against the 61.5% that the
check derives for 65% once routed.

``img/compact2_place.png`` shows the cells. As at the main level, the
scheduler sits between the top row of page buffers and the north band, not
in the hub, and the south band below PB0/PB1 stays nearly empty.

Compact2 through detailed routing and the ECO passes
----------------------------------------------------

Compact2's build went on to detailed routing at 8 threads: 0 violations
after 25 minutes, and again after two antenna rounds. The three ECO passes
then did not converge (slow and fast corner, ECO's scaled extraction)::

   [INFO FLW-1001] before ECO: slow setup -0.221 ns, hold -0.253 ns
   [INFO FLW-1001] before ECO: fast setup 2.757 ns, hold -0.098 ns
   [INFO FLW-1001] after ECO: slow setup -0.025 ns, hold -0.285 ns
   [INFO FLW-1001] after ECO: fast setup 2.760 ns, hold -0.348 ns
   [INFO FLW-1001] after ECO: slow setup -0.174 ns, hold -0.340 ns
   [INFO FLW-1001] after ECO: fast setup 2.758 ns, hold -0.140 ns

Every hold miss ended on a ``din`` register of PB4's bank port. The path
of the worst (slow corner, after the first pass)::

   1  0.348  2.184  1.619  4.296 ^ u_core.u_crossbar.g_pb[4].u_bank.u_data_gate.u_cell/GCLK (sg13g2_slgcp_1)
   2  0.019  0.109  0.682  4.978 ^ clkbuf_0_u_core.u_crossbar.g_pb[4].u_bank.data_clk/X (sg13g2_buf_16)
   ...
                            -0.285   slack (VIOLATED)

The placer had put PB4's data gate in C2, by its leaf of the core clock,
and half of the ``din`` registers in the hub below PB4, so the tree builder
put the gated tree's root in the hub, 288 um from the gate across the
macro row. The gate, of drive 1, drove 0.35 pF round the row at 2.2 ns of
slew, and its registers' clock came 1.6 ns late. The clock step's leaf
buffers (``flow/clock_leaves.tcl``) serve only buffers, not gates. No other
gate in compact2, and none at the main level, is across a macro from its
tree. The clock step now moves such a gate beside its tree's root, and the
leaf that clocks it gets a buffer on that side as any leaf does (87482da).
The build was stopped in the third pass.

What was not checked
--------------------

The class table was not taken for compact1's stage database, which the
failed stage did not write. The same script on both trials' tree databases,
with global routes made without the stage's pre-route steps (the pad ring's
routing blockage among them), gave setup down to -4.6 ns and is not used.
