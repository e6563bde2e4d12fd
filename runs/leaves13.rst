leaves13: clock leaf nets across the SRAM rows
==============================================

Route13's ECO added 54 clock buffers in its first pass, because routed leaf
nets behind clock gates carried 1.6 to 4.7 times the slew that the placement
estimate gave them. This record finds the cause on route13's databases and
judges a fix in the tree step at global route (flow of e7d75fb, run from
route13's ``3_place.odb`` with 5 threads).

Cause
-----

The failing pins sit on leaf nets whose buffer is on one side of an SRAM row
and whose sinks are on the other, or on both. No vertical wire crosses a
macro (Metal1 to Metal4 are blocked over it and Metal5 runs across), so the
router goes round the row through the spine or an outer band, while the
estimate's Steiner tree runs straight through it. The registers behind one
gate often lie on both sides of a row, such as channel 0's read FIFO entries
in C1 and in the hub around page buffer 2. The tree builder splits a gated
net's sinks by position alone, its branch points fall on the macro, and
their buffers are pushed to the nearest macro edge. All buffers of
``u_channel1.u_cmd_fifo.g_entry[0]`` end up at y 2028 to 2032, north of page
buffer 7, while half its registers are at y 1718 to 1778.

Of the 25 nets with pins over 0.17 ns (slow corner, route13's extraction
before the ECO), 24 have failing sinks across a macro from their driver. The
routed wire is 1.75 to 5.0 times the estimate, which itself agrees with the
half-perimeter within about 10%.

====================================================  ======  ==========  ========  =================
Leaf net (``u_core.`` left off)                       Sinks   Estimate    Routed    Slew, estimate
                                                              (um)        (um)      and routed (ns)
====================================================  ======  ==========  ========  =================
``clknet_3_0__leaf_u_scheduler.g_send[0].cmd_clk``    7       349         1752      0.066, 0.389
``..._u_channel0.u_sequencer.assembly_clk``           4       292         1468      0.054, 0.258
``..._u_channel0.u_read_fifo.g_entry[1].entry_clk``   5       346         1508      0.093, 0.366
``..._u_crossbar.g_pb[4].u_bank.data_clk``            5       359         1479      0.095, 0.376
``clknet_4_3_0_u_mbist.gated_clk`` (no crossing)      4       724         778       0.160, 0.194
====================================================  ======  ==========  ========  =================

Three other causes were ruled out. The estimate's wire RC (1.9 ohm and
0.193 fF per um) is pessimistic on R and about right on C against the
extraction (0.64 to 1.19 ohm and 0.148 to 0.226 fF per um), so the error is
in the length. No non-default rule is on these nets. The clock layer range is
not it either: with clocks allowed on Metal2 at global route, 111 pins were
over 0.17 ns (worst 0.333 ns) against 106 (0.422 ns) with Metal3 to Metal5,
since every vertical layer is closed over the SRAMs. Moving the gates does
not help, because their registers lie on both sides.

Fix
---

``flow/clock_leaves.tcl`` runs in the tree step right after the SRAM branch.
For every clock net that drives registers or gates, it groups the loads by
side (two points are on different sides when macros span the whole width
between them over their height), gives each group across a macro from the
net's buffer an ``sg13g2_buf_8`` at its centre, and sizes the buffer up to
``sg13g2_buf_16``. No existing buffer moves. A first version that moved the
leaf buffer to its sinks' side instead cleared the slews but put the long
wire on the branch above, where the other buffers saw 1.7 ns of slew and
came 0.8 ns late (core_clk spread 2.13 ns, setup -2.663 ns), and was dropped.

At global route (GRT parasitics, before the flow's repair at global route):

=========================================  ===============  ===============
Figure                                     Route13's tree   With the fix
=========================================  ===============  ===============
clock pins over 0.17 ns, slow              106              0
clock pins over 150 ps, typical            48               0
worst clock pin, slow / typical (ns)       0.422 / 0.445    0.167 / 0.132
core_clk register spread, slow (ns)        1.822            1.538
core_clk register spread, typical (ns)     1.255            1.103
nand_clk register spread, slow (ns)        1.116            1.392
SRAM lead over core_clk registers (ns)     1.248            1.103
overflow                                   0                0
setup WNS / TNS, slow (ns)                 -2.326 / -210.9  -2.339 / -223.9
hold WNS, slow / fast, before repair (ns)  -0.787 / -0.411  -0.649 / -0.359
=========================================  ===============  ===============

The step adds 44 buffers and sizes up 23. Route13's 1.66 ns spread is the
routed figure after the ECO. The 1.82 ns above is the same tree at global
route, so the columns compare with each other only.

Not checked here
----------------

No detailed route was run in this record. The full chain with the fix is
route14c, a clean ``make signoff`` of b68aa40, beside route14a, the same
commit with ``CLOCK_LEAVES=0`` (runs, route14c): there the ECO's clock
buffers fell from 54 to 3 and the routed core_clk register spread from 1.664
to 1.399 ns. The rise of the nand_clk spread (by 0.12 ns routed) was not
looked into.
