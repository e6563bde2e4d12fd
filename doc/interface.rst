Ports and registers
===================

The emulator sees ``fsa_chip`` as one ONFI target with two LUNs on the west
pads. Behind it the chip drives two real NAND channels, each with two dies of
two planes, on the south and east pads. Software sets the emulated times,
starts BIST and reads the counters through SPI on the north pads. Internal
structure appears here only where it decides an outcome at a port.

Times are given in cycles of the clock that the port belongs to. A core cycle
is 8.695 ns (``core_clk``, 115 MHz), a NAND cycle 20 ns (``nand_clk``,
50 MHz) and an SPI bit 50 ns (``spi_sck``, 20 MHz).

Pads and ports
--------------

The chip has 88 pads, 22 on each edge. The signal ports of ``fsa_chip`` are
listed below. Each edge also carries three core supply pads (VDD, VSS) at about
a quarter, half and three quarters of its length, and the I/O supply pairs
named in the last column.

======================  =====  ======  ==========  ========  ============================================
Port                    Dir    Width   Edge        Clock     Use
======================  =====  ======  ==========  ========  ============================================
``tgt_dq``              inout  8       west        core      emulator data, driven by the chip only for
                                                             output cycles
``tgt_ce_n``            in     1       west        core      chip enable of the emulated target
``tgt_cle``             in     1       west        core      command latch enable
``tgt_ale``             in     1       west        core      address latch enable
``tgt_we_n``            in     1       west        core      write enable
``tgt_re_n``            in     1       west        core      read enable
``tgt_wp_n``            in     1       west        core      write protect
``tgt_rb_n``            out    1       west        core      ready/busy of both emulated LUNs
``ch0_dq``              inout  8       south       nand      channel 0 data
``ch0_ce_n``            out    2       south       nand      bit d selects die d
``ch0_cle``             out    1       south       nand      command latch enable
``ch0_ale``             out    1       south       nand      address latch enable
``ch0_we_n``            out    1       south       nand      write enable
``ch0_re_n``            out    1       south       nand      read enable
``ch0_wp_n``            out    1       south       nand      write protect of both dies
``ch0_rb_n``            in     2       south       async     bit d is R/B# of die d
``ch1_*``               \      \       east        nand      channel 1, the same ports as ``ch0_*``
``spi_sck``             in     1       north       spi       SPI clock, mode 0
``spi_cs_n``            in     1       north       spi       SPI chip select
``spi_mosi``            in     1       north       spi       SPI data in
``spi_miso``            out    1       north       spi       SPI data out
``core_clk``            in     1       north       \-        core clock, 115 MHz
``nand_clk``            in     1       north       \-        channel clock, 50 MHz
``rst_n``               in     1       north       async     chip reset, active low
``test_mode``           in     1       north       \-        0 in use; 1 for scan
``scan_en``             in     1       north       \-        0 in use; scan shift enable
``scan_in``             in     4       north       \-        scan chain inputs
``scan_out``            out    4       north       \-        scan chain outputs
======================  =====  ======  ==========  ========  ============================================

The west edge carries two pairs of I/O supply pads and every other edge one
pair, so the ring holds 66 signal pads, 12 core supply pads and 10 I/O supply
pads. Channel outputs use 16 mA pads and the other outputs 4 mA pads. The board
load is 8 pF on every output.

In use ``test_mode`` and ``scan_en`` are held at 0. The interface timing of
every port against its clock pin is the specification's (Interface timing).

Emulated target
---------------

Addressing
~~~~~~~~~~

The target has two LUNs of four planes each. A page holds 4096 bytes of main
area and 256 bytes of spare area, so a column runs from 0 to 4351.

=================  ======  ===============================================
Field              Cycles  Bits
=================  ======  ===============================================
column             2       first cycle column[7:0], second column[12:8]
row                3       first cycle row[7:0], then row[15:8], row[23:16]
page               \       row[6:0]
emulated plane     \       row[8:7]
block              \       row[19:9]
LUN                \       row[20]
=================  ======  ===============================================

Row bits 23 to 21 are ignored. LUN n is served by channel n. Emulated plane p
is real plane p[0] of die p[1] on that channel, and the page and block numbers
pass to the real die unchanged.

Strobe timing
~~~~~~~~~~~~~

Every ``tgt_`` input passes through a two-flop synchronizer on ``core_clk``.
The front end latches a byte on the rising edge of WE# while CE# is low: a
command when CLE is 1 and ALE 0, an address when ALE is 1 and CLE 0, and a data
byte when both are 0. A WE# rising edge with both CLE and ALE at 1 is ignored,
and so are WE# and RE# while CE# is high. A sequence survives CE# going high
and continues when CE# returns low.

The emulator must keep these minimum times. The fastest write cycle is
therefore 4 core cycles a byte and the fastest read cycle 11.

=============================================================  ===========
Emulator timing                                                 Min (core
                                                                cycles)
=============================================================  ===========
WE# low                                                         2
WE# high                                                        2
CE#, CLE, ALE and DQ set up before WE# rises                    2
CE#, CLE, ALE and DQ held after WE# rises                       2
RE# low                                                         8
RE# high                                                        3
CE# low before the first RE# falls                              2
last WE# rise to first RE# fall after 70h, 78h, 90h or ECh      4
last WE# rise to first RE# fall after 00h or E0h                16
RDY of a read (status or ``tgt_rb_n``) to first RE# fall        16
confirm WE# rise to the first look at status or ``tgt_rb_n``    8
last RE# rise to the emulator driving ``tgt_dq``                4
=============================================================  ===========

The front end guarantees the output side of a read cycle:

* ``tgt_dq`` is driven only while CE# and RE# are low as seen through the
  synchronizers, so it is enabled at least 2 and at most 4 core cycles after
  RE# falls.
* ``tgt_dq`` holds its final value from at most 4 core cycles after RE# falls
  until at least 2 core cycles after RE# rises, and is released within 4 core
  cycles after RE# or CE# rises.

With RE# low for 8 cycles the byte is therefore stable for at least 4 core
cycles before the RE# rising edge that samples it. The emulator's outputs are
constrained as four-cycle paths on this rule, and the testbench asserts it on
every read cycle. The release is timed on its own, as one core period from the
edge at which the front end drops the output enable. ``tgt_rb_n`` changes only on ``core_clk`` and is read by the
emulator at its own pace.

Commands
~~~~~~~~

=============  ==================  =========================================  ==============
Command        Cycles              Action                                     Accepted while
                                                                              the LUN is busy
=============  ==================  =========================================  ==============
FFh            \                   RESET of both LUNs                         yes
90h            1 address           READ ID; address 00h or 20h                yes
ECh            1 address (00h)     READ PARAMETER PAGE                        yes
70h            \                   READ STATUS of the selected LUN            yes
78h            3 row               READ STATUS ENHANCED; selects the LUN      yes
00h-30h        5 (2 col, 3 row)    READ one plane, or last plane of a group   no
00h-32h        5                   READ plane of a multi-plane group          no
00h            none                return to data output (00h, then RE#)      \-
05h-E0h        2 col               CHANGE READ COLUMN, selected LUN           no
06h-E0h        5                   CHANGE READ COLUMN ENHANCED: LUN, plane    no
                                   and column of data output
80h-10h        5, data             PROGRAM one plane, or last plane           no
80h-11h,       5, data             PROGRAM plane of a multi-plane group       no
81h-11h
81h-10h        5, data             PROGRAM last plane of a group              no
85h            2 col               CHANGE WRITE COLUMN inside data input      \-
60h-D0h        3 row               ERASE one plane, or last plane of a group  no
60h-D1h        3 row               ERASE plane of a multi-plane group         no
=============  ==================  =========================================  ==============

Any other command byte is ignored, as are address and data bytes that no
sequence expects. 80h and 81h are treated alike. A read, program or erase
whose row address names a busy LUN is ignored from its last address cycle on:
its data bytes are dropped and its confirm does nothing. 05h-E0h is ignored
while the selected LUN is busy and 06h-E0h while the LUN it names is busy.
While ``tgt_wp_n`` is low the first command of a program or erase (80h, 81h,
60h) is ignored, so the whole sequence is. WP# is looked at only in the cycle
of that first command, so a later change of WP# does not stop a sequence that
was accepted.

The selected LUN is the LUN of the last accepted row address (read, program,
erase, 78h, 06h). It is LUN 0 after a core reset and after FFh. 70h and data
output refer to it.

Multi-plane commands
~~~~~~~~~~~~~~~~~~~~

A multi-plane command is a group of up to four members on one LUN, one per
emulated plane, each member being a single-plane sequence. Members other than
the last end with 32h, 11h or D1h, and the last with 30h, 10h or D0h. After
each intermediate confirm the LUN is busy for a short time, and the emulator
waits for RDY before the next member. The other LUN may be used meanwhile.

* The group's descriptors are written to the command queue at its last
  confirm, when all of its planes are known.
* Members on emulated planes 2d and 2d+1 (one real die) with the same page
  address are marked paired and reach the die as one two-plane command. Every
  other member is issued alone. Block addresses may differ.
* A member whose emulated plane is already in the open group is ignored
  (a program member with its data). The group goes on without it.
* A member of another kind (a read, program or erase where the group holds a
  different kind) abandons the open group: its members are dropped and their
  page buffers freed, and the new member starts a new group. FFh abandons
  every open group.

A single-plane command is a group of one. For example, a four-plane program
on LUN 0 with page 5 in every plane reaches channel 0 as one two-plane program
on die 0 and one on die 1. A two-plane program to emulated planes 1 and 2 is
issued as two single-plane programs, one on each die.

Data input
~~~~~~~~~~

After the five address cycles of 80h or 81h, data bytes are written into the
member's page buffer from the addressed column upward. 85h with two column
cycles moves the write column inside the current member. Bytes beyond column
4351 are dropped. Columns that the sequence never writes are programmed with
whatever the buffer held before, so a controller must write every column it
cares about (the all-ones page register of a real die is not emulated).

Data output
~~~~~~~~~~~

Each RE# cycle returns one byte from the output source chosen by the last
command:

===================  ========================================================
After                RE# returns
===================  ========================================================
90h with 00h         ID bytes 00h, 46h, 53h, 41h, 01h, then 00h
90h with 20h         4Fh, 4Eh, 46h, 49h ("ONFI"), then 00h
ECh                  the 256-byte parameter page, repeated
70h, 78h             the status byte, current at each RE#
00h-30h at RDY,      page data of the selected LUN at its output plane and
00h, 05h-E0h,        column; the column advances by one each byte
06h-E0h
===================  ========================================================

After a read the output plane is the plane of the last member (30h) and the
column is that member's column. 05h-E0h changes the column and 06h-E0h the
LUN, plane and column. Page data come from the read buffer that holds the
output plane's page. They read as the fixed pattern A5h when the LUN is busy,
when that plane holds no read buffer (none was read, or it was discarded),
when the read failed, and beyond column 4351.

Status and R/B#
~~~~~~~~~~~~~~~

=====  =====  ======================================================
Bit    Name   Value
=====  =====  ======================================================
7      WP#    ``tgt_wp_n`` as synchronized (1: not protected)
6      RDY    1 when the LUN is ready
5      ARDY   equal to RDY (no cache operations)
4..1   \      0
0      FAIL   outcome of the last command, valid when RDY is 1
=====  =====  ======================================================

For example, a ready, passing LUN with WP# high reads E0h, a busy one 80h,
and a failed one E1h. ``tgt_rb_n`` is low while either LUN is busy. READ
STATUS ENHANCED lets the emulator follow each LUN on its own.

Busy times
~~~~~~~~~~

A LUN becomes busy at most 5 core cycles after the WE# rising edge of a
confirm or of FFh, and stays busy for the time below. Its RDY returns
between T and T + 4 core cycles after it fell, and later only while the LUN
waits for its reservation.

=========================  =====================================
Event                      Busy time T (core cycles)
=========================  =====================================
30h                        ``T_READ``
10h                        ``T_PROG``
D0h                        ``T_BERS``
32h, 11h, D1h              16
FFh                        64, on both LUNs
=========================  =====================================

``T_READ``, ``T_PROG`` and ``T_BERS`` below 16 act as 16. A new register
value applies to busy times that start after the write. These times are the
emulated ones only. The real dies never lengthen or shorten them, except by
the reservation rule.

Reservation
~~~~~~~~~~~

A LUN shows RDY only while it holds, for itself alone, one page buffer and
four command queue entries, which are enough for any next member. This holds
between the members of a multi-plane command too. When the busy time ends
without them, the LUN stays busy, ``BUFFER_WAIT_COUNT`` counts one, and RDY
rises as soon as both are reserved. If both LUNs wait, a freed buffer goes to
the LUN that began waiting first, and to LUN 0 when they began in the same
cycle.

A page buffer is reserved from the free pool. A LUN may instead count one of
its own read buffers whose page has arrived in full, because its next array
command discards it. A LUN therefore never holds more than four buffers while
it waits on the emulator, and a waiting LUN always gets a buffer once the real
side frees one.

Page buffers seen from the target
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A program member takes the reserved buffer when its data input begins. The
  buffer is freed once the channel has sent the page to the die.
* A read member takes the reserved buffer at its confirm (32h or 30h). The
  buffer then holds that emulated plane's page for data output.
* The LUN's read buffers are discarded at the last address cycle of the first
  member of its next accepted read, program or erase, and also by FFh. A
  buffer that serves as the LUN's reservation stays reserved, without data.
  A discarded buffer whose
  page has arrived is free at once. One that the channel is still filling
  returns to the free pool only after the channel has written its last word,
  or after the channel's NAND domain was reset.
* An erase takes no buffer.

Outcomes
~~~~~~~~

The outcome of a command is decided in the cycle in which its busy time T
ends, and it is shown with RDY. FAIL stays until the LUN's next busy time
starts.

=====================================  ====================================================
Case                                   Outcome
=====================================  ====================================================
read: every member's whole page        pass; data output returns the page
(main and spare) is in its buffer
read: any member's page incomplete     FAIL with RDY; every member returns A5h;
                                       its buffers are discarded; ``READ_FAIL_COUNT`` + 1
program or erase: a real FAIL of any   FAIL with RDY
member has arrived
program or erase: the real status      pass; a later real FAIL is latched for the LUN
has not arrived, or was a pass
a latched FAIL is present              FAIL at the end of the LUN's next busy time other
                                       than an intermediate one or FFh's; the latch then
                                       clears
intermediate busy (32h, 11h, D1h)      FAIL 0
=====================================  ====================================================

``PROGRAM_FAIL_COUNT`` counts every real program or erase command that ended
with FAIL, whether in time or latched, and every such command failed by a
reset of its channel's NAND domain. A paired command counts once.

A read gets FAIL with RDY unless the whole page has arrived, so data output
never returns stale bytes under a pass, whatever column the emulator reads
first. For the workload the emulated tR must therefore cover the full path on
the real side: waiting for the die, tR, and the transfer of all 4352 bytes.

FFh
~~~

FFh makes both LUNs busy for 64 core cycles, abandons open groups and
sequences, and discards both LUNs' read buffers. Commands already written to
the command queue are not withdrawn: they still run on the real dies, and a
real FAIL from them is latched as above. The latch survives FFh.

ID bytes and parameter page
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The parameter page follows ONFI 2.0 and is returned with its CRC (polynomial
8005h, initial value 4F4Eh, over bytes 0 to 253). Bytes not listed are 00h.
The times it states are those of the real part, and the emulator scales its
own timing through ``T_READ``, ``T_PROG`` and ``T_BERS``.

=========  ===============================  ==========================
Bytes      Field                            Value
=========  ===============================  ==========================
0-3        signature                        4Fh 4Eh 46h 49h ("ONFI")
4-5        revision                         0006h (1.0, 2.0)
6-7        features                         004Ah (multiple LUN
                                            operations, multi-plane
                                            program, erase and read)
8-9        optional commands                0048h (78h, 06h-E0h)
14         parameter page copies            3
32-43      manufacturer                     "FSA" padded with spaces
44-63      model                            "DABOLA-FSA" padded with
                                            spaces
80-83      data bytes per page              4096
84-85      spare bytes per page             256
92-95      pages per block                  128
96-99      blocks per LUN                   8192
100        LUNs                             2
101        address cycles                   23h (3 row, 2 column)
102        bits per cell                    1
110        programs per page                1
113        plane address bits               2
114        multi-plane attributes           02h (no block address
                                            restriction)
129-130    timing modes                     0001h (mode 0)
133-134    tPROG (us)                       600
135-136    tBERS (us)                       3000
137-138    tR (us)                          25
139-140    tCCS (ns)                        100
254-255    CRC                              2C89h (bytes 89h 2Ch)
=========  ===============================  ==========================

Multi-byte fields are little-endian. Byte 256 and on repeat the page.

SPI registers
-------------

Frame
~~~~~

SPI is mode 0 (SCK idles low). A frame is 48 SCK pulses while ``spi_cs_n``
is low, MSB first:

========  ===========================================================
MOSI bit  Meaning
========  ===========================================================
47        1 read, 0 write
46..40    register address
39..32    turnaround, ignored
31..0     write data (ignored in a read)
========  ===========================================================

The chip samples MOSI on the rising SCK edge. MISO changes only after a
rising SCK edge, and its first bit is driven when ``spi_cs_n`` falls, so the
master samples each MISO bit on the rising edge after the one that launched
it. MISO carries A5h during bits 47..40, 0 during bits 39..32, and the
register's value during bits 31..0, in reads and writes alike (a write frame
returns the value before the write). MISO is 0 while ``spi_cs_n`` is high and
while the SPI domain is in reset.

The master takes the register's value from bits 31..0 only, at the 17th to
the 48th rising SCK edge, and keeps ``spi_cs_n`` low until after the 48th.
The A5h and turnaround bits may be checked in simulation, but they are not
timed at 20 MHz. The first of them follows ``spi_cs_n`` through a gate, and
the 22 ns input delay of ``spi_cs_n`` and the 25 ns output delay of MISO
leave 3 ns for that path. On this rule the constraints give the path from
``spi_cs_n`` to ``spi_miso`` the 16 SCK periods up to the first sampled data
bit.

A write takes effect within 8 core cycles after the 48th rising SCK edge. A
frame with fewer than 48 pulses writes nothing, and pulses beyond 48 are
ignored. The transfer state resets while ``spi_cs_n`` is high. After
``rst_n`` rises the master gives at least two SCK pulses with ``spi_cs_n``
high before its first frame, so that the SPI domain leaves reset before the
frame starts.

Every register except ID and RESET lives in the core domain. The SPI side
requests the access after bit 40 and must have the answer by the 16th rising
edge. While the core domain is in reset a read returns 0, a write is dropped,
and ``RESET.CORE_IN_RESET`` reads 1.

The request toggles at the 8th rising SCK edge. The core answers at the third
``core_clk`` edge after it (two edges through the request's synchronizer, one
to load the data and toggle the acknowledge), and the SPI side takes the
acknowledge through two SCK flops, so the answer must arrive within six SCK
periods of the request, 300 ns at 20 MHz. The core clock period must
therefore stay below two SCK periods, about 100 ns at 20 MHz once the flops'
setup and clock-to-output times are taken off. Below that core clock SCK must
slow in proportion, to a period of more than half the core clock's. A read
that is not answered in time returns 0, as if the core were in reset.

Register map
~~~~~~~~~~~~

Unlisted addresses read 0 and ignore writes, as do writes to read-only
registers. Bits that a register does not list, such as ``CONTROL[31:1]`` and
``BIST_MASK[31:11]``, also read 0 and ignore writes. ``T_READ``, ``T_PROG``
and ``T_BERS`` are 32 bits. Counters are 32 bits, wrap, and clear on a core
reset.

=======  ====================  ======  ===========  ======  ==============================================
Address  Name                  Access  Reset        Domain  Fields
=======  ====================  ======  ===========  ======  ==============================================
00h      ID                    RO      4653_4101h   SPI     "FSA" and version 1 (constant)
01h      RESET                 RW      0            SPI     [0] CORE, [1] NAND0, [2] NAND1 hold the domain
                                                            in reset while 1; [8] CORE_IN_RESET (RO)
02h      CONTROL               RW      0            core    [0] ISSUE_LOOPBACK
04h      T_READ                RW      2875         core    emulated tR, core cycles (25 us)
05h      T_PROG                RW      69000        core    emulated tPROG, core cycles (600 us)
06h      T_BERS                RW      345000       core    emulated tBERS, core cycles (3 ms)
08h      BIST_MASK             RW      7FFh         core    [7:0] ``u_pb[7:0]``, [9:8] ``u_spare[1:0]``,
                                                            [10] ``u_cmdq``
09h      BIST_CONTROL          WO      0            core    [0] START (write 1); reads 0
0Ah      BIST_STATUS           RO      0            core    [0] BUSY, [1] DONE, [2] REFUSED,
                                                            [26:16] FAIL, one bit per mask bit
10h      READ_FAIL_COUNT       RO      0            core    reads that ended in FAIL
11h      PROGRAM_FAIL_COUNT    RO      0            core    real program and erase commands with FAIL
12h      BUFFER_WAIT_COUNT     RO      0            core    busy times lengthened by the reservation
13h      ISSUE_COUNT           RO      0            core    scheduler issues while ISSUE_LOOPBACK is 1,
                                                            both channels' (up to two a cycle)
14h      LOOPBACK_CYCLES       RO      0            core    core cycles with ISSUE_LOOPBACK at 1
=======  ====================  ======  ===========  ======  ==============================================

The reset values of the timers are the real part's times at one core cycle
per emulated cycle. Software sets them to the real times multiplied by the
emulator's slow-down.

``RESET`` is cleared only by ``rst_n``. ``CORE_IN_RESET`` is 1 while the core
domain is held in reset by ``RESET.CORE`` or ``rst_n`` or has not yet left
reset, as seen at the 16th rising SCK edge of the frame. ``BIST_STATUS.DONE``
and ``REFUSED`` clear at the next accepted start.

NAND channels
-------------

Bus cycles
~~~~~~~~~~

Each channel engine drives its outputs from registers on the rising edge of
``nand_clk`` and captures ``chN_dq`` on a rising edge. ``chN_rb_n`` passes
through a two-flop synchronizer. The real part is used at timing mode 5.

===============  ======  ======================================================
Cycle            NAND    Waveform
                 cycles
===============  ======  ======================================================
write byte       2       WE# low for one cycle, high for one; DQ, CLE and ALE
                         change on the edge that lowers WE#
read byte        3       RE# low for two cycles, high for one; DQ captured on
                         the edge that raises RE#
CE# lead         1       CE# low, strobes high, before the first strobe
===============  ======  ======================================================

Command and address cycles are write bytes with CLE or ALE at 1. ``chN_dq``
is driven from the edge that lowers WE# in the first write byte of a run to
the end of its last high cycle, and is released otherwise. CE# rises on the
edge after the last cycle of a segment, and both CE# stay high for at least
one cycle between segments.

These waits are inserted, counted in NAND cycles:

=============================  ======  ===================================
Wait                           Cycles  Part requirement
=============================  ======  ===================================
last address to first data     2       tADL 70 ns (80 ns given)
WE# rise (70h, E0h) to RE#     4       tWHR 80 ns (100 ns given); after
                                       E0h also the part's tCCS, which
                                       must be at most 100 ns
last RE# rise to next WE#      5       tRHW 100 ns (120 ns given)
fall, bus quiet
confirm to first R/B# look     6       tWB 100 ns (120 ns given)
=============================  ======  ===================================

The engine looks at R/B# only through the synchronizer and only after the
tWB wait, and starts a die's next segment at least two cycles after it sees
R/B# high, which covers tRR.

Segments
~~~~~~~~

The engine works in segments, each on one die with that die's CE# low. The
cycle counts run from the CE# lead to the last cycle with CE# low, plus the
quiet cycles that the segment leaves on the bus.

==================  ====================================================  =========
Segment             Cycles on the bus                                     NAND
                                                                          cycles
==================  ====================================================  =========
reset               FFh                                                   3
status              70h, wait 4, one read byte, quiet 5                   15
erase plane         60h, 3 row, D1h or D0h                                11
read plane          00h, 2 column, 3 row, 32h or 30h                      15
program plane       80h or 81h, 5 address, wait 2, 4352 data, 11h or 10h  8721
output run of n     06h, 5 address, E0h, wait 4, n read bytes, quiet 5    24 + 3n
bytes
==================  ====================================================  =========

In a status or output-run segment CE# rises after the first quiet cycle, so
it is low for 11 and 20 + 3n cycles, and the next segment's CE# lead may fall
in the last quiet cycle. A program plane segment lasts 174.4 us. A read page is nine output runs (eight
of 512 bytes and one of 256) and takes 265.4 us on the bus, of which 261.1 us
are data bytes.

Operations
~~~~~~~~~~

Real rows carry page row[6:0], plane row[7] and block row[18:8], and every
other row bit is 0. Program columns are 0. Each operation below is on one
die, and a paired operation takes plane 0 first.

=================  ==============================================================
Operation          Segments
=================  ==============================================================
program            program plane (10h), wait R/B#, status
paired program     program plane (11h), wait R/B#, program plane (10h),
                   wait R/B#, status
erase              erase plane (D0h), wait R/B#, status
paired erase       erase plane (D1h), wait R/B#, erase plane (D0h), wait R/B#,
                   status
read               read plane (30h), wait R/B#, nine output runs
paired read        read plane (32h), wait R/B#, read plane (30h), wait R/B#,
                   nine output runs of plane 0, nine of plane 1
=================  ==============================================================

The status segment reads the die's status byte. FAIL (bit 0) goes to the
emulated LUN as described under Outcomes. If RDY (bit 6) reads 0 the status
segment is repeated. A read needs no status segment. A program's buffer is
freed after its last data byte, and a read's page-ready event follows the last
word written into its buffer.

The output runs of a member start with the 512-byte sector that holds the
member's column, go on through the higher sectors and the spare run (columns
4096 to 4351), and end with the sectors below the first. A member whose
column is in the spare area is sent with sector 7, because the descriptor's
sector field has three bits, so its runs are sector 7, the spare run and then
sectors 0 to 6. The requested spare bytes are therefore not first. Every run
begins with 06h-E0h at its own first column.

Order between the two dies
~~~~~~~~~~~~~~~~~~~~~~~~~~

An engine holds at most one operation per die, because the scheduler issues
to an idle die only. After an intermediate confirm (11h, 32h, D1h) the engine
keeps the bus and waits for that die's R/B# (tDBSY) before it serves the other
die, so the planes of a paired operation follow each other directly. Otherwise,
when the bus is free, the engine starts the next segment that is ready, in this
priority: reset, status, erase plane and read plane, then program plane and
output runs. Within one class the operation issued first goes first. A segment
never stops part way, so a die waits for the bus at most one paired program
(349.7 us). For example, while die 0 is in tPROG the engine loads both planes
of die 1, and when die 0's R/B# rises in the middle of that, its status is
read right after die 1's second plane.

Reset sequence
~~~~~~~~~~~~~~

``chN_wp_n`` is low while the channel's NAND domain is in reset and high
otherwise. After the NAND domain leaves reset, the engine waits 8 cycles,
sends a reset segment to die 0 and one to die 1, waits for both R/B# high
after tWB, and only then takes a command. It does the same after a core
reset, first ending its current byte cycle with the strobes high.

Page buffers and crossbar
-------------------------

The page buffers are not visible at the pads, but their arbitration decides
cycle timing. Each of the ten banks takes one request a cycle. When masters
meet on a bank, channel 0 wins over channel 1, which wins over the front end.
A request is held until granted, and read data return at the master exactly
4 core cycles after the grant. Spare bank s holds the spare areas of buffers
4s to 4s+3, so it is the bank where masters meet in normal traffic. A page
bank has one owner at a time and sees a second master only if the ownership
rules above are broken.

BIST
----

``fsa_mbist`` runs March C- (up 0, up r0 w1, up r1 w0, down r0 w1, down r1 w0,
up r0) on every macro selected in ``BIST_MASK``, all in parallel, with a
solid background: a 0 write stores all zeros and a 1 write all ones, so the
data pins of every selected macro swing fully between elements. A run lasts
10 x 512 cycles plus at most 8.

The March address runs over 512 words for every macro. Where it lies in the
upper half of a 256-word macro (``u_spare[1:0]``, ``u_cmdq``), the collar
reads the wrapped address without a compare, in place of both reads and
writes. Such a macro is therefore accessed in every cycle of the run, as the
power test needs, while its contents follow the March sequence over its own
256 words.

1. Write ``BIST_MASK``.
2. Write 1 to ``BIST_CONTROL.START``.
3. Poll ``BIST_STATUS`` until DONE is 1. FAIL bit 16 + k is 1 when macro k
   failed.
4. Set and clear ``RESET.CORE``. A core reset must follow every run, because
   the macros' contents and the front end's state are no longer valid.

A start is accepted only when the command queue and the scheduler window are
empty, both channel engines hold no operation, no BIST run is busy, and every
page buffer in a selected page or spare bank is free or reserved without data.
A refused start sets REFUSED and changes nothing else. In issue loopback a
start is accepted at any time. From an accepted start until the next core
reset both LUNs show busy, so that the target takes no new array command.

The bank ports hold A_MEN and A_BIST_MEN low in the cycle before and the cycle
after every change of A_BIST_EN. An RTL assertion in each bank port checks
this.

Power test
----------

The power test runs every page and spare bank each cycle while both channels
stream and the scheduler issues each cycle.

1. Start page transfers on both channels (four-plane programs on both LUNs)
   and queue further operations on both dies of at least one channel, which
   wait in the scheduler window because their dies are busy.
2. Write 1 to ``CONTROL.ISSUE_LOOPBACK``.
3. Write 3FFh to ``BIST_MASK`` and 1 to ``BIST_CONTROL.START``.
4. Wait for ``BIST_STATUS.DONE`` and check FAIL is 0.
5. Write 0 to ``CONTROL``, then read ``ISSUE_COUNT`` and ``LOOPBACK_CYCLES``.
   ``ISSUE_COUNT`` must be at least ``LOOPBACK_CYCLES`` less 2. It counts the
   issues of both channels, so it may exceed ``LOOPBACK_CYCLES``.
6. Set and clear ``RESET.CORE``.

In issue loopback the scheduler selects as usual (age, block order, pairing)
but ignores the dies' real busy state. An issued entry stays in the window
with its age instead of going to a channel, and marks its die busy for the
next cycle only. Operations already in the channel engines run on and
complete normally. Each channel issues once a cycle at most, and a channel
with entries on both its dies issues in every core cycle. Page data moved
during the test are not valid.

Resets
------

``rst_n`` resets every domain at once. Each domain leaves reset through its
own synchronizer two edges of its clock after ``rst_n`` rises, so the SPI
domain needs the two SCK pulses before the first frame. ``RESET`` holds one
domain in reset alone. In ``test_mode`` the synchronizers and ``RESET`` are
bypassed and ``rst_n`` drives every reset directly.

A reset of either side of a channel FIFO or of the SPI handshake resets both
sides, each through its own synchronizer, so no stale entry is replayed.

============  ==================================  ==================================================
Domain        While in reset                      Effect and recovery
============  ==================================  ==================================================
core          ``tgt_rb_n`` low, ``tgt_dq``        Queue, window, buffers, LUN state, the
              released, target inputs ignored;    other core registers, BIST state and counters return
              SPI reads of core registers give    to reset values. Both channel engines end the
              0 and writes are dropped            current byte cycle, drop their operations, and
                                                  run the reset sequence. After release both LUNs
                                                  are busy for at most 16 core cycles while they
                                                  reserve, then ready with FAIL 0; a command may
                                                  start in the first core cycle after release.
NAND c        ``chc_ce_n`` high, WE# and RE#      The reset may cut the current byte cycle short.
              high, ``chc_dq`` released,          The core fails the channel's issued operations
              ``chc_wp_n`` low                    (a program or erase FAIL is latched for LUN c and
                                                  counted), frees their buffers and marks both dies
                                                  idle. Operations still queued stay and issue
                                                  after the reset sequence. An issued read of
                                                  LUN c whose page had not arrived gets FAIL when
                                                  its busy time ends; a queued read is decided as
                                                  any other. The engine starts the reset sequence
                                                  8 cycles after release.
SPI           ``spi_miso`` 0                      Only ``rst_n`` resets it. ``RESET`` returns to 0,
                                                  so every domain leaves reset with it.
============  ==================================  ==================================================

The first functional page-buffer access after a core reset comes no earlier
than the second core cycle after release, which keeps the BIST enable rule.

Collisions and order
--------------------

Where two requests meet on one address or resource the outcome is as below.
Where the order is said to be free, the testbench must accept either order.

==========================================  ==============================================================
Case                                        Outcome
==========================================  ==============================================================
two masters on one spare bank in a cycle    channel 0, then channel 1, then the front end; the loser
                                            holds its request, and its data return 4 cycles after its
                                            own grant
two masters on one page bank                the same priority; ownership makes it arise only after a
                                            broken rule, and no data are lost
operations on one real block                issued in arrival order (read, program and erase alike)
read of a page with a program to it         the read issues after the program completes and returns the
still queued                                programmed data, or FAIL if ``T_READ`` ends first; data are
                                            never taken from the program's buffer
operations on different blocks of one die   order free (oldest issuable first), one array operation per
                                            die at a time
operations on different dies                order free; a channel serves its two dies by segment as
                                            described under NAND channels
paired members                              issue together, only when both are issuable
command to a busy LUN                       ignored, except FFh, 70h, 78h, 90h and ECh
two LUNs' sequences                         the port is serial; a sequence of one LUN may start while the
                                            other LUN is busy or has an open group
both LUNs waiting for one freed buffer      the LUN that began waiting first, LUN 0 on a tie
read buffer discarded while the channel     the buffer returns to the pool after the channel's last write
still fills it                              to it, or after that channel's NAND reset
program data input while the LUN's read     the reserved read buffer is overwritten; the LUN's other read
buffers are held                            buffers are discarded at the last address cycle
late real FAIL of a program or erase        latched and shown at the end of the LUN's next busy time
FFh during a busy time                      both LUNs restart a 64-cycle busy time; queued operations run
write to a timer register during a busy     the running busy time keeps its length
time
BIST start during traffic                   refused (REFUSED set), except in issue loopback
BIST start while a run is busy              refused; the run goes on
target commands during a BIST run           both LUNs busy until the next core reset
``RESET.CORE`` during a BIST run            the run stops; ``BIST_STATUS`` clears
SPI access while the core is in reset       read 0, write dropped, ``CORE_IN_RESET`` 1
core reset in mid-traffic                   see Resets; no operation is replayed
NAND reset of channel c in mid-traffic      see Resets; channel 1-c and both LUNs' emulated timing go on
core reset while a die is in an array       the engine's FFh aborts it and waits for R/B#, so the
operation                                   scheduler never meets a busy die as idle
command queue or window full                cannot occur: a LUN is ready only with four queue entries
                                            reserved
==========================================  ==============================================================
