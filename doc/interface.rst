=====================================
Spetses-TSU interface specification
=====================================

This document states what is seen at the ports and in the registers of
``tsu``, cycle by cycle, so that the block can be verified from it. The
reference model in ``model/`` follows it exactly. Time is counted in cycles
of the clock that owns the port. "Cycle n" is the interval between two rising
edges of that clock, and a register "loaded at the end of cycle n" shows its
new value from cycle n+1 on. Every output is a register output unless a row
says otherwise, and every output keeps its last value while its valid signal
is low.

1 Ports
=======

The ports are listed below by edge. Budgets are in the ``func`` mode on the
clock named.

=====  ==================================  ===  ==========  =========================
Edge   Port                                Dir  Clock       Budget
=====  ==================================  ===  ==========  =========================
West   ``smp_data[191:0]``                 in   core_clk    input 4.8 ns
West   ``smp_valid``                       in   core_clk    input 4.8 ns
West   ``core_clk``                        in
East   ``ro_data[63:0]``                   out  core_clk    output 6.0 ns
East   ``ro_valid``, ``ro_last``           out  core_clk    output 6.0 ns
East   ``ro_ready``                        in   core_clk    input 6.0 ns
East   ``link_in_data[63:0]``              in   core_clk    input 6.0 ns
East   ``link_in_valid``                   in   core_clk    input 6.0 ns
East   ``link_out_data[63:0]``             out  core_clk    output 6.0 ns
East   ``link_out_valid``                  out  core_clk    output 6.0 ns
North  ``nt_sec[39:0]``                    in   net_clk     input 8.0 ns
North  ``nt_cyc[27:0]``, ``nt_valid``      in   net_clk     input 8.0 ns
North  ``net_clk``, ``net_rst_n``          in
North  ``trim_word[19:0]``                 out  core_clk    output 5.4 ns
North  ``ahb_hsel``, ``ahb_haddr``,        in   fab_clk     input 11.0 ns
       ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hwdata``,
       ``ahb_hready``
North  ``ahb_hrdata[31:0]``,               out  fab_clk     output 10.0 ns
       ``ahb_hreadyout``, ``ahb_hresp``
North  ``fab_clk``, ``fab_rst_n``          in
South  ``core_rst_n``                      in
South  ``scan_clk``, ``test_mode``,        in
       ``scan_en``, ``scan_in[7:0]``
South  ``scan_out[7:0]``                   out  scan_clk
=====  ==================================  ===  ==========  =========================

``ahb_haddr`` is 12 bits wide, ``ahb_htrans`` 2 bits and ``ahb_hsize`` 3
bits. The resets are active low and asynchronous. ``test_mode`` and
``scan_en`` are held at 0 in functional operation. The scan chains are
stitched after synthesis, so in the RTL ``scan_out`` is tied to 0 and
``scan_in`` is not read.

1.1 Sample bus
--------------

Channel c carries two 12-bit unsigned converter codes per core cycle. Sample
k of channel c (k = 0 is the earlier) is ``smp_data[24c+12k +: 12]``.
``smp_valid`` qualifies the whole word of all eight channels.

1.2 Network time
----------------

The value on ``nt_sec`` and ``nt_cyc`` that is sampled at a rising edge of
``net_clk`` is the network time of that edge, in TAI seconds and in cycles
of 16 ns (0 to 62,499,999). ``nt_valid`` low means that the timing receiver
has no time to give.

2 Resets and domains
====================

Each domain has its own reset port. A port reset is asserted asynchronously
and released through a two-stage synchronizer and a hold of 8 cycles of the
domain's own clock. The internal reset of a domain therefore falls with the
port and rises at the 10th rising edge of the domain's clock after the port
is released. Every other domain passes the internal reset through two
registers of its own clock, cleared by its own reset. A domain "sees" the
other in reset while the second of these registers is 0.

A register that another domain reads is never cleared asynchronously. The
snapshot, request and acknowledge toggles are cleared at each rising edge of
their own clock while their own domain's internal reset is low or their
domain sees the receiving domain in reset, so the change reaches the other
domain no earlier than its view of the reset, and no request is executed
again after a reset of either side. The
held data (snapshot time, request address, write flag and data, read data)
has no reset at all. The table below gives what a reset of one domain alone
does.

==========  ==============================================================
Reset       Effect
==========  ==============================================================
core_rst_n  All core-domain state is cleared: timebase (time 0, nominal
            increment, integrator 0, ``trim_word`` 0x80000), front ends,
            queues, stores, header FIFO, readout and every register and
            counter of the core domain. ``ro_valid`` and
            ``link_out_valid`` are 0 and ``link_in`` is ignored. The AHB
            slave answers ERROR to every core-domain register while it
            sees the core domain in reset, and ends an access that is
            waiting for the core with ERROR. That access is never
            executed later. The network domain clears its snapshot toggle
            and the fabric domain its request toggle.
net_rst_n   The network capture registers and the snapshot toggle are
            cleared. The core domain clears its copy of the toggle, so no
            snapshot taken before the reset is used after it. The
            timebase keeps running at its present increment, and
            ``trim_word`` holds.
fab_rst_n   The AHB slave returns to idle with ``ahb_hreadyout`` high and
            the fabric registers at their reset values. The core domain
            clears its side of the access handshake, so an access is
            never executed twice. Core-domain registers keep their values.
==========  ==============================================================

While a domain is in reset, none of its ports accepts a transfer. In
``test_mode`` the port resets are used directly, without synchronizer or
hold.

3 Timebase
==========

3.1 Format
----------

The local time has three fields, as in the White Rabbit timing system
thesis (sections 3.4.3 and 5.2.4): TAI seconds (40 bits), cycles of 16 ns
(28 bits, 0 to 62,499,999) and a 24-bit fraction of a cycle. A linear cycle
count ``lin`` (28 bits) runs beside them. It is equal to
(seconds x 62,500,000 + cycles) modulo 2^28 at all times.

TB(n) denotes the value of the time registers in core cycle n. After a core
reset TB is zero in every field.

3.2 Advance
-----------

In every core cycle the fraction advances by the increment ``incr`` (24
bits, nominal 0xC00000, which is 0.75 cycle or 12 ns). The carry out of the
fraction advances the cycles and ``lin``. Cycles roll over from 62,499,999
to 0, and the seconds then advance by 1. ``lin`` wraps at 2^28 only.

3.3 Snapshots
-------------

The network domain registers ``nt_sec``, ``nt_cyc`` and ``nt_valid`` at
every ``net_clk`` edge. At the next edge, if the registered ``nt_valid`` is
1, the low k bits of the registered ``nt_cyc`` are zero and no snapshot was
taken at the three edges before, the registered time is copied into the
snapshot register and the snapshot toggle is inverted. The count of edges
since the last snapshot starts full after the network reset, so the first
snapshot is not delayed. Snapshots are therefore at least four network
cycles (64 ns) apart whatever steps the network time makes, and the core
uses them at least five core cycles apart. k is ``TB_CTRL.K``, each bit of
which reaches the network domain through two ``net_clk`` registers of its
own. While a change of K arrives, k can read a mix of old and new bits, so
in the two or three network cycles in which its bits arrive a snapshot can
be taken off the grid of both values or not taken. The snapshot register
has no reset. The toggle is held at 0 while the network domain sees the
core domain in reset.

The core domain passes the toggle through two registers, t1 and t2, and
keeps the previous t2 as t3. With ok meaning that the core domain does not
see the network domain in reset, t1 takes (toggle AND ok), t2 takes t1, and
t3 takes t2 when ok is 1 and 0 when it is 0. A cycle u with ok = 1 in which
t2 differs from t3 uses the snapshot:

=====  ================================================================
Cycle  Action
=====  ================================================================
u      The snapshot S is copied into a core register at the end of u.
u+1    P = S + ``TB_COMP`` (fraction carry into cycles, cycles roll over
       into seconds), registered at the end of u+1.
u+2    e = P - TB(u+2) in units of 2^-24 cycle, as below. The jump
       decision and P2 = P + 2 x ``incr`` are registered at the end of
       u+2.
u+3    Either the jump or the filter update is applied at the end of u+3.
       The update uses KP, KI and KT of cycle u+3, and ``TB_ERR`` and
       ``TB_STATUS.LOCKED`` are loaded at the end of u+3.
=====  ================================================================

The error e is a 32-bit signed value. With ds = P.sec - TB.sec: if ds is
not -1, 0 or +1 the error is out of range. Otherwise dc = P.cyc - TB.cyc +
ds x 62,500,000 and e = dc x 2^24 + (P.frac - TB.frac). If e lies outside
-2^31 to 2^31 - 1 it is out of range. An out-of-range error is recorded as
0x7FFFFFFF or 0x80000000 by its sign.

A jump is taken when the error is out of range, when ``|e|`` exceeds
``TB_LIMIT``, or when ``TB_CTRL.LOAD`` is pending. On a jump TB(u+4) = P2
in every field (``lin`` is recomputed from P2's seconds and cycles), the
integrator, ``incr`` and ``trim_word`` keep their values, ``TB_CTRL.LOAD``
is cleared and ``TB_JUMPS`` counts. Without a jump the filter updates:

* integrator I = sat32(I + e)
* ``incr`` = clamp(0xC00000 + (e >>> KP) + (I >>> KI), 0, 0xFFFFFF)
* ``trim_word`` = clamp(0x80000 + (I >>> KT), 0, 0xFFFFF)

Here I is the new integrator, >>> is an arithmetic shift and sat32
saturates at the signed 32-bit limits. The new ``incr`` is used from cycle
u+4, and ``trim_word`` shows the new value in cycle u+4. ``TB_SNAPS``
counts every used snapshot, ``TB_ERR`` holds the last e, and
``TB_STATUS.LOCKED`` is 1 when the last used snapshot did not jump and
``|e|`` < 2^23 (half a cycle).

``TB_COMP`` is the delay from the snapshot's network edge to the start of
core cycle u+2. It is 52 ns plus the wait of t1 for the first core edge
after the toggle changes, which lies between 0 and 12 ns. Its reset value
is 58 ns (0x3A00000, 3.625 cycles).

A crossing whose earlier sample was at the port in core cycle n carries
TB(n), so a jump in the cycle of a crossing never splits an event's time.

4 Front end
===========

Front end c (0 to 7) runs while ``CH_EN[c]`` is 1 and is held in reset while
it is 0. It takes the word at the port in cycle t when ``CH_EN[c]`` is 1 in
cycle t. An event whose word was at the port in cycle t is lost if
``CH_EN[c]`` is 0 in any of cycles t+1 to t+5. A front end restarts when it
leaves reset.

4.1 Baseline and crossing
-------------------------

Each valid word (``smp_valid`` = 1) with samples s0 and s1 is processed as
below. ``T`` is ``CH_CFG[c].THR`` (12 bits, unsigned), ``H`` is ``CH_CFG[c].HOLDOFF``
and ``S`` is ``FE_CFG.BL_SHIFT``, each as it stands in cycle t, when the
word is at the port.

#. The baseline b is a 20-bit unsigned value with 8 fraction bits. The word
   mean is m = (s0 + s1) x 2^7.
#. y0 = s0 - b[19:8] and y1 = s1 - b[19:8], 13-bit signed, using b before
   this word's update.
#. The first valid word after a restart sets b = m and detects no crossing.
#. Pair A is (previous valid word's y1, y0). It exists only if the previous
   word taken by the front end was valid. Pair B is (y0, y1). A pair (ya,
   yb) crosses when ya < T <= yb. At most one pair of a word crosses.
#. A crossing is accepted when the hold-off count is 0. The count is then
   set to H. Otherwise a valid word with a nonzero count decrements it.
#. b is updated when the word is valid, the count was 0 at the start of the
   word and no crossing was accepted: b = b + ((m - b) >>> S), with m - b
   as a 21-bit signed value.

A word with ``smp_valid`` = 0 changes nothing. The word after it has no
pair A.

4.2 Event
---------

An accepted crossing forms one event:

==========  ============================================================
Field       Value
==========  ============================================================
idx         1 for pair A, 0 for pair B
cycle n     t-1 for pair A, t for pair B
fine        min(15, floor(16 x (T - ya) / (yb - ya)))
sub         {idx, fine}, 5 bits
time        TB(n): sec, cyc, frac, lin
stamp       the free-running 8-bit core cycle count in cycle n
amp         yb, 12 bits
pos         the ring position of word t (section 4.3), 24 bits
C           ({lin, frac[23:16]} + 6 x sub) modulo 2^36
==========  ============================================================

C is the coincidence time in units of 1/256 cycle (62.5 ps). The core cycle
count is 0 after a core reset and advances by 1 every core cycle.

4.3 Ring
--------

Each word taken by the front end is written to its ring (512 x 32) in cycle
t+2, if ``CH_EN[c]`` was 1 in cycles t, t+1 and t+2. The ring word is:

======  ===============================================
Bits    Content
======  ===============================================
11:0    s0
23:12   s1
24      ``smp_valid``
25      a crossing was accepted in this word
26      the hold-off count was nonzero at the word's start
31:27   0
======  ===============================================

The ring position ``wcnt`` (24 bits) counts the words written to the ring
since the core reset, and the word is written at address ``wcnt[8:0]``.
``wcnt`` is not cleared by a channel restart. ``since`` counts the words
written since the front end's last restart, saturating at 511.
``since`` is 0 in every cycle in which ``CH_EN[c]`` is 0. In the
formulas below ``wcnt(r)`` and ``since(r)`` are the values in cycle r, which
count the writes issued before cycle r.

5 Merge
=======

Each channel's event reaches the input of its merge queue in cycle t+7.
Every queue holds 4 events. An event that meets a queue holding 4 events at
the start of the cycle is dropped and counted in ``DROP[c]``, even if that
queue is popped in the same cycle. ``QIN[c]`` counts every event that
reaches the queue input.

An event written in cycle n can leave in cycle n+1. In every cycle in which
any queue holds an event, the head with the smallest key leaves. The key is
(stamp, sub): head a precedes head b when (stamp_a - stamp_b) modulo 256 is
128 or more, or when the stamps are equal and sub_a < sub_b. Heads with
equal keys leave in channel order, lowest first. The event that leaves in
cycle n is in the merge output register in cycle n+1, and ``MERGED``
counts it.

In the second stepping a 3-bit pointer (0 after reset) holds the channel of
the last winner of a tie. When two or more heads share the smallest key,
the first of them in the order pointer+1, pointer+2, ... (modulo 8) leaves,
and the pointer takes its channel. A cycle without a tie leaves the pointer
unchanged.

6 Link ports
============

The event in the merge output register in cycle m is sent on
``link_out_data`` with ``link_out_valid`` = 1 in cycle m+1. The primitive
layout is the same in both directions:

======  ==========================
Bits    Field
======  ==========================
35:0    C
38:36   channel
50:39   amp
63:51   sec[12:0]
======  ==========================

``link_in_valid`` and ``link_in_data`` are registered at the port, so a
primitive at the port in cycle n is the remote primitive R of cycle n+1.
Only C is used. ``LINK_IN`` counts the primitives.

7 Coincidence
=============

The local store holds the last D = ``COINC_DEPTH`` local events (header
fields and C), each with flags valid, accepted and pending and a 2-bit age.
The remote store holds the last D remote values of C, each with valid and an
age. Every 2^15 core cycles (when the low 15 bits of the free-running core
cycle count are all ones) the age of every entry advances, saturating at 2.
An entry of age 2 is expired and matches nothing. A pending header in an
expired entry still moves to the accept queue (step 4) or is lost (step
5). A new entry has age 0, and a store is written only in a cycle that has
an L or an R for it.

In cycle m, L is the event in the merge output register and R the remote
primitive. Two values match when their difference modulo 2^36, taken as a
signed 36-bit number, lies between ``-COINC_WIN`` and ``+COINC_WIN``.

#. L is accepted when ``COINC_CTRL.ACCEPT_ALL`` is 1, when L matches R, or
   when L matches any live remote entry.
#. Every live local entry that is not yet accepted and matches R becomes
   accepted and pending.
#. At the end of m, L is written into the local store at the write pointer
   (the oldest slot), with accepted and pending set if it was accepted, and
   R is written into the remote store likewise.
#. At the end of m, the oldest entry that was pending at the start of m
   moves to the accept queue if the queue held fewer than 4 headers at the
   start of m. Its pending flag is cleared.
#. A slot that is overwritten while pending, and is not the one moved in
   that cycle, loses its header. ``HDR_LOST`` counts it. A mark that step 2
   makes on the slot being overwritten is lost in the same way.

``ACCEPTED`` counts every acceptance. Oldest means the order of arrival,
starting at the write pointer. The widest window that is sure to find a
partner at one event per cycle on both sides is (D - 1) x 12 ns, because an
entry is overwritten D cycles after it arrives. The block is built with
D = 12, which gives 132 ns (``COINC_WIN`` = 2112).

8 Header FIFO and readout
=========================

8.1 Header
----------

An accepted event's header is two 64-bit words:

=====  =================================================================
Word   Bits
=====  =================================================================
H0     63:24 sec[39:0], 23:0 cyc[27:4]
H1     63:60 cyc[3:0], 59:44 frac[23:8], 43:39 sub, 38:36 channel,
       35:24 amp, 23:0 pos
=====  =================================================================

The header FIFO holds 128 headers in two 256 x 32 memories used as one 64-bit
memory. Header h occupies addresses 2h (H0) and 2h+1 (H1). The writer takes
the accept queue's oldest header in a cycle y in which the FIFO holds fewer
than 128 headers and no header is being written. It writes H0 in cycle y and
H1 in cycle y+1, and the header counts as stored from cycle y+2.

8.2 Capture
-----------

The readout engine is idle in a cycle when it has no capture in progress.
Every memory read issued in cycle x delivers its data to a register at the
end of cycle x+1. "out_free" in a cycle means that ``ro_valid`` is 0 or
``ro_ready`` is 1 in that cycle. A word is loaded into the output register
at the end of a cycle with out_free, and ``ro_valid`` falls at the end of a
cycle in which ``ro_ready`` is 1 and nothing is loaded.

========  =============================================================
State     Action in the cycle
========  =============================================================
IDLE      If the FIFO holds a header, read H0 of the oldest; go to HA.
HA        Read H1. Go to HB.
HB        Remove the header from the FIFO. Take P = ``RO_CFG.PRE`` and
          N = ``RO_CFG.LEN`` (0 read as 1), set A = pos - P (modulo
          2^24), clear the truncation flag. Go to SH0.
SH0       If out_free, load H0 and go to SH1.
SH1       If out_free, load H1 and go to RL.
RL        Judge ring word A (below). If it is to be read, read it. If it
          is invalid, note 0 for it and set the truncation flag. Unless
          the word must wait, A = A + 1 and go to RH.
RH        The same for the high word. Go to RW unless waiting.
RW        Go to SD.
SD        If out_free, load {high word, low word}. Go to RL if data words
          remain, else to ST.
ST        If out_free, load the trailer with ``ro_last`` = 1 and go to
          IDLE. ``CAPTURES`` counts, and ``TRUNC`` counts if the flag is
          set.
========  =============================================================

Ring word A of the capture's channel is judged in cycle r from d =
(wcnt(r) - 1 - A) modulo 2^24:

* If d >= 2^23 the word is not yet written. It waits while the channel's
  ``CH_EN`` bit is 1, and is invalid otherwise.
* Otherwise it is read if d < since(r), and is invalid if not.

An invalid word is sent as 0. The trailer is {truncated, channel, N, 28
zero bits, pos}, from bit 63 down. A word loaded into the output register
from a read is the memory's data from that read.

9 AHB-Lite slave and registers
==============================

9.1 Transfers
-------------

The slave takes a transfer in a fabric cycle with ``ahb_hsel`` = 1,
``ahb_htrans[1]`` = 1 and ``ahb_hready`` = 1 (the address phase). The data
phase begins in the next cycle. ``ahb_hreadyout`` and ``ahb_hresp`` are
registers. A transfer is an error when ``ahb_hsize`` is not 2, when the
address is not word-aligned, when no register is mapped at it, or when it
addresses the core domain while the slave sees the core domain in reset.
An error answers ``ahb_hresp`` = 1 with ``ahb_hreadyout`` = 0 in the first
data cycle and ``ahb_hresp`` = 1 with ``ahb_hreadyout`` = 1 in the second.

A fabric register (0x000 to 0x03C) answers OKAY in the first data cycle. Its
read data is loaded into ``ahb_hrdata`` at the end of the address phase, and
a write takes ``ahb_hwdata`` at the end of the first data cycle. A read of
SCRATCH whose address phase is the data phase of a write to SCRATCH returns
the data being written. ``ahb_hrdata`` is loaded only by reads. A transfer is taken only while
``ahb_hreadyout`` is 1.

A core register (0x040 and up) holds ``ahb_hreadyout`` at 0 from the first
data cycle on. At the end of the first data cycle the slave takes the write
data and inverts the request toggle. The core domain passes the toggle
through two ``core_clk`` registers. In a core cycle in which the second of
them differs from the acknowledge toggle, the access is executed: a write
takes effect at the end of that cycle, a read captures the register's value
of that cycle, and the acknowledge toggle takes the request's value. The
fabric domain passes the acknowledge toggle through two ``fab_clk``
registers. At the end of a fabric cycle in which the second of them equals
the request toggle, ``ahb_hrdata`` is loaded with the captured value of a
read and ``ahb_hreadyout`` rises with OKAY. If the slave sees the core domain in
reset in any cycle of the wait, it clears the request toggle, and the
transfer ends with the two-cycle ERROR.

The table below gives the slave's outputs cycle by cycle for a transfer
whose address phase is fabric cycle a. The check for the core domain is
made in every cycle from a on, and it wins over a completion seen in the
same cycle.

=================================  ==============================================
Cycle                              ``ahb_hreadyout``, ``ahb_hresp``, action
=================================  ==============================================
a, error transfer                  a+1: 0, 1. a+2: 1, 1.
a, fabric register                 a+1: 1, 0. Read data was loaded at the end
                                   of a (for SCRATCH in the data phase of a
                                   write to it, ``ahb_hwdata`` of a), a write
                                   takes ``ahb_hwdata`` at the end of a+1.
a, core register                   a+1: 0, 0. At the end of a+1 the write data
                                   is taken and the request toggle inverted.
w >= a+2, core seen in reset       the request toggle is cleared at the end of
(also w = a+1)                     w. w+1: 0, 1. w+2: 1, 1.
w >= a+2, acknowledge equal        a read's data is loaded into ``ahb_hrdata``
                                   at the end of w. w+1: 1, 0.
reset or idle                      1, 0
=================================  ==============================================

The toggles are cleared as the snapshot toggle is, so the request toggle
is held at 0 in every cycle in which the slave sees the core domain in
reset, whether an access waits or not. The core side passes
the request toggle through two registers, the first taking (request AND
ok), where ok means that the core domain does not see the fabric domain in
reset. The acknowledge toggle is cleared while ok is 0, and an access is
executed only in a cycle with ok = 1. The fabric side passes the
acknowledge toggle through two registers likewise, the first taking
(acknowledge AND ok), where ok means that the fabric domain does not see
the core domain in reset.

9.2 Register map
----------------

Reset values are in hexadecimal. RW registers read back what was written,
except where noted. A write to a read-only register is ignored, and a read
of a write-only bit returns 0. Bits outside the listed fields read 0, and
writes to them are ignored.

=====  ============  ====  ==========  ========================================
Addr   Name          Type  Reset       Content
=====  ============  ====  ==========  ========================================
000    ID            RO    54535501    block identifier
004    FAB_STATUS    RO    0           [0] core domain out of reset
008    SCRATCH       RW    0           [31:0] free for software
040    CH_EN         RW    0           [7:0] front-end enables
044    FE_CFG        RW    6           [3:0] BL_SHIFT
048    TB_CTRL       RW    0008A640    [0] LOAD, [7:4] K, [11:8] KP,
                                       [15:12] KI, [19:16] KT
04C    TB_LIMIT      RW    01000000    [30:0] jump limit
050    TB_COMP       RW    03A00000    [25:0] snapshot delay
054    TB_INCR       RO    C00000      [23:0] increment
058    TB_ERR        RO    0           last error e
05C    TB_STATUS     RO    0           [0] LOCKED
060    TB_NOW_CYC    RO    0           [27:0] cycles; latches the others
064    TB_NOW_SECL   RO    0           latched sec[31:0]
068    TB_NOW_SECH   RO    0           [7:0] latched sec[39:32]
06C    TB_NOW_FRAC   RO    0           [23:0] latched frac
070    COINC_WIN     RW    0100        [15:0] window, 1/256 cycle
074    COINC_CTRL    RW    0           [0] ACCEPT_ALL
078    RO_CFG        RW    00100010    [8:0] PRE, [23:16] LEN
080+   CH_CFG[c]     RW    00040100    [11:0] THR, [23:16] HOLDOFF
4c
100+   QIN[c]        CNT   0           events at merge queue c
4c
120+   DROP[c]       CNT   0           events dropped at queue c
4c
140    MERGED        CNT   0           events leaving the merge
144    LINK_IN       CNT   0           remote primitives
148    ACCEPTED      CNT   0           acceptances
14C    HDR_LOST      CNT   0           headers lost
150    CAPTURES      CNT   0           captures sent
154    TRUNC         CNT   0           truncated captures
158    TB_JUMPS      CNT   0           time loads
15C    TB_SNAPS      CNT   0           snapshots used
=====  ============  ====  ==========  ========================================

``TB_CTRL.LOAD`` is set by writing 1 and reads 1 while the load is pending.
Writing 0 to it leaves it unchanged. A write of 1 executed in the cycle in
which a jump clears LOAD leaves the load pending. ``TB_CTRL.K`` written below 4 is stored
as 4. A read of ``TB_NOW_CYC`` returns TB.cyc of the executing cycle and
latches that cycle's seconds and fraction for the next three registers.
Counters (CNT) are 32 bits and wrap. A write loads the written value, and
an increment in the same cycle is added to it. A counter advances at the end
of the cycle named below, so a read executed in the next cycle sees it.

============================  ================================================
Counter                       Cycle of the increment
============================  ================================================
QIN, DROP                     t+7, the event at the queue input
MERGED                        the cycle in which the event leaves its queue
LINK_IN                       the cycle in which the primitive is R
ACCEPTED                      cycle m of section 7, by the number accepted
HDR_LOST                      cycle m of section 7
CAPTURES, TRUNC               the ST cycle in which the trailer is loaded
TB_JUMPS, TB_SNAPS            cycle u+3 of section 3.3
============================  ================================================

9.3 Outcomes of requests that meet
----------------------------------

The following cases have one defined outcome.

======================================  ==================================
Case                                    Outcome
======================================  ==================================
Counter write in the cycle it counts    written value plus the increment
Time load in the cycle of a crossing    the event keeps TB of its cycle n
                                        (section 3.3)
Full queue with a push and a pop        the push is dropped and counted
Capture read of the word being written  judged by d, read only once written
                                        (section 8.2)
Accept with the header FIFO full        the header waits in the accept
                                        queue and store, and is lost and
                                        counted if its slot is reused
Several accepts in one cycle            they leave the store oldest first,
                                        one per cycle
Local and remote event in one cycle     compared with each other (step 1
                                        of section 7)
Configuration write during traffic      takes effect from the cycle after
                                        the executing cycle, RO_CFG at the
                                        next capture's HB, TB_CTRL.K after
                                        two network cycles more
Snapshot replaced while being loaded    cannot happen, snapshots are at
                                        least 64 ns apart (section 3.3)
======================================  ==================================
