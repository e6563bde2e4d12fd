Release 1.0.2 on the kit's current libraries: kit16
===================================================

Every figure up to release 1.0.2 came from the flow platform's Liberty
copies, whose standard cells are revision 0.1.3 (June 2025). The kit in
``$PDK_ROOT/ihp-sg13g2/libs.ref`` holds revision 0.1.4 (November 2025) at
every corner, and its own SRAM and pad views. Before any ECO we timed
route16's final database, unchanged, on the kit's views: standard cells,
pads and all three SRAM types from ``libs.ref`` at every corner, through the
ECO level's sign-off configuration (``signoff/fsa_chip-eco.toml``)::

   signoff run signoff/fsa_chip-eco.toml -D level=base --only timing -j 8 \
     --out build/signoff/eco-measure

   SIGNOFF PARTIAL fsa_chip-eco (not signed off): 8 passed; not run: ...
   figures: setup_slack_ns=0.008691 hold_slack_ns=0.012581

The run took 4 minutes. Every timing item passed: parasitics, electrical
(28 of 28), slack (57 of 57), corners, constrained, clocks (33 of 33),
exceptions and sdc. No endpoint fails in any mode or corner, so TNS is 0
and the number of failing endpoints is 0 throughout.

Slack per mode and corner
-------------------------

Worst slack of each check on sign-off's extraction, with the platform's
views (route16) and the kit's (kit16). Bist equals func in every figure.

=====  ======  ============  ============  ============  ============
Mode   Corner  Setup,        Setup,        Hold,         Hold,
               platform      kit           platform      kit
=====  ======  ============  ============  ============  ============
func   slow    +0.151        +0.009        +0.083        +0.038
func   typ     +2.348        +2.329        +0.093        +0.057
func   fast    +2.838        +2.822        +0.050        +0.013
shift  slow    +2.518        +2.478        +0.083        +0.038
shift  typ     +5.089        +5.060        +0.093        +0.057
shift  fast    +6.501        +6.477        +0.050        +0.013
=====  ======  ============  ============  ============  ============

The setup column is the worst of setup and recovery (route16's +0.151 is a
reset recovery path; with the kit's views the worst is a register path at
+0.009). Port budgets lost 0.01 to 0.02 ns, removal 0.01 to 0.02 ns.

By class of path
----------------

``scripts/timing_classes.tcl`` in func, on the same database and the
typical SPEF of ``flow/eco_kit.tcl`` scaled per corner as sign-off scales
it; setup at the slow corner, hold at the fast one (ns):

=====================  ==========  ==========  ==========  ==========
Class                  Setup,      Setup,      Hold,       Hold,
                       platform    kit         platform    kit
=====================  ==========  ==========  ==========  ==========
register to register   +0.224      +0.009      +0.050      +0.013
reset recovery         +0.151      +0.052      +0.340      +0.327
SRAM read              +1.860      +1.823      +1.345      +1.318
into an SRAM           +2.053      +1.861      +0.052      +0.021
clock gate enable      +0.205      +0.064      +0.141      +0.117
input port             +1.536      +1.510      +0.087      +0.072
output port            +2.397      +2.374      +1.962      +1.947
=====================  ==========  ==========  ==========  ==========

The worst register path with the kit's views runs from
``u_target.g_lun[0].u_lun.phase[1]`` to ``u_target.u_buffers.state[23]``
(+0.224 ns with the platform's), the worst hold path from
``u_return_c2.g_master[0].data_q[60]`` to ``u_target.u_data.entry_data[124]``.
The flow's own timing of the same view, in the ECO level's first step,
agrees to the picosecond (slow setup +0.0087, slow hold +0.0381, fast hold
+0.0126 ns).

What moved between the revisions
---------------------------------

``scripts/liberty_diff.py`` compares the two revisions table by table. At
the slow corner 10 of the 72 standard cells have any table entry changed,
and the mean change of every cell is under 0.03%. The largest single
entries are flop constraints: the hold of ``sg13g2_dfrbpq_1`` (-12.4%) and
the removal of ``sg13g2_sdfrbp_2`` and ``sg13g2_sdfrbp_1`` (+13.0%, -10.3%).

What moved is the input capacitance. Revision 0.1.4 gives 240 input pins
of 52 cells a capacitance range in place of one value. The timer takes the
upper bound for setup and the lower one for hold, so for setup the loads
grow and for hold they shrink::

   cell                       pin      edge    upper    lower
   sg13g2_inv_16              A        rise  +15.52%  -26.51%
   sg13g2_xor2_1              A        fall  +24.13%  -12.59%
   sg13g2_nor2b_2             A        rise  +12.92%  -22.73%
   sg13g2_nor2_2              B        rise  +13.92%  -22.59%
   sg13g2_a21oi_2             B1       rise  +13.59%  -21.74%

Every path loses some setup and some hold, the long register paths with
many such loads most. The kit's SRAM views differ from the platform's only
in A_DOUT's capacitance limit (0.064 pF, the value that the main level's
run-time copies write). The kit's pad views add a table template, the
analog pad cell and ``dont_use`` and ``dont_touch`` attributes, and change
no delay table of the pads that the chip uses.

Decision
--------

Release 1.0.2's database passes every timing and electrical check on the
kit's current libraries, with 9 ps of setup and 13 ps of hold at their
worst. The ECO level therefore changes no cell and no wire: its first step
(``flow/eco_kit.tcl``) finds 0 failing endpoints and 0 limit misses off the
pads, and its routed database is release 1.0.2's. A miss would stop that
step, because the main level's ECO passes do not serve as the repair (next
section).

The margins are small. Setup at the slow corner is 0.009 ns in func and
bist, and hold at the fast corner 0.013 ns. Sign-off's bars include the
clock uncertainty (0.261 ns setup and 0.05 ns hold on the core clock) and
5% OCV, so these are passes. We did not spend them: a repair to win margin
back would change a released, clean layout for no failing check.

The main level's ECO passes as the repair: a trial
---------------------------------------------------

The first version of the ECO level (a3bcc29) ran two passes of the main
level's ECO script (``flow/eco.tcl``) on the kit's libraries whenever the
first step found a miss. That branch never runs on the release database, so
we ran it once on a case with misses, in results of its own: the release
database with the core clock's setup uncertainty raised from 0.261 to
0.511 ns (the case of ``make check-eco-kit-fails``), 57 failing endpoints,
worst -0.241 ns at the slow corner, 4 threads.

- The second pass resized and buffered 573 cells and routed 1,097 nets
  again. Hold rose from +0.013 to +0.037 ns at the fast corner, and setup
  at the slow corner fell from -0.241 to -0.261 ns on the new wires.
- The third pass stopped in its antenna diode step
  (``Error: eco.tcl, 356 invalid command name "NULL"``). The step collects
  the gate pins over the antenna ratio before the repair and connects a
  diode to each afterwards; here nine such pins were found. This record
  first put the stop down to a pin handle left stale by a resize. That was
  reasoning, not a trace, and it was wrong: a later trace of the same pass
  (release 1.2's work) found all nine handles valid and none of their cells
  resized. The case database is the release database, which already holds
  the main level's own ``eco3_diode_1`` and ``eco3_diode_2``, and
  ``odb::dbInst_create`` returns NULL for a name that is taken. In route16's
  own passes each pass starts on a database without its own names, and the
  step placed 8 and 2 diodes.

So the branch was taken out in af58e31: a miss on the kit's
libraries stops the ECO level with the count, and needs an ECO written for
it. Release 1.2 mends the diode step for the compact level, whose ECO runs
on the kit's libraries: it finds the pins again by name after the repair
and skips a diode name that is taken (``flow/antenna_diodes.tcl``, with the
case ``tests/cases/eco_diode_case.tcl``, which runs the step twice on one
database and failed on the old step).
