==================================
Benitoite-SAV design review record
==================================

1. Scope
========

The block plan was reviewed against the requirements by working concrete
cases through it: pin and area counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's
own hazards. Each finding below is a case that fails under the plan as first
written. A second review of the plan and the requirements added the cases
numbered SR. The table gives the fix now in the specification and the test or
run that covers it. Every testbench run and model named below passes at the
commit of the README's figures. The layout items were judged on the routed
databases of runs R3, R6, E8, E8b, E11c, C3 and C4 (back-end run record): DR-7 and
DR-10 pass, DR-11 is within 6 ps after placement and the policer's profile
select, the worst routed path of R3 and R6 (-24.9 and -42.3 ps), meets
timing in E8, E8b, E11c, C3 and C4 with its select registers clocked early, DR-12
routed with no overflow, and SR-4's timing of the reset distribution
passes in both modes in E8, E8b, E11c, C3 and C4 (removal at the reset
synchronizers in shift mode +27.6 ps at FF in C4; R3 and R6 missed it by
14.4 and 22.4 ps).

2. Findings
===========

The findings of both reviews are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-1
     - Four credits: a burst of four meets an update slot, and the fourth
       verdict leaves 13 cycles after its descriptor.
     - High
     - Three credits, returned at the issue edge. The sender turnaround is
       stated: full rate to 3 cycles, line rate to 5 (interface, section 5).
     - Testbench run ``burst``: bursts at turnarounds 0 to 5 with an update
       waiting, 12 cycles asserted for every verdict in every run.
   * - DR-2
     - A check of set X way 0 followed by a setup of X way 1. A whole-row
       bypass gives the new subscriber the old occupant's profile and
       tokens, or the update loses the check's deduction.
     - High
     - Way-by-way bypass from the S6 register, and the update's policer
       merge after the bypass (specification, section 2.4).
     - Testbench run ``adjacent`` (every order, same and other way); table
       pipeline model.
   * - DR-3
     - A core reset alone grants the initial credits again while the sender
       still holds the old ones, and a descriptor is lost.
     - High
     - The sender's count is cleared by ``rst_n``, and the block ignores
       ``desc_valid`` from the fall of ``rst_n`` until its first credit.
     - Testbench reset runs with a sender that keeps the rule and an
       assertion that the queue never overflows.
   * - DR-4
     - With a synchronous reset, ``upd_ready`` stays high to the first edge
       after ``rst_n`` falls, and the host sees an update accepted that the
       reset then clears.
     - High
     - Reset synchronizers assert asynchronously, and ``upd_ready`` and
       ``desc_credit`` are gated by the asserted reset.
     - Testbench run ``reset_core`` drops ``rst_n`` in every cycle of an
       update transfer. Four-state reset simulation.
   * - DR-5
     - A subscriber idles for just over a wrap of the time stamp, reads a
       small elapsed time and is marked red.
     - High
     - A refresh raised every 32 cycles refills and restamps every set
       within 50,176 cycles, under half a wrap at the shortest tick.
     - Testbench run ``refresh`` at TICK = 0 across several wraps.
   * - DR-6
     - With a reset on the pass-through stages, a core reset puts zero beats
       on the egress bus.
     - High
     - The pass-through stages have no reset.
     - Every testbench run asserts ``pt_out`` against ``pt_in`` two cycles
       earlier in every cycle, through resets.
   * - DR-7
     - Clock gates inserted by synthesis tie their test enable low and stop
       the scan shift of gated registers.
     - High
     - Clock gates are instantiated in the RTL through ``sav_clock_gate``
       with the test enable on ``scan_en``.
     - Scan shift simulation through every chain on the final netlist
       (own check ``scan_shift_sim``, passes on runs R3, R6, E8 and E8b).
   * - DR-8
     - A four-word profile load in consecutive ring slots finds the crossing
       busy for frames two to four, which are lost.
     - High
     - A frame for this node that arrives during an access is answered at
       once with status busy, and the master retries.
     - Testbench run ``ring``; register crossing model.
   * - DR-9
     - 1,024 random keys do not fit 512 two-way sets. About 27% of setups
       find both ways taken.
     - Medium
     - None in the design, because the table geometry is fixed. The hash is
       a linear fold, the update names its way, and the specification states
       the limit.
     - Model test: a dense key plan places exactly two keys in every set.
   * - DR-10
     - A grid with M7 straps only under the bumps drops 2.6% to 4.1%.
     - High
     - A full M6 and M7 mesh, M7 carrying more over the macro band, sources
       under each bump's footprint, sized at the worst lattice offset.
     - Sign-off IR analysis with a source at every strap crossing under
       each bump (``signoff/sav_power.toml``): 1.41% on VDD and 1.19% on
       VSS at 50.3 mW on run R3, 1.42% and 1.22% at 51.4 mW on run R6,
       1.78% and 1.19% at 52.0 mW on runs E8 and E8b, 1.68% and 1.25% at
       51.9 mW on run E11c, 1.46% and 1.22% at 51.8 mW on run C3, 1.46%
       and 1.21% at 51.9 mW on run C4.
   * - DR-11
     - Elapsed subtract, multiply and token add in one cycle take about
       1,380 ps in RVT against about 1,023 ps available.
     - Medium
     - The refill product is formed in S4 from the S3 row, and S5 holds only
       selects, adds and compares.
     - Placed timing at SS on the policer paths (placement run record):
       -5.8 ps on the S4 refill and -1.9 ps on S5 after detailed placement
       (run P5). Routed, the profile select into S3 missed by 24.9 ps (run
       R3) and 42.3 ps (run R6); in runs E8, E8b, E11c, C3 and C4 every
       path meets setup at SS (+6.1, +6.4, +11.9, +7.2 and +5.3 ps; in
       E11c the worst is the profile select into the policer's S3 rates, in
       C3 an update port input, in C4 the forwarding stage's policer window
       into the policer's S3 rates).
   * - DR-12
     - M5 and M7 are vertical, so the pass-through bus can cross the macro
       band only on M6, which it shares with the grid and the macro pins.
     - Medium
     - M6 is the crossing layer, and its tracks in the band are budgeted
       with the channel widths (specification, floorplan section).
     - Global-route congestion map of the macro band (placement run
       record); runs B1, R3, R8, R9, R11 and R11c routed with no
       global-route overflow and no router marker, M6 carrying 142 mm of
       signal wire in B1 and 136 mm in R11. Open: in R9 the detailed
       router took some of the pass-through bus's last wires off M6 (277 um
       of wire for 89 um between pins, 566 ps of slew at SS), and clock
       nets inside the band round the macros' ends (*Run R9 and sign-off's
       port-skew mean*); in E11c three long data nets in the band remained
       over 320 ps of slew (*Run R11c and ECO E11c*, section 2), all on nets between band regions that
       the router sent round through the logic band (130 of 2,033 such
       nets). The long-net step now buffers at free points on the way
       (*Diagnoses of E11c and R11c*, section 1); C3 had one pin left over the limit, 322.9 ps on a
       pass-through bus bit routed over 249.6 um for 95 um between pins.
       A second pass on the final global route buffers the nets still over
       the step's bounds (*Trial X5 and the second long-net pass*, section
       2): in C4 no pin is over the limit
       (worst 305.1 ps at SS).
   * - DR-13
     - "At most one slot in 16" allows an arbiter that gives updates no slot
       while checks wait.
     - Medium
     - Exactly one slot in every 16 goes to updates and refreshes while both
       kinds wait (interface, section 7).
     - Testbench run ``workload`` measures the check rate and the update
       completion.
   * - SR-1
     - A burst sampled from an odd edge waits one more cycle for its read,
       and with the verdict register at r + 5 the third verdict is sampled
       13 cycles after its descriptor.
     - High
     - The colour is known at r + 3, so the verdict register loads at r + 4,
       in parallel with the deduct.
     - Testbench run ``burst`` starts bursts in both slot phases.
   * - SR-2
     - A turnaround of nine cycles, allowed by the plan, gives a 12-cycle
       credit loop and 225 Mpps, below the 297.6 Mpps of minimum-size
       packets at 200G.
     - Medium
     - Line rate needs a turnaround of at most 5 cycles counted from the
       credit cycle (6 counted edge to edge). The interface states it.
     - Testbench run ``burst`` holds line rate at turnaround 5.
   * - SR-3
     - A check directly behind a setup of its subscriber is refilled at the
       old entry's profile and capped at the old burst.
     - High
     - S3 takes the profile number of each way from the operation one slot
       ahead when the sets match, so the refill and the cap use the profile
       that the setup wrote.
     - Testbench run ``adjacent``, case of a setup with a new profile
       followed by a check.
   * - SR-4
     - The asynchronous assertion of the reset reaches about 12,000 flops
       through their synchronous reset logic with no timed relation to the
       clock, so a verdict can leave with some bits cleared.
     - High
     - Each synchronizer output passes two more flops in its domain before
       it is distributed, so assertion and release are both timed. The port
       gates stay on the asynchronous reset, and the minimum reset is
       lengthened.
     - Timing of the reset distribution in every mode and corner (runs E8
       and E8b: both modes pass, removal at the synchronizers in shift mode +30.1 ps
       at FF; runs R3 and R6 missed it by 14.4 and 22.4 ps); testbench reset
       runs.

3. Findings of the models and the implementation
================================================

Writing the pipeline, the testbench and the protocol models raised the cases
in the following table. They are reviewed in the same way as the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - IM-1
     - The plan lets S3 take the policer row from the S4 register. A setup
       of way 0, a check of the set that fails validation, then a passing
       check: the third takes the second's S4 row, which predates the setup,
       and the bypass restores nothing.
     - High
     - The S4 register is left out of the policer sources (specification,
       section 2.3).
     - Table pipeline model, variant that keeps the S4 source (must fail);
       testbench run ``adjacent``.
   * - IM-2
     - With the credit returned when a descriptor leaves the queue, a
       sender at turnaround 0 keeps the queue full, and a descriptor behind
       two others and an update slot is sampled 13 cycles after.
     - High
     - The credit returns at the issue edge; turnaround limits restated
       (interface, section 5).
     - Testbench run ``bursts``; arbitration model.
   * - IM-3
     - A descriptor sampled at c + 1 issues at c + 4 and needs a credit in
       the cycle of the third initial credit.
     - Medium
     - One credit per slot edge; the block owes the other and returns it at
       the next slot edge without an issue (interface, section 5.1).
     - Arbitration model; testbench reset runs.
   * - IM-4
     - A ring reset during an access, with ``clk`` slower than ``ring_clk``:
       the old read completes late and the next read takes its
       acknowledge.
     - Low
     - No design change. Register accesses need ``clk`` more than twice
       as fast as ``ring_clk``, because the node loads its access frame at
       every take, also during its reset. Mode ``func`` meets this, and mode
       ``shift`` carries no register access (specification, section 7.4;
       interface, section 9.1).
     - Register crossing model, half-clock variant (must fail).
   * - IM-5
     - The core reset minimum read as 4 ring cycles or 8 core cycles,
       whichever is longer: a write is carried out twice.
     - Medium
     - The minimum is their sum, 4 ring_clk plus 8 clk cycles (interface,
       section 10).
     - Register crossing model; testbench reset runs at that length.

4. Review of the clock tree of release 1.2
==========================================

The clock tree of the specification's section 8.3 replaces the tree
builder's tree, so its plan was reviewed in the same way, from the
requirements, the locked limits and the specification alone. The following
table gives the cases and what was done with each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - CT-1
     - The latest register is 400.9 ps at SS on the M5 estimate already,
       and the platform's clock estimate of 51.4 ohm/um puts it at 347 to
       440 ps, over the 400 ps target.
     - High
     - The M5 estimate stays: the clock nets are routed on M4 to M7, and
       C4's routed extraction read its latest register 3.6% over this
       estimate (664.0 against 641.2 ps). Leaves were bounded by span and
       the pads made SLVT, which took the estimate to 377.8 ps.
     - Trial K7; run C5's clock report on the routed extraction: 498.0 ps,
       missed (the mean held at 369.2 ps; the tail did not, case CT-2).
   * - CT-2
     - Median cuts balance counts, not reach: a first-level branch that
       holds pass-through flops in the band and logic-band registers spans
       60 ps on the M5 estimate, which no pad at branch level removes.
     - High
     - Leaves are cut again to 24 um of half perimeter. The spread inside
       a branch is left and measured.
     - Trial K7 (skew 57.5 ps at SS, 47.3 ps at FF); run C5: 187.0 ps at
       SS routed, missed (*Run C5 and the first clock tree attempt*, section
       1).
   * - CT-3
     - A macro's leaf is fed from the parent of the nearest register leaf,
       which at a channel mouth belongs to a gated group (S3 rows,
       eviction buffer): the macro is clocked only while that gate is
       open, and the table initialization writes no row.
     - High
     - Macro leaves are fed from free-running branches only, and the build
       stops if a clock has macros but no free-running registers.
     - Trial K7 (every macro beside a ``clkbuf_clk_root`` leaf); run C5's
       gate-level simulation and equivalence pass.
   * - CT-4
     - No register is clocked early, but DR-11's profile select met setup
       in E8 to C4 with its registers clocked early; R3 and R6 missed it by
       24.9 and 42.3 ps without.
     - High
     - None yet: with the new tree the setup repair of the clock tree stage
       met setup at SS without any early or late register (-0.1 ps in K7).
       The routed run decides; an exception would be listed with its
       reason in section 8.3.
     - Run C5: setup at SS -134.1 ps routed and -7.0 ps after the ECO, at
       the compare stage's reason register, as in C4 before its ECO.
   * - CT-5
     - The gates sit at the centre and see the clock 215 to 315 ps before
       their registers, so a gate enable from a port (the held update's
       gate from ``upd_valid`` at 610 ps) has 192 ps left for its route.
     - Medium
     - None: the enables are timed as any path, and the setup repair met
       them on placement estimates (K7). A miss would move the gate to its
       pins.
     - Run C5: after the ECO the one failing setup path ends at the
       compare stage's reason register, not at a clock gate; the routed
       paths before the ECO were not read for gate enables.
   * - CT-6
     - The port registers must lie within 55.6 ps of the mean at every
       corner, and LVT pads among SLVT tree cells balance at SS but drift
       by up to 33 ps at FF.
     - Medium
     - The pads are SLVT like the tree.
     - Sign-off's clock check in run C5: 36.0 / 23.7 / 22.4 ps at SS / TT
       / FF.
   * - CT-7
     - Leaves are bounded by pin count only: a 16-pin leaf over 40 x 40 um
       reaches 46 to 90 ps of clock-pin slew at TT, over the 60 ps limit.
     - Medium
     - Leaves are also bounded to 24 um of half perimeter; the 60 ps limit
       is named in section 8.3.
     - Trial K6c (82.3 ps at SS) against K7 (20.5 ps at SS); sign-off's
       clock-pin slew in run C5: 26.8 ps at TT.
   * - CT-8
     - The clock port moves by about 113 um and the insertion delay
       changes, so the chip's clock tree and the integration datasheet no
       longer match.
     - Medium
     - The integration datasheet gives the new position and insertion for
       the release that carries the tree; until then it states that its
       clock port position and insertion hold for release 1.1 only.
     - Integration datasheet, sections 3 and 4.
   * - CT-9
     - Section 8.3 placed the centre on a macro, counted six cells for
       every register although padded branches pass more, and gave 128
       leaves for 8 cuts; section 8.3 referred hold repair to section 9.3.
     - Low
     - Section 8.3 corrected (centre off the abutting macros, pads counted,
       256 leaves or more, hold repair in the routing stage).
     - This review.

5. Review of the regional clock tree (plan)
===========================================

The regional tree is planned to replace the ``clk`` tree of the
specification's section 8.3, and the specification does not describe it
yet. The ``clk`` registers are shared among regions that follow the
floorplan: the columns of the logic band, each macro channel and the two
pass-through stage columns. From the centre buffer a binary tree of
``BUFx24`` SLVT buffers reaches a point in each region, with as many levels
and about the same path length for every region. At each region point every
clock gate with registers there gets a copy of its own (``ICGx5`` SLVT,
named ``<gate>_r<region>``, with its enable and test enable on the original
gate's nets), beside a root buffer for the free-running registers. A region
buffer drives at most about eight copies or roots, with bank buffers where
more are needed. Below each copy or root two buffer levels (``BUFx16f`` and
``BUFx12``, SLVT) reach leaves of at most 16 clock pins within 24 um of
half perimeter, and each macro clock pin gets a leaf buffer on a
free-running branch of its region. The regions are balanced to about 10 ps
on a fresh global route by sizing the region or bank buffers, no register
is clocked early or late on purpose, and ``ring_clk``, the scan stitching
by clock leaf and the routing stage's hold repair stay as they are. Trials
T8 to T8c (*Trials T8 to T8d on a regional clock tree*, section 1), T8c with bank buffers of
at most eight loads, tried a first form of it on the clock tree stage
alone, with a grid of regions in place of the floorplan's. T8c read
the ``clk`` registers at 315.6 / 356.8 / 461.0 ps at SS on a fresh global
route (skew 145.4 ps), with its region points at 236 to 295 ps. The plan
was reviewed from the requirements, the locked limits, the specification
and the records of the runs and trials from K1 to T8d (*Trials K1 to K7
on a clock tree built from its pins*, *Run C5 and the first clock tree
attempt*, *Trial T4 and the hold recovery step*, *Trials T6 and T6b on C5's routed tree*, *Trial T7 with a
fresh global route each round*, *Run C6 and the second clock tree attempt* and *Trials T8 to T8d on a regional clock tree*). The following table
gives the cases as reviewed; section 5.1 gives what the tree that went
into the flow (commit a49a289) changed for each, and which covers have
been run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - RT-1
     - Paths of equal length are as long as the path to the farthest
       region. The pass-through stage columns lie about 165 and 170 um
       (Manhattan) from the centre at (121.9, 89.2) um, so the regions
       beside the centre take more than 100 um of added wire. Every region
       then arrives about as late as the latest region point of the trials
       (297 ps in T8, 295 ps in T8c, late through its path), and with 95
       to 115 ps below a gate the registers reach 390 to 412 ps at SS
       against the 400 ps target. A fresh global route also read C6's
       latest register 18 ps early (*Run C6 and the second clock tree attempt*, section 2).
     - High
     - The plan gives a latency budget by level. On a fresh route at SS
       the region points arrive by about 267 ps (400 less 115 less 18).
       Three logic-band columns, as the floorplan's units fall
       (specification, section 9.1), and the macro band's five regions
       make eight, so the binary tree keeps the three levels of T8. Wire
       is added only up to the length of the farthest region's path.
     - Trial on C6's placement with the floorplan's regions: region points
       by about 267 ps and the latest register by about 382 ps at SS on a
       fresh global route. Own clock report on the next clean run's
       routed extraction: latest register at most 400 ps.
   * - RT-2
     - The regions are to be balanced to about 10 ps against a fresh
       global route. In trial T7 a balance to 20 ps against a fresh route
       each round diverged, because each route moved the branches that no
       round had edited by as much as a pad (*Trial T7 with a fresh global
       route each round*, section 1), and single clock nets read up to 40
       ps apart between a fresh route and the extraction (*Trials T6 and T6b on C5's routed tree*,
       section 1). Resizing one region buffer
       also changes the load on the binary buffer that it shares with its
       sibling region. The delay steps of the sizes below ``BUFx24`` are
       not known, and T8b's pads of about 35 ps overshot.
     - High
     - The delay step of each region buffer size is measured before the
       balance. The tolerance is set from the spread between two fresh
       routes of one database with no edit, and a round's change is kept
       only where the regions that it did not touch stay within it. The
       balance stops after a fixed number of rounds and keeps the best
       round.
     - Trial on C6's placement: two fresh routes without an edit, then
       the region arrivals after every round. Next clean run: the regions'
       routed arrivals against the clock tree stage's last figures. The
       first part was measured: two fresh routes of C6's clock tree
       database with no edit differ by up to 64 ps at single registers,
       and trial T8d's balance at 20 ps did not settle (*Trials T8 to T8d on a regional clock tree*,
       sections 1 and 2), so the tolerance cannot be judged on a
       global route.
   * - RT-3
     - The plan says that every ``clk`` register passes the same number of
       cells, but bank buffers stand only in regions with more than eight
       copies or roots, so a register passes 9 cells there and 8
       elsewhere. T8 already passed 7 cells for 42 registers below small
       roots (*Trials T8 to T8d on a regional clock tree*, section 1). A region balanced at SS
       with one cell more and less wire does not track the others to FF
       (RT-4).
     - Medium
     - One depth for every register: a bank level in every region (a
       single bank buffer where a region has eight loads or fewer), and
       both lower levels below every root, however small. The extra cell
       is counted in the budget of RT-1.
     - Own clock report on the trial: one count of cells from the port for
       every ``clk`` register.
   * - RT-4
     - Sign-off holds every port register within 55.6 ps of the mean at
       SS, TT and FF (integration datasheet, section 4.1). The plan names
       no corner for the balance, which the flow now judges at SS
       (specification, section 8.3). The pass-through output stage
       (``u_passthru.east_q``) broke that limit at FF alone, 57.4 ps in E10
       and 55.8 ps in E11 (*Run R10 and ECO E10*, section 3, and *Run R11 with ECOs E11
       and E11b*, section 4).
       Under the plan its column is the region farthest from the centre,
       and the balance evens the regions out by buffer size, which moves
       the share of cell and wire delay between regions. Cell and wire
       delay do not scale alike from SS to FF (LVT pads among SLVT cells
       drifted by up to 33 ps at FF, item CT-6).
     - Medium
     - The regions are balanced on the worse of SS and FF, and the clock
       tree stage reads the port registers' largest distance from the
       mean at both corners.
     - Trial on C6's placement: region arrivals and the port registers'
       distance from the mean at SS and FF on a fresh global route.
       Sign-off's clock check at SS, TT and FF in the next clean run.
   * - RT-5
     - The balance works at the region level only, so inside a region the
       copies and the root differ by their loads, from a few registers to
       several hundred. T8 read 95 to 115 ps below a gate in most regions.
       C6's hold miss at FF (-14.1 ps) came from 82 ps between two gates of
       one unit, the forward stage's S3 and S5, and C6 met the target of
       at most 4,000 hold cells with 4 to spare, 1,733 of them from clock
       difference (*Run C6 and the second clock tree attempt*, section 2).
     - Medium
     - The plan states a bound on the spread between the copies and the
       root of one region, inside the 80 ps skew budget. The number of
       second-level buffers under each copy follows its load, and the
       spread is read at FF, where hold is judged.
     - Trial on C6's placement: arrivals at the registers of each copy and
       root, by region, at SS and FF on a fresh global route. Next clean
       run: own hold-cell report (at most 4,000, by cause) and hold at FF
       after the ECO at least +5 ps with no clock cell swapped.
   * - RT-6
     - Each macro channel becomes a region, so its copies, region and bank
       buffers and both lower levels stand in the channel. In C5, 26 of
       the 386 nets of levels 4 and 5, all with their buffers in the
       channels, reached their loads with 80 to 288 ps of slew once routed,
       against 45 to 87 ps estimated, because nets that start in a channel
       detour to reach M5 and above (*Trials T6 and T6b on C5's routed tree*, section 1).
       The channels are planned at half their tracks for 1,046 and 534
       wires and also hold the macro inputs' hold buffers (specification,
       section 9.3).
     - Medium
     - Every clock net of a channel region is judged for slew on the fresh
       route, with the clone and repeater rule of the specification's
       section 8.3 (80 ps at SS). The legalizer's moves of the cells at a
       channel's region point are reported. If the nets stay slow, the
       region point moves to the channel's mouth and the longer reach
       below it is counted in the budget of RT-1.
     - Trial on C6's placement: slew at every clock tree pin of the
       channel regions at SS on a fresh global route, and the moves of the
       region-point cells. Next clean run: sign-off's slew limits and
       clock-pin slew at TT (at most 60 ps).
   * - RT-7
     - Every macro clock pin faces its channel (specification, sections 9.2
       and 9.3), so it lies in a channel region. The slow clock nets in
       the channels in C5 belonged to the window rows' and the forward
       stage's gates (*Trials T6 and T6b on C5's routed tree*, section 1), and the documents
       do not show a free-running register in every channel. A channel
       region may then have no free-running branch to feed its macro
       leaves. The build's stop for a clock with macros and no
       free-running registers (item CT-3) tests the whole clock, not the
       region.
     - Medium
     - Every region that holds a macro clock pin gets a root buffer and the
       two lower levels, even without a free-running register, so the
       macro leaf passes as many cells as the registers and never a clock
       gate. The build stops if a macro leaf's path passes a clock gate.
     - Own clock report on the trial: each macro clock pin's arrival and
       count of cells against its region's registers. Next clean run:
       gate-level simulation (table initialization) and hold at the macro
       inputs at FF.
   * - RT-8
     - The 36 RTL gates became 136 instances in T8, 3.8 for each gate on
       average, and each enable net now runs from its driver to every
       region in which its group lies. A copy sees the clock 95 to 115 ps
       before its registers (T8), so an enable path has that much less
       time than a register path, and the route to the farthest copy on
       top. The held update's gate is enabled from ``upd_valid`` at 610 ps:
       1,111 less 610 less 33 ps leaves 468 ps from the reference edge,
       and 353 to 373 ps once the copy's earlier clock is taken off, for
       the input path, the enable logic, the route and the gate's setup. No run has read the routed
       enable paths (item CT-5).
     - Medium
     - The clock tree stage and the routing stage report setup at the
       enable pin of every copy. An enable that misses has its driving
       register cloned for the far regions, which sign-off's equivalence
       takes as a cloned register, and no clock is skewed. Hold at the
       enable pins gains the same margin, so it is read but not expected
       to fail.
     - Trial on C6's placement: setup at SS and hold at FF at every copy's
       enable pin after the stage's repair, on a fresh global route. Next
       clean run: the same on the routed extraction.
   * - RT-9
     - The specification instantiates 36 gates in the RTL through
       ``sav_clock_gate`` (``ICGx1``), upsizes them to ``ICGx5`` and places
       them at the centre (sections 8.2 and 8.3). With the plan the
       netlist holds about 100 ``ICGx5`` cells that neither the RTL nor the
       specification names. Sign-off's equivalence and RTL comparison
       prove clock gates as enables, each register with its clock, but the
       documents do not settle that a register behind a copy is matched to
       its RTL gate.
     - Medium
     - Section 8 of the specification states the copies before the flow
       changes: cell, names, enable and test enable on the original's
       nets, the original serving its first region, no logic of their own,
       and the count by region. The RTL keeps its 36 wrappers. The build
       stops if a copy's enable or test enable is on any other net.
     - Sign-off's equivalence, RTL comparison, structure check and
       gate-level simulation on a trial's clock tree database, then in the
       next clean run. The first part was run: on trial T8's clock tree
       database (136 gate instances) structure, equiv, crossings, rtl and
       gatesim passed, as on C6's (``--only``, *Trials T8 to T8d on a regional clock tree*,
       section 3).
   * - RT-10
     - A copy made with its test enable open or tied low repeats item DR-7
       for one region: its registers shift only while the functional
       enable happens to be 1. The flow's timing reports would not show it.
       ``test_mode`` reaches no clock cell, so the copies do not change
       it.
     - Low
     - The build stop of RT-9. The chains are stitched by clock leaf after
       the copies exist, as now (specification, section 11).
     - Own scan shift simulation through every chain on the trial's
       netlist and in the next clean run. The first part was run: it
       passed on the netlist of trial T8's clock tree database, all 32
       chains (*Trials T8 to T8d on a regional clock tree*, section 3).
   * - RT-11
     - The power target is below 51.9 mW. C6 drew 55.2 mW, of which the
       SLVT tree buffers and pads took 7.3 mW (*Run C6 and the second clock tree attempt*,
       section 4). The plan keeps every level SLVT, leaves included (C5's
       1,662 ``BUFx12`` SLVT leaves drew 4.55 mW, 0.70 mW of it leakage,
       *Trials T6 and T6b on C5's routed tree*, section 1). On C6's figures, dropping its 597 pads (0.99 mW) leaves about
       54.2 mW. The plan adds about 100 gate cells, whose clock pins
       toggle in every cycle, and the added wire of RT-1, which is
       free-running.
     - High
     - LVT for the two levels below the copies and roots, in every region
       alike. Making those levels SLVT took the latest register from 400.2
       to 386.9 ps (trials K4 and K5, placement estimates, *Trials K1 to K7
       on a clock tree built from its pins*, section 3), so the budget of RT-1 must carry about
       13 ps more. The plan states a power budget for the clock network.
     - Trial on C6's placement with LVT lower levels: latency as in RT-1.
       Sign-off's power on the bench workload in the next clean run (below
       51.9 mW), with the clock network by cell class.

Not counted as faults: the cell count (the clock tree stage of T8 left
46,901 cells against C6's 47,840, and the target after the ECO is 54,000),
the IR drop (the gates leave the centre, where C5's VSS peak stood) and
hold at the enables of the copies (RT-8).

5.1 Fixes taken and covers run
------------------------------

The regional tree went into the flow at commit a49a289 (specification,
sections 8.2 and 8.3). The trials are T9 to T9c on C6's placement (*Trials T9
to T9c on the clock regions*, sections 1 to 3); T9c is the committed stage, and its figures are
the own clock report on a fresh global route of its clock tree database.
The clean run at that commit, C7, gives the rest (*Run C7 and the third clock tree
attempt*, section 1). The table says for each case what was done and what was
run; where a cover has not been run, it says so.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Item
     - Fix taken
     - Cover run and result
   * - RT-1
     - Eight regions from the floorplan (five gaps of the macro band, three
       logic-band columns); each region has its own feed buffer halfway to
       its point, so no path runs out and back. The binary tree is gone:
       port, centre, feed, bank, gate copy or root, two levels.
     - T9c: gates and copies at 183.1 to 245.3 ps (budget about 267 ps),
       latest register 366.1 ps at SS (budget about 382 ps). Routed: run
       C7.
   * - RT-2
     - The balance sizes the feed buffers from a table measured on
       placement estimates (each size read, not assumed), and corrects the
       sizes once from one read of the global route; no rounds.
     - T9c: the stage's global route read the regions 6.7 to 71.8 ps later
       than estimates; after the correction the regions' latest registers
       lie at 298.9 to 356.6 ps on that route. The near regions were
       already at the smallest feed that keeps 60 ps of slew, so the
       balance could not slow them further. Routed against the stage's
       figures: run C7.
   * - RT-3
     - A bank level in every region; both lower levels below every copy
       and root, however small.
     - T9c: 10,195 ``clk`` registers pass seven cells and 5 port
       registers six (their leaf clocked one buffer early, section 8.3);
       every macro clock pin seven.
   * - RT-4
     - Not taken: the balance is judged at SS only.
     - T9c at FF: 166.5 / 209.0 / 258.6 ps, skew 92.1 ps (at SS 98.3
       ps). The port registers' distance from the mean at SS, TT and FF:
       sign-off's clock check in C7.
   * - RT-5
     - Not taken: no bound on the spread between the copies and the root
       of a region is stated or enforced.
     - T9c: the registers of one region spread by 8 to 61 ps at SS on the
       stage's global route, which now sets the skew. Hold cells and hold
       after the ECO: C7.
   * - RT-6
     - The clones and repeaters on the global route (80 ps) cover every
       tree buffer below the copies and roots, channel regions included.
     - T9c: two buffers of the policer channel's region cloned; worst
       clock-pin slew 31.2 ps at SS on the stage's global route. The
       legalizer's moves of the region-point cells were not reported.
       Sign-off's slew limits: C7.
   * - RT-7
     - A region with a macro clock pin gets a root buffer, even without
       free-running registers, and a second-level buffer of its own at the
       macro pins; the stage stops if a copy drives a macro.
     - T9c: the six macro clock pins pass seven cells, none behind a gate,
       at 294.4 to 333.4 ps. Gate-level simulation and hold at the macro
       inputs: C7.
   * - RT-8
     - The stage reports setup and hold at every gate's and copy's enable
       pin. Register cloning for a missed enable was not needed and is not
       in the flow.
     - T9c: worst setup +95.3 ps and worst hold +99.3 ps at the 115 enable
       pins after the stage's repair, on placement estimates. Routed: C7's
       sign-off slack check.
   * - RT-9
     - Section 8 of the specification states the copies; the stage stops
       if a copy's enable or test enable is on another net than the
       original's, or if a copy drives anything but buffers and registers.
     - Sign-off's equivalence, RTL comparison, structure check and
       gate-level simulation: C7.
   * - RT-10
     - As RT-9; the chains are stitched by clock leaf after the copies
       exist.
     - Own scan shift simulation through every chain: C7.
   * - RT-11
     - The two levels below the copies and roots are LVT; the levels above
       stay SLVT. No power budget for the clock network is stated.
     - Sign-off's power on the bench workload: C7.


Run C7 (``make signoff`` at commit a49a289; *Run C7 and the third clock
tree attempt*, section 1) ran the covers that the table leaves to it:

- RT-1: latest ``clk`` register 368.9 ps at SS on the routed extraction
  (target at most 400 ps), gates and copies at 175.3 to 255.4 ps. Covered
  and met.
- RT-2: the gates and copies arrive over 80.1 ps on the routed extraction;
  the near regions had the smallest feed that keeps 60 ps of slew, so the
  balance could not close the regions. Open (skew 109.3 ps at SS).
- RT-4: sign-off's clock check put the port registers within 41.2, 39.2
  and 39.4 ps of the mean at SS, TT and FF (limit 55.6 ps). Covered and
  met, although the balance is judged at SS only.
- RT-5: 2,344 hold cells, 1,078 of them from clock difference (median
  57.2 ps); hold at FF after the ECO -2.4 ps at one endpoint whose launch
  and capture registers hang below two copies of one region, 65 ps apart.
  Open: the case's fix was not taken.
- RT-6: every slew and capacitance item of sign-off passed (worst 272.6 ps
  at SS, on a data net); clock-pin slew 21.8 ps at TT. Covered and met.
- RT-7: gate-level simulation passed (its twelve tests from four initial
  states each); the macro clock pins at 288.2 to 315.6 ps; 5 hold cells at
  macro inputs and no hold miss there. Covered and met.
- RT-8: no enable pin of a gate or copy is among sign-off's timing misses.
  Covered and met.
- RT-9 and RT-10: equivalence, RTL comparison, structure, crossings and
  gate-level simulation passed on the netlist with the 79 copies, and the
  own scan shift simulation through every chain. Covered and met.
- RT-11: 51.77 mW on the bench workload (below 51.9 mW), the clock network
  4.19 mW (C6 7.4 mW), leakage 1.28 mW. Covered and met; no budget for the
  clock network was stated.

Run C8 (``make signoff`` at commit 90fa27a, release 1.2; *Run C8 and
release 1.2*) built the same clock tree database as C7, byte for
byte, and ran every cover again with the ECO's insertion step:

- RT-1: latest ``clk`` register 368.7 ps at SS. Covered and met.
- RT-2: gates and copies over 80.1 ps; skew 109.2 ps at SS. Open.
- RT-4: port registers within 41.1, 39.2 and 39.4 ps of the mean at SS,
  TT and FF. Covered and met.
- RT-5: 2,344 hold cells from the routing stage (1,079 from clock
  difference, median 57.0 ps) and 2 from the ECO; hold at FF -2.4 ps
  before the ECO and +7.6 ps after it, with no clock cell swapped. The
  miss that RT-5 predicted is met by delay cells, not removed at its
  cause: the case's fix was not taken, and the skew stays open.
- RT-6: every slew and capacitance item passed (worst 273.0 ps at SS);
  clock-pin slew 21.8 ps at TT. Covered and met.
- RT-7: gate-level simulation passed; the macro clock pins at 287.8 to
  315.4 ps; no hold miss at the macro inputs. Covered and met.
- RT-8: no enable pin among sign-off's timing misses (there are none).
  Covered and met.
- RT-9 and RT-10: equivalence, RTL comparison, structure, crossings,
  gate-level simulation and the own scan shift simulation passed.
  Covered and met.
- RT-11: 51.77 mW on the bench workload, clock network 4.19 mW, leakage
  1.28 mW. Covered and met.

6. Review of the unpoliced-profile ECO (release 1.3)
====================================================

The plan of release 1.3's functional ECO was reviewed from the
requirements, the locked limits, the interface specification (sections
4.4, 8.3, 9.2 and 13), the specification (end of section 3 and section
14), the RTL edit of the policer and the RTL that it relies on (compare,
forwarding, verdict and core registers), the ECO stage's script and make
rules as first written, the ECO's sign-off configuration, the synthesized
and signed netlists of release 1.2 (run C8) and the patched RTL
resynthesized by the flow's script. Of the patch, the RTL part (equal to the edit reviewed), the list of its
directed cases and the profiles that they load were read; its reference
model, model tests and the rest of the testbench were not reviewed. The
ECO stage's run report did not exist yet and was not read. No bench run,
sign-off check or ECO stage was run for this review.

Two things were run. The next-state functions of the six edited registers
were proved equal (Yosys, SAT, registers cut) to those of the resynthesized
patched RTL, on C8's synthesized netlist and on its signed layout netlist,
each with the gates of section 14.2 of the specification and with those of
the ECO script: all four proofs pass. Three variants that must fail do (QN
read as the register's value, CIR and CBS bits in place of CIR and PIR, and
no edit), and four unedited S5 registers of the policer (reason bit 1,
hit way and the two write flags) prove unchanged. Timing
was read on C8's signed database with its extracted parasitics, one corner
at a time: the clock arrivals of the source and edited registers, the
setup path into ``reason_s5_q[0]`` at SS and the hold paths into the six
edited D pins at FF. The following table gives the cases that fail or are
left open under the plan as written.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - UP-1
     - ``reason_s5_q[0]`` has 22.3 ps of setup at SS on C8. Its D net runs
       36 um along one row from a ``NAND2x1`` SLVT, which reaches the pin
       with 110.9 ps of slew, and the flop's setup time there is 54.7 ps.
       An ``AND2x2`` LVT adds 23.5 to 25.9 ps at SS with a sharp input and
       30 to 36 ps behind a 40 ps slew (Liberty), so a gate beside the
       register, as section 14.4 places it, behind 111 ps of slew, takes
       more than the budget of about 20 ps.
     - Medium
     - The gate stands beside the driver, as an ``AND2x4`` SLVT, and drives
       the 36 um itself: the ``NAND2x1`` loses its wire and the flop gets a
       sharp D slew, which also shortens its setup time. Section 14.4
       states the place and counts the setup time in the budget.
     - ECO stage report, edited endpoints at SS in mode ``func``; sign-off
       slack (setup, ``func``, SS) on the ECO's layout. Run C10: the gate
       stands beside the old driver as an ``AND2x2`` LVT; setup at SS 18.8
       ps before and 20.3 ps after on sign-off's parasitics of the database
       that the stage kept (*Run C10, the first clean run for release 1.3*,
       section 2.2). No signed ECO layout yet.
   * - UP-2
     - The edit adds paths that release 1.2 does not have, from
       ``hit_way_q`` and ``reason_q[0]`` and ``[2]`` of the compare stage
       through two or three new cells, and section 14.4 gives the hold of
       the old paths only. At FF on C8 the compare registers are clocked at
       144.7 ps and the S5 registers at 208.6 to 210.3 ps, so with 6.6 ps
       of pessimism removed, 8 ps of uncertainty and 4.2 ps of hold time
       the QN edge of ``reason_q[2]`` (about 193 ps) must take 22 ps to
       reach ``reason_s5_q[2]``. The new ``NAND2x1`` and ``AND2x2`` LVT
       take about 23 to 27 ps at FF, which leaves a few ps, under the
       stage's own hold target of 6 ps. The colour path through the
       select's way input comes to about +10 ps.
     - Medium
     - Section 14.4 times the new start points at FF in both modes. Hold
       margin is added on the new early branches (a delay cell on the keep
       gate's ``reason_q`` input or on the select's way input, whose setup
       is far from critical), never at a D pin, and such cells are counted
       in the goals.
     - ECO stage report, paths from the source registers at FF in both
       modes; sign-off slack (hold, ``func``, FF). Run C10: delay cells on
       both reason gates' side inputs; hold at FF after 46.1 and 39.4 ps,
       paths from the source registers 24.4 ps (``func``) and 46.1 ps
       (``shift``), on the kept database (record of run C10, section 2.2).
       No signed ECO layout yet.
   * - UP-3
     - Section 14.2 and the configuration's goal comment count 33 cells
       (NAND4, NOR4 and NAND2 detectors over 32 bits, a select of two
       cells and an inverter) and 106 nets. The ECO script builds 31 cells
       (an AND4 tree for each rate, an ``AO33`` select and two inverters)
       and touches 104 nets. Both forms equal the patched RTL, but the
       specification does not describe the netlist that is signed off.
     - Low
     - Section 14.2 and the goal comment give the script's structure and
       counts.
     - Frozen check figures ``cells_added`` and ``nets_rerouted`` against
       section 14.2. Section 14.2 and the goal comment now give the
       script's structure; run C10's diagnostic sign-off counted 33 cells
       added (31 gates, 2 delay cells) and 173 nets rerouted, of which the
       stage routed 107 (goal 120: missed); run C11's recorded sign-off
       counted 33 and 167, of which the stage routed 106 (missed); run
       C12's counted 33 and 156, of which the stage routed 106
       (missed, listed in the pending list).
   * - UP-4
     - As first written, the make rule of the ECO stage passes
       ``ECO_INPUT`` and ``ECO_OUTPUT`` and waits for ``edit.odb``, while
       the script reads ``ECO_UNPOLICED_INPUT``, whose default is an
       ``eco_final`` database in the ECO's own build folder, which is never
       written, and writes ``eco_unpoliced.odb``.
     - Medium
     - One variable for the start database (release 1.2's ``eco_final``)
       and one output name, shared by the rule and the script.
     - ``make unpoliced`` from an empty build folder, then the frozen check
       against release 1.2's ``eco_final``. Fixed at 30d07ce. In run C10
       the stage read its input by those names; ``make unpoliced`` did not
       complete (its route's stale count), and frozen passed on the kept
       database against C10's ``eco_final`` (diagnostic sign-off).
   * - UP-5
     - Interface section 13.3 leaves the rates free for a check issued
       during the ring access. With CIR and PIR written from 0 to non-zero
       while checks are in flight, a check decided at the zero pair takes
       no tokens and one at the new pair may take them, so every later
       colour of that binding depends on which it was. A refresh of the set
       during the access refills at either pair and shows nothing at the
       ports. A bench whose model picks one value passes or fails with the
       phase of the simulated clocks.
     - Medium
     - The bench keeps every state of the way that the landing edge allows,
       refreshes included, drops those that the verdicts rule out, and
       asserts the rules of section 13.3 (the old pair before the request
       is taken, the new one after the answer, no return to the old one).
       The patch as read does this for one watched way.
     - Patched bench run ``adjacent``, case of one rate written from 0 to
       1,500 and back with checks in every slot. The patched bench, this
       run included, passed (16 of 16) in sign-off's bench check of run
       C10's diagnostic sign-off and in CI's bench of the ECO's
       configuration.
   * - UP-6
     - The cases that the change lists use profiles with both rates 0 or
       both above 0. A profile with one rate 0 is policed (interface,
       section 13.1), and without such a case a mutant that turns the
       rule's OR into an AND survives. A profile whose only rate bit is bit
       15 is in no case, so the bench alone would not catch a detector
       gate of the netlist on a wrong bit.
     - Low
     - The patch as first read loads (CIR, PIR) = (0, 1), (1, 0),
       (0, 1100) and (3, 0). The patch now also loads (0x8000, 0) and
       (0, 0x8000) in run ``basic`` after its unpoliced cases, and fails
       the run if any of their verdicts is unpoliced; the netlist's
       detectors also rest on equivalence.
     - Patched bench runs ``adjacent`` and ``basic``; mutants and coverage
       at the locked bars on the patched design; equiv on the ECO's
       layout. Run C10's diagnostic sign-off (before the 0x8000 case):
       bench (16 of 16), mutants (96.7% and 95.0%), coverage (100% of
       lines, 98.6% of branches) and equiv passed. With the 0x8000 case,
       sign-off's bench of the ECO's configuration passed 16 of 16 on the
       patched copy, and failed run ``basic`` (colour 3 where the model
       gives red) on a copy whose zero detector read CIR bits 0 to 14 only.
   * - UP-7
     - After a core reset every burst is 0, and the unpoliced checks of a
       binding cap its Tc and Tp at 0 (interface, section 13.2). A host
       that turns policing on in the order that section 13.2 gives (PIR,
       then CIR) while CBS and PBS are still 0 gets Tp = min(0, ...) < B,
       so every check of the profile is red until PBS is written.
     - Low
     - Section 13.2 gives the order CBS and PBS, then PIR, then CIR, and
       says that policing starts from the tokens that the unpoliced checks
       left.
     - Patched bench case of rates written from zero to non-zero, once
       with the bursts written first and once with bursts of 0. The patched
       bench passed (16 of 16) in run C10's diagnostic sign-off; whether it
       holds both forms of this case was not read again.
   * - UP-8
     - Section 13.3 (rates written from 0 to non-zero) says that the first
       policed check refills the ticks since the binding's last check,
       refresh or setup. A check of that binding that stops at steps 2 to
       4 (a MAC mismatch) writes nothing and keeps the old stamp, so the
       refill counts from the last passing check.
     - Low
     - "Since its last passing check, refresh or setup".
     - Patched bench case with a MAC drop of the binding before its first
       policed check. The patched bench passed (16 of 16) in run C10's
       diagnostic sign-off; whether it holds this case was not read again.
   * - UP-9
     - Section 14.3 says that no scan connection changes. Of the 67 source
       registers, 51 drive their chain successor's scan input from the same
       QN net that gains a detector load, and the stage routes those nets
       again, so the shift-mode hold of those chain links is no longer C8's.
     - Low
     - Section 14.3 says so, and the stage reports shift-mode hold at FF on
       those links.
     - ECO stage report, paths from the source registers in mode
       ``shift``; sign-off slack (hold, ``shift``, FF); own scan shift
       simulation on the ECO's netlist. Run C10: shift-mode hold at FF of
       the paths from the source registers 27.5 ps before and 46.1 ps after
       (kept database, sign-off's parasitics); the scan shift simulation on
       the ECO's netlist did not run.

Not counted as faults: the netlist identities and their polarity (the
flops hold the RTL value at D and give its complement at QN, in synthesis
and as the scan flops of C8, and bits 0 to 31 and 80 to 111 of
``rates_s3_q`` are the CIR and PIR of ways 0 and 1); way 0 when both ways
hit, in the RTL and in the edit; the bypass and forwarding, in which the
decision and the refill read the same S3 rate register in every case,
with each way's profile number taken from the earlier operation's S5 row
when the sets match; a profile write landing at r + 1, which is forwarded
into the lookup and gives the statements about edge L in section 13.3;
refreshes and updates, which the change does not reach; the verdict's
action (forward for reason 0 and colour 3) and the count in CNT_FWD;
profiles cleared by the core reset. In shift mode the new gates feed only
functional D inputs and lie off the chains, and they reach no control
output, so the scan shift simulation and the four-state reset check of the
ECO's netlist still run but do not exercise them; their function rests on
equivalence and gate-level simulation. The frozen check compares only
cells with signal pins, so taking out and putting back the fill moves or
removes no compared cell, and the goals of 40 cells and 120 nets hold for
31 or 33 cells with room for the delay cells of UP-2.
