===================================
Benitoite-SAV integration datasheet
===================================

1. Design
=========

Benitoite-SAV (level ``sav``) is the subscriber source-address validation and
policing block of the broadband network gateway chip. The chip places eight
instances, one for each 200G subscriber port group. Each instance takes header
descriptors from the parser on its west edge, sends 32-bit verdicts east to
forwarding, accepts subscriber updates from the host on its north edge and is
one node of the register ring on its south edge. The packet buffer's 544-bit
egress bus crosses every instance from west to east through two register
stages inside its outline.

The block is flat, built in ASAP7 on a seven-metal stack (M1 to M7), and holds
six SRAM macros in a band along its south edge. Port behaviour, data formats
and the register map are given in the Benitoite-SAV interface and register
map, which is the reference for the chip's verification. This datasheet gives
what the chip needs to place, connect, time, test and power the instances.

Measured figures come from run C8, which ran ``make signoff`` from an empty
build folder at the release 1.2 commit: the routed database after its ECO
(threshold swaps, then inserted and resized cells), the views written from it,
and the sign-off run on it. That sign-off ended SIGNOFF PASS (section 9.3).
Figures that rest on the typical-only macro models or on the abstract are
marked as estimates.

This datasheet describes release 1.2 (commit 90fa27a). Against release 1.1
the ``clk`` tree is regional, and its mean insertion delay at SS is 287.7 ps
in run C8 against 484.6 ps in run C4 (section 4.1). That of ``ring_clk`` is
235.5 ps against 132.7 ps. The ``clk`` port stands at the middle of the north
edge (section 3.2), and the scan chains are stitched again by clock leaf
(section 7). The outline, the other pins, the power grid, the budgets and the
modes are those of release 1.1.

2. Hand-off views
=================

2.1 Views
---------

``make views`` writes the following files into ``build/sav/views`` from the
signed database, which is the ECO stage's ``eco_final`` (or ``final`` with
``SIGNED_STEM=final``). The sizes are those of run C8.

+--------------------+----------------------------------------------------+--------------+------------+
| File               | Contents                                           | Modes        | Size       |
+====================+====================================================+==============+============+
| ``sav.gds``        | Layout on M1 to M7. The fakeram macros are black   | All          | 90.1 MB    |
|                    | boxes, because the kit's macros have no layout     |              |            |
+--------------------+----------------------------------------------------+--------------+------------+
| ``sav.lef``        | Abstract: outline, signal pins, VDD and VSS pins   | All          | 1.2 MB     |
|                    | on the M7 straps, M1 to M5 closed over the whole   |              |            |
|                    | outline, M6 and M7 as drawn                        |              |            |
+--------------------+----------------------------------------------------+--------------+------------+
| ``sav.v``          | Netlist of the signed database, without fill,      | All          | 7.0 MB     |
|                    | decap and tap cells                                |              |            |
+--------------------+----------------------------------------------------+--------------+------------+
| ``sav_slow.lib``   | Timing model of each corner, written from the      | ``func``     | 1.3 MB     |
| ``sav_typ.lib``    | functional constraints without driving cells       | only         | each       |
| ``sav_fast.lib``   |                                                    |              |            |
+--------------------+----------------------------------------------------+--------------+------------+
| ``sav_slow.spef``  | Parasitics of every net at each corner             | All          | 113.5 MB   |
| ``sav_typ.spef``   |                                                    |              | each       |
| ``sav_fast.spef``  |                                                    |              |            |
+--------------------+----------------------------------------------------+--------------+------------+
| ``sav_func.sdc``   | Functional constraints                             | ``func``     | 7.1 kB     |
+--------------------+----------------------------------------------------+--------------+------------+
| ``sav_shift.sdc``  | Scan shift constraints                             | ``shift``    | 6.7 kB     |
+--------------------+----------------------------------------------------+--------------+------------+
| ``stack_setup.py`` | Writes the seven-metal technology LEF, cell and    | All          | 11.9 kB    |
|                    | macro abstracts, RC settings, Liberty and layer    |              |            |
|                    | maps from the installed kit                        |              |            |
+--------------------+----------------------------------------------------+--------------+------------+

The Liberty files are timing models of mode ``func`` only. They are written
from ``sav_func.sdc``, in which ``scan_en`` and ``test_mode`` are held at 0,
and their ``scan_in``, ``scan_out``, ``scan_en`` and ``test_mode`` pins carry
no timing arc. Shift mode must be timed flat, on ``sav.v`` with the SPEF and
``sav_shift.sdc``. Each model holds the block's own clock insertion on ``clk``
and ``ring_clk`` as clock-tree-path arcs, with a source latency of 0. The
macros have a typical model only, which serves every corner, so each model
states at its head that its figures are estimates. The folder also holds a
text file that lists the views (``README.txt``) and, after ``make
power-sources`` or ``make signoff``, the IR analysis feed points
(``sav_power.toml``, section 8.1).

Both SDC files source the ``sdc.tcl`` of the installed ``signoff`` command
(``/opt/signoff/sdc.tcl``) to find the reference edge of the port budgets
(section 4.1), so a tool that reads them needs that file. ``stack_setup.py``
takes its output folder as its argument and reads the kit from
``$FLOW_HOME/platforms/asap7``.

2.2 Corners
-----------

The following table gives the corners of the views. The process, voltage and
temperature are those of the kit's standard-cell Liberty.

+----------+------------+----------+-------------+
| Corner   | Kit corner | Supply   | Temperature |
+==========+============+==========+=============+
| ``slow`` | SS         | 0.63 V   | 100 C       |
+----------+------------+----------+-------------+
| ``typ``  | TT         | 0.70 V   | 25 C        |
+----------+------------+----------+-------------+
| ``fast`` | FF         | 0.77 V   | 0 C         |
+----------+------------+----------+-------------+

The targets hold at SS. Sign-off times both modes at SS, TT and FF with 5%
on-chip variation on cells and nets and 10% on the macros, which have a
typical view only. The kit has one RC set, and in run C8 the three SPEF files
differ only in their date line.

2.3 Make targets
----------------

The views are built by the following targets of the repository's Makefile.

+--------------------------+--------------------------------------------------------+
| Target                   | Result                                                 |
+==========================+========================================================+
| ``make setup``           | Seven-metal technology set-up in ``build/platform``    |
+--------------------------+--------------------------------------------------------+
| ``make eco``             | Every stage to the routed and finished database, the   |
|                          | ECO (threshold swaps, then delay cells, resized cells  |
|                          | and buffers in an incremental route) and its GDS       |
+--------------------------+--------------------------------------------------------+
| ``make views``           | The signed database, then the views of section 2.1     |
+--------------------------+--------------------------------------------------------+
| ``make signoff``         | Everything from a clean checkout to the GDS, the ECO   |
|                          | and the views, then ``signoff run`` and the project's  |
|                          | own checks. It fails when any of them fails, and it    |
|                          | takes hours                                            |
+--------------------------+--------------------------------------------------------+
| ``make power-sources``   | The IR analysis feed points under the bumps, from the  |
|                          | finished database                                      |
+--------------------------+--------------------------------------------------------+

3. Outline and pins
===================

3.1 Outline
-----------

The following table gives the outline of run C8. Coordinates are in the
block's own frame, with the origin at the south-west corner of the die.

+--------------+----------------------------------------------------------------+
| Item         | Value                                                          |
+==============+================================================================+
| Die          | 244.998 x 153.090 um (37,506.7 um2, 1.600:1)                   |
+--------------+----------------------------------------------------------------+
| Core         | 2.160 um inside the die on every side, 240.678 x 148.770 um    |
+--------------+----------------------------------------------------------------+
| Macro band   | South edge of the core, y from 2.160 to 86.160 um, with a 2 um |
|              | halo                                                           |
+--------------+----------------------------------------------------------------+
| Logic band   | From the halo, y = 88.160 um, to the north edge of the core    |
+--------------+----------------------------------------------------------------+
| Cells        | 51,273 placed, 6 macros, 56.1% core utilization routed         |
+--------------+----------------------------------------------------------------+

The figures of this datasheet are for an instance placed in the abstract's own
orientation (R0), in which the edges of section 3.2 face the data flow. The
abstract states no SYMMETRY.

3.2 Pins
--------

Pins on the west and east edges are on M4, and pins on the north and south
edges on M5. Each pin is a 0.024 x 0.084 um shape at the outline. The
following table gives the pins of each edge in run C8, with the span that
they take along the edge.

+--------+------------------------------+-------+-------+----------------------+-------------+
| Edge   | Ports                        | Pins  | Layer | Span (um)            | Least pitch |
|        |                              |       |       |                      | (um)        |
+========+==============================+=======+=======+======================+=============+
| West   | ``desc_valid``,              | 258   | M4    | y 88.236 to 150.924  | 0.096       |
|        | ``desc_data``,               |       |       |                      |             |
|        | ``desc_credit``              |       |       |                      |             |
+--------+------------------------------+-------+-------+----------------------+-------------+
| West   | ``pt_in``                    | 544   | M4    | y 2.892 to 85.740    | 0.096       |
+--------+------------------------------+-------+-------+----------------------+-------------+
| East   | ``vrd_valid``, ``vrd_data``  | 33    | M4    | y 101.196 to 149.484 | 0.096       |
+--------+------------------------------+-------+-------+----------------------+-------------+
| East   | ``pt_out``                   | 544   | M4    | y 2.988 to 85.644    | 0.096       |
+--------+------------------------------+-------+-------+----------------------+-------------+
| North  | ``clk``, ``rst_n``,          | 324   | M5    | x 10.572 to 242.796  | 0.096       |
|        | ``upd_valid``, ``upd_data``, |       |       |                      |             |
|        | ``upd_ready``                |       |       |                      |             |
+--------+------------------------------+-------+-------+----------------------+-------------+
| South  | ``ring_*``, ``scan_*``,      | 169   | M5    | x 194.892 to 211.020 | 0.096       |
|        | ``test_mode``                |       |       |                      |             |
+--------+------------------------------+-------+-------+----------------------+-------------+

The west edge has 802 pins, the east 577, the north 324 and the south 169. The
least pitch of 0.096 um is two tracks of the pin layer. The pins of a bus are
not in bit order along the edge, so the chip must take each position from the
abstract. The single pins that the chip's clock and reset trees reach are
listed below.

+----------------+--------+----------------+
| Port           | Edge   | Position (um)  |
+================+========+================+
| ``clk``        | North  | x = 130.476    |
+----------------+--------+----------------+
| ``rst_n``      | North  | x = 118.860    |
+----------------+--------+----------------+
| ``ring_clk``   | South  | x = 207.852    |
+----------------+--------+----------------+
| ``ring_rst_n`` | South  | x = 195.372    |
+----------------+--------+----------------+
| ``scan_en``    | South  | x = 207.948    |
+----------------+--------+----------------+
| ``test_mode``  | South  | x = 205.260    |
+----------------+--------+----------------+

3.3 Egress bus
--------------

``pt_out`` in cycle e + 2 equals ``pt_in`` in cycle e, in every cycle. The
first stage (``u_passthru.west_q``) is fenced in a 10 um strip at the west end
of the macro band, next to the ``pt_in`` pins, and the second stage
(``u_passthru.east_q``) in a strip at the east end, next to the ``pt_out``
pins. The bus runs between them on M6, the only horizontal layer over the
macros. Both stages are timed against ``clk`` at 555 ps on each side (section
4.2). They have no reset, so the bus keeps flowing through both resets of the
block. The testbench measured exactly 2 cycles in all twelve of its runs (run
C8).

The 1,088 stage flops are scan flops on the ``clk`` chains. While ``scan_en``
is 1 they shift chain data, and ``pt_out`` then carries no egress data.

3.4 Metal over the block
------------------------

The abstract closes M1 to M5 over the whole outline. On M6 and M7 it draws the
block's own shapes, with gaps narrower than two tracks closed, so the chip can
route over an instance on M6 and M7 in the tracks that the block leaves free.
The egress bus itself crosses through its pins and stages. The block's VDD and
VSS pins are its M7 straps, which run the full height of the core, from y =
2.151 to 150.939 um. The following table gives the supply straps above the
rails in run C8, which are those of release 1.1.

+-------+------------+--------+---------------+------------+--------------+
| Layer | Direction  | Width  | Pitch for     | Straps,    | Tracks under |
|       |            | (um)   | each net (um) | VDD and    | straps       |
|       |            |        |               | VSS        |              |
+=======+============+========+===============+============+==============+
| M5    | Vertical   | 0.120  | 5.400         | 45 and 45  |              |
+-------+------------+--------+---------------+------------+--------------+
| M6    | Horizontal | 0.544  | 6.144         | 23 and 24  | About 1 in 4 |
+-------+------------+--------+---------------+------------+--------------+
| M7    | Vertical   | 0.544  | 3.072         | 78 and 79  | About 1 in 2 |
+-------+------------+--------+---------------+------------+--------------+

A VDD and a VSS strap alternate on each layer, half a pitch apart. A strap of
0.544 um with its spacing blocks 0.720 um, or 12 tracks of 0.064 um. The
tracks between the straps carry the block's own wiring, 136.6 mm on M6 and
31.1 mm on M7 in run C8, with the egress bus on M6 over the macro band. The
following table gives the tracks that stay free for the chip. It is an
estimate, counted on the M6 and M7 shapes of run C8's GDS, in which a track is
taken as blocked wherever a wire of the layer's width on it would come within
one wire spacing of a drawn shape (``scripts/probe_free_tracks.py``). The
abstract's closing of narrow gaps can take more. Release 1.1's datasheet gave 380 and
1,285 free tracks by a counting rule that it did not record, so the two counts
are not comparable.

+-------+--------------------------+--------------------------------+------------+
| Layer | Tracks                   | Free over the whole block      | Free track |
|       |                          |                                | length     |
+=======+==========================+================================+============+
| M6    | 2,392 across the height  | 310, of which 261 lie over the | 56%        |
|       |                          | logic band and 49 over the     |            |
|       |                          | macro band                     |            |
+-------+--------------------------+--------------------------------+------------+
| M7    | 3,828 across the width   | 1,259                          | 56%        |
+-------+--------------------------+--------------------------------+------------+

A chip route across an instance therefore runs east to west on M6 over the
logic band, or north to south on M7. Over the macro band the egress bus and
the grid take nearly every M6 track.

4. Boundary timing
==================

4.1 Reference edge
------------------

Every port budget counts from the reference edge of its clock, which is the
mean clock arrival at the block's registers. The mean is taken over all
registers of the clock, macros left out, with each register's arrival taken
midway between its early and late latency. In the SDC, ``at_mean_arrival``
sets each input and output delay with ``-reference_pin`` at the clock pin of
the register whose arrival lies nearest that mean at every corner. Before the
clock tree exists it falls back to the ideal clock. Sign-off requires every
port register to lie within 5% of the clock's period of the mean (55.6 ps for
``clk``, 500 ps for ``ring_clk``).

The following table gives the mean arrival, from the clock pin, and the
largest distance of a port register from it in run C8, mode ``func``.

+--------------+--------+-------------------+----------------------+
| Clock        | Corner | Mean arrival (ps) | Port registers from  |
|              |        |                   | the mean (ps)        |
+==============+========+===================+======================+
| ``clk``      | SS     | 287.7             | 41.1                 |
+--------------+--------+-------------------+----------------------+
| ``clk``      | TT     | 223.1             | 39.2                 |
+--------------+--------+-------------------+----------------------+
| ``clk``      | FF     | 188.9             | 39.4                 |
+--------------+--------+-------------------+----------------------+
| ``ring_clk`` | SS     | 235.5             | 10.6                 |
+--------------+--------+-------------------+----------------------+
| ``ring_clk`` | TT     | 173.5             | 11.8                 |
+--------------+--------+-------------------+----------------------+
| ``ring_clk`` | FF     | 139.6             | 12.3                 |
+--------------+--------+-------------------+----------------------+

The chip's clock tree must therefore treat an instance's ``clk`` pin as a sink
that already carries this insertion.

4.2 Budgets
-----------

The following table gives each interface's budget in mode ``func``. For an
input the chip's share is the latest arrival at the pin after the reference
edge. For an output it is the time from the pin to the chip's capturing edge.
The block keeps the rest of the period, from which the 33 ps setup uncertainty
is taken.

+-------------+----------------------------+--------+--------------+----------+----------+
| Interface   | Ports                      | Edge   | Clock        | Chip's   | Block's  |
|             |                            |        |              | share    | share    |
|             |                            |        |              | (ps)     | (ps)     |
+=============+============================+========+==============+==========+==========+
| Descriptor  | ``desc_valid``,            | West   | ``clk``      | 445      | 666      |
|             | ``desc_data`` in,          |        |              |          |          |
|             | ``desc_credit`` out        |        |              |          |          |
+-------------+----------------------------+--------+--------------+----------+----------+
| Verdict     | ``vrd_valid``,             | East   | ``clk``      | 500      | 611      |
|             | ``vrd_data`` out           |        |              |          |          |
+-------------+----------------------------+--------+--------------+----------+----------+
| Update      | ``upd_valid``,             | North  | ``clk``      | 610      | 501      |
|             | ``upd_data`` in,           |        |              |          |          |
|             | ``upd_ready`` out          |        |              |          |          |
+-------------+----------------------------+--------+--------------+----------+----------+
| Egress bus  | ``pt_in`` in, ``pt_out``   | West,  | ``clk``      | 555      | 556      |
|             | out                        | east   |              |          |          |
+-------------+----------------------------+--------+--------------+----------+----------+
| Register    | ``ring_in_*``,             | South  | ``ring_clk`` | 5,000    | 5,000    |
| ring        | ``ring_node_id`` in,       |        |              |          |          |
|             | ``ring_out_*`` out         |        |              |          |          |
+-------------+----------------------------+--------+--------------+----------+----------+

The minimum input and output delays are 0. The chip must therefore keep each
input stable until the reference edge, and its capturing registers must not
need an output held past that edge. In mode ``shift`` the same budgets apply
against the 100 MHz clock, and the scan ports take 4,000 ps (section 7). The
credit turnaround that the parser must keep is given in section 5.3.

4.3 Drive, load and slack
-------------------------

The budgets hold for a ``BUFx4_ASAP7_75t_R`` driving every input, the clocks
included, and a load of 10 fF on every output. Sign-off of run C8 met every
path in both modes at every corner, as the following table gives.

+------------------------------+----------+----------+----------+
| Check                        | SS (ps)  | TT (ps)  | FF (ps)  |
+==============================+==========+==========+==========+
| Setup, ``func``              | +2.3     | +217.3   | +300.5   |
+------------------------------+----------+----------+----------+
| Hold, ``func`` and ``shift`` | +35.9    | +21.6    | +7.6     |
+------------------------------+----------+----------+----------+
| Setup, ``shift``             | +623.9   | +742.2   | +808.4   |
+------------------------------+----------+----------+----------+
| Removal, ``shift``           | +90.8    | +57.4    | +38.3    |
+------------------------------+----------+----------+----------+

Paths that start or end at a macro are timed on the macros' typical view with
a 10% derate, so their slack is an estimate. The worst setup path in mode
``func`` is internal at SS, from the issue stage's session register into
the compare stage's reason register. At TT it runs from a policer macro's
read data into the policer's rate register, and at FF it starts at
``upd_data`` and ends at the update port's input register, so at FF the
update budget of section 4.2 has the least margin of all paths. The worst
hold path at FF is internal, from the issue stage's session register into
the forwarding stage's S3 session register.

5. Clocks and resets
====================

5.1 Clocks
----------

The block has two clocks, asynchronous to each other, and two modes. The
following table gives their periods.

+--------------+--------+---------------------+------------------+-------------------------+
| Clock        | Pin    | ``func``            | ``shift``        | Uncertainty             |
+==============+========+=====================+==================+=========================+
| ``clk``      | North  | 1.111 ns (900 MHz)  | 10 ns (100 MHz)  | 33 ps setup, 8 ps hold  |
+--------------+--------+---------------------+------------------+-------------------------+
| ``ring_clk`` | South  | 10 ns (100 MHz)     | 10 ns (100 MHz)  | 33 ps setup, 8 ps hold  |
+--------------+--------+---------------------+------------------+-------------------------+

Register accesses cross between the clocks through a four-phase handshake with
two-stage synchronizers inside the block, so the chip needs no phase relation
between the two clocks. The crossing needs ``clk`` to be more than twice as
fast as ``ring_clk`` for register accesses. Mode ``func`` meets this, and mode
``shift`` carries no register access. The clock-pin slew inside the block was
21.8 ps at TT in run C8 (limit 60 ps).

5.2 Resets
----------

Each reset asserts asynchronously and is released through a synchronizer in
its own clock domain. ``desc_credit`` and ``upd_ready`` fall at once when
``rst_n`` falls, and ``ring_out_valid`` when ``ring_rst_n`` falls, so no port
completes a transfer in the cycle in which the reset behind it falls. Both
clocks must run while a reset is low, because the minimum lengths are counted
in their cycles. Either clock may stop while both resets are high. An access
in progress then completes once the clock runs again. The following table
gives each reset's minimum low time and what it does alone.

+----------------+------------------+-----------+-----------+--------------------------------+
| Reset          | Minimum low time | ``func``  | ``shift`` | What it does alone             |
+================+==================+===========+===========+================================+
| ``rst_n``      | 4 ``ring_clk``   | 48.9 ns   | 120 ns    | Stops checks and updates,      |
|                | cycles plus 8    |           |           | clears the input queue, the    |
|                | ``clk`` cycles   |           |           | core registers and counters,   |
|                |                  |           |           | and the tables by              |
|                |                  |           |           | initialization. The ring node  |
|                |                  |           |           | keeps forwarding frames and    |
|                |                  |           |           | answers core accesses with     |
|                |                  |           |           | status error. The egress bus   |
|                |                  |           |           | keeps flowing                  |
+----------------+------------------+-----------+-----------+--------------------------------+
| ``ring_rst_n`` | 4 ``ring_clk``   | 40 ns     | 40 ns     | Clears the ring node and its   |
|                | cycles           |           |           | access in progress, which is   |
|                |                  |           |           | not answered. Checks, updates, |
|                |                  |           |           | the core registers and the     |
|                |                  |           |           | egress bus go on               |
+----------------+------------------+-----------+-----------+--------------------------------+

Both resets may be low at the same time, in any order. After ``rst_n`` rises
the block writes zeros to every table row, and the first credit comes at cycle
c. Edge c is the 516th ``clk`` edge after ``rst_n`` rises, or the 517th when
the rise falls too close to an edge for the first synchronizer stage to take
it (two edges earlier with ``test_mode`` = 1). ``upd_ready`` first rises in
cycle c, and the host must install its subscribers again. After ``ring_rst_n``
rises the node handles the frame sampled at the fifth ``ring_clk`` edge, or at
the sixth when the rise falls too close to an edge. In mode ``shift``
``test_mode`` takes both resets straight from their pins, and they are then
timed inputs with a 4,000 ps budget.

From release 1.3 a rate profile whose committed and peak rates are both 0 is
not policed (Benitoite-SAV interface and register map, section 13). The
profiles cleared by a core reset therefore leave every binding unpoliced
until the host writes its profile's rates. A host that relies on policing
writes the rates and bursts of every profile that it uses before it installs
subscribers.

5.3 Descriptor credits
----------------------

Descriptors use credit flow control with three credits. After each core reset
the block returns the three initial credits in cycles c, c + 2 and c + 4, and
then one credit at the issue of each descriptor. The sender's credit count
must be cleared by the same ``rst_n`` that resets the instance. The block
ignores ``desc_valid`` from the fall of ``rst_n`` until cycle c, so credits
held at the fall are void, and descriptors that had not issued are dropped
without a verdict. Verdicts whose output register loads at the first two edges
after the fall are complete and correct, and ``vrd_valid`` then stays 0 until
descriptors issue again.

Forwarding samples every verdict at most 12 cycles after the edge that sampled
its descriptor, and the verdict has no back-pressure. The testbench measured
12 cycles at most over its twelve runs (run C8). The sender's turnaround,
from a cycle with ``desc_credit`` high to the cycle in which it drives the
descriptor that spends the credit, must be at most 3 cycles for the full 450
Mpps and at most 5 cycles to carry 297.6 Mpps of minimum-size packets at 200G.

6. Register ring
================

The ring is a daisy chain in which ``ring_out_valid`` and ``ring_out_data`` of
one node drive ``ring_in_valid`` and ``ring_in_data`` of the next. Each
instance adds one ``ring_clk`` register stage, so a frame passes the eight
instances in eight ``ring_clk`` cycles plus whatever stages the chip adds
between them. A request whose node field (frame bits 47:45) equals
``ring_node_id`` is taken off the ring by that instance, and every other frame
passes unchanged, except that an empty slot can carry this instance's answer.
An answer is ready at most 9 ``ring_clk`` cycles plus 10 ``clk`` cycles after
the edge that took its request, counting one extra edge at each of the four
synchronizer passes (about 101 ns in mode ``func``), and it then leaves in the
first empty slot. The ring master must therefore leave empty slots. A request
that meets an access in progress is answered at once with status busy, and the
ring master retries it.

``ring_node_id`` must be strapped to a constant, and the eight instances must
have distinct values from 0 to 7. The first instance whose value matches takes
a request, so a second instance with the same value is never reached. The
block sets no order on the chain, and the chip chooses it together with the
values. The pin is sampled by ``ring_clk`` registers and timed at 5 ns, a
budget that a tie-off meets.

7. Test
=======

The block is constrained in two modes, set by static pins, as the following
table gives.

+-----------+-------------+---------------+------------------------+----------------------+
| Mode      | ``scan_en`` | ``test_mode`` | Clocks                 | Resets               |
+===========+=============+===============+========================+======================+
| ``func``  | 0           | 0             | ``clk`` 900 MHz,       | Through the          |
|           |             |               | ``ring_clk`` 100 MHz   | synchronizers        |
+-----------+-------------+---------------+------------------------+----------------------+
| ``shift`` | 1           | 1             | ``clk`` and            | Straight from the    |
|           |             |               | ``ring_clk`` 100 MHz   | pins                 |
+-----------+-------------+---------------+------------------------+----------------------+

In mode ``shift`` every flop but the four reset synchronizer flops is on one
of 32 chains from ``scan_in[i]`` to ``scan_out[i]``, each in one clock domain.
The chains are stitched by location after placement and again by clock leaf
after the clock tree is built, so the order of the flops along each chain must
be taken from ``sav.v``. The following table gives the chains of run C8, as
the scan shift simulation on its final netlist found them.

+--------------------+--------------+------------------------+----------+
| Chains             | Clock        | Flops per chain        | Flops    |
+====================+==============+========================+==========+
| 0 to 14, 16 to 30  | ``clk``      | 329                    | 9,870    |
+--------------------+--------------+------------------------+----------+
| 15                 | ``clk``      | 328                    | 328      |
+--------------------+--------------+------------------------+----------+
| 31                 | ``ring_clk`` | 140                    | 140      |
+--------------------+--------------+------------------------+----------+
| All 32             |              | 140 to 329 (limit 500) | 10,338   |
+--------------------+--------------+------------------------+----------+

The longest chain loads in 329 x 10 ns = 3.29 us at 100 MHz. The scan flops
(``SDFH``) have only an inverting output, so each stage inverts, and the
pattern generator must follow the inversions along each chain. The 36 clock
gates of the RTL and their 79 copies in the layout (``<gate>_r<region>``, on
the original's enable nets) take their test enable from ``scan_en``, so every
gated register shifts. Each ``scan_out`` bit passes an AND gate with
``test_mode``, so every bit is 0 in functional operation. The tester drives
``scan_in`` and samples ``scan_out`` at 4,000 ps from the reference edge of
the chain's clock.

``scan_en`` and ``test_mode`` are held by case analysis in both modes, so the
block times no change on them. Only the two modes are constrained, and a
capture cycle with ``test_mode`` at 1 and ``scan_en`` at 0 is not timed by the
block's constraints.

8. Power
========

8.1 Bumps and grid
------------------

Bumps land on M7 at a 40 um pitch and alternate VDD and VSS along rows and
columns. The chip's bumps feed each instance directly on its M7 straps
(section 3.4). Below M7 the block has a full M6 mesh, M5 straps that also take
the macros' M4 supply pins, and follow-pin rails on M1 and M2. The chip's grid
shares M6 and M7 with the chip's signals outside the outline, and over an
instance they share the free M6 and M7 tracks of section 3.4 with the block's
own straps and wiring.

The IR analysis feeds each rail at every crossing of its M7 and M6 straps
under the footprint of each bump that overlaps the core, with the footprint
taken as a 16 um square. Until the package fixes the lattice, a VSS bump is
centred 9 um east and 9 um south of the core's south-east corner, at (251.838,
-6.840) um, which is the offset at which the hand model of the grid finds the
largest drop. This puts 12 VDD and 12 VSS bumps over the core of run C8,
with 144 VDD and 135 VSS feed points. A smaller footprint or another offset is
covered by the hand model only.

8.2 Drop and power
------------------

The following table gives the static drop of run C8 at SS (0.63 V), with
ideal supplies at the feed points, against the limit of 2.5% on each rail. The
drops of the chip's grid and package add to these, so the last column is what
is left to the chip on the same limit. The worst VDD point lies near (231.4,
49.4) um, at a clock buffer in the east egress bus column of the macro band,
and the worst VSS point near (3.5, 8.1) um, in the first egress bus stage at
the south-west corner of the core.

+-------+------------+-----------+---------------------+------------------+
| Rail  | Drop (mV)  | Drop (%)  | Share of the limit  | Left to the chip |
+=======+============+===========+=====================+==================+
| VDD   | 9.10       | 1.44      | 58%                 | 1.06% (6.65 mV)  |
+-------+------------+-----------+---------------------+------------------+
| VSS   | 7.40       | 1.17      | 47%                 | 1.33% (8.35 mV)  |
+-------+------------+-----------+---------------------+------------------+

The power of one instance on the testbench's sustained workload is 51.8 mW at
SS (run C8), or 82.2 mA on each rail, and 414 mW for the eight instances. Of
the 51.8 mW the clock network takes 4.2 mW and leakage 1.3 mW.
The power and the drop are estimates, because the macros' power is only what
their typical Liberty and the counts of 4 mW for each 256x256 macro and 2.5 mW
for each 256x128 macro state, and because the activity comes from a simulation
without cell delays, which leaves out glitch power.

9. Known limits
===============

9.1 Table capacity
------------------

The session table has 512 sets of two ways, and an update names the way that
it writes. The hash is a linear fold, so a dense key plan (session IDs that
differ in their ten low bits, or a regular S-VLAN by C-VLAN grid) places
exactly two keys in every set and fills all 1,024 entries. Random keys
collide, and at 1,024 random keys about 27% of setups find both ways of their
set taken (27.1% by the Poisson estimate, 27.0% by the exact count). The
1,024-subscriber capacity therefore holds only for keys that the host places.
Section 4.2 of the Benitoite-SAV interface and register map lists the dense
plans.

9.2 Surviving mutants
---------------------

The sign-off of run C8 caught 29 of 30 mutants and 19 of 20 control mutants.
The testbench covers all 522 lines of the RTL and 210 of its 213 branches
(98.6%). The two surviving mutants cannot be seen in the testbench's runs, for
the reasons in the following table.

+--------------------------------+------------------------------------------------+
| Mutant                         | Why no run shows it                            |
+================================+================================================+
| One compare of the counter     | A read of a rate-profile word at 0x110 to      |
| read select ignores address    | 0x116 then returns the upper bits of the       |
| bit 8 (``rtl/sav_regs.sv``,    | counter at the same offset from 0x010 in place |
| line 60)                       | of zeros. They are non-zero only after 2^16    |
|                                | counts (rate words) or 2^24 counts (burst      |
|                                | words), which no testbench run reaches before  |
|                                | such a read                                    |
+--------------------------------+------------------------------------------------+
| Bit 4 of the refresh set       | Refreshes then visit the sets in another       |
| pointer inverted               | order, and every set is still refreshed once   |
| (``rtl/sav_arbiter.sv``, line  | in each 512 refreshes. A refresh changes no    |
| 73)                            | later verdict while the set's profile stays    |
|                                | the same, so no testbench run shows the order  |
+--------------------------------+------------------------------------------------+

9.3 Sign-off
------------

The sign-off of run C8 gave SIGNOFF PASS: 28 checks passed, and six had
nothing to judge (frozen, antenna, rebuilt, levels, faults, and record, which
wrote the run's figures). ``signoff/pending`` names no sign-off check. Its
rows are targets that the project set itself for the ``clk`` tree, which
sign-off does not judge. All nine of the project's own checks of ``make
signoff`` passed on the same database. Run C8 was one ``make signoff`` from
an empty build folder, so every stage, the ECO and the views come from that
command.

The release run, ``signoff run signoff/sav.toml --release`` on the same build
into a separate folder, gave the following result.

SIGNOFF PASS sav: 29 passed; frozen, antenna, rebuilt, levels and faults had
nothing to judge, and the record check passed against the figures that the
recorded run wrote (20 of 20 items).

The routed database missed setup at SS by 49.2 ps and hold at FF by 2.4 ps
before the ECO, with the flow's constraints on the routing stage's
parasitics. The ECO first swaps threshold flavours with the same wires: 174
cells, of which 145 are on setup paths, one is on a hold path and 28 are clock
buffers on the branches of late port registers. No clock cell is swapped for
hold. The swaps left one setup endpoint at SS (-17.3 ps) and one hold endpoint
at FF (-2.4 ps). The ECO's insertion step then resized nine cells on that
setup path, added two delay cells on hold paths and routed 32 nets again,
with no router marker. On its extraction setup at SS was +2.3 ps and hold at
FF +7.6 ps, and the database holds 51,273 cells. The views are written from
the database after the ECO.
