=====================================
Benitoite-SAV block specification
=====================================

1. Design
=========

Benitoite-SAV is the subscriber source-address validation and policing block
of the broadband network gateway chip. The chip carries eight instances, one
for each 200G subscriber port group, and each instance binds 1,024 active
subscribers. The block is one flat level named ``sav``, built in ASAP7 on a
seven-metal stack (M1 to M7) with a 900 MHz core clock, about 50,000 standard
cells and six SRAM macros.

The ports, the data formats, the register map and every rule that can be seen
at the ports are given in the interface document, which is the reference for
verification. This document describes how the block meets them.

2. Pipeline
===========

2.1 Stages
----------

An operation (check, update or refresh) issues at a slot edge r. The stages
below are counted from the edge that samples the descriptor at the port
(E0). A descriptor sampled at a slot edge with nothing ahead of it issues at
E2. One sampled between slot edges issues at E3 at the earliest, and its
stages from S2 on count from its issue edge r.

The following table gives the work of each stage and the edge that loads its
register.

+-------+-----------+----------------------------------------------------------+
| Stage | Edge      | Work                                                     |
+=======+===========+==========================================================+
| S0    | E0        | Port register                                            |
+-------+-----------+----------------------------------------------------------+
| S1    | E1        | Key selection, hash fold to the set, input queue write   |
+-------+-----------+----------------------------------------------------------+
| S2    | E2 = r    | Slot arbitration, macro address and enable (the macros   |
|       |           | sample the read at r), window and in-flight lookup       |
+-------+-----------+----------------------------------------------------------+
| S3    | r + 1     | Macro read data, forwarding select, session and prefix   |
|       |           | merge of an update, profile lookup and elapsed time of   |
|       |           | both ways                                                |
+-------+-----------+----------------------------------------------------------+
| S4    | r + 2     | Way compare (key, MAC, IPv4, IPv6 prefix), refill        |
|       |           | product of both ways                                     |
+-------+-----------+----------------------------------------------------------+
| S5    | r + 3     | Way-by-way bypass, refill add, cap, colour, policer      |
|       |           | merge of an update                                       |
+-------+-----------+----------------------------------------------------------+
| S6    | r + 4     | Deduct and stamp. Row set complete. Verdict register     |
+-------+-----------+----------------------------------------------------------+
| W     | r + 5     | Window insert or in-place update, eviction               |
+-------+-----------+----------------------------------------------------------+

The verdict register is loaded at r + 4 from the S5 results, in parallel with
the deduct. Forwarding samples it at r + 5.

2.2 Slots and macro ports
-------------------------

The macros are single-port. Reads are sampled at slot edges and writes at the
edges between them. Operations issue every second edge at most, so at any
time only every second stage register holds an operation. While an operation
X is in its S3 cycle (r to r + 1), the operation issued at r - 2 is in its S4
register and the one issued at r - 4 in its S6 register.

The window and the eviction buffer change only at the edges between slot
edges. The lookup of X's set against the window, the eviction buffer, the S3
register (the operation issued at r - 2) and the S5 register (issued at
r - 4) is therefore made in the cycle before r and registered at r, and it
stays true through X's S3 cycle.

2.3 Forwarding at S3
--------------------

X takes the newest copy of each row of its set. Because the window is
updated in place, a set is in the window at most once.

+---------------------+-------------------------------------------------------+
| Row                 | Sources, newest first                                 |
+=====================+=======================================================+
| Session, prefix     | S4 register (r - 2), S6 register (r - 4), window,     |
|                     | eviction buffer, macro read data                      |
+---------------------+-------------------------------------------------------+
| Policer             | S6 register (r - 4), window, eviction buffer, macro   |
|                     | read data                                             |
+---------------------+-------------------------------------------------------+

The S4 register is left out of the policer sources because the policer row
of the operation issued at r - 2 is complete only at r + 2. Its session and
prefix rows are final at S3, where updates merge them. Taking the S4
register's policer row would give X a row that lacks the policer changes of
the operation issued at r - 4, which the bypass does not restore.

2.4 Policer bypass
------------------

At X's S5 cycle (r + 2 to r + 3) the operation A issued at r - 2 is in its S6
register with its policer row complete. If A's set equals X's, then for each
way that A wrote, X takes A's policer entry in place of its own. Ways that A
did not write keep X's S3 copy, which is already current. The bypass applies
to every operation, a check that fails validation included, because every
completed row set replaces its window entry.

A's stamp is at most two cycles old, so X's elapsed time on a bypassed way is
0 or 1 tick. X adds one tick of refill (CIR and PIR) when the stamps differ,
and nothing otherwise, then caps. An update merges its own policer entry
after the bypass, so a check's deduction on the other way survives, and a
check's deduction on the same way is replaced.

X looks up the rates and bursts of both ways in its S3 cycle (r to r + 1)
and registers them at r + 1 with its S3 row. When the sets match, it takes
the profile number of each way from A's S5 row, which A forms in the same
cycle from its own S3 row, the bypass from its predecessor's S6 register and
its update merge. Otherwise it takes the number from its own forwarded row. A
check directly behind a setup of its subscriber is therefore refilled and
capped with the new profile. The interface specification (section 8.6) fixes
the profile values to those present in the cycle after r. A profile write
that lands at r + 1 is therefore forwarded into the lookup from the register
access, and an earlier write is read from the profile registers. The elapsed
time of each way is formed in the same cycle from the time after edge
r + 1.

The ways that an operation writes are the hit way of a check that passes
validation (every colour), the way of a setup or teardown, and both ways of a
refresh. A teardown writes profile 0 and stamp 0. The profile in the verdict
is that of the hit way after the bypass.

2.5 Window and eviction
-----------------------

The window holds ``WINDOW_DEPTH`` row sets (7 by default). Each entry holds a
valid bit, the set index, the session, prefix and policer rows and one dirty
bit for each table. At r + 5 the row set completed by X enters the window. If
its set is present, that entry is rewritten and its dirty bits are ORed with
X's. Otherwise X's row set is written at the head, and the oldest entry moves
to the eviction buffer. At r + 7 the eviction buffer writes its dirty rows to
the macros of their tables. A set in the eviction buffer is never in the
window at the same time.

Every completed operation enters the window, so the macros are written only
by evictions and by initialization.

3. Policer arithmetic
=====================

Tokens are 24-bit counts in 1/16 byte, rates are 16-bit counts in 1/16 byte
per tick and the stamp is 12 bits wide. S4 forms the refill product
rate x elapsed for both rates of both ways, and registers its low 24 bits and
a flag that the product is 2^24 or more. Because every burst is at most
2^24 - 1 and B is below 2^24 - 1, a flagged product fills the bucket to its
burst, so S5 caps it without adding it and the result equals
min(burst, tokens + product).

S5 adds the product to the tokens, caps the sum at the burst and compares the
capped peak and committed tokens with B = 16 x len. S6 subtracts B from the
buckets that the colour selects and writes the stamp.

From release 1.3 S5 also tests the hit way's committed and peak rates, taken
from the same S3 rate register as the refill, for zero. When both are 0 the
check keeps colour 3 and reason 0, and S6 subtracts nothing, so the hit way
is written with the capped refill and the new stamp alone (interface
specification, section 13).

4. Refresh and time stamp
=========================

A 12-bit stamp wraps after 4,096 ticks, so an elapsed time is read correctly
only while it is below 4,096 ticks. A refresh is raised every 32 cycles and
issues within 98 cycles of the previous one, so every set is refreshed within
50,176 cycles. The shortest tick is 32 cycles, and 2,048 ticks are 65,536
cycles, so the age of every stamp stays below half a wrap at every tick
length.

5. Verdict latency and throughput
=================================

5.1 Latency bound
-----------------

The bound follows from the rules of the interface specification: slots at
every second edge (section 3.1), three credits with one returned in the cycle
of each issue edge or, when it is owed, at a later slot edge (section 5.1),
issue at a slot edge r >= s + 2 for a descriptor sampled at edge s (section
5.3) and the slot arbitration (section 7). The verdict register loads at r + 4
(section 2.1) and forwarding samples it at r + 5, so the latency of a
descriptor is r + 5 - s cycles.

Three facts bound the issue edge r of a descriptor D sampled at edge s. Let q
be the first slot edge at or after s.

1. A credit comes back no earlier than the issue of its descriptor, so at
   most three descriptors are sampled and not yet issued at any edge. At most
   two of them are ahead of D.
2. A non-check operation issues while a check is eligible only when n has
   reached 15, and n then returns to 0, so at most one non-check operation
   issues between q and r while checks are eligible. A slot edge before r at
   which no check is eligible comes before s + 2, after every descriptor
   ahead of D has issued, and D then issues within the next two slots.
3. D is eligible from s + 2, which is at most q + 2.

At most three operations therefore take the slot edges from q before D, and
r <= q + 6. A descriptor sampled at a slot edge has q = s and a latency of at
most 11 cycles. A descriptor sampled one edge after a slot edge has q = s + 1
and a latency of at most 12 cycles.

The following table gives the worst case cycle by cycle. An update U waits
while descriptor Z issues as the fifteenth check in a row, and descriptors A,
B and C follow on consecutive cycles, with C spending Z's credit.

+----------+-----------+------------------------------------------------------+
| Edge     | Slot edge | Event                                                |
+==========+===========+======================================================+
| s - 2    | no        | A sampled                                            |
+----------+-----------+------------------------------------------------------+
| s - 1    | yes       | Z issues as the fifteenth check in a row while U     |
|          |           | waits, so n = 15. B sampled. Z's credit returns in   |
|          |           | cycle s - 1                                          |
+----------+-----------+------------------------------------------------------+
| s        | no        | C sampled (turnaround 0)                             |
+----------+-----------+------------------------------------------------------+
| s + 1    | yes       | U issues, because n = 15                             |
+----------+-----------+------------------------------------------------------+
| s + 3    | yes       | A issues                                             |
+----------+-----------+------------------------------------------------------+
| s + 5    | yes       | B issues                                             |
+----------+-----------+------------------------------------------------------+
| s + 7    | yes       | C issues (r)                                         |
+----------+-----------+------------------------------------------------------+
| s + 11   | no        | C's verdict register loads (r + 4)                   |
+----------+-----------+------------------------------------------------------+
| s + 12   | no        | Forwarding samples C's verdict (r + 5)               |
+----------+-----------+------------------------------------------------------+

A burst of three meets the bound in either slot phase. In the table below a
descriptor Z ahead of the burst issues as the fifteenth check in a row at the
slot edge before the first slot of the burst, so that U takes that slot, the
worst place for it. C spends Z's credit. The latencies are in cycles.

+--------------------+--------------------------+--------------------------------------+--------------+
| Burst              | Sampled                  | Issue edges                          | Latencies    |
+====================+==========================+======================================+==============+
| Starts at a slot   | A e, B e + 1, C e + 2    | U e + 2, A e + 4, B e + 6, C e + 8   | A 9, B 10, C |
| edge e             |                          |                                      | 11           |
+--------------------+--------------------------+--------------------------------------+--------------+
| Starts one edge    | A e + 1, B e + 2, C e +  | U e + 4, A e + 6, B e + 8, C e + 10  | A 10, B 11,  |
| after a slot edge  | 3                        |                                      | C 12         |
+--------------------+--------------------------+--------------------------------------+--------------+

Either change below breaks the bound.

- With four credits three descriptors can wait ahead of D, so r <= q + 8 and
  the latency reaches 14 cycles in steady traffic. A burst alone already
  fails. A fourth descriptor D, spending Z's credit, can be sampled at e + 4
  after a burst that starts one edge after a slot edge. It issues at e + 12,
  behind U, A, B and C, and forwarding samples its verdict at e + 17, 13
  cycles after it was sampled (design review record, item DR-1).
- With the verdict register at r + 5 every latency grows by one cycle, and C
  of the second burst above is sampled by forwarding at e + 16, 13 cycles
  after it was sampled (design review record, item SR-1).

5.2 Sustained rate
------------------

A credit returned in cycle r reaches the sender, which drives the next
descriptor t cycles later (the turnaround, interface specification, section
5.2). The block samples it at edge r + t + 1, and it is eligible at the first
slot edge from r + t + 3. One credit therefore carries one descriptor every
L = 2 x ceil((t + 3) / 2) cycles, and three credits carry 3 / L descriptors
per cycle, up to the slot rate of 1/2.

- Full rate needs 3 / L >= 1/2, so L <= 6 and t <= 3.
- A minimum-size packet takes 84 bytes on the wire, a 64-byte frame with 8
  bytes of preamble and 12 of gap, so at 200G such packets arrive at 200
  Gb/s / 672 bit = 297.6 Mpps, one in 3.024 cycles at 900 MHz. This needs
  3 / L >= 1 / 3.024, so L <= 9.07, which gives L = 8 and t <= 5 (337.5 Mpps).
- Counted from the edge at which ``desc_credit`` rises to the edge that
  samples the descriptor, a turnaround of t cycles is t + 1 edges, so the same
  limits are 4 and 6.

At full rate the block checks one descriptor per slot, 900 MHz / 2 = 450 Mpps.
While updates or refreshes wait, they take one slot in 16, so 15 checks issue
in 32 cycles, 900 MHz x 15 / 32 = 421.875 Mpps. That is 1.42 times the 297.6
Mpps of minimum-size packets. At a turnaround of 4 or 5 the credit loop leaves
one slot in four without an eligible check, and updates and refreshes take
those slots under rule 2 of the arbitration without delaying a check.

6. Tables and row layouts
=========================

6.1 Macros
----------

Six single-port macros from the kit hold the tables, as the following table
shows. Each is reached only through its wrapper.

+---------+--------+----------------------+-----------------+----------+----------------------+
| Table   | Macros | Kit macro            | Size (um)       | Row      | Wrapper              |
+=========+========+======================+=================+==========+======================+
| Session | 2      | ``fakeram7_256x256`` | 33.250 x 84.000 | 256 bits | ``sav_sram_256x256`` |
+---------+--------+----------------------+-----------------+----------+----------------------+
| Prefix  | 2      | ``fakeram_256x128``  | 16.720 x 84.000 | 128 bits | ``sav_sram_256x128`` |
+---------+--------+----------------------+-----------------+----------+----------------------+
| Policer | 2      | ``fakeram_256x128``  | 16.720 x 84.000 | 128 bits | ``sav_sram_256x128`` |
+---------+--------+----------------------+-----------------+----------+----------------------+

Bit 8 of the set index selects the macro of a pair and bits 7:0 the row, and
each row holds both ways. The two macros of a pair share the address and the
write data and have their own enable and write enable. Reads are sampled at
slot edges and writes at the edges between them. The macros have no write
mask, so every write carries a full row. The six macros cover
2 x 33.250 x 84.000 + 4 x 16.720 x 84.000 = 11,203.92 um2, from the sizes in
the kit's LEF views.

6.2 Row layouts
---------------

Way w occupies bits 128w + 127 to 128w of a session row and bits 64w + 63 to
64w of a prefix or policer row. The session entry of one way is laid out as
follows, with the field positions of ``sav_pkg``.

+---------+----------------------------+------------------+
| Bits    | Field                      | Package name     |
+=========+============================+==================+
| 127     | Valid                      | ``S_VALID``      |
+---------+----------------------------+------------------+
| 126     | Key type                   | ``S_KEY_TYPE``   |
+---------+----------------------------+------------------+
| 125:102 | Key                        | ``S_KEY_LO``     |
+---------+----------------------------+------------------+
| 101:54  | Source MAC address         | ``S_MAC_LO``     |
+---------+----------------------------+------------------+
| 53:22   | IPv4 address or network    | ``S_IPV4_LO``    |
+---------+----------------------------+------------------+
| 21:16   | IPv4 prefix length         | ``S_LEN4_LO``    |
+---------+----------------------------+------------------+
| 15:9    | IPv6 prefix length         | ``S_LEN6_LO``    |
+---------+----------------------------+------------------+
| 8       | IPv4 sources allowed       | ``S_V4_OK``      |
+---------+----------------------------+------------------+
| 7       | IPv6 sources allowed       | ``S_V6_OK``      |
+---------+----------------------------+------------------+
| 6:0     | Written as 0, never read   |                  |
+---------+----------------------------+------------------+

The prefix entry of one way is the IPv6 delegated prefix, address bits 127:64,
in bits 63:0. Its length is held in the session entry. The policer entry of
one way is laid out as follows.

+---------+----------------------------+------------------+
| Bits    | Field                      | Package name     |
+=========+============================+==================+
| 63:60   | Rate profile               | ``P_PROFILE_LO`` |
+---------+----------------------------+------------------+
| 59:36   | Committed tokens Tc        | ``P_COMMIT_LO``  |
+---------+----------------------------+------------------+
| 35:12   | Peak tokens Tp             | ``P_PEAK_LO``    |
+---------+----------------------------+------------------+
| 11:0    | Time stamp                 | ``P_STAMP_LO``   |
+---------+----------------------------+------------------+

6.3 Initialization
------------------

Gate-level simulation and silicon start with random macro contents, so the
block clears the tables after every core reset. When the distributed core
reset rises, the initialization sequencer writes a zero row into the same row
of all six macros at each edge between slot edges, rows 0 to 255 in turn. This
takes 256 x 2 = 512 cycles, during which no operation issues. The first credit
follows at slot edge c (interface specification, section 5.1), and every way
then reads as invalid.

6.4 Set index and capacity
--------------------------

Every bit of the set index is the parity of a fixed group of key bits
(interface specification, section 4.2), so the fold is a linear map over
GF(2). A dense key plan is 1,024 keys that take every value of ten key bits
and agree in all others. Over those ten bits the fold is a 9 x 10 matrix. For
every plan listed in the interface specification its columns are unit vectors
and include all nine, so its rank is 9. For ten low session bits, for example,
``sess[8:0]`` map to set bits 8:0 and ``sess[9]`` to set bit 2. A map of rank
9 from ten bits onto nine takes every value, and each value from exactly
2^(10 - 9) = 2 keys, so every one of the 512 sets gets two keys and fills both
ways.

Random keys do not fill the table. With 1,024 keys hashed at random into 512
sets, the number N of keys of one set is close to Poisson with mean 2, so
P(N = k) = e^-2 x 2^k / k!. A set installs min(N, 2) keys, with the mean
P(1) + 2 x P(N >= 2) = 0.271 + 2 x 0.594 = 1.459, and turns away the other
2 - 1.459 = 0.541 keys on average. That is 0.541 / 2 = 27.1% of the setups
(exactly 2e^-2), and 27.0% with the exact binomial count. The share does not
depend on the order of the setups, because a setup finds both ways taken
exactly when two earlier keys of its set are installed. The capacity of 1,024
subscribers therefore holds only for keys that the host places, as the
interface specification states.

7. Resets
=========

7.1 Reset structure
-------------------

Each clock domain has one ``sav_reset_sync``. Its port clears the two
synchronizer flops asynchronously, and they release on the second rising edge
after the port rises. Two plain flops follow, and their output is the
distributed reset, which every flop with a reset takes synchronously.
Assertion and release therefore both reach the logic on a clock edge that
timing analysis checks. An asynchronous assertion sent through the
distribution tree into the synchronous reset logic of about 12,000 flops would
arrive at untimed instants, and a verdict could leave with some bits cleared
(design review record, item SR-4). The synchronizer's own output, which the
port clears at once, drives only the port gates of section 7.3.

The following table gives the edges of the reset's clock at which each step
takes place. A release close to an edge can add one edge.

+------------------------------+--------------------------------------------------+
| Step                         | Edge                                             |
+==============================+==================================================+
| Port gates close             | At once, when the port falls                     |
+------------------------------+--------------------------------------------------+
| Distributed reset falls      | Second edge after the port falls                 |
+------------------------------+--------------------------------------------------+
| Logic takes its reset state  | Every edge from the third after the port falls   |
+------------------------------+--------------------------------------------------+
| Synchronizer releases        | Second edge after the port rises                 |
+------------------------------+--------------------------------------------------+
| Distributed reset rises      | Fourth edge after the port rises                 |
+------------------------------+--------------------------------------------------+
| Logic runs                   | From the fifth edge after the port rises         |
+------------------------------+--------------------------------------------------+

Flops without a reset are the pass-through stages, the synchronizer stages of
``sav_sync``, the two distribution flops and data registers whose contents are
only used under a valid bit (stage data, window rows, response data).

7.2 What each reset alone does
------------------------------

The core reset clears the input queue, the credit and issue state, the slot
arbiter, the valid bits of the stage registers, the window and the eviction
buffer, the held update, the time base, the refresh pointer, the counters, the
core registers and the core side of the register crossing. The macros keep
their contents until initialization overwrites them (section 6.3). The
pass-through stages go on. The ring side sees the core reset through a
``sav_sync`` and answers core accesses with status error while it lasts.

The ring reset clears the ring node's register stage, its access and answer
state, and the ring side of the register crossing. Checks, updates and the
core registers go on. If the core has already seen the request of the access
that the reset clears, it completes that access, so a write takes effect, and
drops its acknowledge on its own. The ring side raises no new request until it
sees the acknowledge low, so the next access cannot meet the old one. The
interface specification, section 10, gives what is seen at the ports.

7.3 Port gates
--------------

``desc_credit`` and ``upd_ready`` are each the AND of a registered value and
the output of the core reset synchronizer, and ``ring_out_valid`` is gated the
same way by the ring reset synchronizer. The port clears the synchronizer
without waiting for a clock, so no port completes a transfer in the cycle in
which the reset of the logic behind it falls (design review record, item
DR-4).

7.4 Minimum lengths
-------------------

``rst_n`` must stay low long enough for the ring side to see the core reset
and withdraw an access in progress before the core logic runs again. The
following table adds the worst case of each step, with one extra edge for each
synchronizer whose first sampling edge falls on the change. Tc is the ``clk``
period and Tr the ``ring_clk`` period.

+--------------------------------------------------+------------------------------+
| Step                                             | Time after ``rst_n`` falls   |
+==================================================+==============================+
| Distributed core reset falls                     | 2 Tc                         |
+--------------------------------------------------+------------------------------+
| Ring side sees it through ``sav_sync``           | 3 Tr more                    |
+--------------------------------------------------+------------------------------+
| Ring side drops its request                      | 1 Tr more                    |
+--------------------------------------------------+------------------------------+
| Core request synchronizer passes the low level   | 3 Tc more                    |
+--------------------------------------------------+------------------------------+
| Total                                            | 4 Tr + 5 Tc                  |
+--------------------------------------------------+------------------------------+

The core logic runs again from the fifth ``clk`` edge after ``rst_n`` rises,
and then uses the request synchronizer's output as it stands after the fourth
edge, which is at least 3 Tc after the rise. The low time L must therefore
meet L + 3 Tc >= 4 Tr + 5 Tc, or L >= 4 Tr + 2 Tc. The interface
specification's minimum of 4 ``ring_clk`` cycles and 8 ``clk`` cycles is read
as their sum, 4 Tr + 8 Tc, which is 48.9 ns in functional mode. It meets the
need with 6 ``clk`` cycles to spare, and the core logic then takes its reset
state at ten or more edges.

``ring_rst_n`` needs no time from the core side, because the ring side raises
no new request until it sees the acknowledge low. This relies on ``clk`` being
more than twice as fast as ``ring_clk`` (4 Tc < 2 Tr), because the node loads
its access frame at every request addressed to it while its reset holds the
access clear. The core copies a request cut by a ring reset within 3 Tc of its
rise, or 4 Tc with a synchronizer's extra edge, and the node can load a new
frame 2 Tr after the rise. Mode ``func`` meets this with Tr = 9 Tc, and mode
``shift`` carries no register access. The ring reset's minimum of 4
``ring_clk`` cycles makes the ring logic take its reset state at five or more
consecutive edges, which clears the node's single register stage and its
access.

7.5 Test mode
-------------

With ``test_mode`` = 1 each synchronizer's output is replaced by its port, so
the tester drives both resets directly and the port gates follow the port. The
two distribution flops stay in the path and are on the scan chains, and the
distributed reset reaches the logic two edges after the port. During shift the
scan flops take their scan input, so the reset value does not matter there.
The four synchronizer flops, which have an asynchronous clear, are the only
flops off the chains.

8. Clocking
===========

8.1 Clocks and modes
--------------------

The block has two clocks and two modes, and each mode has its own constraints.
The following table gives the periods and the case analysis.

+-----------+--------------------+-----------------+-------------+---------------+
| Mode      | ``clk``            | ``ring_clk``    | ``scan_en`` | ``test_mode`` |
+===========+====================+=================+=============+===============+
| ``func``  | 1.111 ns (900 MHz) | 10 ns (100 MHz) | 0           | 0             |
+-----------+--------------------+-----------------+-------------+---------------+
| ``shift`` | 10 ns (100 MHz)    | 10 ns (100 MHz) | 1           | 1             |
+-----------+--------------------+-----------------+-------------+---------------+

Uncertainty is 33 ps for setup and 8 ps for hold in both modes. Every mode is
timed at SS (0.63 V, 100 C) and at FF, with 5% on-chip variation on cells and
nets, and 10% on the fakeram macros, which have a typical view only. ``clk``
and ``ring_clk`` are asynchronous. The paths of the register crossing (section
8.4) and those from the reset ports into their synchronizers are each bounded
by a maximum delay of one core period, 1.111 ns, with no hold check.

8.2 Clock gates
---------------

Register groups that load on an enable are clocked through ``sav_clock_gate``,
an ``ICGx1_ASAP7_75t_R`` in the RTL whose test enable is ``scan_en``; the
clock tree stage sizes each gate to ``ICGx5`` SLVT, like its copies
(section 8.3). The gated groups
are the input queue entries, the issue fields, the S3 to S6 stage registers,
the window entries, the eviction buffer, the held update and the rate
profiles. While ``scan_en`` is high every gate is open, so every gated
register shifts.

The gates are instantiated in the RTL and are not inserted by synthesis,
because a gate inserted by synthesis has its test enable tied low. A gated
group would then get no shift clock unless its functional enable happened to
be 1, and its chain would break (design review record, item DR-7). In shift
mode OpenSTA passes no rising edge through a gate whose test enable is held at
1, so the flow's own reports leave the gated registers untimed in that mode.
Sign-off times them.

In the layout a ``clk`` gate is copied into each region of the clock tree
that holds enough of its registers, each copy with its enable and test
enable on the original's nets (section 8.3).

8.3 Clock tree
--------------

``clk`` is distributed by a regional tree (``build_region_tree`` in
``flow/clock_tree.tcl``): a trunk from the port to a centre, from the centre
a feed to a point in each region of the floorplan, and at each region point
a copy of every clock gate that has registers there, beside a root buffer
for the region's free-running registers. ``ring_clk`` keeps the tree of a
trunk, a centre and its root buffer with two levels below (the end of this
section).

The regions follow the floorplan (section 9.1): the macro band's five
gaps, that is the west and east pass-through stage columns and the three
channels between the macro pairs, and above the band the logic band in
three columns of equal width. A clock pin belongs to the region whose box
holds it. The region point is the centroid of the region's clock pins,
moved off the macros. The centre is the middle of the bounding box of the
``clk`` register clock pins, moved off the macros to the nearest point that
lies on none: (121.9, 89.2) um at the foot of the logic band. The ``clk``
port stands at the middle of the north edge (within 8 um of the die's
middle), so the trunk is one straight net of about 70 um. The following
table gives the cells that a ``clk`` register passes from the port.

+-------+-------------------------------+--------------------------+-----------------------------------+
| Level | Cell                          | Placed                   | Drives                            |
+=======+===============================+==========================+===================================+
| 1     | Port buffer, ``BUFx24`` SLVT  | At the port              | The centre buffer                 |
+-------+-------------------------------+--------------------------+-----------------------------------+
| 2     | Centre buffer, ``BUFx24``     | At the centre            | The eight feed buffers            |
|       | SLVT                          |                          |                                   |
+-------+-------------------------------+--------------------------+-----------------------------------+
| 3     | Feed buffer, ``BUFx16f`` SLVT | Halfway from the centre  | The region's bank buffers         |
|       | or the size that the balance  | to the region point      |                                   |
|       | chooses                       |                          |                                   |
+-------+-------------------------------+--------------------------+-----------------------------------+
| 4     | Bank buffer, ``BUFx16f`` SLVT | At the region point      | At most eight gate copies and     |
|       |                               |                          | root buffers                      |
+-------+-------------------------------+--------------------------+-----------------------------------+
| 5     | Clock gate or its copy,       | At the region point      | Its second-level buffers          |
|       | ``ICGx5`` SLVT, or the root   |                          |                                   |
|       | buffer, ``BUFx24`` SLVT       |                          |                                   |
+-------+-------------------------------+--------------------------+-----------------------------------+
| 6     | Second-level buffer,          | Centroid of its part of  | Leaf buffers                      |
|       | ``BUFx16f`` LVT               | the group                |                                   |
+-------+-------------------------------+--------------------------+-----------------------------------+
| 7     | Leaf buffer, ``BUFx12`` LVT   | Centroid of its leaf     | At most 16 register clock pins,   |
|       |                               |                          | within 24 um of half perimeter    |
+-------+-------------------------------+--------------------------+-----------------------------------+

Every region has at least one bank buffer, so that every register passes
the same seven cells whether its region has few gates or many. In a region,
the registers of one clock gate, and the free-running registers, form a
group. A group's clock pins are cut in two at the median across the longer
side of their bounding box, and each part again, until a part holds at most
16 pins; the cuts are shared out over levels 6 and 7, and a leaf whose pins
span more than 24 um of half perimeter is cut again under the same parent.
Even a group of one register passes both levels. Levels 6 and 7, which
hold most of the tree's buffers, are LVT, which draw less leakage than
SLVT (design review record, item RT-11); the levels above them are SLVT.

**Clock gate copies.** A clock gate of section 8.2 gets a copy in every
region that holds at least 16 of its registers; its registers in other
regions (a few that spill into a channel or over a column's edge) join the
copy whose region point is nearest to them, and where no region holds 16
the region with the most of them takes all. The original gate serves the
first region, west to east along the band and then along the logic band,
that holds its registers; the copy for region *r* is named
``<gate>_r<r>``. A copy is an ``ICGx5`` SLVT with its enable (``ENA``) and
test enable (``SE``) on the original gate's nets and no logic of its own,
so it opens on the same cycles as the original, and with ``scan_en`` high
every copy is open. The RTL keeps its 36 gates (section 8.2); the copies
exist only in the layout. The clock tree stage stops if a copy's enable
or test enable is on any other net, or if a copy drives anything but
buffers and registers. A copy sees the clock two buffer levels before its
registers, so its enable path has that much less time; the clock tree
stage's report gives the worst setup and hold at the enable pins of all
gates and copies.

**Macros.** Each region that holds a macro clock pin (25 fF) has a root
buffer, even without free-running registers, and below it a second-level
buffer of its own at the centroid of the region's macro pins, with a leaf
buffer beside each pin. A macro clock pin thus passes as many cells as the
registers and never a clock gate.

**Region balance.** The regions lie about 30 to 155 um from the centre.
The regions are balanced by the size of their feed buffers, from
``BUFx16f`` down to ``BUFx2`` SLVT. On placement estimates at SS every feed
takes each size in turn, and each region's latest register is read for
each size whose feed net keeps its slew within 60 ps. The target is the
latest of the regions' earliest sizes, so that the balance costs no
latency, and each region takes the size that brings its latest register
nearest the target, not more than 5 ps after it. Delay does not fall with
size: a ``BUFx24`` feed, whose input loads the centre net most, was about
20 ps slower than a ``BUFx16f``. After the clones below, the regions'
latest registers are read once on the tree's global route; each region's
difference between route and estimate is added to its sizes' figures, and
the sizes are chosen again in the same way. The regions whose wires run in
the macro channels read 37 to 72 ps later on the route than on estimates
(trial T9c, *Trials T9 to T9c on the clock regions*, section 1). There is one such read and
no rounds, because two global routes of one database differ at single
registers by up to 64 ps (*Trials T8 to T8d on a regional clock tree*, section 2), and rounds
would chase that.

**On the global route.** After the balance on estimates the tree is judged
on its global route (M4 to M7 for clock nets) at SS. A buffer of levels 6 or 7 whose net
reaches its loads with more than 80 ps of slew there is cloned when it
drives three loads or more: its loads are parted in two groups by location
(two-means), the original and the clone stand at their group's centroids,
off the macros, and both are fed from the same net, so each register keeps
its count of cells. With one or two loads the worst load takes a repeater
of the driver's cell halfway to it instead. Up to three rounds run.

**Port registers.** The functional constraints' port budgets count from the
registers' mean clock arrival. A leaf whose port registers are estimated
more than 25 ps after that mean at SS is clocked one buffer early: its port
registers move to a new ``BUFx12`` LVT buffer fed from the net one level
up (``clkbuf_port_*``). No other register is clocked early or late on
purpose. The clock tree stage repairs no hold; the routing stage repairs
hold on the global route, so that the repair sees the tree's wires.

The tree is built and balanced with the M5 estimate, 19.3 ohm/um, in place
of the platform's clock estimate of 51.4 ohm/um (the platform's setRC.tcl).
The targets for the routed and extracted tree at SS are a latest register
at most 400 ps after the port and a skew of at most 80 ps.

**History.** Runs C5 and C6 built ``clk`` with its 36 gates at the centre,
each with three buffer levels across the die and pad buffers to balance the
first-level branches. Both missed the targets (C5 498.0 and 187.0 ps at
SS; C6 524.7 and 160.3 ps), because the gates drove first-level nets up to
164 um long whose delay depends on their route, and no balance against the
route settled (*Run C5 and the first clock tree attempt*, section 1, and *Run C6 and the second clock tree attempt*, sections 1 and 2). The
regional tree keeps the nets below the gates inside a region.

``ring_clk`` is built with a ``BUFx12`` LVT port buffer, centre and root
buffer and two levels (``BUFx16f`` and ``BUFx12`` LVT) below the root. Its
first-level branches are balanced with pad buffers (``BUFx12`` SLVT) to
within 20 ps of the latest, on placement estimates and again on the global
route, and its second-level buffers to the same target.

8.4 Register crossing
---------------------

Register accesses cross between ``ring_clk`` and ``clk`` through a four-phase
handshake. The ring side raises a request and holds the access frame (write
flag, address and data) stable until the acknowledge returns. The core sees
the request through a two-stage ``sav_sync`` and copies the frame into core
registers at the next edge. It performs the access once from those registers
in the following cycle, so that the register read path stays within ``clk``.
It loads the response one edge before it raises the acknowledge, and holds it
while the acknowledge is high. The ring side sees the acknowledge through a
second ``sav_sync``, takes the response and drops the request, and the core
drops the acknowledge when it sees the request low. A third ``sav_sync``
carries the distributed core reset into the ring domain (section 7.2). Every
signal that crosses is either a synchronizer input or data held stable for at
least two cycles of the receiving clock before it is used, given the clock
ratio of section 7.4.

9. Floorplan
============

9.1 Outline
-----------

The standard cells of the planned size (section 12) take about 7,400 um2,
counting 13,000 scan flops of 0.3645 um2 and 37,000 other cells at an average
of 0.072 um2. With the macros' 11,203.92 um2 (section 6.1), 48% starting
utilization gives a core of 18,603.92 / 0.48 = 38,758 um2. At 1.6:1 this is
sqrt(38,758 / 1.6) = 155.64 um high and 249.02 um wide. On the placement grid
it becomes 576 rows of 0.270 um and 4,612 sites of 0.054 um, a planned core of
249.048 x 155.52 um (38,732 um2, 48.0%).

The outline is fixed at RTL freeze from the synthesized area, by the same
arithmetic. The figures in this section are planned ones.

The following sketch shows the planned floorplan, north up.

::

                                  north: clk, rst_n, upd_*
   +------------------------------------------------------------------------------------+
   | desc_*   input, queue, hash   issue, window, forwarding   compare, policer, vrd_*  |
   |                                                            verdict                 |
   |                              logic band, 71.52 um                                  |
   +-------+-----+-----------+-----+-----+---------+-----+-----+---------+-----+--------+
   | stage | S0  | session   | S1  | P0  | prefix  | P1  | B0  | policer | B1  | stage  |
   | 1     | MY  | channel   | R0  | MY  | channel | R0  | MY  | channel | R0  | 2      |
   | pt_in |     |           |     |     |         |     |     |         |     | pt_out |
   +-------+-----+-----------+-----+-----+---------+-----+-----+---------+-----+--------+
                       south: ring_*, scan_*, test_mode (east end)

9.2 Macro band
--------------

The macros are 84 um tall, so they fit in one band, which lies on the south
edge so that no short row lies below it. The logic band above it is
155.52 - 84 = 71.52 um tall. The macros stand as three pairs in data-flow
order, session, prefix and policer. The kit's macros have every signal pin on
their west edge on M4, so the west macro of each pair is placed MY and the
east one R0, and both pin edges face the channel between them. The backs of
neighbouring pairs abut. The pass-through stage columns take what is left at
the two ends. The following table gives the planned positions from west to
east.

+------------------------------+------------+-------------+-----------+-------------+
| Column                       | Width (um) | From x (um) | To x (um) | Orientation |
+==============================+============+=============+===========+=============+
| Stage 1 column               | 8.334      | 0.000       | 8.334     |             |
+------------------------------+------------+-------------+-----------+-------------+
| Session macro 0 (set[8] = 0) | 33.250     | 8.334       | 41.584    | MY          |
+------------------------------+------------+-------------+-----------+-------------+
| Session channel              | 49.000     | 41.584      | 90.584    |             |
+------------------------------+------------+-------------+-----------+-------------+
| Session macro 1              | 33.250     | 90.584      | 123.834   | R0          |
+------------------------------+------------+-------------+-----------+-------------+
| Prefix macro 0               | 16.720     | 123.834     | 140.554   | MY          |
+------------------------------+------------+-------------+-----------+-------------+
| Prefix channel               | 25.000     | 140.554     | 165.554   |             |
+------------------------------+------------+-------------+-----------+-------------+
| Prefix macro 1               | 16.720     | 165.554     | 182.274   | R0          |
+------------------------------+------------+-------------+-----------+-------------+
| Policer macro 0              | 16.720     | 182.274     | 198.994   | MY          |
+------------------------------+------------+-------------+-----------+-------------+
| Policer channel              | 25.000     | 198.994     | 223.994   |             |
+------------------------------+------------+-------------+-----------+-------------+
| Policer macro 1              | 16.720     | 223.994     | 240.714   | R0          |
+------------------------------+------------+-------------+-----------+-------------+
| Stage 2 column               | 8.334      | 240.714     | 249.048   |             |
+------------------------------+------------+-------------+-----------+-------------+

The floorplan script snaps these positions to the placement and track grids.

9.3 Channels
------------

Each channel carries its pair's read data, write data, address and enables
north into the logic band. The write data and address are shared by the two
macros of a pair, but each macro pin gets its own hold buffers in the channel,
so the count takes one wire for each pin, which bounds the shared nets from
above. The session channel carries 2 x 256 read + 2 x 256 write + 2 x 11
address and control wires (8 address bits, enable, write enable and clock for
each macro), 1,046 in all. The prefix and policer channels carry
2 x 128 + 2 x 128 + 2 x 11 = 534 each.

In a channel the wires are planned on M3 (0.036 um pitch, 27.8 tracks per um)
and M5 (0.048 um pitch, 20.8 tracks per um, of which the grid's M5 straps take
10.7%). M7 is counted for the grid and M6 for the pass-through bus (section
9.4). That is 46.4 tracks per um, of which half are counted as usable, 23.2
per um, to leave room for pin access, vias and detours at the channel's mouth.

The kit's fakeram views need about 50 ps of hold at each input at every
corner, about five buffers next to each input pin. At 0.0729 um2 for a
``BUFx2`` and 60% placement density, the 532 inputs of the session pair
(2 x 266) need 323 um2 of channel, and the 276 inputs of a prefix or policer
pair need 168 um2. The following table adds the two widths.

+----------+-------------+---------------------+-------------------+--------------------+
| Channel  | Wires north | Routing width (um)  | Buffer width (um) | Planned width (um) |
+==========+=============+=====================+===================+====================+
| Session  | 1,046       | 1,046 / 23.2 = 45.1 | 323 / 84 = 3.8    | 49.0               |
+----------+-------------+---------------------+-------------------+--------------------+
| Prefix   | 534         | 534 / 23.2 = 23.0   | 168 / 84 = 2.0    | 25.0               |
+----------+-------------+---------------------+-------------------+--------------------+
| Policer  | 534         | 534 / 23.2 = 23.0   | 168 / 84 = 2.0    | 25.0               |
+----------+-------------+---------------------+-------------------+--------------------+

Macro halos, channel widths and keep-outs are set finally from the congestion
map of the first placement.

9.4 Pass-through columns and M6 over the band
---------------------------------------------

Each pass-through stage is 544 ``SDFHx1`` flops of 0.3645 um2 with a port
buffer each (0.0729 um2), 238 um2, which needs 4.7 um of the band's height at
60% density. The columns get the 8.334 um left at each end of the band. The
bus runs between them on M6, the only horizontal layer over the macros, for
about 232 um.

M6 over the band's 84 um has 84 / 0.064 = 1,312 tracks. A 0.544 um grid strap
keeps every wire 0.072 um away, so it blocks a span of
0.544 + 2 x (0.072 + 0.016) = 0.720 um, 11 or 12 tracks. The channels need
some M6 tracks where a route changes between M5 and M7, and each such change
blocks its M6 track across the band. The following table shares out the tracks
with the grid of section 10.

+--------------------------------------------------------------+----------+
| Use of the band's M6 tracks                                  | Tracks   |
+==============================================================+==========+
| All tracks, 84 um at 0.064 um                                | 1,312    |
+--------------------------------------------------------------+----------+
| Grid straps, 28 of 0.544 um at a pitch of 6.144 um for each  | -336     |
| net, 12 tracks each                                          |          |
+--------------------------------------------------------------+----------+
| Reserve for route changes in the channels, 10%               | -131     |
+--------------------------------------------------------------+----------+
| Left for the 544-bit bus                                     | 845      |
+--------------------------------------------------------------+----------+

The bus takes 544 of the 845 tracks left, 64%. An M6 strap pitch of 3.072 um
for each net, as on M7, would take 672 tracks and leave 509, fewer than the
bus needs, so M7 carries the larger share of the grid.

9.5 Pins
--------

The following table holds the pins of each edge against the tracks of the pin
layer along its part of the edge (M4 on the west and east edges, M5 on the
north and south, both at a 0.048 um pitch).

+-------+----------------------+-------+------------+---------+--------+----------+
| Edge  | Ports                | Pins  | Part of    | Length  | Tracks | Tracks   |
|       |                      |       | the edge   | (um)    |        | per pin  |
+=======+======================+=======+============+=========+========+==========+
| West  | ``desc_*``           | 258   | Logic band | 71.52   | 1,490  | 5.8      |
+-------+----------------------+-------+------------+---------+--------+----------+
| West  | ``pt_in``            | 544   | Macro band | 84.00   | 1,750  | 3.2      |
+-------+----------------------+-------+------------+---------+--------+----------+
| East  | ``vrd_*``            | 33    | Logic band | 71.52   | 1,490  | 45       |
+-------+----------------------+-------+------------+---------+--------+----------+
| East  | ``pt_out``           | 544   | Macro band | 84.00   | 1,750  | 3.2      |
+-------+----------------------+-------+------------+---------+--------+----------+
| North | ``rst_n``, ``upd_*`` | 323   | Whole edge | 249.05  | 5,188  | 16       |
+-------+----------------------+-------+------------+---------+--------+----------+
| North | ``clk``              | 1     | Middle     | 16.00   | 333    | 333      |
+-------+----------------------+-------+------------+---------+--------+----------+
| South | ``ring_*``,          | 169   | East end   | 48.00   | 1,000  | 5.9      |
|       | ``scan_*``,          |       |            |         |        |          |
|       | ``test_mode``        |       |            |         |        |          |
+-------+----------------------+-------+------------+---------+--------+----------+

The west edge has 802 pins, the east 577, the north 324 and the south 169. The
pass-through pins are the densest, at one pin in 3.2 tracks, and fit their 84
um at one pin every 0.144 um (78.3 um). The south pins sit at the east end,
below the policer and the rate-profile registers, and their wires run north on
M5 over the policer pair.

10. Power grid
==============

Every figure in this section is a hand estimate until the IR analysis of the
routed block runs.

10.1 Structure
--------------

The grid has follow-pin rails on M1 and M2, vertical M5 straps over the whole
core that also cross the macros' M4 supply pins and take them by V4, and a
full mesh of horizontal M6 and vertical M7 straps over the whole core. Bumps
land on M7 at a 40 um pitch and alternate VDD and VSS along rows and columns,
so the bumps of one net are 56.6 um apart on the diagonals. Away from the
lattice's edges every point lies within 40 um of a bump of each net. Each
bump's footprint is taken as a 16 um square, an assumption until the package's
figure is known. The IR analysis feeds each net at every crossing of its M7
and M6 straps under the footprint of each of its bumps that overlaps the core.
The lattice's offset against the core is set at chip level, so the grid is
sized at the worst offset. Until the package fixes it, the IR analysis of the
routed block places a VSS bump 9 um east and 9 um south of the core's
south-east corner. A row and a column of footprints then lie just off the
south and east edges, and the nearest VDD bumps are 77.5 um from that corner,
which is the offset at which the hand model of section 10.3 finds the largest
drop. The script scripts/bump_sources.tcl lays this lattice over the final
database and writes the feed points of the analysis.

10.2 Block power
----------------

The estimate below assumes the planned size (section 12), 900 MHz and the
kit's SS figures at 0.63 V. A clocked flop costs 1.18 fJ per cycle, made up of
the ``SDFHx1`` clock pin's internal energy of 0.49 fJ, the charge of its 0.45
fF pin and about 0.6 fF of clock wire (0.42 fJ), and 30% more for the tree's
buffers. The following table gives the low and high ends.

+------------------+----------------------------------------------+----------+-----------+
| Part             | Basis                                        | Low (mW) | High (mW) |
+==================+==============================================+==========+===========+
| Clock            | 13,000 flops, clocked in 50% to 100% of      | 6.9      | 13.8      |
|                  | cycles                                       |          |           |
+------------------+----------------------------------------------+----------+-----------+
| Flop outputs     | 13,000 flops, 0.1 to 0.25 changes per cycle, | 0.8      | 2.0       |
|                  | 0.7 fJ each                                  |          |           |
+------------------+----------------------------------------------+----------+-----------+
| Other cells      | 37,000 cells, 0.1 to 0.2 changes per cycle,  | 1.3      | 2.7       |
|                  | 0.4 fJ each                                  |          |           |
+------------------+----------------------------------------------+----------+-----------+
| Pass-through bus | 544 wires of 52 fF, 0.25 to 0.5 changes per  | 1.3      | 2.5       |
|                  | cycle                                        |          |           |
+------------------+----------------------------------------------+----------+-----------+
| Macro buses      | 2,048 wires of 22 fF, 0.125 to 0.25 changes  | 1.0      | 2.0       |
|                  | per cycle                                    |          |           |
+------------------+----------------------------------------------+----------+-----------+
| Leakage at SS    | RVT, LVT and up to 25% SLVT (0.5 to 160 nW a | 0.2      | 0.8       |
|                  | cell)                                        |          |           |
+------------------+----------------------------------------------+----------+-----------+
| Standard cells   |                                              | 11.5     | 23.8      |
+------------------+----------------------------------------------+----------+-----------+
| Macros           | 2 x 4 mW + 4 x 2.5 mW                        | 18.0     | 18.0      |
+------------------+----------------------------------------------+----------+-----------+
| Block            |                                              | 29.5     | 41.8      |
+------------------+----------------------------------------------+----------+-----------+

The grid is sized for 45 mW, the high end rounded up (27 mW of standard cells
and 18 mW of macros), which is 45 / 0.63 = 71.4 mA on each rail. Spread over
the core this is 1.16 uW/um2. The densest area that one bump serves lies over
a prefix or policer pair, about 5.4 mW in 3,200 um2, or 1.7 uW/um2 (J = 2.70
uA/um2).

10.3 Mesh drop
--------------

The technology LEF gives no sheet resistance, so it is taken from the
platform's layer resistances (setRC.tcl) at the minimum width of the LEF. This
gives M5 19.30 ohm/um x 0.024 um = 0.463 ohm/sq, M6 11.86 x 0.032 = 0.380
ohm/sq and M7 12.53 x 0.032 = 0.401 ohm/sq. Straps of width w at a pitch p for
each net act, for that net, as a sheet of R = Rsq x p / w for current along
the straps. The M6 and M7 mesh is therefore a sheet of Rx (M6) and Ry (M7),
and its radial resistance is Rs = sqrt(Rx x Ry).

A bump fed over a footprint of equivalent radius r0 that serves a disc of
radius R at current density J drops, from its footprint to the disc's rim, by
the following amount.

::

    dV = (J x Rs / 2) x (R^2 x ln(R / r0) - (R^2 - r0^2) / 2)

Inside the lattice a bump serves 3,200 um2, so R = 31.9 um, and the 16 um
footprint gives r0 = 9.0 um. For the mesh chosen below (Rs = 3.12 ohm/sq) and
J = 2.70 uA/um2, dV = 3.4 mV.

At the worst offset a corner of the core lies 77.5 um from the nearest bump
that feeds it, against 40 um inside the lattice, and its two edges are fed
from one side only. The script scripts/grid_drop.py solves the mesh as a sheet
on a 1 um grid over the planned outline, with the macros' power on their
outlines, the standard cells' 27 mW spread over the rest, and the footprints
of the bumps that overlap the core held at the supply. It tries every lattice
offset on a 4 um step and then on a 1 um step around the worst. The following
table gives its results for three meshes with a 16 um footprint, and for mesh
C with a 10 um footprint (C10).

+-------+----------------------+--------------+--------------+-------------+------------+
| Mesh  | M6 straps            | M7 straps    | Rx (ohm/sq)  | Ry (ohm/sq) | Worst drop |
|       |                      |              |              |             | (mV)       |
+=======+======================+==============+==============+=============+============+
| A     | 0.544 um at 3.072 um | 0.544 um at  | 2.14         | 2.26        | 7.1        |
|       |                      | 3.072 um     |              |             |            |
+-------+----------------------+--------------+--------------+-------------+------------+
| B     | 0.288 um at 5.4 um,  | 0.544 um at  | 7.12 (14.23  | 2.21        | 16.0       |
|       | 10.8 um over the     | 3.0 um       | over the     |             |            |
|       | band                 |              | band)        |             |            |
+-------+----------------------+--------------+--------------+-------------+------------+
| C     | 0.544 um at 6.144 um | 0.544 um at  | 4.29         | 2.26        | 9.8        |
|       |                      | 3.072 um     |              |             |            |
+-------+----------------------+--------------+--------------+-------------+------------+
| C10   | 0.544 um at 6.144 um | 0.544 um at  | 4.29         | 2.26        | 13.6       |
|       |                      | 3.072 um     |              |             |            |
+-------+----------------------+--------------+--------------+-------------+------------+

In every case the worst point is the south-east corner of the macro band, at
an offset that puts the nearest bumps just beyond the east and south edges.
Mesh A does not leave M6 tracks for the pass-through bus (section 9.4), and
mesh B alone exceeds the limit, so mesh C is chosen. A grid with M7 straps
only under the bumps drops 2.6% to 4.1% (design review record, item DR-10).

10.4 Lower levels and total
---------------------------

Current reaches the cells from the mesh through V5, the M5 straps, the V2 to
V4 stacks and the rails. The following table gives the drop of each at a
standard-cell density of 1.5 uW/um2 (J = 2.38 uA/um2), half as much again as
the cells' average.

+----------------------------------+------------------------------------------+-----------+
| Path                             | Model                                    | Drop (mV) |
+==================================+==========================================+===========+
| M1 and M2 rails between M5       | J x 0.54 um per um of rail, 27.9 ohm/um  | 0.13      |
| straps 5.4 um apart              | for both rails, i x R x L^2 / 8          |           |
+----------------------------------+------------------------------------------+-----------+
| V2 to V4 stack at each rail and  | 6.9 uA through one cut of each, 17.2 +   | 0.32      |
| strap crossing                   | 17.2 + 11.8 ohm                          |           |
+----------------------------------+------------------------------------------+-----------+
| M5 strap between M6 straps 6.144 | J x 5.4 um per um of strap, 3.86 ohm/um, | 0.23      |
| um apart                         | i x R x L^2 / 8                          |           |
+----------------------------------+------------------------------------------+-----------+
| V5 array at each M5 and M6       | 79 uA through four cuts of 11.8 ohm      | 0.23      |
| crossing                         |                                          |           |
+----------------------------------+------------------------------------------+-----------+
| Total                            |                                          | 0.92      |
+----------------------------------+------------------------------------------+-----------+

The path into a macro has no rails or lower stacks and drops about 0.7 mV at
the macros' density. With mesh C the worst drop is 9.8 + 0.9 = 10.7 mV on each
rail, 1.7% of 0.63 V, against the limit of 2.5% (15.75 mV). The drop scales
with the block power, so the margin of 5.0 mV covers up to
45 x 15.75 / 10.7 = 66 mW. With a 10 um footprint the drop is
13.6 + 0.9 = 14.5 mV, still within the limit.

10.5 Grid settings
------------------

The flow's power-grid script uses the following settings, by name. The M6 and
M7 pitches are 96 and 48 tracks of 0.064 um, and their straps are centred on
tracks.

+--------------------+------------+--------------------------------------------------+
| Setting            | Value (um) | Use                                              |
+====================+============+==================================================+
| ``rail_width``     | 0.018      | M1 and M2 follow-pin rails                       |
+--------------------+------------+--------------------------------------------------+
| ``rail_pitch``     | 0.54       | Rail pitch for each net, two rows                |
+--------------------+------------+--------------------------------------------------+
| ``m5_width``       | 0.12       | M5 straps, also over the macros                  |
+--------------------+------------+--------------------------------------------------+
| ``m5_spacing``     | 0.072      | From a VDD to a VSS M5 strap                     |
+--------------------+------------+--------------------------------------------------+
| ``m5_pitch``       | 5.4        | M5 pitch for each net                            |
+--------------------+------------+--------------------------------------------------+
| ``m6_width``       | 0.544      | M6 straps                                        |
+--------------------+------------+--------------------------------------------------+
| ``m6_pitch``       | 6.144      | M6 pitch for each net over the logic band        |
+--------------------+------------+--------------------------------------------------+
| ``m6_band_pitch``  | 6.144      | M6 pitch for each net over the macro band        |
+--------------------+------------+--------------------------------------------------+
| ``m6_spacing``     | 2.528      | From a VDD to a VSS M6 strap, half the pitch     |
|                    |            | less the width                                   |
+--------------------+------------+--------------------------------------------------+
| ``m7_width``       | 0.544      | M7 straps, the widest that the layer allows      |
+--------------------+------------+--------------------------------------------------+
| ``m7_pitch``       | 3.072      | M7 pitch for each net                            |
+--------------------+------------+--------------------------------------------------+
| ``m7_spacing``     | 0.992      | From a VDD to a VSS M7 strap, half the pitch     |
|                    |            | less the width                                   |
+--------------------+------------+--------------------------------------------------+

The V5 arrays must have at least four cuts. The drop figures above were
produced by scripts/grid_drop.py with the kit's layer resistances.

11. Scan
========

In shift mode both clocks run at 100 MHz and every flop but the four reset
synchronizer flops is on one of 32 chains from ``scan_in[i]`` to
``scan_out[i]``. Each chain holds at most 500 flops of one clock domain. The
flow swaps every other flop for an ``SDFH`` scan flop at the floorplan and
stitches the chains by location after global placement. ``SDFH`` has only a QN
output, so each stage inverts, and the shift simulation follows the inversions
along each chain. The clock gates are open while ``scan_en`` is high (section
8.2).

A synchronizer's first stage is followed in its chain by its own second stage.
No chain then ends on a first stage, and a first stage feeds nothing but its
second stage, as the crossing check requires.

Once the clock tree is final, the chains are stitched again by clock leaf
(``flow/scan_reorder.tcl``): each domain keeps its chains and their scan-in
and scan-out gates, its scan flops are ordered by their clock path from the
port (leaf by leaf, in the order of the tree) and by nearest neighbour
inside a leaf, a synchronizer's first and second stages stay together, and
the order is cut into chains of equal length. Neighbours in a chain then
mostly share a leaf buffer, so a shift path sees little clock difference
and needs little hold delay. The stage traces the chains again afterwards
and stops on any break.

Each chain's last register reaches its ``scan_out`` bit through an AND gate
whose other input is ``test_mode``. In functional operation every scan
output is therefore 0 and never unknown, and no register drives it, so the
chain ends do not count as port registers of the functional mode. In shift
mode ``test_mode`` is 1 and the gate passes the chain.

The planned size has about 13,000 flops (section 12). About 140 are on
``ring_clk`` (the ring node's 99 and the ring side of the crossing), which
take one chain. The other 12,860 take the remaining 31 chains at 415 flops
each, 83% of the limit. At a window depth of 12 the window and eviction buffer
grow by 4 x 525 = 2,100 flops, and the chains by 68 flops to 483. One load of
the longest chain takes 415 x 10 ns = 4.2 us.

12. Size
========

The following table is the estimate at ``WINDOW_DEPTH`` = 8, in flops and in
cells after synthesis. Scan, clock gates, buffering and repair add about 20%,
which brings the total near 50,000 cells. The depth is set within 6 to 12,
after trial synthesis, to come nearest 50,000 cells.

+------------------------------------------+---------+---------+
| Unit                                     | Flops   | Cells   |
+==========================================+=========+=========+
| Input registers, queue, hash             | 1,300   | 3,000   |
+------------------------------------------+---------+---------+
| Issue, update port, initialization       | 700     | 1,800   |
+------------------------------------------+---------+---------+
| Forwarding window and eviction buffer    | 4,700   | 14,000  |
+------------------------------------------+---------+---------+
| Read, merge and S4 to S6 row registers   | 2,100   | 6,500   |
+------------------------------------------+---------+---------+
| Compare                                  | 300     | 2,500   |
+------------------------------------------+---------+---------+
| Policer and bypass                       | 400     | 4,500   |
+------------------------------------------+---------+---------+
| Verdict, counters                        | 500     | 2,000   |
+------------------------------------------+---------+---------+
| Registers, ring node, crossing           | 1,900   | 5,000   |
+------------------------------------------+---------+---------+
| Pass-through stages                      | 1,088   | 1,400   |
+------------------------------------------+---------+---------+
| Total                                    | 13,000  | 40,700  |
+------------------------------------------+---------+---------+

The synthesized figures are in the run records, and they replace this
estimate.

12.1 Measured size
------------------

At ``WINDOW_DEPTH`` = 7, synthesis gives 42,954 cells: 10,342 flops, 36
clock gates, 28,535 logic cells and 4,009 buffers, which the floorplan
stage removes. The routed block of release 1.2, run C8 (*Run C8 and release 1.2*), holds 51,273 cells, 19.4% more than synthesis, close
to the 20% assumed above; release 1.1 (run C4) held 60,932. The following
table gives the cells that each stage adds, read from C8's signed
database by the flow's cell-origin report.

+-------------------------------------------+---------+-----------+
| Origin                                    | Cells   | Area um2  |
+===========================================+=========+===========+
| Synthesis: logic, flops and clock gates   | 38,913  | 6,776.8   |
+-------------------------------------------+---------+-----------+
| Scan-out gates                            | 64      | 5.6       |
+-------------------------------------------+---------+-----------+
| Placement repair: port, slew and setup    | 5,934   | 959.5     |
| buffers                                   |         |           |
+-------------------------------------------+---------+-----------+
| Clock tree: buffers and gate copies       | 1,827   | 460.9     |
+-------------------------------------------+---------+-----------+
| Repair in the clock tree stage            | 133     | 27.3      |
+-------------------------------------------+---------+-----------+
| Hold delay cells (routing stage, ECO)     | 2,346   | 237.1     |
+-------------------------------------------+---------+-----------+
| Other repair in the routing stage         | 1,439   | 199.1     |
+-------------------------------------------+---------+-----------+
| Long-net buffers                          | 617     | 72.1      |
+-------------------------------------------+---------+-----------+
| Total                                     | 51,273  | 8,738.7   |
+-------------------------------------------+---------+-----------+

The regional clock tree of section 8.3 took the hold cells from 12,241 in
release 1.1 to 2,346: the registers now lie within 109.2 ps of each other
at SS (260.4 ps in release 1.1), so fewer paths need delay for hold. The
outline was fixed from the synthesized area (section 9); the routed
utilization is 56.1% against the 48% of the floorplan. The window depth
stays at 7.

13. RTL freeze
==============

The RTL is frozen at commit 778e917, the commit of its last change. The
whole sign-off run of the first routed database of this RTL (*Run B1 and the first whole sign-off*) found nothing in the testbench, gate-level simulation,
equivalence, the comparison with the RTL, the crossings or the structure of
the netlist that calls for an RTL change. Its structure items were bits that
the data formats leave unused or fix at 0, which the sign-off configuration
now lists with their reasons. The remaining misses of that run lie in the
clock tree, the repair and the constraints of the layout.

After the freeze an RTL change needs a reason from a report, a review or a
failing test, named in its commit message. From the freeze on, continuous
integration runs the coverage check with the testbench and the mutants.

14. Release 1.3: the unpoliced-profile ECO
==========================================

Release 1.3 adds the rule of the interface specification, section 13, as a
functional ECO on the signed database of release 1.2 (commit 90fa27a, run C8).
The RTL, testbench, scripts and database of release 1.2 stay as they are, so
that make rebuilds that database; the RTL and bench change is the patch
eco/unpoliced_profiles.patch, which make applies to a copy of the sources
under build/unpoliced/src, and the layout change is the stage
flow/eco_unpoliced.tcl on the rebuilt eco_final database. It is signed off by
its own configuration, signoff/sav_unpoliced.toml, with the same limits.

14.1 RTL edit
-------------

In the policer, a way is policed when its CIR or PIR in the S3 rate register
(rates_s3_q, the register that the refill reads) is not 0. A passing check
on a way that is not policed keeps colour 3 (COL_NONE) and its reason 0, and
neither deduction flag is set, so S6 writes the refilled entry unchanged.
Four S5 registers change their next state: colour_s5_q[1:0], reason_s5_q
(bits 0 and 2, the bits of reason 5), deduct_commit_s5_q and
deduct_peak_s5_q. No register is added or removed.

14.2 Netlist edit
-----------------

The flops store the RTL value and give only its complement (QN). With P_w
"way w is policed" and U = not P of the hit way, the next states become,
with D the next state of release 1.2:

- P_w = NAND of the QN outputs of way w's 32 rate bits (CIR and PIR, bits
  0 to 31 and 80 to 111 of rates_s3_q)
- P = P_1 when hit_way_q (u_compare) is 1, else P_0
- colour_s5_q[i] takes D | U. A check that does not pass already has
  colour 3, so this is exact.
- deduct_commit_s5_q and deduct_peak_s5_q take D & P. Both are 0 when the
  check does not pass.
- reason_s5_q[b], b = 0 and 2, takes D & (P | reason_q[b]), written as
  D & NAND(U, QN of reason_q[b]). A passing check has reason 0 before the
  policer, so only the bits of reason 5 change; other reasons keep theirs.

Each identity holds for every input, so equivalence proves the edited
netlist register by register against the resynthesised patched RTL. The
stage builds it from 31 gates, found and connected by the RTL's register
names (flow/eco_unpoliced.tcl):

- a zero detector for each rate of each way: AND4 cells over four QN
  outputs, then one AND4 over those four, 5 cells a rate and 20 in all
  (each output is 1 when the rate is 0);
- an inverter that gives hit_way_q from its QN, an AO33 that gives U (the
  hit way's two zero outputs), and an inverter that gives P: 3 cells;
- an OR2 in front of each colour bit and an AND2 in front of each deduction
  flag: 4 cells;
- for each of the two reason bits a NAND2 of U and reason_q[b]'s QN and an
  AND2 in front of the D pin: 4 cells.

Delay cells that the stage adds on a D-pin gate's side input for hold
(section 14.4) come on top, at most two an endpoint. Each D-pin gate goes
in front of the register's D pin; other loads of the old net keep it. The
nets to route are the new gates' outputs (31, and one for each delay cell),
the 67 register outputs that gain a load (64 rate bits, the hit way and
reason bits 0 and 2) and the 6 old D nets, which now end at a new gate:
104 without delay cells. The ECO's goals, written before the stage first
ran from a first count of 33 cells and 106 nets, allow 40 cells added, 120
nets rerouted and no cell removed. In run C10 the stage added
33 cells (two of them delay cells) and sign-off counted 173 nets rerouted,
over the goal (*Run C10, the first clean run for release 1.3*, section
2.2); in run C11, 33 cells and 167 nets, over the goal too (*Run C11, the
second clean run for release 1.3*, section 3); in run C12, 33 cells and
156 nets, over the goal, which the pending list holds (*Run C12 and
trial T15*, section 4).

14.3 Placement and routing
--------------------------

Each D-pin gate goes beside the driver of the register's old D net, so that
it drives that wire to the register itself, and each other new cell goes to
the centre of its pins; all are legalised into free sites with every start
cell locked, so no start cell moves. The fill is
taken out and put back by the finish stage. Only the touched nets are routed
again (incremental global route and detailed route). No register, scan
connection or clock net changes, so the chains and the clock tree stay as
they are. The register outputs that gain a load are rerouted, and most of
them also carry a scan link to the next flop, so shift-mode hold on those
links is timed again by sign-off and the scan shift simulation runs on the
edited netlist (design review record, item UP-9). Repair is limited to the edit's own nets and endpoints: the new
cells are sized or placed again, and no start cell changes.

Where the detailed route stops on a pin without access point (DRT-1231),
the stopped pin's net loses its wires and the route runs again in the
same session, whose marker count then stays at the count of the stop.
That route is judged on the router's own DRC check of the written
database in a new session, counting only the markers that the start
database's check does not have; their data nets are routed again once. New
markers that are still left do not stop the stage: they are written in its
report and left to sign-off's routing and DRC checks, since the check also
finds 259 markers of the same kinds on run C10's signed base, which the
routing stage's route does not count and sign-off passes (run record
*Trial T12: judging a stopped ECO route in a session of its own*).

14.4 Timing of the edit
-----------------------

The detector path starts at the S3 rate registers, which hold from r + 1,
and has four gate levels and the select before the last gate. The last gate
adds one cell delay to the S5 paths into the six edited D pins. On release
1.2's signed database (run C8, functional mode, views' SPEF), those pins
had these slacks in ps:

.. list-table::
   :header-rows: 1

   * - D pin
     - Setup at SS
     - Hold at FF
   * - colour_s5_q[0]
     - 42.6
     - 25.0
   * - colour_s5_q[1]
     - 59.3
     - 53.4
   * - reason_s5_q[0]
     - 22.3
     - 48.9
   * - reason_s5_q[2]
     - 68.8
     - 31.5
   * - deduct_commit_s5_q
     - 44.3
     - 32.6
   * - deduct_peak_s5_q
     - 60.6
     - 41.0

reason_s5_q[0] has the least room. Its old D net runs 36 um from its
driver and reaches the register with 111 ps of slew at SS, which lengthens
the flop's setup time (design review record, item UP-1). Its new gate
therefore stands beside that driver and drives the wire itself, and the
stage tries faster versions of each D-pin gate (x4, then SLVT) while the
endpoint's setup at SS is under 25 ps on estimated wires.

The edit also adds short paths that release 1.2 does not have: from
hit_way_q and reason_q[0] and [2] of the compare stage, which are clocked
about 65 ps before the S5 registers at FF, through two or three new cells
to the D pins (item UP-2). The stage times them at FF and, where an
endpoint's estimated hold is under 35 ps, puts delay cells on the D-pin
gate's side input, whose setup has hundreds of ps to spare; a delay cell
that costs the endpoint's setup at SS is not kept. The slack of each edited
endpoint and of the paths from the source registers, before and after the
ECO, is in the run records: for run C10, at SS and FF on the database
that the stage kept (*Run C10, the first clean run for release 1.3*,
section 2.2), and for run C11 at SS, TT and FF in both modes (*Run C11,
the second clean run for release 1.3*, section 3); release 1.3 is not yet
made.
