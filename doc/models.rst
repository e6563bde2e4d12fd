Protocol models
===============

Two Murphi models check the protocols of the core before their RTL is
written. They are run with rumur outside CI by ``make model`` (that is,
``make -C model``), which builds every model with
``-O2 -mcx16``, runs each configuration with two threads and fails a run that
reports an error or takes more than five minutes. Build output goes to
``build/model/``.

.. list-table:: Make targets in ``model/``
   :header-rows: 1

   * - Target
     - What it does
   * - ``all``
     - ``operation``, and ``scheduler`` when ``model/fsa_scheduler.m`` exists
   * - ``operation``
     - the three configurations of the operation model below
   * - ``scheduler``
     - the scheduler pipeline model
   * - ``fault``
     - the operation model with a planted fault; this target must fail
   * - ``counterexamples``
     - every fault of the bench case table below; passes only when each one
       fails on its expected property

Operation and page-buffer ownership model
-----------------------------------------

``model/fsa_operation.m`` is the protocol between the target front end, the
command queue, the scheduler and the two channel engines, with the NAND dies
behind them. Each actor is a set of rules that consume and produce messages,
and a message that the receiving state does not expect stops the check with
an error.

The front end keeps one record per emulated LUN. The emulator sends one
plane of an array command at a time (program, read or erase, closed by an
intermediate or a final confirm) and may also send FFh, read FAIL from the
status, and read page data. The emulated timers (tR, tPROG, tBERS and the
intermediate tDBSY between planes) expire at any time. At expiry the
front end decides the outcome of a read, and before the LUN shows RDY it
reserves one page buffer and the queue entries of its largest command.

The queue and the scheduler window are one list in age order, the window
being its oldest entries. The scheduler issues an entry when its die is
idle, no older entry on the same block waits and the channel's command FIFO
has room. A paired member issues only together with its partner on the
same die. The busy table is kept per die.

Each channel engine takes commands from its command FIFO and returns events
through its event FIFO, both crossing between the core and the NAND domain.
A program sends its data cycles and confirm in one step and posts data-sent,
after which the core frees the buffer. A read moves the requested sector
into the page buffer and posts sector-ready, then the rest of the page and
spare area and posts page-ready. The die finishes its array operation at any
time, with pass or a real FAIL for program and erase, and the engine reads
the status and posts the completion with the FAIL bit.

In the single-plane run a core reset or a NAND domain reset of channel 0
happens at any time, once in the run, so that a reset cannot hide a
deadlock. Each resets both sides of the channel FIFOs that it touches.

Checks
~~~~~~

Data is modelled as a page version: erased (0), written (1) and undefined
(2, left by a failed or aborted operation). The buffers carry the version
of their first sector and of the rest of the page separately, and a freed
buffer holds undefined data.

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - a buffer has one owner
     - invariant: a free buffer has no holder, a reserved or filled buffer
       exactly one LUN, a program buffer exactly one operation, a read buffer
       one LUN and at most one operation, a discarded buffer exactly its read
       operation
   * - the engine writes only its own read buffer
     - same invariant: a buffer with engine writes pending (a queued or
       issued read before its page-ready) is a read buffer or a discarded one;
       also an error when the engine writes any other buffer
   * - the front end never fills a buffer that an engine still writes
     - assertion when a plane command takes its buffer
   * - a program sends its own data
     - error when the data cycles read a buffer that is not the operation's
       program buffer or holds other data
   * - a passing read returns current data
     - assertion when the emulator reads page data after RDY without FAIL:
       both parts equal the version of the last program or erase of that
       page
   * - per-block order
     - the data assertion above (a reordered program, erase or read shows
       as a wrong version), and the scheduler issues nothing past an older
       operation on the same block
   * - no array command to a busy die
     - error when the engine starts a command on a die that is busy
   * - no replay after a reset
     - error when the engine takes a command that the core has not issued,
       or one it already took
   * - messages match the state
     - errors for every event that the core's issued table does not expect,
       and for a plane command without a reserved buffer
   * - deadlock freedom
     - rumur's deadlock detection, and the liveness property that every
       LUN can show RDY again from every reachable state

Configurations and results
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each run uses three page buffers, two LUNs (LUN n on channel n, as in the
chip) and the two dies of each channel. Times are wall-clock with two
threads, and the total includes the liveness pass after the search.

.. list-table::
   :header-rows: 1

   * - Run
     - LUN 0 planes
     - LUN 1
     - Queue and window
     - Resets
     - States
     - Rules fired
     - Search, total (s)
     - Result
   * - ``single``
     - one, program, read and erase
     - reads
     - 2 entries
     - one core or NAND (channel 0)
     - 5,590,292
     - 32,778,992
     - 137, 230
     - no error
   * - ``paired``
     - two on die 0, program and read, FFh
     - holds its reservation
     - 3 entries
     - none
     - 4,178,772
     - 19,927,772
     - 86, 143
     - no error
   * - ``split``
     - one on each die, program only, FFh
     - holds its reservation
     - 3 entries
     - none
     - 1,318,902
     - 6,394,247
     - 26, 46
     - no error

The whole ``make -C model operation`` took 419 s, and the ten
counterexample runs with their builds 914 s (each run itself under 11 s).
No invariant, assertion, deadlock or liveness property failed on the design
as specified. Every check is seen to fail on at least one planted fault
below.

.. list-table:: What each check found
   :header-rows: 1

   * - Check
     - Design as specified
     - Fails with
   * - one owner per buffer, engine writes only its read buffer
     - holds
     - S1
   * - program sends its own data, front end fills no buffer being written
     - holds
     - (covered by the invariant, which fails first under S1)
   * - passing read returns current data
     - holds
     - S2, S6
   * - no array command to a busy die
     - holds
     - S4
   * - no replay after a reset
     - holds
     - R4 (replay)
   * - messages match the state
     - holds
     - S3 (both halves)
   * - deadlock freedom and RDY reachable
     - holds
     - S5, R13, R4 (no fail), and the queue of two (Q1)

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

The model was cut down so that each configuration finishes within five
minutes.

- Each emulated plane has one block of one page. LUN 1 has one plane and in
  the single-plane run sends reads only, in the multi-plane runs it only
  holds its reservation. Programs and erases of LUN 1 take the same path as
  those of LUN 0 on another channel.
- The multi-plane runs have no erases and no domain resets, and the run
  with planes on two dies has no reads. FFh is sent only in the multi-plane
  runs and only to LUN 0. Only the single-plane run resets a domain, at most
  once, and the NAND domain of channel 1 is never reset alone.
- The queue and the window are two entries together (three in the
  multi-plane runs), and each FIFO holds one entry. The data FIFOs are not
  modelled: a buffer write of the engine lands in the same step as the event
  that follows it.
- Crossbar arbitration, change read column, 78h, the timer values, BIST,
  issue loopback and the SPI domain are not modelled. The scheduler's
  cycle-by-cycle pipeline is the other model's subject.
- A page has only two valid versions, erased and written, since a NAND page
  is programmed once after each erase. A read that returned the data of an
  earlier program of the same page, with an erase and a program between,
  would not be seen.
- Liveness means that RDY can be reached again (some continuation leads
  there), not that every schedule reaches it.

Rules for the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~

These are the decisions that the model needed. The specification states
them in its own words, and the RTL assertions follow them.

#. A read buffer that its LUN discards (by its next array command or FFh)
   goes back to the free pool only when the core has handled that buffer's
   page-ready event, or when its channel's NAND domain is reset. The discard
   does not cancel a read that is still queued or issued. The read runs to
   its page-ready, and the buffer waits for it.
#. The engine posts sector-ready and page-ready only after the last word of
   that part has been written into the page buffer on the core side, not
   when the NAND side has received it.
#. A program's buffer is freed on its data-sent event, which the engine posts
   after the last data byte and the confirm.
#. Before a LUN shows RDY (after power-on or a core reset, at its timer's
   expiry, after tDBSY between planes, and after FFh) it holds one reserved
   page buffer and four queue entries. It takes one of its own read buffers
   first if that buffer's page-ready has been handled or its channel was
   reset, and otherwise the lowest free buffer. A read buffer taken this way
   stays readable until the LUN's next array command. An erase keeps the
   reservation.
#. The queue entries open to reservations must cover every LUN's
   reservation at once (8 entries with two LUNs of four planes). With fewer,
   a LUN can never reserve and waits for good (bench case Q1 below).
#. A read passes at timer expiry only when the page-ready events of all its
   planes have been handled. A sector-ready event alone gives FAIL and the
   fixed pattern.
#. The completion of a program or erase carries the die's FAIL bit. The core
   latches FAIL for the LUN, and reports it with RDY and clears it at the end
   of the LUN's next busy time other than an intermediate one or FFh's.
#. The scheduler keeps a die busy from issue until the completion of a
   program or erase, and for a read until its last page-ready, because the
   die's page register is read out until then.
#. On a NAND domain reset of channel c, both sides of the channel's FIFOs
   reset. The core fails every issued operation of channel c (FAIL latched
   for LUN c), frees each program buffer whose data-sent has not arrived,
   marks each read buffer as cancelled (a held read then fails at expiry,
   a discarded one is freed) and clears the busy state of the channel's
   dies. Operations still in the queue stay, and issue after the engine's
   FFh and R/B#.
#. On a core reset, both sides of every channel FIFO reset, and each engine
   drops its commands, sends FFh to both dies and waits for R/B# before it
   takes a command. A command issued right after the core's release waits
   in the FIFO until then.
#. An event that the core's issued table does not expect is an error and has
   an RTL assertion: data-sent once for an issued program, sector-ready once
   per read plane before its page-ready, page-ready once per read plane, and
   a completion only for an erase or for a program past data-sent.
#. The descriptors of a multi-plane command are written together at its
   final confirm, in plane order. A member is paired only with a partner on
   the same die, and the others issue alone.
#. FFh during an open multi-plane command frees the buffers of its earlier
   planes, since no descriptor was written for them.

Planted fault
~~~~~~~~~~~~~

The planted fault removes the wait for page-ready: a discarded read buffer
goes back to the pool at once.

.. code-block:: console

   $ make -C model fault
   timeout 300 .../build/model/fsa_operation_fault1_single.bin
   The following is the error trace for the error:
           invariant "every buffer has exactly one owner, and an engine writes only its read buffer" failed
   State Space Explored:
           81 states, 138 rules fired in 0s.
   make: *** [Makefile:42: fault] Error 1

The trace of this run has five steps after power-on. LUN 0 reads a page,
its emulated tR expires before the read has issued, so the read gets FAIL,
and LUN 0 then sends a program, which discards the read buffer while the
read is still queued. The buffer is free while a read descriptor still
names it, which is case S1 of the design review. The search
runs on two threads, so another run may print another trace of the same
length or close to it (the counterexample run below found one through a
second read of LUN 1).

Bench cases from counterexamples
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each planted fault is one fix taken out again (the ``FAULT`` constant of
the model). ``make -C model counterexamples`` runs them all and passes only
when each fails on the property given here. Case names are those of the
design review, and Q1 was found by the model itself. The bench run named
last should hold the case as a directed test.

.. list-table::
   :header-rows: 1
   :widths: 8 18 16 40 18

   * - Case
     - Fix removed
     - Failing property
     - Sequence in the trace
     - Bench run
   * - S1
     - a discarded read buffer waits for page-ready (fault 1)
     - one owner per buffer (invariant)
     - A read of LUN 1 fails because tR expires first. LUN 1 then sends a
       new read, which discards the buffer while the old read is still
       queued, and the buffer is free with a read pending into it.
     - ``+test=buffers``
   * - R4, replay
     - both sides of the command FIFO reset together (fault 2)
     - no replay (error)
     - A read of LUN 0 is taken by engine 0. The NAND domain of channel 0
       is reset, only the engine's side of the FIFO resets, and the engine
       takes the same read again.
     - ``+test=resets``
   * - R4, no fail
     - the core fails the channel's issued operations on a NAND reset
       (fault 9)
     - deadlock
     - LUN 0 has one program issued and two more queued when channel 0 is
       reset. The FIFOs are cleared, but the core keeps die 0 busy for the
       issued program, which never completes. Its buffer is never freed and
       both LUNs end up waiting.
     - ``+test=resets``
   * - S4
     - FFh and the R/B# wait after a core reset (fault 3)
     - no array command to a busy die (error)
     - A program of LUN 0 starts on die 0. The core is reset and a new
       program is issued to die 0 while the die is still programming.
     - ``+test=resets``
   * - S3, buffer
     - a reserved buffer before RDY (fault 4)
     - message matches the state (page data with no buffer)
     - Both LUNs show RDY while a buffer is free. LUN 0 takes the last free
       buffer for a program, then LUN 1 sends a read and there is no buffer
       for it.
     - ``+test=buffers``
   * - S3, queue
     - reserved queue entries before RDY (fault 10)
     - message matches the state (queue overflow)
     - Both LUNs show RDY. LUN 0 queues an erase and a program, filling the
       two entries, and the read of LUN 1 finds the queue full.
     - ``+test=buffers``
   * - S5
     - only members with a partner on the same die are paired (fault 5)
     - deadlock
     - A two-plane program spans die 0 and die 1 and both members are
       marked paired. Neither issues, and LUN 0 never gets its queue entries
       back.
     - ``+test=multiplane``
   * - S6
     - the completion carries the real FAIL (fault 6)
     - passing read returns current data (assertion)
     - LUN 0 erases a page and then reads it. The erase fails on the die,
       the FAIL is lost, and the read passes with undefined data.
     - ``+test=diefail``
   * - S2
     - a read passes only after page-ready (fault 7)
     - passing read returns current data (assertion)
     - A read of LUN 1 has its first sector in the buffer when tR expires.
       It passes, and the emulator reads the old contents in the rest of
       the page.
     - ``+test=lateread``
   * - R13
     - a LUN's own completed read buffers count as free (fault 8)
     - deadlock
     - LUN 0 reads two planes into two buffers and LUN 1 holds the third
       as its reservation. After page-ready LUN 0 cannot reserve a buffer,
       so it never shows RDY and never discards its reads.
     - ``+test=buffers``
   * - Q1
     - none (found on the design, with two queue entries and a two-plane
       LUN)
     - deadlock
     - At power-on LUN 1 reserves one entry and LUN 0 needs two of the one
       left, so LUN 0 never shows RDY. This gave the rule on the queue's
       size, and the multi-plane runs use three entries.
     - ``+test=buffers``: one LUN's erases fill the queue behind a busy
       die, and the other LUN still shows RDY and gets the four entries of
       a four-plane program

Scheduler pipeline model
------------------------

``model/fsa_scheduler.m`` is the model of the scheduler's select, issue and
mark pipeline, described with its results in the document "Scheduler
model". ``make -C model scheduler`` builds and runs it with the same recipe,
with rumur's deadlock detection off because its liveness property covers
deadlock. The run as written gave 3,000,731 states and 6,787,813 rules
fired in 133 s, with no error.

It describes the loop as first written. The fill stage, the registered
free-entry flag, the channels' command registers and the registered loopback
setting, which the RTL added later to shorten its paths, are not in it, so
its results do not cover them. The scheduler model document lists them with
what checks them instead.
