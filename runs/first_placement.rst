==========================================
First placement and the macro band
==========================================

1. Run
======

The first placement ran the floorplan, power grid and placement stages on
the depth-8 netlist of RTL commit 720fe9a from ``flow/synth.tcl`` (43,380
cells, 10,807 flops, six macros). The floorplan stage removed the 4,120 synthesis buffers and sized
the core from the rest. Placement was timing-driven and routability-driven
at a target density of 0.585, which is the cells' 28.5% share of the free
core plus a margin of 0.30.

::

    make floorplan pdn place
    QT_QPA_PLATFORM=offscreen openroad -gui -no_init scripts/congestion_map.tcl

Global routing of the placed database (``global_route -allow_congestion``
on M2 to M7) gave the congestion figures below. The pictures were saved by
the same script in a GUI session without a display.

2. Floorplan
============

The outline and the macro band are the same in every run of this record.
The following table gives the outline.

+------------------------+--------------------------------------+
| Item                   | Value                                |
+========================+======================================+
| Die                    | 246.618 x 154.170 um, aspect 1.600   |
+------------------------+--------------------------------------+
| Core                   | 242.298 x 149.850 um, 36,308 um2     |
+------------------------+--------------------------------------+
| Cells without buffers  | 6,219.9 um2                          |
+------------------------+--------------------------------------+
| Macros                 | 11,203.9 um2                         |
+------------------------+--------------------------------------+
| Starting utilization   | 48.0%                                |
+------------------------+--------------------------------------+
| Pass-through columns   | 26.46 um at each end of the band     |
+------------------------+--------------------------------------+

The macros stand on the core's south edge, west to east in data-flow order,
as the following table gives. Each channel lies between the two macros of a
pair, whose pin edges both face it.

+----------+------------------+--------+--------------------+-----------+
| Pair     | Macro            | Orient | x (um)             | Channel   |
+==========+==================+========+====================+===========+
| Session  | fakeram7_256x256 | MY     | 28.512 to 61.762   | 24.0 um   |
|          +------------------+--------+--------------------+           |
|          | fakeram7_256x256 | R0     | 85.762 to 119.012  |           |
+----------+------------------+--------+--------------------+-----------+
| Prefix   | fakeram_256x128  | MY     | 119.012 to 135.732 | 16.0 um   |
|          +------------------+--------+--------------------+           |
|          | fakeram_256x128  | R0     | 151.732 to 168.452 |           |
+----------+------------------+--------+--------------------+-----------+
| Policer  | fakeram_256x128  | MY     | 168.452 to 185.172 | 16.0 um   |
|          +------------------+--------+--------------------+           |
|          | fakeram_256x128  | R0     | 201.172 to 217.892 |           |
+----------+------------------+--------+--------------------+-----------+

All macros span y = 2.160 to 86.160 um. The rows are cut 2 um around each
macro, which is the keep-out.

3. Congestion
=============

Global routing found no overflow on any layer::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              968306        209053           21.59%             0 /  0 /  0
    M3             1243191        296304           23.83%             0 /  0 /  0
    M6              953257        246354           25.84%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 629930 um

The script clips the route guides to each region and divides their length
by the region's free tracks (tracks times length, less the supply straps).
The following table gives the figures of the first placement. Over the
macros the free tracks of M2 to M4 include the macros' own area, so those
rows of the band understate the use in its channels.

+------------------+-------+-------+-------+-------+-------+-------+
| Region           | M2    | M3    | M4    | M5    | M6    | M7    |
+==================+=======+=======+=======+=======+=======+=======+
| Macro band       | 13.7% | 18.3% | 6.6%  | 7.1%  | 47.1% | 0.6%  |
+------------------+-------+-------+-------+-------+-------+-------+
| Logic band       | 34.7% | 22.7% | 12.7% | 1.4%  | 2.6%  | 0.1%  |
+------------------+-------+-------+-------+-------+-------+-------+
| Session channel  | 52.9% | 64.4% | 28.3% | 22.1% | 39.3% | 2.0%  |
+------------------+-------+-------+-------+-------+-------+-------+
| Prefix channel   | 44.7% | 54.9% | 13.0% | 14.7% | 41.8% | 0.2%  |
+------------------+-------+-------+-------+-------+-------+-------+
| Policer channel  | 41.2% | 64.6% | 15.2% | 26.1% | 51.3% | 1.5%  |
+------------------+-------+-------+-------+-------+-------+-------+

M6 is the only horizontal layer over the macros (design-review item
DR-12), and 47.1% of its free tracks there carry 111,535 um of wire. The
544 nets of the pass-through bus account for about 100,000 um of it, so
the bus takes about 44% of M6 over the band and the macro pin escapes the
rest. The first picture shows all
layers, on which the macros read full because they block M1 to M4. The
second shows M6 alone.

.. image:: first_placement_congestion.png
   :width: 100%

.. image:: first_placement_m6.png
   :width: 100%

The channels carry 41% to 65% on M2 and M3, with no overflow, so the 2 um
keep-out stays and no soft blockage is placed over the channels. The
session channel, which is the widest, carries the most M2 wire.

4. Changes
==========

4.1 Pass-through stages
-----------------------

Both stages of the pass-through bus were placed by the west pins. Of the
second stage's 544 flops, 90% lay at x = 25 um or less, so the bus crossed
the band as the output nets from the second stage to ``pt_out``, against
the plan, and the output budget would have carried the whole crossing.

Each stage is now fenced in a 10 um strip along the core's edge, the height
of the band (``pass_west`` and ``pass_east``, exclusive regions made at the
floorplan). The flops are found by connection: the first stage reads the
``pt_in`` ports, and the second drives the ``pt_out`` ports through
inverters. The detailed placement stage adds the port buffers of the bus to
the same fences. After the change the first stage lies at x = 3.6 to 5.3 um
and the second at x = 238.5 to 241.3 um, and the bus crosses the band
between the strips, still on M6.

4.2 Placement mode
------------------

With the fences, placement was run with and without routability mode. Both
global routes had no overflow, and the routability mode's wire was 4%
longer (646,267 um against 620,584 um), so the mode was turned off. Without
it the placer stopped at the default step::

    [WARNING GPL-0323] Divergence detected between consecutive iterations
    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and
    increasing relative to minimum,and the HPWL has significantly worsened.

A step coefficient of 1.03 (``-max_phi_coef``, default 1.05) placed it
without divergence. Each timing-driven reweighting runs a virtual repair of
the whole design, which took most of the stage's time, so the nets are
reweighted once, at 30% overflow, in place of twice.

5. Before and after
===================

The following table compares the first placement with the placement after
these changes. Both runs use the same netlist and floorplan. Run times are
wall-clock times with four threads on a machine under loads of 9
to 12, and vary by several minutes between runs.

+---------------------------------+-------------------+-------------------+
| Figure                          | First placement   | After changes     |
+=================================+===================+===================+
| Placement mode                  | timing and        | timing, one       |
|                                 | routability       | reweighting       |
+---------------------------------+-------------------+-------------------+
| Placement stage time            | 1,188 s           | 1,216 s           |
+---------------------------------+-------------------+-------------------+
| Global-route overflow           | 0                 | 0                 |
+---------------------------------+-------------------+-------------------+
| Global-route wire               | 629,930 um        | 628,898 um        |
+---------------------------------+-------------------+-------------------+
| M6 use over the macro band      | 47.1%             | 43.6%             |
+---------------------------------+-------------------+-------------------+
| M3 use, session channel         | 64.4%             | 59.8%             |
+---------------------------------+-------------------+-------------------+
| Second pass-through stage, x    | 3.6 to 242.2 um,  | 238.5 to 241.3 um |
|                                 | median 17.6 um    |                   |
+---------------------------------+-------------------+-------------------+
| Scan chains                     | 31 x 344 (clk),   | 31 x 344 (clk),   |
|                                 | 1 x 140 (ring)    | 1 x 140 (ring)    |
+---------------------------------+-------------------+-------------------+

The floorplan check (``scripts/check_floorplan.tcl``) passes on the placed
database after the changes. The same scripts on the depth-7 netlist of RTL
commit 778e917 gave a global route with no overflow, 599,982 um of wire,
48.9% of M6 over the macro band and 67.8% of M3 in the policer channel,
the highest channel figure.

6. Not checked
==============

No detailed routing was run in this record, so the M6 use over the band is
a global-route figure. The M6 straps of the grid over the band are still
the first values of ``flow/pdn.tcl``, which the grid sizing in the
specification will replace. The stage time is above the 20 minutes that CI
aims at for the whole flow. ``PLACE_TIMING_DRIVEN=0`` skips the virtual
repair for a quicker check of the floorplan, constraints and chains.
