First routed pass: route6
=========================

This run took commit 4b55bae (the RTL of 36f21b4, the bench of d76b7b4 and
the shift constraints of cace08b for sign-off) from an empty build folder
through synthesis, the clock trees, global and detailed routing, fill and
the GDS with its seal ring, on the frozen outline (core 2108.64 x 2109.24 um,
die 2910 um) with 8 threads. It is the first pass with a routed database and a
whole sign-off run. The ECO stage did not finish, so the GDS and the sign-off
figures are those of the routed database before any ECO.

Two changes came from route5's record:

- Global routing gets 0.4 on Metal2 and 0.05 on Metal4 in place of 0.65 and
  0.15 (``flow/global_route_pre.tcl``). Route5's 747 overflowing tiles were
  660 vertical ones, most of them tiles of zero capacity in the west band
  beside page buffer 4, where every vertical wire between the hub and the
  channels must pass because the SRAMs close Metal2 to Metal4. On route5's own
  tree database the first global route then ended with no overflow in under
  three minutes (0.5 and 0.1 also reached zero, after 15 of the 20 rounds).
- The clock step puts delay cells behind the target input pads. The target
  ports are timed against the core clock's pin with no hold allowance, and
  the register tree reaches their synchronizers 1.6 ns after the pin at the
  fast corner; the resizer had stopped after three cells (-1.140 ns).

Stages
------

==================  ==========  =================================================
Stage               Time        Result
==================  ==========  =================================================
synthesis to tree   13 min      setup +0.018 ns after the tree's repair; 49 delay
                                cells behind 14 target pads, target hold +0.06 to
                                +0.26 ns
global route        14 min      0 overflow; after repair setup +0.006 ns, hold at
                                its 0.05 ns margin (875 hold buffers, most on scan
                                inputs); 315 antenna diodes in three rounds
detailed route      54 min      34,309, 8,283, 7,689, 159, 3, 0 violations; then
                                151 more diodes in three antenna rounds, 0 left
finish and fill     43 min      6_report 5.5 min, density fill 37 min
==================  ==========  =================================================

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          523863        150823           28.79%             0 /  0 /  0
   Metal3          568100        209143           36.81%             0 /  0 /  0
   Metal4          831711        127061           15.28%             0 /  0 /  0
   Metal5          966155        203083           21.02%             0 /  0 /  0
   Total          2889829        690110           23.88%             0 /  0 /  0

   Total wire length = 5039379 um.
   Total wire length on LAYER TopMetal1 = 0 um.
   Total wire length on LAYER TopMetal2 = 0 um.
   Total number of vias = 375814.

Sign-off
--------

``signoff run signoff/fsa_chip.toml -j 8 --record`` on this database, with
every check in the three modes at the three corners:

===================================  ===================================================
Check                                Result
===================================  ===================================================
lock, design, size, rtl, corners,    pass
sdc, constrained, exceptions
bench, coverage, gatesim, equiv      pass (gate simulation 24 of 24 runs on the
                                     synthesized and final netlists)
placement, macros, grid, antenna     pass
power, ir                            pass: virus 22.5 mW; static drop VDD 0.09%
                                     (1.07 mV), VSS 0.08% (1.01 mV), limit 1.6%
lvs                                  pass (27 of 27 items)
drc                                  not finished when this record was written,
                                     80 minutes in; no verdict. The deck reports
                                     written by then list 20 density items (global
                                     Activ and GatPoly, Metal2 to Metal5 coverage in
                                     800 um windows), TM2.b 8, Slt.c on TopMetal1
                                     and TopMetal2 10, and the recommended pad exit
                                     lengths (Pad.fR) at every pad
slack                                open: setup -3.747 ns slow in func and bist (233
                                     endpoints, TNS -191.9 ns), recovery -0.082 ns,
                                     hold -0.207 / -0.098 / -0.116 ns slow / typical /
                                     fast; shift hold -2.18 ns slow, -0.97 ns fast on
                                     NAND inputs into D pins
electrical                           fail: 389 pins over slew (5.39 ns, limit 2.507),
                                     144 over capacitance (633 fF, limit 300), slow
clocks                               fail: clock-pin slew 399 ps at typical on 174 of
                                     8,000 pins (limit 150)
routing                              open: top_layer counts the pads' bond pads
                                     (a tool row in the pending list)
mutants                              open: 24 of 30 (2 proved equivalent), control
                                     19 of 20
structure, crossings                 fail in this run on the chain 3 lockup latch and
                                     a shift-mode reset entry that the new case
                                     analysis left matching nothing; both entries
                                     were corrected in the configuration after the
                                     run started; a run of these two checks alone
                                     on the same database then passed (7 of 7 and
                                     12 of 12 items)
===================================  ===================================================

The worst setup path runs from the target data unit's crossbar request to
the gate of a spare bank's clock gate, through a 2.96 ns nor3 driving
0.38 pF::

   u_core.u_target.u_data.xbar_req_valid$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)   1.27    4.43
   _44536_/Y (sg13g2_nor3_2)                                              2.96    9.32
   _44554_/Y (sg13g2_nand4_1)                                             3.34   12.66
   u_core.u_crossbar.g_spare[1].u_bank.u_control_gate.u_cell/GATE (sg13g2_slgcp_1)
                                                              -2.68   slack (VIOLATED)

(That excerpt is from the flow's own extraction, which reads -2.68 ns where
sign-off's slow corner, at 1.12 times the capacitance, reads -3.75 ns.)

What the extracted wires showed
-------------------------------

Repair at global route had closed setup, slew and capacitance, yet the
extracted wires of the routed database read -2.68 ns of setup at the slow
corner in the flow's own extraction and -3.75 ns in sign-off's, with 389 pins
over the slew limit and 144 over the capacitance limit. The worst nets are
a few hundred micrometres across and carry 0.4 to 0.6 pF
(``u_core.u_channel1.u_mover.xbar_req[29]``: 0.547 pF, half of it coupling,
with loads 540 um apart). On average the extracted capacitance is 0.178 fF
a micrometre of routed wire, close to the platform's 0.17, so the cause lies
in these nets' routes and not in the layer figures. Which nets the detailed
router lengthened, and why the global-route estimate missed them, was not
found in this run. The clock leaves behind the same kind of wires reach
399 ps at the typical corner, against 150 ps.

The average hid the cause, which route7 found by fitting sign-off's
extraction layer by layer: Metal5 carries 0.188 fF a micrometre at the
typical corner against the platform's 0.086, and the long nets run mostly on
Metal4 and Metal5 (see route7).

The ECO stage
-------------

``flow/eco.tcl`` repairs on the extracted wires. Its first two versions
stopped, the first in repair (RSZ-0074, no global route for the nets that it
rebuffered) and the second with EST-0104 (placement estimates mixed with the
read SPEF). The third routes every net globally first, reads the
extraction, and repairs inside an incremental global route::

   [INFO FLW-1001] before ECO: slow setup -2.678 ns, hold -0.151 ns
   [INFO FLW-1005] 62 clock buffers a size up
   [INFO RSZ-0038] Inserted 93 buffers in 271 nets.
       final | ... |   -0.324 | ... | u_core.u_crossbar.g_spare\[1\].u_bank.u_control_gate.
   [INFO RSZ-0032] Inserted 45 hold buffers.
   [INFO FLW-1003] 327 new or resized cells

Setup on the flow's extraction went from -2.678 to -0.324 ns before routing,
but detailed routing then stopped on wires that it could not read back::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2318.555, 712.85) end=(2318.4, 714.84), layer Metal2 on net net2026

These nets end on SRAM and pad pins off the router's grid. The fourth
version routes every net on an SRAM or pad pin again as well (3,076 nets).
Its first detailed-route iteration ran 11 minutes and reported 729,979
violations, so the router was taking up far more than the destroyed nets,
and the run was stopped to leave the cores to sign-off. The next attempt
writes the repaired database with its incremental global route and routes
it in the flow's own detailed-route step, in a session of its own.

.. image:: img/route6_routed.png
   :width: 45%
.. image:: img/route6_congestion.png
   :width: 45%

The routed picture is of the final GDS; the RUDY map (20 um bins, peak 1.17)
is of the global-route database. ``img/route6_place.png`` shows its
placement.

Project checks
--------------

``make checks`` on the final netlist and database:

=====================  ====================================================
Check                  Result
=====================  ====================================================
scan shift             pass: chains of 2,290, 2,290, 2,290 and 1,129 flops
                       (one lockup latch in chain 3), every chain flushed
four-state reset       pass: 1,173 samples over 10 us after reset, no
                       unknown control output
utilization            pass: 52.84% (894,751 um2 of cells, 43,942 cells)
power ratio            fail: the bench ran to BENCH PASS on the final
                       netlist, but the script reads window_start_ns and
                       window_end_ns, which the bench has printed as
                       workload_start_ns and workload_end_ns (and its own
                       names for the virus run) since 8db7105
clock skew             fail: the script stopped with STA-2204 (get_property
                       on an instance handle, line 93), no figure
IR maps                fail: no virus activity, since the power-ratio
                       script wrote none
=====================  ====================================================

Not run: sign-off of an ECO database.
