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
(E0). A descriptor with no wait issues at E2.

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
|       |           | merge of an update                                       |
+-------+-----------+----------------------------------------------------------+
| S4    | r + 2     | Way compare (key, MAC, IPv4, IPv6 prefix), profile       |
|       |           | lookup and refill product of both ways                   |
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
way that A wrote, X takes A's policer entry in place of its own, with the
rates and bursts that A used for that way. Ways that A did not write keep X's
S3 copy, which is already current.

A's stamp is at most two cycles old, so X's elapsed time on a bypassed way is
0 or 1 tick. X adds one tick of refill (CIR and PIR) when the stamps differ,
and nothing otherwise, then caps. An update merges its own policer entry
after the bypass, so a check's deduction on the other way survives, and a
check's deduction on the same way is replaced.

Each operation carries, for each way, the rates and bursts that it used
(CIR, PIR, CBS, PBS) from S4 to S6. For the way that an update writes, S4
looks up the update's own profile. A check directly behind a setup of its
subscriber is therefore refilled and capped with the new profile.

The ways that an operation writes are: the hit way of a check that passes
validation (every colour), the way of a setup or teardown, and both ways for a
refresh.

2.5 Window and eviction
-----------------------

The window holds ``WINDOW_DEPTH`` row sets (8 by default). Each entry holds a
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
rate x elapsed for both rates of both ways, saturated at 2^24. Because every
burst is below 2^24, min(burst, tokens + min(product, 2^24)) equals
min(burst, tokens + product), so the saturation never changes a result.

S5 adds the product to the tokens, caps the sum at the burst and compares the
capped peak and committed tokens with B = 16 x len. S6 subtracts B from the
buckets that the colour selects and writes the stamp.

4. Refresh and time stamp
=========================

A 12-bit stamp wraps after 4,096 ticks, so an elapsed time is read correctly
only while it is below 4,096 ticks. A refresh is raised every 32 cycles and
issues within 98 cycles of the previous one, so every set is refreshed within
50,176 cycles. The shortest tick is 32 cycles, and 2,048 ticks are 65,536
cycles, so the age of every stamp stays below half a wrap at every tick
length.
