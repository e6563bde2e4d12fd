Scheduler model
===============

``model/fsa_scheduler.m`` is a cycle-by-cycle Murphi model of the
scheduler's select, issue and mark pipeline, written before the RTL. One rule
fires one core cycle: the ready vector is formed from the per-die busy table
and the dependency matrix, the oldest ready entry is picked through the age
matrix, the issued command is written into its die's held register and the
die is marked busy, all from the registers of the cycle before. In the same
rule the window takes the descriptor in the queue's read-ahead register, the
engine may report completions, and the channel may be reset. Another rule lets
the front end and queue present the next descriptor between cycles, so the
queue may run ahead of the window or fall behind it.

The model has the tables of the RTL as first written:

=====================  =========================================================
Table                  Contents in the model
=====================  =========================================================
window                 3 entries: valid, waiting, die, group tag, and per plane
                       present, block and operation id
age matrix             ``older[i][j]``, set when ``i`` is filled
dependency matrix      ``depends[i][j]``, set at fill (and at merge) for every
                       older entry of the same die, plane and block, cleared
                       when ``j`` issues
busy table             per die: busy, loop busy, abort pending, held command
engine side            completion seen, channel reset seen (both registered)
=====================  =========================================================

The environment is one channel with two dies of two planes, two blocks per
plane, four operations in all and two group tags. The front end writes a
single-plane command, a pair on one die, or a four-plane command (a second
pair with the same tag on the other die), and the members of a group follow
each other in the queue. A die may finish its operation in any cycle, the
channel may be reset once for one or more cycles, and in the loopback run
issue loopback may be switched on in any cycle.

Checks
------

Every issue is checked against a ghost record of each operation (its key,
partner and state), kept apart from the scheduler's tables.

==========================  ========================================================
Check                       Form
==========================  ========================================================
R1, busy die                no issue while the die runs an array operation or is in
                            its loopback cycle
R7, pairing                 a paired member issues in one command with its own
                            partner, on its die
S5, unpaired members        an unpaired member issues alone
per-block order             no operation issues while an older one on the same
                            (die, plane, block) has not
no loss, no double issue    every queued or windowed operation is in exactly one
                            place; an operation is issued at most once
busy table                  a running die is marked busy, and a busy die is running
                            or its completion or reset has just been seen
abort                       an abort names an issued operation that the die no
                            longer runs, and is reported once
loopback                    with entries free to issue on both dies, some entry
                            issues in every cycle
deadlock                    liveness: from every state, a state in which every
                            operation has completed or been aborted is reachable
==========================  ========================================================

Results
-------

The runs were made with ``rumur --threads 2 --deadlock-detection off`` and the
generated C compiled with ``gcc -O2 -mcx16``. Deadlock detection is off because
the liveness property covers it and an idle final state would stutter.

=======================  ===========  ========  ==================================
Run                      States       Time      Result
=======================  ===========  ========  ==================================
as written               3,000,731    120 s     no error
loopback, 3 operations   352,526      10 s      no error
=======================  ===========  ========  ==================================

With five operations the state space passed 14 million states in five minutes
without an end, so the model was cut to four operations, the smallest number
that overfills the three-entry window. The loopback run sets ``LOOPBACK`` to
true and uses three operations, because entries never leave the window in
loopback.

Counterexamples and planted faults
----------------------------------

Each alternative that was tried while the model was written is kept as a
planted fault (``FAULT``), and each counterexample is a case of the scheduler's
unit testbench. The top-level runs named below cover the same cases through
the chip.

=====  ========================================  ==================================  =========================
Fault  Alternative                               Counterexample                      Testbench case
=====  ========================================  ==================================  =========================
1      a busy die of a reset channel always      the die finishes in the cycle the   completion with the
       reports an abort                          reset is seen; its operation is     reset; ``+test=resets``
                                                 reported both done and aborted
                                                 (16,772 states)
2      a die with an abort pending may issue     a reset of one cycle; the second    short channel reset;
                                                 die issues before its report and    ``+test=resets``
                                                 the report names the new command
                                                 (55,935 states)
3      the fill's dependency row is not          a fill in the cycle an older entry  fill beside an issue of
       masked by this cycle's grants             of its block issues waits for the   the same block
                                                 freed slot for ever (liveness)
4      the members of a group are not written    pair A waits for its partner, pair  not a scheduler case; the
       back to back                              B on the same blocks merges,        front end's rule, checked
                                                 then A's partner merges: A waits    by ``+test=multiplane``
                                                 on B and B on A (liveness)
5      loopback respects the real busy state     entries wait on dies busy with      loopback;
                                                 real operations and loopback        ``+test=virus``
                                                 issues nothing (8,880 states)
6      no dependency bits at all                 none: no error, 3,000,731 states    dependency (with the
                                                                                     partner held back)
=====  ========================================  ==================================  =========================

Fault 6 shows that while groups are written back to back, the oldest-first
pick per die already keeps each block in order. An entry can only be passed by
a younger entry of its die while it waits for its partner, and no younger
entry can have arrived then. The dependency matrix is kept because the
architecture asks for it. It keeps block order if the front end breaks the
group rule, though it then deadlocks as fault 4 shows.

Rules that the model decided
----------------------------

The specification states these rules in its scheduler rules, and rule 3 in
its operation section.

1. The busy table is kept per die. A die is blocked from its issue until its
   ``EV_OP_DONE`` event or a reset of its channel has been seen, and also while
   its channel is in reset or an abort of its command has not been reported.
2. A paired member waits in its window entry. The member of the same group,
   channel and die with the other plane merges into that entry when it
   arrives, without needing a free entry, and the two issue as one command with
   ``planes`` = 11. A descriptor that is not paired issues alone.
3. The front end writes the descriptors of one group back to back, at most one
   per (channel, die, plane), and marks a member paired only when the other
   plane of its die is in the group. Without this the scheduler can deadlock
   (fault 4).
4. A new entry depends on every older entry of the same (channel, die, plane,
   block) that does not issue in the cycle of the fill. A merged entry depends
   on the older entries of both its blocks.
5. Each channel issues its oldest ready entry, so up to two issues are made in
   one cycle, one per channel. A merged entry keeps the age of its first member.
6. A completion seen in the same cycle as a reset of its channel wins, and the
   operation is not aborted (fault 1).
7. Aborts are reported one per cycle, lowest die first. A die is not issued to
   until its abort has been reported (fault 2).
8. In issue loopback the real busy state is ignored. An issue marks its die
   busy for the next cycle only, writes no held command, and the entry stays
   in the window with its age. Its dependants are released as at any issue. With
   entries free to issue on both dies of a channel, the channel issues in every
   cycle (fault 5).

What the model leaves out
-------------------------

* The registers that the RTL put around the loop after the model was run, to
  shorten its paths (specification, Scheduler pipeline). The model fills the
  window straight from the queue's read-ahead register, has the die start at
  issue, and switches loopback in the cycle it chooses. It has none of these:

  - the fill stage between the read-ahead register and the window, whose
    compare against the window is made one cycle ahead;
  - the registered free-entry flag, which sees an entry freed by an issue one
    cycle late;
  - each channel's command register between the held registers and the
    engine, which the engine sees two cycles after the issue and which a
    channel reset empties;
  - the registered copy of the loopback setting.

  So the model's results do not cover them. Each of them delays a step by one
  cycle, and the model already lets a descriptor arrive late and loopback
  switch on in any cycle, so we expect the results to carry over, but no model
  run shows it. The fill stage's early compare is checked instead by an RTL
  assertion against a direct compare, which the scheduler's unit testbench
  runs, and the command registers by the same testbench, which takes every
  command from them.
* The second channel. The channels share only the queue head and the window's
  free entries, and a full window of one channel's entries drains as its dies
  complete.
* The operation kind, page, buffer and sector, which the scheduler carries but
  does not decide on.
* The hand-off of held commands to the engine (``cmd_valid``, ``cmd_ready``)
  and the event kinds other than ``EV_OP_DONE``. The dies start their
  operation at issue.
* More than one reset per run, more than four operations, more than three
  entries, more than two blocks per plane, and issue loopback being switched
  off again.
* Fairness. Liveness is checked as reachability of the end from every state,
  not as the end under every fair schedule. The oldest-first pick is what keeps
  an entry from starving.

Running the model
-----------------

``make model`` builds and runs the model as written. The loopback run and the
planted faults are made by changing the constants ``LOOPBACK`` (and
``OPERATIONS`` to 3) or ``FAULT`` at the top of the file.
