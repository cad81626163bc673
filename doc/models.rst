===================================
Benitoite-SAV protocol models
===================================

1. Models
=========

Two Murphi models check the parts of the block where requests meet on one
set, one register or one handshake. The table pipeline model follows the
session, prefix and policer rows of a set through the slot arbitration, the
stage registers, the forwarding window, the eviction buffer and the macro
ports, cycle by cycle, and compares every result with a sequential
reference. The register crossing model follows a ring access through the
ring node, the four-phase handshake and both reset domains, with the two
clocks interleaved.

Both models are written from the interface and register map and the block
specification, not from the RTL. Sections 2.5 and 3.5 give where the RTL
differs from them. They are checked with rumur, which turns a
model into a C program that explores every reachable state. ``make model``
runs them (section 8). A rule is modelled as the documents state it. Where a
model has shown that a rule fails, the failing form is kept behind a
constant and run as an expected counterexample next to the rule that
replaced it.

2. Table pipeline model
=======================

2.1 Contents
------------

The model file is ``model/sav_pipeline.m``. One step of the model is one
slot, the slot edge r and the edge r + 1 that follows it. Only every second
stage register holds an operation, so three registers stand for the five
stages: one holds S2 after a slot edge and S3 after the next edge, one holds
S4 and then S5, and one holds S6.

The model contains the following parts. Each is as the block specification
states it, except the profile lookup, which the model makes at S4 and the
RTL in the S3 cycle (section 2.5).

- Operations issue at slot edges. The window and in-flight lookup is
  registered at the slot edge, against the S3 and S5 registers, the window
  and the eviction buffer.
- S3 forwards as section 2.3 of the block specification states. Session and
  prefix rows come from the S4 register, the S6 register, the window, the
  eviction buffer and the macro, newest first, and the policer row from the
  same sources without the S4 register. An update merges its session and
  prefix entries at S3.
- S4 compares the ways, looks up the profile of each way that the
  operation refills, forms the elapsed time and forms the refill products,
  saturated at the largest burst. It takes the profile number of each way
  from the S5 register of the operation issued at r - 2 when the sets match,
  and from its own S3 row otherwise.
- S5 makes the way-by-way bypass from the S6 register, with one tick of
  refill when the stamps differ. It then refills, caps and colours, and an
  update merges its policer entry after the bypass.
- S6 deducts and stamps, and the verdict is compared there.
- At r + 5 the completed row set enters the window. A set that is present is
  rewritten in place and its dirty bits are ORed. Otherwise the set enters at
  the head and the oldest entry moves to the eviction buffer.
- At r + 7 the eviction buffer writes the full rows of its dirty tables.
- The macros sample reads at slot edges and take writes only at the edges
  between them.
- The input queue holds three descriptors behind three credits. The initial
  credits come at c, c + 2 and c + 4, and a descriptor that issues at c + 4
  owes its credit until the first later slot edge without an issue. The
  update port holds one update, and a refresh raised at the edge where a
  refresh issues is absorbed. The slot arbitration of section 7 of the
  interface and register map chooses among them.

The sequential reference is a second copy of the tables in the model state.
Each operation is applied to it when the operation completes at S6, in issue
order, with the time that the operation used, so the reference applies the
operations one at a time as section 8.1 of the interface and register map
requires. The checks compare the operation's verdict and its complete row set
with the reference at that edge.

A macro row is stale while a completed copy of its set, with that table
dirty, has not been written back. The model drops the contents of a stale
row, which a correct pipeline never reads, and reports a read of one as an
error. This keeps the old contents of a row out of the state.

2.2 Runs and sizes
------------------

The model is run in three configurations, set by constants. The data runs
issue any operation, or none, at every slot edge. Every sequence that the
arbitration can produce is among them, so their results hold for every
arbitration. The arbitration run models the queue, the credits and the
arbiter exactly and keeps the table contents constant, because the arbiter
does not look at data.

The following table gives the sizes of each run. The ``window`` run offers
fewer operations than the ``pipeline`` run, because with three sets, two
window entries and every operation it had not finished after 4 million
states and five minutes.

+-----------------------------+-------------+-------------+-------------+
| Size                        | ``pipeline``| ``window``  | ``arbiter`` |
+=============================+=============+=============+=============+
| Sets                        | 2           | 3           | 2           |
+-----------------------------+-------------+-------------+-------------+
| Window entries              | 1           | 2           | 1           |
+-----------------------------+-------------+-------------+-------------+
| Ways                        | 2           | 2           | 2           |
+-----------------------------+-------------+-------------+-------------+
| Keys for each set           | 1           | 1           | 1           |
+-----------------------------+-------------+-------------+-------------+
| Check sources               | match, miss | match       | fixed       |
+-----------------------------+-------------+-------------+-------------+
| Setup profiles              | 0 and 1     | 1           | none        |
+-----------------------------+-------------+-------------+-------------+
| Operations offered at a     | 12          | 11          | arbiter     |
| slot                        |             |             |             |
+-----------------------------+-------------+-------------+-------------+

Every run uses the sizes in the next table.

+-----------------------------+--------------------------------------------+
| Item                        | Model value                                |
+=============================+============================================+
| Tokens (each bucket)        | 0 or 1, packet B = 1                       |
+-----------------------------+--------------------------------------------+
| Time stamp                  | 1 bit, a tick at most once per slot, none  |
|                             | in the arbitration run                     |
+-----------------------------+--------------------------------------------+
| Profile 0                   | CIR = PIR = 0, CBS = 0, PBS = 1            |
+-----------------------------+--------------------------------------------+
| Profile 1                   | CIR = PIR = 1, CBS = PBS = 1               |
+-----------------------------+--------------------------------------------+
| Setup tokens                | 1 committed, 1 peak                        |
+-----------------------------+--------------------------------------------+
| Queue and credits           | 3 and 3                                    |
+-----------------------------+--------------------------------------------+
| Non-check share             | one slot in 4 while checks wait            |
+-----------------------------+--------------------------------------------+
| Refresh request             | raised at any slot edge                    |
+-----------------------------+--------------------------------------------+

The one-in-16 rule of section 7 of the interface and register map is scaled
to one in 4 with the same counter and the same alternation between updates
and refreshes. Four is the smallest share at which the 12-cycle latency
holds, because with one in 3 a descriptor that waits behind two others can
also wait behind two non-check slots. A single run with one in 3 reports a
verdict later than 12 cycles.

With these profiles one tick of elapsed time fills every bucket, so a wider
stamp adds no outcome. The model and the reference use the same modular
elapsed time. Ticks are taken at the edges between slots, which are the only
edges where the time base is read, and at most one in each slot, which covers
every tick of two cycles or more.

2.3 What the model leaves out
-----------------------------

The following are left out, with the reason for each.

- Only set 0 takes setups and refreshes. The other sets take checks and
  teardowns and keep zero rows. The pipeline compares sets only for
  equality, so set 0 stands for every set, and the other sets supply the set
  mismatches in the forwarding sources, the window traffic and the evictions.
- One key for each set. A setup's prefix follows its key, and a check's
  source either matches that prefix or misses it. The MAC, the IPv4 address
  and the prefix lengths are left out, because the MAC and IPv4 checks read
  the same session row as the key compare and the prefix check reads the
  prefix row.
- The refresh walk over the sets is a counter and is replaced by refreshes
  of set 0. Refresh requests are raised at any slot edge instead of every 32
  cycles, which includes every such schedule.
- Ring writes to the rate profiles and to ``TICK``. The profile values are
  constant, so only the profile numbers matter. Writes to ``TICK`` only move
  ticks, which the model takes at any slot.
- Core reset and table initialization. The model starts at edge c with empty
  tables, an empty window and an empty eviction buffer.
- Updates with op 0 or 3, the counters and the verdict fields other than
  reason, colour, way and profile.
- The window depth of 6 to 12. The forwarding rule does not depend on the
  depth, and depths of 1 and 2 cover the in-place update, the insert at the
  head and the eviction of the oldest entry.

2.4 Properties
--------------

The pipeline model checks the properties in the following table.

+-------------+-------------------------------------------------------------+
| Property    | Check                                                       |
+=============+=============================================================+
| Data        | At S6 the verdict (reason, colour, hit way, profile of the  |
|             | hit way) and the complete row set equal the reference. In   |
|             | every state the newest completed copy of every set equals   |
|             | the reference, and every macro row that is not stale holds  |
|             | the reference contents. No stale macro row is read.         |
+-------------+-------------------------------------------------------------+
| Order       | Operations complete in issue order, and verdicts leave in   |
|             | the order of their descriptors.                             |
+-------------+-------------------------------------------------------------+
| Ownership   | A set is in the window at most once, and the set in the     |
|             | eviction buffer is not in the window.                       |
+-------------+-------------------------------------------------------------+
| Latency     | Every descriptor issues within 7 edges of the edge that     |
|             | sampled it, so forwarding samples its verdict within 12.    |
|             | The queue never overflows, at most one credit is due in a   |
|             | cycle, and the credits held, queued, still to come and owed |
|             | always add up to 3.                                         |
+-------------+-------------------------------------------------------------+
| Waiting     | A held update issues within 4N + 1 edges of its acceptance  |
|             | and a refresh within 4N edges of being raised, for a share  |
|             | of one in N (17 and 16 here, 65 and 64 at N = 16). Both     |
|             | bounds are reached.                                         |
+-------------+-------------------------------------------------------------+
| Deadlock    | No state without a successor, and from every state of the   |
|             | arbitration run the queue, the update, the refresh and an   |
|             | owed credit can drain.                                      |
+-------------+-------------------------------------------------------------+

2.5 Differences from the RTL
----------------------------

The RTL looks up the profiles one stage earlier than the model. In the S3
cycle (r to r + 1) ``sav_policer`` forms the profile number of each way, the
rates and bursts of that profile and the elapsed time from the time after
edge r + 1. It registers them at r + 1 in ``rates_s3_q`` and
``elapsed_s3_q``, and S4 forms only the refill products. When the set
matches that of the operation issued at r - 2, the RTL takes the profile
number from that operation's S5 row as it is formed in the same cycle. This
is the value that the model reads from the S5 register at r + 2. Both use
the same forwarded stamp and the same time for the elapsed time.

The model's profiles are constant, so the two lookups give the same rates
and the model's results hold for the RTL's profile numbers and elapsed
times. The RTL also forwards a profile write that lands at r + 1 into the
lookup. The model leaves out ring writes to the profiles (section 2.3), so it
does not check that forwarding.

3. Register crossing model
==========================

3.1 Contents
------------

The model file is ``model/sav_crossing.m``. One step is one ``ring_clk``
edge, one ``clk`` edge, or a change of ``rst_n`` or ``ring_rst_n`` between
edges.

On the ring side the node holds one frame stage. An incoming slot is empty
or carries a read or a write for this node. A request that finds an access
in progress leaves as a busy answer in its own slot. A request that finds
the node idle is taken, and the access is in progress until its answer has
left in an empty slot. A taken access waits until the handshake is idle
(request low and synchronized acknowledge low), then loads the access frame
and raises the request. When the synchronized acknowledge is high, the node
takes the response, drops the request and waits for an empty slot to send
the answer.

The core-in-reset flag is the distributed core reset, synchronized into the
ring domain by a ``sav_sync``. A request taken while the flag is set is
answered with status error at once. An access that has raised its request
when the flag is seen withdraws it and is answered with error. The flag wins
over an acknowledge seen at the same edge.

On the core side the request passes through a ``sav_sync``. With the request
high and the acknowledge low, the core performs the access once (a write
updates the register, a read loads the response) and raises the acknowledge
one edge later. With the request low it drops the acknowledge. The core
reset clears the acknowledge and the register. The response and the access
frame hold their contents through both resets.

Each reset is modelled as the reset synchronizer with two distribution
stages. It asserts at once and releases through both stages, so the logic
takes its reset state from the third edge after the input falls to the
fourth after it rises, or to the fifth when the release is taken one edge
late. ``ring_out_valid`` is gated from the instant ``ring_rst_n`` falls. The
first stage of every synchronizer takes a new level at the first destination
edge after the change or, once, at the second, and the second stage follows
one edge later.

Resets are asserted and released between any two edges, and their minimum low
times are counted in edges of each clock. ``rst_n`` stays low for 8 ``clk``
edges and then for 4 more ``ring_clk`` edges, which every low time of 4
``ring_clk`` cycles plus 8 ``clk`` cycles contains. ``ring_rst_n`` stays low
for at least 4 ``ring_clk`` edges. The clock edges interleave freely, except
that at least one ``clk`` edge comes between two ``ring_clk`` edges. The core
clock runs at nine times the ring clock. Section 5.3 shows that the model's
ring reset needs this order, and that the RTL needs ``clk`` to be more than
twice as fast as ``ring_clk``.

3.2 Runs and sizes
------------------

The model has one register of one bit, reads, writes and two tags that name
the accesses that cross. The run ``crossing`` allows both resets. The run
``answers`` keeps ``ring_rst_n`` high, so that every taken access must be
answered. The run ``free-clocks-core`` keeps ``ring_rst_n`` high and lets
the clock edges interleave with no order at all.

3.3 What the model leaves out
-----------------------------

The following are left out, with the reason or the consequence for each.

- Frames for other nodes and responses. For this node such a slot has the
  same effect as a request that finds an access in progress.
- Unmapped addresses and writes to read-only registers. The first are
  answered at once like a request taken while the core is in reset, and the
  second cross like a write that changes nothing.
- Register widths, addresses and the ring master's retries.
- The load of the access frame at the take. The model loads the frame when
  it raises the request, whereas the RTL loads it at every take, also while
  the node is in reset, so that a request addressed to the node during a
  ring reset can replace the frame of a request that the reset cut. The
  model's result with ``clk`` as fast as ``ring_clk`` (section 5.3)
  therefore does not carry over to the RTL, which needs ``clk`` to be more
  than twice as fast (Benitoite-SAV block specification, section 7.4).

3.4 Properties
--------------

The crossing model checks the properties in the following table.

+-----------------+---------------------------------------------------------+
| Property        | Check                                                   |
+=================+=========================================================+
| Answers         | An access that crossed is answered at most once, and    |
|                 | answered done only after it was performed. In the run   |
|                 | without ring resets every taken access can be answered  |
|                 | from every state.                                       |
+-----------------+---------------------------------------------------------+
| Writes          | No write executes twice or after its error answer. A    |
|                 | write answered with error has no effect, or ``rst_n``   |
|                 | is still low so that the core reset clears it.          |
+-----------------+---------------------------------------------------------+
| Reads           | A read answer carries the register value at the edge    |
|                 | where the read was performed, and the response did not  |
|                 | change in the ring cycle before it was taken.           |
+-----------------+---------------------------------------------------------+
| Access frame    | The access frame did not change in the ``clk`` cycle    |
|                 | before the core takes it.                               |
+-----------------+---------------------------------------------------------+
| Idle and        | From every state, after either reset or both, the       |
| deadlock        | handshake can return to idle with every synchronizer    |
|                 | low, and no state is without a successor.               |
+-----------------+---------------------------------------------------------+

3.5 Differences from the RTL
----------------------------

The core side of the RTL takes one more ``clk`` edge than the model. At the
edge after the synchronized request is seen, ``sav_reg_xfer`` copies the
held access frame (write flag, address and data) into core registers. It
performs the access from those registers at the next edge, which also loads
the response, and raises the acknowledge one edge after that. The model
performs the access directly from the ring side's frame at the edge at which
the RTL makes its copy. Both sample the frame at the same edge, so the
model's check that the frame does not change in the ``clk`` cycle before
that edge also covers the copy.

The model has no state in which the frame has been copied and the access
not yet performed, and its acknowledge rises one ``clk`` edge earlier than
the RTL's. A core reset that falls between the copy and the access is
therefore not checked by the model, and the margins of the reset lengths in
section 4 were found with the model's timing. The testbench cases of section
7 apply core resets in every cycle of a ring write on the RTL.

4. Results
==========

The runs below were made with rumur v2025.02.02 and four verifier threads,
on a machine that other jobs were also using. Every run that must pass
reports no error.

The following table gives the result of each run that must pass.

+----------------------+------------+--------------+---------+------------+
| Run                  | States     | Rules fired  | Time    | Result     |
+======================+============+==============+=========+============+
| ``pipeline``         | 1,082,473  | 25,979,352   | 137 s   | no error   |
+----------------------+------------+--------------+---------+------------+
| ``window``           | 1,095,865  | 24,109,030   | 172 s   | no error   |
+----------------------+------------+--------------+---------+------------+
| ``arbiter``          | 21,313     | 210,500      | 6 s     | no error   |
+----------------------+------------+--------------+---------+------------+
| ``crossing``         | 4,269,985  | 17,288,830   | 36 s    | no error   |
+----------------------+------------+--------------+---------+------------+
| ``answers``          | 377,843    | 1,345,988    | 3 s     | no error   |
+----------------------+------------+--------------+---------+------------+
| ``free-clocks-core`` | 382,702    | 1,949,730    | 3 s     | no error   |
+----------------------+------------+--------------+---------+------------+

The runs that keep a counterexample use one thread, so that the search is
breadth first and each trace is a shortest one. Each finds its error in
under a second.

The following table gives the counterexample of each run that must fail.

+-----------------------+--------+----------------------------------------+---------+
| Run                   | Steps  | Error reported                         | Section |
+=======================+========+========================================+=========+
| ``policer-s4``        | 5      | row set differs from the reference     | 5.1     |
+-----------------------+--------+----------------------------------------+---------+
| ``credit-c4``         | 3      | two credits due in one cycle           | 5.2     |
+-----------------------+--------+----------------------------------------+---------+
| ``free-clocks-ring``  | 14     | request bus changed while sampled      | 5.3     |
+-----------------------+--------+----------------------------------------+---------+
| ``half-clock-ring``   | 17     | read data of another access            | 5.3     |
+-----------------------+--------+----------------------------------------+---------+
| ``reset-and``         | 21     | write executed twice                   | 5.4     |
+-----------------------+--------+----------------------------------------+---------+
| ``core-reset-short``  | 22     | write executed twice                   | 5.5     |
+-----------------------+--------+----------------------------------------+---------+
| ``read-data-reset``   | 28     | read data bus changed while sampled    | 5.6     |
+-----------------------+--------+----------------------------------------+---------+

Single runs outside ``make model`` gave the margins of the reset lengths in
the crossing model. With ``rst_n`` low for 2 ``clk`` edges and then 4
``ring_clk`` edges it passes (2,060,781 states), and with 1 it fails, so the
8 ``clk`` cycles leave 6 to spare, as section 7.4 of the block specification
computes. With ``ring_rst_n`` low for 3 ``ring_clk`` edges it passes
(4,452,102 states), and with 2 it fails. With the core-in-reset flag taken
from the ``rst_n`` port instead it also passes (6,319,957 states).

5. Counterexamples and rules
============================

5.1 Policer row from the S4 register
------------------------------------

This is the variant that section 2.3 of the block specification rules out,
with the S4 register added to the policer sources. The shortest trace has
three operations on set 0.

1. Slot r issues a setup of way 0 with profile 0, one committed and one peak
   token.
2. Slot r + 2 issues a check of the subscriber whose source misses the
   prefix, so it writes no way.
3. Slot r + 4 issues a second check of the set.

The following table follows the policer entry of way 0, in committed and
peak tokens, through the trace. The reference holds 1 and 1 from r + 4 on.

+--------+------------------------------------------+-----------------------+
| Edge   | Event                                    | Way 0 policer         |
+========+==========================================+=======================+
| r + 1  | The setup loads S3.                      | setup: 0, 0 (merged   |
|        |                                          | at S5)                |
+--------+------------------------------------------+-----------------------+
| r + 3  | The first check loads S3 with the old    | first check: 0, 0     |
|        | entry, because the setup merges its      |                       |
|        | policer entry only at S5.                | setup: 1, 1           |
+--------+------------------------------------------+-----------------------+
| r + 4  | The setup completes at S6. The first     | first check (S4):     |
|        | check loads S4.                          | 0, 0                  |
+--------+------------------------------------------+-----------------------+
| r + 5  | The second check loads S3 and takes the  | second check: 0, 0    |
|        | policer row of the S4 register. The      |                       |
|        | first check takes the setup's entry in   | first check: 1, 1     |
|        | its S5 bypass.                           |                       |
+--------+------------------------------------------+-----------------------+
| r + 7  | The second check's S5 bypass finds no    | second check: 0, 0    |
|        | way written by the first check.          |                       |
+--------+------------------------------------------+-----------------------+
| r + 8  | The second check completes at S6 and     | 0, 0 against 1, 1     |
|        | differs from the reference.              |                       |
+--------+------------------------------------------+-----------------------+

The first check took the setup's entry only in its S5 bypass, which the S4
register never sees. The second check takes the stale row from the S4
register, and its own bypass restores nothing, because the first check wrote
no way. Entering the window, its row set would replace the setup's policer
entry. The rule of section 2.3, which leaves the S4 register out of the
policer sources, is confirmed.

5.2 Initial credit and the first issue
--------------------------------------

As first written, sections 5.1 and 7 of the interface and register map asked
for two credits in one cycle.

1. The first initial credit is returned in cycle c.
2. The sender drives a descriptor in cycle c or c + 1, sampled at c + 1 or
   c + 2.
3. The descriptor is eligible at c + 4 and issues there, which returns a
   credit in cycle c + 4, the cycle of the third initial credit.

``desc_credit`` is one bit, so one of the two credits would be lost. Section
5.1 now carries exactly one credit on a slot edge and owes the issue's
credit until the first later slot edge without an issue. The arbitration run
checks that rule, and the run ``credit-c4`` keeps the first text and its
counterexample.

5.3 Ring reset and the clock order
----------------------------------

Section 7.4 of the block specification says that ``ring_rst_n`` needs no
time from the core side, because the ring side raises no new request until
it sees the acknowledge low. Two runs show that the acknowledge alone does
not keep the next access from the old one.

With the clock edges interleaved freely (run ``free-clocks-ring``), a read
is taken at the second ``ring_clk`` edge after ``ring_rst_n`` falls, before
the node is in reset, and its request reaches the first stage of the core's
synchronizer. The ring reset drops the request, and the node leaves reset 8
ring edges later with fewer than three ``clk`` edges in between. The
acknowledge is still low, so the node takes a new read, loads the access
frame and raises the request while the core still sees the old request
high, and the core takes the frame in the cycle in which it changed.

With at most two ``ring_clk`` edges between ``clk`` edges (run
``half-clock-ring``), the core performs the old read late, after the ring
reset has dropped its request, and its acknowledge pulse is still in the
first stage of the ring side's synchronizer when the node raises the next
request. The next read then takes that acknowledge and the old response.

With at least one ``clk`` edge between two ``ring_clk`` edges the model
passes, because the core sees the dropped request, and the ring side sees any
late acknowledge, before the node can raise the next request. This result
holds for the model only. The RTL loads the access frame at every take, also
during the node's reset (section 3.3), and the core can copy a request cut by
a ring reset up to 4 ``clk`` cycles after its rise, while the node can load a
new frame 2 ``ring_clk`` cycles after it. Section 7.4 of the block
specification therefore requires ``clk`` to be more than twice as fast as
``ring_clk`` for register accesses, which mode ``func`` meets.

The core reset needs no such order. The run ``free-clocks-core``, with free
clocks and only the core reset, passes, because the distributed core reset
falls before the ring side can see it, and the core takes its reset state
at the next ``clk`` edge.

5.4 Minimum length of rst_n read as two separate counts
-------------------------------------------------------

Here the minimum low time of ``rst_n`` is counted as 4 ``ring_clk`` edges
and 8 ``clk`` edges from the fall, in any order. A write reaches the core and
``rst_n`` falls. The core performs the write at its second edge, before its
reset. The distributed reset falls at that edge, after some of the ring
edges have already passed, and the ring side needs two or three more edges to
see it and one to act. The request is still high when the core leaves reset,
and the core performs the write a second time. Section 10 of the interface
and register map now gives the minimum as 4 ``ring_clk`` cycles plus 8
``clk`` cycles, which the model counts as 8 ``clk`` edges followed by 4
``ring_clk`` edges, and that passes. Taking the flag from the ``rst_n`` port
would also remove this counterexample.

5.5 Core reset shorter than 4 ring cycles
-----------------------------------------

With ``rst_n`` low for 8 ``clk`` edges and then only 3 ``ring_clk`` edges,
the first stage of the flag synchronizer misses the fall once, the ring side
has not yet acted when ``rst_n`` rises, and the core performs a write a
second time after its reset. The 4 ``ring_clk`` cycles of section 10 of the
interface and register map are exactly what the withdrawal needs.

5.6 Response cleared by the core reset
--------------------------------------

A read is performed at the ``clk`` edge before the core's reset edge and the
acknowledge rises. The ring side sees the acknowledge before the flag, whose
first stage missed the fall. At the next ``clk`` edge the core reset clears
the response, and the ring side takes it in that cycle. Section 7.1 of the
block specification keeps the response data without a reset, which the run
confirms.

6. Decisions for the specification
==================================

The models had to decide the following points, which the documents should
state.

1. The profile in the verdict is that of the hit way's entry after the S5
   bypass.
2. The S5 bypass applies to every operation behind the S6 operation,
   including a check that fails validation and writes nothing, because its
   row set replaces the window entry of its set. A model run with the bypass
   only for writing operations fails at once.
3. An in-place window update rewrites all three rows of the entry and ORs the
   dirty bits. The eviction buffer is empty after its write unless a new
   eviction loads it at the same edge. A teardown writes profile 0, zero
   tokens and stamp 0.
4. X looks up the rates and bursts itself, with the values present one
   cycle after its slot edge (section 8.6 of the interface and register
   map), and not those that A used. Section 2.4 of the block specification
   now says so. The model makes this lookup at S4 with constant profiles
   (section 2.5).
5. The one-tick rule of the bypass needs ticks at least two cycles apart,
   which the shortest tick of 32 cycles gives.
6. A held update issues within 4N + 1 edges of its acceptance, 65 edges at
   one non-check slot in 16. Section 7 of the interface and register map
   gives the bound for refreshes only.
7. The ring reset relies on ``clk`` running more than twice as fast as
   ``ring_clk``. The model needs only ``clk`` as fast as ``ring_clk``
   (section 5.3), a result that does not carry over to the RTL (section
   3.3).
8. The core-in-reset flag wins over an acknowledge seen at the same edge.
9. A reset release that lands near a clock edge can be taken one edge late.
   Section 7.1 of the block specification says so, but section 10 of the
   interface and register map names only the fifth ``ring_clk`` edge for the
   first frame after a ring reset, where the sixth is also possible.

7. Testbench cases
==================

Each counterexample becomes a testbench case. The following table gives the
stimulus and the expected outcome.

+-----------------------+---------------------------------+-------------------------------+
| Case                  | Stimulus                        | Expected outcome              |
+=======================+=================================+===============================+
| Policer after a setup | Setup of a way at slot r, a     | The last check sees the       |
| and two checks        | check of the same set at r + 2  | setup's profile and initial   |
| (5.1)                 | whose source misses the prefix, | tokens, refilled from the     |
|                       | a check of the set at r + 4,    | setup's stamp.                |
|                       | then a passing check of the     |                               |
|                       | subscriber.                     |                               |
+-----------------------+---------------------------------+-------------------------------+
| First credits after a | After each core reset the       | ``desc_credit`` is high in    |
| core reset (5.2)      | sender drives its first         | cycles c, c + 2 and c + 4, a  |
|                       | descriptor in cycle c and in    | descriptor issuing at c + 4   |
|                       | cycle c + 1, then uses every    | owes its credit until the     |
|                       | credit at once, and also stops  | first slot edge without an    |
|                       | after the first descriptor.     | issue, the sender never holds |
|                       |                                 | more than 3, and every        |
|                       |                                 | verdict is within 12 cycles.  |
+-----------------------+---------------------------------+-------------------------------+
| Ring reset in each    | ``ring_rst_n`` falls in each    | The cleared access gets no    |
| cycle of a ring       | cycle of a ring read and of a   | answer. The next access is    |
| access (5.3)          | ring write, held for 4          | answered once, a read with    |
|                       | ``ring_clk`` cycles, with a new | the register's value and a    |
|                       | access in the first slot the    | write performed once.         |
|                       | node handles.                   |                               |
+-----------------------+---------------------------------+-------------------------------+
| Core reset in each    | ``rst_n`` falls in each         | Every access is answered      |
| cycle of a ring write | ``ring_clk`` cycle of a ring    | once. A write answered with   |
| (5.4, 5.5)            | write, from the cycle it is     | error leaves the register at  |
|                       | taken to the cycle its answer   | its reset value, a write      |
|                       | leaves, held for the minimum,   | answered done was performed   |
|                       | with an access in the first     | once, and the access after    |
|                       | cycle after the reset.          | the reset is answered         |
|                       |                                 | normally.                     |
+-----------------------+---------------------------------+-------------------------------+
| Core reset during a   | ``rst_n`` falls in each ``clk`` | The read is answered with     |
| read answer (5.6)     | cycle from the read's           | error or with the value the   |
|                       | performing to the ring cycle    | register held when it was     |
|                       | that takes its response.        | read, never another value.    |
+-----------------------+---------------------------------+-------------------------------+

8. Running
==========

``make -C model model`` runs every configuration in turn and stops with an
error if rumur is missing, if a run that must pass reports an error or gives
no result within 600 s, or if a run that keeps a counterexample does not
find it. Each run copies its model with the constants set, generates the
checker and compiles it with ``-O2 -mcx16``. The copies, the checkers, the
logs with the traces and a summary of the results are written to
``build/model/``. The whole set takes about eight minutes with four threads.
