The compact level routed and judged: compact3
=============================================

Compact3 is compact2's floorplan with the project's bond pad
(``flow/bondpad.py``) and the clock step's fix for a clock gate across a
macro row from its gated tree (87482da), taken through detailed routing,
the three ECO passes, the finish step, the fill and sign-off, in the
working build at 8 threads on the kit's Liberty. It is the layout that the
compact level's clean release run (``make signoff-compact``) must rebuild;
that run has not been made yet.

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
fill                        --       from 12:29
sign-off and checks         --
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
