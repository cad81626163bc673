==========================================================
Probe: clock ratio of the register crossing and its bounds
==========================================================

The documents allowed register accesses with ``clk`` as fast as ``ring_clk``
(1 : 1), from the crossing model's result. The RTL differs from the model in
one point. The ring node loads its access frame at every request addressed to
it whose take finds no access in progress, and the ring reset holds the access
clear, so a request that arrives while the node is in reset is loaded into the
frame although it is dropped. A request cut by the ring reset (taken at E1,
request high from E2 to E3, E1 being the first ``ring_clk`` edge after
``ring_rst_n`` falls) is copied by the core at the third ``clk`` edge after
E2, or the fourth with a synchronizer's extra edge, and a new request can load
the frame at E4. When the copy comes at or after E4 the core performs the
dropped request in place of the cut one. The design is left as it is, since
the rated clocks are 900 MHz and 100 MHz, and the documents now require
``clk`` to be more than twice as fast as ``ring_clk`` for register accesses (4
Tc < 2 Tr, where Tc and Tr are the ``clk`` and ``ring_clk`` periods).

The same probe checked the figures that the documents now give for edge c,
the answer time of an access and the core reset's window.

1. What was run
===============

A probe bench of the RTL top ``sav`` (node 0, no descriptors or updates) ran
in zero-delay simulation with Icarus Verilog 13.0, and every run was
repeated with Verilator 5.046, which gave the same result lines in all 694
runs. The SRAM macros ran on behavioural models with the row write and
without timing blocks, as in the four-state reset check. ``ring_clk`` had a
period of 10 ns, and the ``clk`` phase offsets were spread over one period
so that no two edges coincide. The bench is not part of the repository, so
make cannot rebuild these figures, and it ran on commit 00137d7's RTL.

2. Ring reset and the clock ratio
=================================

Write A (``TICK`` = 0x000000AA) was taken at E1, and write B (``CIR(0)`` =
0xBEEF0000) arrived at E4 while the node was in reset. ``TICK`` and
``CIR(0)`` were preloaded with 0x55 and 0x1234 and read back through the ring
after the reset. The following table gives the write that the core performed
over 48 phases per ratio. In every run the read-back agreed with the core's
copy of the frame.

+-----------------+-----------+----------------+---------+---------+-------+
| clk : ring_clk  | Tc (ns)   | B (wrong)      | A       | Neither | Mixed |
+=================+===========+================+=========+=========+=======+
| 1.00            | 10.000    | 48             | 0       | 0       | 0     |
+-----------------+-----------+----------------+---------+---------+-------+
| 1.03            | 9.709     | 47             | 1       | 0       | 0     |
+-----------------+-----------+----------------+---------+---------+-------+
| 1.25            | 8.000     | 36             | 12      | 0       | 0     |
+-----------------+-----------+----------------+---------+---------+-------+
| 1.35            | 7.407     | 17             | 31      | 0       | 0     |
+-----------------+-----------+----------------+---------+---------+-------+
| 1.45            | 6.897     | 4              | 44      | 0       | 0     |
+-----------------+-----------+----------------+---------+---------+-------+
| 1.6, 2.2, 3, 9  | 6.250 to  | 0              | 48 each | 0       | 0     |
|                 | 1.111     |                |         |         |       |
+-----------------+-----------+----------------+---------+---------+-------+

B was copied whenever the core's copy edge came 20.03 to 29.89 ns after E2,
that is at or after E4, and A whenever it came earlier. Zero-delay
simulation has no synchronizer extra edge, so the wrong results end near
1.5 : 1 (3 Tc < 2 Tr). The bound of 2 : 1 for the extra edge follows from
the RTL and was not simulated.

3. Figures for the documents
============================

The following table compares each figure that the documents now give with
the probe. The documents' bounds count one extra edge at each synchronizer
pass, which zero-delay simulation does not show, so the probe gives the
bound without extra edges.

+-------------------------------+-----------------------+---------------------------------+
| Figure                        | Documents             | Probe                           |
+===============================+=======================+=================================+
| Edge c after ``rst_n`` rises  | 516th edge, 514th     | 516th and 514th at 7 phases of  |
|                               | with ``test_mode`` =  | the rise each. ``desc_credit``  |
|                               | 1                     | and ``upd_ready`` first high in |
|                               |                       | cycle c                         |
+-------------------------------+-----------------------+---------------------------------+
| Take to answer waiting        | at most 9 Tr + 10 Tc  | 7 Tr at Tc = 1.111 and 2 ns, 8  |
|                               | (7 Tr + 8 Tc without  | Tr at 3.3 ns, 9 to 10 Tr at 4.9 |
|                               | extra edges)          | ns, within 7 Tr + 8 Tc in all   |
|                               |                       | 2,880 accesses                  |
+-------------------------------+-----------------------+---------------------------------+
| Request at the edge after the | taken                 | taken in 1,080 of 1,080         |
| answer left                   |                       |                                 |
+-------------------------------+-----------------------+---------------------------------+
| Latest take after ``rst_n``   | below 5 Tc + 2 Tr     | 14.25 ns (4 Tc + Tr = 14.44 ns) |
| rises answered error          | (4 Tc + Tr without    |                                 |
|                               | extra edges)          |                                 |
+-------------------------------+-----------------------+---------------------------------+
| Takes while ``rst_n`` is low  | error, no core access | 172 of 172                      |
+-------------------------------+-----------------------+---------------------------------+

A take after the rise is answered done once the ring side's copy of the core
reset has risen at or before the take's edge, because the ring side looks at
it one edge after the take. The core reset rises at the fourth ``clk`` edge
after ``rst_n`` (fifth late) and reaches the ring side two ``ring_clk`` edges
later (three late), so the last take answered error comes at most 5 Tc +
2 Tr after the rise. This is one ring cycle shorter than 5 Tc + 3 Tr, the
time until the ring side's copy has risen.

Of 502 takes before the fall of ``rst_n``, 94 were answered error, 52 of
them reads that the core had performed before its reset. The documents allow
done or error for an access in progress at the fall. No access was left
unanswered, answered busy or answered with wrong data.

4. Not run
==========

Metastability and the synchronizers' extra edges, gate-level simulation, and
ratios below 1 : 1 were not simulated. The testbench has no case with ``clk``
below twice ``ring_clk``, and none was added, because the block is rated at
900 MHz and 100 MHz.
