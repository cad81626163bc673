=========================================
Benitoite-SAV interface and register map
=========================================

1. Overview
===========

Benitoite-SAV (level ``sav``) checks each header descriptor from the parser
against the subscriber session table, validates the source MAC, IPv4 address
or IPv6 delegated prefix, polices the subscriber with a two-rate token bucket
and sends one 32-bit verdict east to forwarding. The host installs and removes
subscribers through the update port, and reaches the rate profiles and
counters over the register ring. The packet buffer's egress bus crosses the
block through two pipeline stages.

Everything in this document is seen at the ports. It is the reference for the
testbench and the reference model. Internal structure is described in the
specification.

2. Ports
========

The port list below is fixed. Budgets are input and output delays against the
named clock.

+--------------------+-----+-------+------------+-------+---------+
| Port               | Dir | Width | Clock      | Edge  | Budget  |
+====================+=====+=======+============+=======+=========+
| ``clk``            | in  | 1     |            | north |         |
+--------------------+-----+-------+------------+-------+---------+
| ``rst_n``          | in  | 1     | async      | north |         |
+--------------------+-----+-------+------------+-------+---------+
| ``desc_valid``     | in  | 1     | clk        | west  | 445 ps  |
+--------------------+-----+-------+------------+-------+---------+
| ``desc_data``      | in  | 256   | clk        | west  | 445 ps  |
+--------------------+-----+-------+------------+-------+---------+
| ``desc_credit``    | out | 1     | clk        | west  | 445 ps  |
+--------------------+-----+-------+------------+-------+---------+
| ``pt_in``          | in  | 544   | clk        | west  | 555 ps  |
+--------------------+-----+-------+------------+-------+---------+
| ``vrd_valid``      | out | 1     | clk        | east  | 500 ps  |
+--------------------+-----+-------+------------+-------+---------+
| ``vrd_data``       | out | 32    | clk        | east  | 500 ps  |
+--------------------+-----+-------+------------+-------+---------+
| ``pt_out``         | out | 544   | clk        | east  | 555 ps  |
+--------------------+-----+-------+------------+-------+---------+
| ``upd_valid``      | in  | 1     | clk        | north | 610 ps  |
+--------------------+-----+-------+------------+-------+---------+
| ``upd_data``       | in  | 320   | clk        | north | 610 ps  |
+--------------------+-----+-------+------------+-------+---------+
| ``upd_ready``      | out | 1     | clk        | north | 610 ps  |
+--------------------+-----+-------+------------+-------+---------+
| ``ring_clk``       | in  | 1     |            | south |         |
+--------------------+-----+-------+------------+-------+---------+
| ``ring_rst_n``     | in  | 1     | async      | south |         |
+--------------------+-----+-------+------------+-------+---------+
| ``ring_in_valid``  | in  | 1     | ring_clk   | south | 5 ns    |
+--------------------+-----+-------+------------+-------+---------+
| ``ring_in_data``   | in  | 48    | ring_clk   | south | 5 ns    |
+--------------------+-----+-------+------------+-------+---------+
| ``ring_out_valid`` | out | 1     | ring_clk   | south | 5 ns    |
+--------------------+-----+-------+------------+-------+---------+
| ``ring_out_data``  | out | 48    | ring_clk   | south | 5 ns    |
+--------------------+-----+-------+------------+-------+---------+
| ``ring_node_id``   | in  | 3     | ring_clk   | south | 5 ns    |
+--------------------+-----+-------+------------+-------+---------+
| ``scan_en``        | in  | 1     |            | south |         |
+--------------------+-----+-------+------------+-------+---------+
| ``test_mode``      | in  | 1     |            | south |         |
+--------------------+-----+-------+------------+-------+---------+
| ``scan_in``        | in  | 32    | shift      | south |         |
+--------------------+-----+-------+------------+-------+---------+
| ``scan_out``       | out | 32    | shift      | south |         |
+--------------------+-----+-------+------------+-------+---------+

``scan_en`` and ``test_mode`` are 0 in functional operation, and every
``scan_out`` bit is then 0. The top-level parameter ``WINDOW_DEPTH``
(default 7, accepted range 6 to 12) changes no behaviour at the ports.

3. Time references
==================

All ``clk`` edges are numbered. A signal "sampled at edge e" is the value that
the block registers at rising edge e. "Cycle e" is the clock period that
starts at edge e.

3.1 Slot edges
--------------

The block issues at most one operation per slot. Slots start on every second
``clk`` edge, the slot edges. After each core reset the first initial credit
is loaded at a slot edge, called c below (section 5.1), so a slot edge is
any edge c + 2k.

3.2 Time base
-------------

The policer counts time in ticks of 32 x (``TICK`` + 1) ``clk`` cycles
(register ``TICK``, section 9). The time base holds 0 from the core reset
until edge c and counts from edge c + 1, so that with a constant ``TICK`` the
12-bit time after edge e is

    T(e) = floor((e - c) / (32 x (TICK + 1))) mod 4096.

A write to ``TICK`` changes the length of the tick that is running when the
write lands and of those that follow. If the running tick is already longer
than the new length, it ends at the next edge. An operation issued at slot edge r uses
the time T(r + 1).

4. Data formats
===============

4.1 Descriptor
--------------

A descriptor is 256 bits wide. Bits that the table does not name are
ignored.

+-----------+-------+-----------------------------------------------------+
| Bits      | Name  | Meaning                                             |
+===========+=======+=====================================================+
| 0         | type  | Key type: 0 PPPoE (port and session ID), 1 VLAN     |
|           |       | pair (S-VLAN and C-VLAN)                            |
+-----------+-------+-----------------------------------------------------+
| 1         | ipv6  | 0 IPv4 source, 1 IPv6 source                        |
+-----------+-------+-----------------------------------------------------+
| 15:8      | tag   | Returned in the verdict                             |
+-----------+-------+-----------------------------------------------------+
| 23:16     | port  | Ingress port within the port group                  |
+-----------+-------+-----------------------------------------------------+
| 35:24     | cvlan | C-VLAN ID                                           |
+-----------+-------+-----------------------------------------------------+
| 47:36     | svlan | S-VLAN ID                                           |
+-----------+-------+-----------------------------------------------------+
| 63:48     | sess  | PPPoE session ID                                    |
+-----------+-------+-----------------------------------------------------+
| 79:64     | len   | Packet length in bytes                              |
+-----------+-------+-----------------------------------------------------+
| 127:80    | mac   | Source MAC address                                  |
+-----------+-------+-----------------------------------------------------+
| 255:128   | src   | Source address. IPv4 uses bits 159:128              |
+-----------+-------+-----------------------------------------------------+

The 24-bit key is {port, sess} for type 0 and {svlan, cvlan} for type 1.

4.2 Set index
-------------

The key is folded into the 9-bit set index by exclusive OR. Every bit of the
set index is the parity of a fixed group of key bits, so the fold is linear.
``rev8`` and ``rev9`` reverse the bit order of an 8-bit and a 9-bit value.

    type 0:  set = sess[8:0] ^ {sess[15:9], 2'b00} ^ {rev8(port), 1'b0}

    type 1:  set = cvlan[8:0] ^ rev9(svlan[8:0]) ^ {svlan[11:9], cvlan[11:9], 3'b000}

The low bits of each field land in opposite ends of the set index. A dense
key plan therefore fills every set with exactly two keys: 1,024 session IDs
that differ only in their ten low bits on one port, 2^a ports with 2^(10-a)
such session IDs each (a from 1 to 3), or an S-VLAN by C-VLAN grid of
2^a by 2^(10-a) IDs numbered from zero (a from 0 to 9). Random keys collide.
At 1,024 random keys about 27% of setups find both ways of their set taken,
so the 1,024-subscriber capacity holds only for keys that the host places.

4.3 Update
----------

An update is 320 bits wide. Bits that the table does not name must be 0.

+-----------+-------+-----------------------------------------------------+
| Bits      | Name  | Meaning                                             |
+===========+=======+=====================================================+
| 104:81    | peak  | Initial peak tokens (1/16 byte units)               |
+-----------+-------+-----------------------------------------------------+
| 128:105   | commit| Initial committed tokens (1/16 byte units)          |
+-----------+-------+-----------------------------------------------------+
| 132:129   | prof  | Rate profile, 0 to 15                               |
+-----------+-------+-----------------------------------------------------+
| 196:133   | pfx6  | IPv6 delegated prefix (address bits 127:64)         |
+-----------+-------+-----------------------------------------------------+
| 197       | v6ok  | IPv6 sources allowed                                |
+-----------+-------+-----------------------------------------------------+
| 198       | v4ok  | IPv4 sources allowed                                |
+-----------+-------+-----------------------------------------------------+
| 205:199   | len6  | IPv6 prefix length, 0 to 64 (larger reads as 64)    |
+-----------+-------+-----------------------------------------------------+
| 211:206   | len4  | IPv4 prefix length, 0 to 32 (larger reads as 32)    |
+-----------+-------+-----------------------------------------------------+
| 243:212   | ipv4  | IPv4 address or network                             |
+-----------+-------+-----------------------------------------------------+
| 291:244   | mac   | Source MAC address                                  |
+-----------+-------+-----------------------------------------------------+
| 315:292   | key   | Key, as in section 4.1                              |
+-----------+-------+-----------------------------------------------------+
| 316       | type  | Key type                                            |
+-----------+-------+-----------------------------------------------------+
| 317       | way   | Way that the update writes                          |
+-----------+-------+-----------------------------------------------------+
| 319:318   | op    | 1 setup, 2 teardown, 0 and 3 no operation           |
+-----------+-------+-----------------------------------------------------+

The block hashes the update's type and key to the set. The host keeps an
image of the table and chooses the way.

4.4 Verdict
-----------

A verdict is 32 bits wide.

+-----------+--------+----------------------------------------------------+
| Bits      | Name   | Meaning                                            |
+===========+========+====================================================+
| 1:0       |        | 0                                                  |
+-----------+--------+----------------------------------------------------+
| 5:2       | prof   | Rate profile of the hit way, 0 on a miss           |
+-----------+--------+----------------------------------------------------+
| 6         | way    | Hit way, 0 on a miss                               |
+-----------+--------+----------------------------------------------------+
| 15:7      | set    | Set index of the descriptor's key                  |
+-----------+--------+----------------------------------------------------+
| 19:16     | reason | 0 pass, 1 no session, 2 MAC mismatch, 3 IPv4       |
|           |        | source invalid, 4 IPv6 source invalid, 5 policer   |
|           |        | red                                                |
+-----------+--------+----------------------------------------------------+
| 21:20     | colour | 0 green, 1 yellow, 2 red, 3 not policed. Colour 3  |
|           |        | is given to a miss or a drop at steps 1 to 4 of    |
|           |        | section 8.3, and from release 1.3 to a passing     |
|           |        | check whose profile has CIR = PIR = 0 (section 13) |
+-----------+--------+----------------------------------------------------+
| 23:22     | action | 0 forward, 1 forward marked, 2 drop                |
+-----------+--------+----------------------------------------------------+
| 31:24     | tag    | Descriptor tag                                     |
+-----------+--------+----------------------------------------------------+

4.5 Ring frame
--------------

A ring frame is 48 bits wide and travels with ``ring_in_valid`` or
``ring_out_valid``. A cycle without valid is an empty slot.

+-----------+--------+----------------------------------------------------+
| Bits      | Name   | Meaning                                            |
+===========+========+====================================================+
| 31:0      | data   | Write data, or read data in a response             |
+-----------+--------+----------------------------------------------------+
| 40:32     | addr   | Register word address                              |
+-----------+--------+----------------------------------------------------+
| 42:41     | status | Responses: 0 done, 1 busy, 2 error. 0 in requests  |
+-----------+--------+----------------------------------------------------+
| 43        | write  | 1 write, 0 read                                    |
+-----------+--------+----------------------------------------------------+
| 44        | resp   | 0 request, 1 response                              |
+-----------+--------+----------------------------------------------------+
| 47:45     | node   | Node that the request addresses                    |
+-----------+--------+----------------------------------------------------+

5. Descriptor port
==================

5.1 Credits
-----------

Descriptors use credit flow control with three credits. A cycle in which
``desc_credit`` is high returns one credit. ``desc_credit`` is only high in
cycles that start at a slot edge.

After a core reset the block first initializes its tables (section 8.2). It
then returns the three initial credits in cycles c, c + 2 and c + 4. After
that it returns one credit in cycle r for each descriptor that issues at slot
edge r. A slot edge carries at most one credit. When a descriptor issues at
c + 4, the edge of the third initial credit, the block owes one credit and
returns it at the first later slot edge at which no descriptor issues. Owed
credits are always returned in this way.

The sender may drive ``desc_valid`` high in a cycle only while it holds a
credit, and each cycle with ``desc_valid`` high spends one. The sender's
count of credits is cleared by the same ``rst_n``. The block ignores
``desc_valid`` from the fall of ``rst_n`` until cycle c.

5.2 Sender turnaround
---------------------

The sender turnaround is the number of cycles from a cycle in which
``desc_credit`` is high to the cycle in which the sender drives the
descriptor that spends that credit. A turnaround of 0 means the same cycle.

+---------------------+-------------------------+------------------------+
| Turnaround (cycles) | Sustained rate          | At 900 MHz             |
+=====================+=========================+========================+
| 0 to 3              | one per 2 cycles        | 450 Mpps (full rate)   |
+---------------------+-------------------------+------------------------+
| 4 or 5              | three per 8 cycles      | 337.5 Mpps             |
+---------------------+-------------------------+------------------------+
| 6 or 7              | three per 10 cycles     | 270 Mpps               |
+---------------------+-------------------------+------------------------+

The table above gives the rate at which slots can be filled with checks.
Refreshes take one slot in 32 while checks wait (section 7), so with no
updates a sender at turnaround 0 to 3 sustains 31 checks in 64 cycles,
435.9 Mpps, and with updates waiting 15 checks in 32 cycles, 421.875 Mpps. Minimum-size
packets on a 200G port group arrive at 297.6 Mpps, so a sender must keep its
turnaround at 5 cycles or less to carry line rate. Counted from the edge at
which ``desc_credit`` rises to the edge at which the block samples the
descriptor, the same limits are 4 cycles for full rate and 6 for line rate.

5.3 Issue
---------

A descriptor sampled at edge s joins the input queue and can issue at any
slot edge r with r >= s + 2. Descriptors issue in the order in which they
were sampled.

5.4 Verdict latency
-------------------

The verdict of a descriptor issued at slot edge r is loaded into the output
register at edge r + 4, and forwarding samples it at edge r + 5.
``vrd_valid`` is high for exactly one cycle per descriptor, and verdicts
leave in the order of their descriptors. The verdict has no back-pressure.

For every sender turnaround, with or without updates and refreshes waiting,
forwarding samples each verdict at most 12 cycles after the edge that sampled
its descriptor. The worst case is a descriptor that waits behind two others
and one update slot, and that was sampled one edge after a slot edge. It then
issues 7 edges after it was sampled, and its verdict is sampled 5 edges
later.

6. Update port
==============

The update port uses a valid and ready handshake. An update is accepted at an
edge at which ``upd_valid`` and ``upd_ready`` are both high. ``upd_valid`` may
fall, and ``upd_data`` may change, before an update is accepted. The block
takes the update on ``upd_data`` at the accepting edge. The block holds at
most one accepted update that has not issued. ``upd_ready`` is high in a cycle
when no update is held, the core is not in reset and initialization has ended.
An update accepted at edge a can issue at any slot edge r with r >= a + 2, and
``upd_ready`` rises again in cycle r. Under section 7 a held update waits at
most for 30 checks and one refresh, so it issues within 65 edges of its
acceptance.

7. Slot arbitration
===================

Three kinds of operation compete for slots: checks (descriptors), updates and
refreshes. The arbitration below is exact and decides the order in which
operations take effect.

At slot edge r a check is eligible if a descriptor sampled at an edge up to
r - 2 waits in the queue, an update is eligible if one accepted at an edge up
to r - 2 is held, and a refresh is eligible if one was raised at an edge up to
r - 2 and has not issued. A refresh is raised at every edge c + 32k (k >= 1).
A raised refresh that has not issued yet absorbs a new one, and so does a
refresh that issues at the edge of the new one. Updates and
refreshes are the non-check operations.

A counter n counts the checks that were granted in a row while a non-check
operation was eligible. It starts at 0 after reset.

1. If a check is eligible and either no non-check operation is eligible or
   n < 15, the check issues. n then counts up if a non-check operation was
   eligible, and returns to 0 otherwise.
2. Otherwise, if a non-check operation is eligible, it issues and n returns to
   0. If both an update and a refresh are eligible, the kind that did not take
   the last non-check slot issues. Until the first non-check slot after reset
   the last kind counts as refresh.
3. Otherwise the slot stays empty.

While checks and updates both wait, non-check operations therefore take
exactly one slot in every 16. The check rate is then 15 checks in 32 cycles,
421.875 Mpps at 900 MHz. A refresh waits at most 32 cycles to be raised and
at most 66 more to issue, because it takes at least every second non-check
slot. All 512 sets are therefore refreshed within 512 x 98 = 50,176 cycles.

8. Operations
=============

8.1 Table contents
------------------

The table holds 512 sets of two ways. Each way holds a session entry (valid,
type, key, MAC, IPv4 address and prefix length, IPv6 prefix length, allowed
address families), an IPv6 delegated prefix and a policer entry (profile,
committed tokens Tc, peak tokens Tp, time stamp). After initialization every
field of every way is 0.

Operations take effect one at a time, in the order in which they issue. Each
operation sees every change made by the operations that issued before it,
however close together they issued. There is no other ordering rule at the
ports.

8.2 Initialization
------------------

After each core reset the block writes zeros to every row of every table.
This takes the 512 edges after the core leaves reset (section 10) and ends
at edge c. Edge c is the 516th ``clk`` edge after ``rst_n`` rises, or the
517th when the rise falls too close to an edge for the first synchronizer
stage to take it (two edges earlier with ``test_mode`` = 1). The sender waits
for the first credit, and ``upd_ready`` first rises in cycle c. No credit is
returned, ``upd_ready`` stays low and no refresh is raised until
initialization ends. The whole table is therefore empty after a core reset,
and the host must install its subscribers again.

8.3 Check
---------

A check of descriptor D, issued at slot edge r, runs these steps on the set of
D's key. ``now`` is T(r + 1).

1. Way w hits if its entry is valid and its type and key equal D's. If both
   ways hit, way 0 is used. With no hit the verdict is drop, reason 1.
2. If the hit entry's MAC differs from D's MAC the verdict is drop, reason 2.
3. For an IPv4 source, the entry must allow IPv4 and the top len4 bits of the
   source must equal those of the entry's IPv4 address. Otherwise the verdict
   is drop, reason 3.
4. For an IPv6 source, the entry must allow IPv6 and the top len6 bits of the
   source must equal those of the entry's delegated prefix. Otherwise the
   verdict is drop, reason 4.
5. The policer of the hit way, with rates CIR and PIR and bursts CBS and PBS
   of its profile, then runs a two-rate, colour-blind token bucket:

   - e = (now - stamp) mod 4096, in ticks
   - Tc = min(CBS, Tc + CIR x e) and Tp = min(PBS, Tp + PIR x e)
   - B = 16 x len
   - if Tp < B the colour is red, and the verdict is drop, reason 5
   - otherwise, if Tc < B, the colour is yellow, Tp = Tp - B, and the
     verdict is forward marked
   - otherwise the colour is green, Tc = Tc - B, Tp = Tp - B, and the verdict
     is forward
   - stamp = now, with the new Tc and Tp, for every colour

   From release 1.3, a hit way whose CIR and PIR are both 0 is not policed.
   The check keeps the refill and the stamp, takes no tokens and is forwarded
   with colour 3 (section 13.1).

A check that stops at steps 1 to 4 changes nothing in the table and has
colour 3. From release 1.3, a check that passes them on a profile with
CIR = PIR = 0 also has colour 3 and reason 0 (section 13.1). Every check
changes one counter (section 9.3).

8.4 Update
----------

An update issued at slot edge r writes way ``way`` of the set of its key. A
setup writes the session entry from the update's fields with valid set, the
IPv6 prefix, and the policer entry {prof, commit, peak, stamp = T(r + 1)}. A
teardown writes zeros to all three entries of the way. Ops 0 and 3 change
nothing. Every update counts in the update counter.

8.5 Refresh
-----------

A refresh writes no new binding. It brings the policer of both ways of one
set up to date: with e, CIR, PIR, CBS and PBS as in a check, Tc = min(CBS,
Tc + CIR x e), Tp = min(PBS, Tp + PIR x e) and stamp = now. Refreshes walk
the sets in order from set 0 after reset and wrap after set 511. Because
min(X, min(X, a + b) + c) equals min(X, a + b + c) for b and c of at least 0,
a refresh does not change any later verdict while the profile stays the same.
It keeps the age of every stamp under 2,048 ticks at the shortest tick, so
that elapsed time never wraps.

8.6 Same set, adjacent slots
----------------------------

The outcome follows from section 8.1 in every case. The cases below are those
where requests meet on one set, way or resource.

+------------------------------------+------------------------------------+
| Case                               | Outcome                            |
+====================================+====================================+
| Check, then update of the same way | The check uses the old entry. The  |
| in the next slot                   | update's entry replaces the whole  |
|                                    | way, including the check's         |
|                                    | deduction.                         |
+------------------------------------+------------------------------------+
| Check, then update of the other    | The check's deduction stays. The   |
| way in the next slot               | new entry is written beside it.    |
+------------------------------------+------------------------------------+
| Update, then check in the next     | The check sees the new entry: its  |
| slot                               | key, addresses, profile and        |
|                                    | initial tokens.                    |
+------------------------------------+------------------------------------+
| Two updates of one set in the      | The second entry wins. Because     |
| closest slots                      | ``upd_ready`` rises in the cycle   |
|                                    | of the first one's slot edge, the  |
|                                    | second issues two slots later at   |
|                                    | the earliest.                      |
+------------------------------------+------------------------------------+
| Two checks of one subscriber in    | The second sees the first's        |
| adjacent slots                     | deduction and stamp.               |
+------------------------------------+------------------------------------+
| Check, refresh and check of one    | The refresh adds no tokens that    |
| set in a row                       | the second check would not have    |
|                                    | seen without it.                   |
+------------------------------------+------------------------------------+
| Ring write of a profile in use     | An operation uses the profile      |
|                                    | values present one cycle after its |
|                                    | slot edge. Tokens already refilled |
|                                    | at the old rate stay.              |
+------------------------------------+------------------------------------+
| Counter read while it counts       | The read returns the count at one  |
|                                    | edge during the access. A verdict  |
|                                    | loaded at that edge may be in it   |
|                                    | or not. No count is lost.          |
+------------------------------------+------------------------------------+

9. Registers
============

9.1 Ring node
-------------

The ring is a daisy chain with one ``ring_clk`` register stage per node. Each
frame that enters at ``ring_in`` leaves at ``ring_out`` one ``ring_clk``
cycle later, changed as follows. A request whose node field equals
``ring_node_id`` is addressed to this node.

+-----------------------------------+-------------------------------------+
| Incoming slot                     | Outgoing slot                       |
+===================================+=====================================+
| Request to this node, no access   | Empty. The access starts.           |
| in progress                       |                                     |
+-----------------------------------+-------------------------------------+
| Request to this node, access in   | The same frame with resp = 1 and    |
| progress                          | status busy                         |
+-----------------------------------+-------------------------------------+
| Other request, or any response    | The same frame                      |
+-----------------------------------+-------------------------------------+
| Empty, with an answer waiting     | The answer                          |
+-----------------------------------+-------------------------------------+
| Empty, nothing waiting            | Empty                               |
+-----------------------------------+-------------------------------------+

An access is in progress from the edge at which its request is taken up to the
edge that places its answer on ``ring_out_data``. A request sampled at the
next edge is taken. The answer is the request with resp = 1, the status, and
for a read the data. It is ready at most 9 ``ring_clk`` cycles plus 10 ``clk``
cycles after the edge that took the request, counting one extra edge at each
of the four synchronizer passes (about 101 ns with the clocks of mode
``func``), and it then leaves in the first empty slot. The ring master must
leave empty slots, because a node sends its answer only in an empty slot.
``ring_out_data`` has no defined value in an empty slot. The ring master
retries a busy request.

Accesses cross to the core clock through a four-phase handshake, which needs
``clk`` to be more than twice as fast as ``ring_clk``. Mode ``func`` meets
this, and mode ``shift`` carries no register access. An access that is in
progress when ``rst_n`` falls, or that is taken less than 5 ``clk`` cycles
plus 2 ``ring_clk`` cycles after ``rst_n`` rises, is answered done or error.
Every other access that is taken while ``rst_n`` is low is answered error and
does not reach the core registers. An unmapped address is answered with status
error. A write to a read-only register is answered done and changes nothing.
Accesses during initialization are carried out as at any other time. A write
lands at one core edge during its access. The data field of an answer with
status busy or error has no defined value.

9.2 Register map
----------------

Every core register is 32 bits wide. Fields that the table does not name read
as 0. All registers are cleared by a core reset.

+-------------+-------------+--------+--------------------------------------+
| Address     | Name        | Access | Contents                             |
+=============+=============+========+======================================+
| 0x000       | ID          | RO     | 0x53415601                           |
+-------------+-------------+--------+--------------------------------------+
| 0x001       | STATUS      | RO     | bit 0 initialization done (1 from    |
|             |             |        | edge c), bit 1 an update is held     |
+-------------+-------------+--------+--------------------------------------+
| 0x002       | TICK        | RW     | bits 7:0, tick = 32 x (TICK + 1)     |
|             |             |        | cycles                               |
+-------------+-------------+--------+--------------------------------------+
| 0x010       | CNT_FWD     | RO     | Checks forwarded (reason 0)          |
+-------------+-------------+--------+--------------------------------------+
| 0x011       | CNT_NOSESS  | RO     | Drops, reason 1                      |
+-------------+-------------+--------+--------------------------------------+
| 0x012       | CNT_MAC     | RO     | Drops, reason 2                      |
+-------------+-------------+--------+--------------------------------------+
| 0x013       | CNT_IPV4    | RO     | Drops, reason 3                      |
+-------------+-------------+--------+--------------------------------------+
| 0x014       | CNT_IPV6    | RO     | Drops, reason 4                      |
+-------------+-------------+--------+--------------------------------------+
| 0x015       | CNT_RED     | RO     | Drops, reason 5                      |
+-------------+-------------+--------+--------------------------------------+
| 0x016       | CNT_UPD     | RO     | Updates issued                       |
+-------------+-------------+--------+--------------------------------------+
| 0x100 + 4p  | CIR(p)      | RW     | bits 15:0, committed rate of profile |
|             |             |        | p in 1/16 byte per tick              |
+-------------+-------------+--------+--------------------------------------+
| 0x101 + 4p  | PIR(p)      | RW     | bits 15:0, peak rate                 |
+-------------+-------------+--------+--------------------------------------+
| 0x102 + 4p  | CBS(p)      | RW     | bits 23:0, committed burst in 1/16   |
|             |             |        | byte                                 |
+-------------+-------------+--------+--------------------------------------+
| 0x103 + 4p  | PBS(p)      | RW     | bits 23:0, peak burst                |
+-------------+-------------+--------+--------------------------------------+

p runs from 0 to 15. Counters are 32 bits and wrap. A check or update that issues at
slot edge r is counted at edge r + 5, one edge after a check's verdict is
loaded.

A core reset clears every profile. From release 1.3 a profile with
CIR(p) = PIR(p) = 0 is not policed (section 13), so after a core reset every
binding is unpoliced until the host writes its profile's rates. Writing
CIR(p) = PIR(p) = 0 turns policing off for profile p.

10. Resets
==========

Each reset asserts asynchronously and is released through a synchronizer in
its own clock domain, followed by two further register stages. The logic
behind a reset takes its reset state at every rising edge of its clock from
the third after its input falls to the fourth after it rises. The port gates
named below act from the instant the input falls.

+-----------------+-----------------------------------+-------------------------------+
| Reset           | Minimum low time                  | What it does alone            |
+=================+===================================+===============================+
| ``rst_n``       | 4 ``ring_clk`` cycles plus 8      | Stops checks and updates,     |
|                 | ``clk`` cycles                    | clears the queue, the tables  |
|                 |                                   | (by initialization) and the   |
|                 |                                   | core registers. The ring node |
|                 |                                   | keeps forwarding and answers  |
|                 |                                   | core accesses with error.     |
+-----------------+-----------------------------------+-------------------------------+
| ``ring_rst_n``  | 4 ``ring_clk`` cycles             | Clears the ring node and its  |
|                 |                                   | access in progress, which is  |
|                 |                                   | not answered. Checks and      |
|                 |                                   | updates go on.                |
+-----------------+-----------------------------------+-------------------------------+

The minimum for ``rst_n`` lets the ring side see the core reset and withdraw
an access in progress before the core leaves reset. Both resets may be low at
the same time, in any order. Both clocks must run while a reset is low,
because the minimum lengths are counted in their cycles. Either clock may stop
while both resets are high. An access in progress then completes once the
clock runs again.

While ``rst_n`` is low, ``desc_credit`` and ``upd_ready`` are 0 from the
instant it falls, so neither port completes a transfer in the cycle in which
``rst_n`` falls. Verdicts whose output register loads at the first two edges
after ``rst_n`` falls are complete and correct. After that ``vrd_valid``
stays 0 until descriptors issue again. Descriptors that had not issued are
dropped without a verdict, and the sender's credits are void.

A request that the node took at either of the two edges after ``ring_rst_n``
falls can still reach the core, and it is not answered. A write of that kind
may or may not take effect. If it takes effect, it does so before the node
handles its first frame after the reset.

The ring node drops frames that arrive while it is in reset, and
``ring_out_valid`` is 0 from the instant ``ring_rst_n`` falls until the node
leaves reset. The first frame that the node handles after a ring reset is the
one sampled at the fifth rising edge of ``ring_clk`` after ``ring_rst_n``
rises, or at the sixth when the rise falls too close to an edge for the
first synchronizer stage to take it.

11. Pass-through
================

``pt_out`` in cycle e + 2 equals ``pt_in`` in cycle e, in every cycle. The two
stages have no reset and keep the bus flowing through both resets.

12. Scan
========

In shift mode (``scan_en`` = 1, ``test_mode`` = 1, ``clk`` at 100 MHz) the
block has 32 scan chains from ``scan_in[i]`` to ``scan_out[i]``, each of at
most 500 flops, each in one clock domain. ``test_mode`` = 1 takes both resets
straight from their ports, bypassing the synchronizers, so that reset is
controlled during test. The four synchronizer flops of the two resets are the
only flops outside the chains.

13. Unpoliced profiles (release 1.3)
====================================

Release 1.3 leaves a binding unpoliced while its rate profile has both rates
at 0. Release 1.2 and earlier police every profile. A profile with
CIR = PIR = 0 refills no tokens there, so its bindings are forwarded while
the tokens of their setup last, and are red from then on (Tp < B).

13.1 Rule
---------

The rule changes step 5 of a check (section 8.3) and nothing else. CIR and
PIR are the rates of the hit way's profile as the refill of step 5 reads
them, which are the values present one cycle after the check's slot edge
(section 8.6). When both are 0 the hit way is not policed, and step 5 is:

- Tc = min(CBS, Tc) and Tp = min(PBS, Tp), the refill of step 5 at zero rates
- the colour is 3, and the verdict is forward with reason 0, counted in
  CNT_FWD
- no tokens are taken
- stamp = now, with the new Tc and Tp

The policer entry is therefore written as the refill alone leaves it. A way
whose profile has CIR = PIR = 0 is called a zero-rate way below. The bursts
take no part in the decision. A profile with either rate above 0 is policed
exactly as in release 1.2, also when the other rate or a burst is 0. The
verdict carries the profile and way of the hit way, as for every hit. Checks
that stop at steps 1 to 4 (misses and the MAC, IPv4 and IPv6 drops), updates
and refreshes behave as in release 1.2, and every check still changes one
counter.

13.2 Programming the profiles
-----------------------------

A core reset clears every profile, rates and bursts alike (section 9.2). Every
binding installed after it is therefore unpoliced until the host writes its
profile's rates. Because the refill still caps at the bursts, the first check
or refresh of a binding whose profile has CBS = PBS = 0 sets its Tc and Tp
to 0, and the tokens of its setup are lost. A host that relies on policing
writes the rates and bursts of every profile that it uses before it installs
subscribers. A ring reset alone leaves the profiles as they are.

CIR and PIR are separate registers, each written by its own ring access.
Checks between the two writes of a change use the pair with one value
written, and that pair is policed unless both rates are then 0. With CIR
above 0 and PIR = 0 the peak bucket is not refilled, and checks turn red once
Tp < B. A host that wants the peak bucket refilled between the two writes
writes PIR before CIR when it turns policing on, and CIR before PIR when it
turns policing off. The refill is capped at the bursts, which a core reset
also clears: a host that turns policing on after a core reset writes PBS and
CBS before the rates, or the profile's bindings are red (Tp = min(PBS, ...)
= 0) until PBS is written.

13.3 Requests that meet
-----------------------

The outcome follows from the order of section 8.1 in every case, as in
section 8.6. The following table gives the cases in which a zero-rate way or
a change of a profile's rates meets another request on one set, way or
profile.

+------------------------------+------------------------------------------------+
| Case                         | Outcome                                        |
+==============================+================================================+
| Ring write of CIR(p) or      | Each check uses the CIR and PIR present one    |
| PIR(p) while checks on       | cycle after its slot edge r, for its refill    |
| profile p are in flight      | and for the decision alike, so it is refilled  |
|                              | and decided at one pair, the old or the new    |
|                              | one. A write that lands at edge L              |
|                              | (section 9.1) is used by every check issued at |
|                              | r >= L - 1 and by none issued at r <= L - 2. L |
|                              | is not seen at the ports, so a check issued    |
|                              | during the access may use either value. A      |
|                              | check issued before the node takes the request |
|                              | uses the old value and one issued after the    |
|                              | answer leaves uses the new value. Once a check |
|                              | has used the new value, every later check      |
|                              | does.                                          |
+------------------------------+------------------------------------------------+
| CIR and PIR of p written     | Checks and refreshes that use the zero pair    |
| from 0 to non-zero           | write stamp = now. The first policed check of  |
|                              | a binding therefore refills only the ticks     |
|                              | since its last passing check, refresh or setup |
|                              | at the new rates (a check that stops at steps  |
|                              | 1 to 4 writes nothing, section 8.3). It starts |
|                              | from the Tc and Tp that this operation left,   |
|                              | and checks at the zero pair took none.         |
+------------------------------+------------------------------------------------+
| CIR and PIR of p written     | The first check that uses the zero pair is     |
| from non-zero to 0           | unpoliced. Tokens refilled at the old rates    |
|                              | stay, capped at the bursts.                    |
+------------------------------+------------------------------------------------+
| Check between the two writes | The check uses the pair with one value         |
| of one change                | written. That pair is policed unless both      |
|                              | rates are then 0 (section 13.2).               |
+------------------------------+------------------------------------------------+
| Check directly behind an     | As in the order of section 8.1. The check      |
| operation on the same set    | takes the profile number of each way, and      |
| (bypass), or two slots       | hence the rates, from the entry that the       |
| behind it                    | earlier operation leaves, after that           |
|                              | operation's own changes. An unpoliced check    |
|                              | writes back its refilled entry, and the next   |
|                              | check of that way sees its Tc, Tp and stamp. A |
|                              | bypassed entry is 0 or 1 tick old and gains    |
|                              | nothing at zero rates. When a profile write    |
|                              | lands between the two checks, each check uses  |
|                              | its own pair (first row).                      |
+------------------------------+------------------------------------------------+
| Refresh of a set with a      | As in release 1.2. The refresh sets            |
| zero-rate way                | Tc = min(CBS, Tc), Tp = min(PBS, Tp) and       |
|                              | stamp = now on that way.                       |
+------------------------------+------------------------------------------------+
| Check, refresh and check of  | While the rates stay the same, the second      |
| one set in a row, on a       | check sees the Tc and Tp that it would have    |
| zero-rate way                | seen without the refresh. If the rates change  |
|                              | between the refresh and the second check, the  |
|                              | second check refills only the ticks since the  |
|                              | refresh at the new rates, and the earlier      |
|                              | ticks were refilled at the old rates, which    |
|                              | adds nothing from a zero pair (section 8.6).   |
+------------------------------+------------------------------------------------+
| Setup with a zero-rate       | The check sees the new entry and is unpoliced. |
| profile, then check of that  | It writes the setup's tokens capped at the     |
| subscriber in the next slot  | bursts, with stamp = now. Likewise, a check    |
|                              | directly behind a setup that puts a policed    |
|                              | profile on its way is policed from the setup's |
|                              | tokens.                                        |
+------------------------------+------------------------------------------------+
| Check on a zero-rate way,    | As in section 8.6. An update of the same way   |
| then update of that set in   | replaces the check's refilled entry, and an    |
| the next slot                | update of the other way leaves it.             |
+------------------------------+------------------------------------------------+
| Both ways of one set on      | Each check is decided by the profile of its    |
| different profiles, one with | hit way and writes only that way, so an        |
| CIR = PIR = 0                | unpoliced check leaves the other way's tokens  |
|                              | and stamp as they are. When both ways hit, way |
|                              | 0 and its profile are used (section 8.3, step  |
|                              | 1). A refresh refills each way at the rates of |
|                              | its own profile.                               |
+------------------------------+------------------------------------------------+
| Check that stops at steps 1  | As in release 1.2. The verdict is drop with    |
| to 4 on a zero-rate way      | its reason and colour 3, and the table is not  |
|                              | changed.                                       |
+------------------------------+------------------------------------------------+
| Ring reset during a write of | A write that the ring reset leaves unanswered  |
| CIR or PIR                   | may or may not have taken effect (section 10). |
|                              | Later checks may use either pair until the     |
|                              | host writes the register again.                |
+------------------------------+------------------------------------------------+
