..  ==========================================================================
..  design_review.rst : faults found in the plan of pac and their fixes
..  ==========================================================================

========================
Hearst-PAC Design Review
========================

Hearst-PAC (block ``pac``) was reviewed as a plan before any design work,
against the customer's requirements alone. Each case was worked step by step
through the plan: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's
own hazards. Only faults shown by a failing case are kept. The fixes are part
of the Hearst-PAC Design Plan and the Hearst-PAC Interface Specification.
Faults found later in the design and the flow are listed in section 4.
Those found in the plans of later revisions are listed by revision: the
125 MHz grade in section 5, the spare cells and the metal-only change in
section 6, the low-power revision in section 7, version 2 in full layers
in section 8 and its recovery in section 9. Section 10 gives a fault of the
register port's reset found after release 1.5.

Bench runs are named by the testbench's ``+test`` argument. Layout findings
are covered by the floorplan check that CI runs
(``scripts/check_floorplan.py``), by the route stage of CI, by the grid,
macros and electrical checks of sign-off, and by placed and routed timing at
ss_100C_1v60 kept in ``runs/``. The four-state simulation
(``make fourstate``), the equivalence proofs of the netlists against the RTL
(``make equiv``) and the mutant check (``make mutants``) cover the rest.

1. Findings on the plan
=======================

The faults found in the plan are listed below. R1 to R10 are serious, because
each loses or corrupts corrections or stops the layout from closing.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Back-to-back lines. The next line's capture starts about 230 cycles
       before the previous line's update, but the sector counter advanced at
       update. Line 31 of a frame then went into sector 0, every later line
       into its neighbour's sector, and a full frame set the wrap flag.
     - serious
     - The sector is taken at a line's first beat together with any pending
       ``frame_start``, and travels with the line as a tag to the update
       stage and ``corr_sector``.
     - ``+test=frames``, with ``frame_start`` before a first beat, on the
       same edge, and during capture, correlation and update of the
       previous line
   * - R2
     - ``corr_ready`` held low for about 5,000 cycles. Capture kept taking
       lines with ``s_axis_tready`` high, and the single pair store of the
       aperture integrator was overwritten or peaks were dropped.
     - serious
     - A line's correlation waits until the pair store is free, so the window
       banks stay full and ``s_axis_tready`` falls after one more line (see
       D1 for how this replaced the first fix).
     - ``+test=backpressure``, ``corr_ready`` low for several line
       intervals, no line lost or altered
   * - R3
     - Clipped full-scale samples give equal correlation at every lag, the
       tie rule picks the lag -8 and the full-range estimate was accepted.
       All-zero samples with a threshold of 0 did the same. The error was
       integrated into every later element.
     - serious
     - A peak at lag -8 or 7 is rejected, as one below the threshold is.
     - ``+test=edges``, with clipped, all-zero and monotonic channels and a
       threshold of 0
   * - R4
     - First beat after idle. With capture's clock stopped and
       ``s_axis_tready`` high, beat 0 completed its handshake into an
       unclocked register, so the first line after every idle period was
       discarded as a framing error.
     - serious
     - ``s_axis_tready`` is high only while capture's clock runs, and a
       valid beat restarts the clock.
     - ``+test=idle``, with idle gaps of 0, 1, 2 and many cycles, and the
       idle power check of the routed design
   * - R5
     - ``rst_n`` one cycle after the acknowledge level entered the
       ``reg_clk`` synchronizer cleared the read data, and a read of 0 was
       acknowledged while the core was in reset. ``reg_rst_n`` during a
       request could write a partly cleared address or data word.
     - serious
     - The address, write data and read data holding registers have no
       reset, and the ``reg_clk`` acknowledge synchronizer is held clear
       while the core is in reset.
     - ``+test=resets`` and ``+test=regport``, each reset alone in every
       cycle of a read and a write, and the first access after each reset
   * - R6
     - SRAMs turned a quarter. Their supply is reachable only as met4 ring
       stripes fenced by met3 and met4 obstructions. Turned, those stripes
       ran parallel to any met5 strap, and the plan had no met5 at all.
     - serious
     - Unrotated footprint in mirror orientations only, with east-west met5
       supply straps across every macro. met5 carries supply only.
     - sign-off grid and macros checks, ``scripts/check_floorplan.py``
       (macro orientation, routing layers)
   * - R7
     - One row of macros across the core needed 360 + 5 x 416.54 + 4 x 60 =
       2,682.7 um of a 2,682.3 um core. The eastmost data pins sat against
       the core edge, and read-data routes over 340 um broke the SRAM's
       27.6 fF output limit.
     - serious
     - Upright outline with two macro columns and a channel facing every
       port 0 edge.
     - ``scripts/check_floorplan.py`` (macros in the core, port 0 facing a
       channel), sign-off electrical check
   * - R8
     - Lanes, peak pickers and crossbar, 81 to 90% of the cells, in one
       0.93 mm2 channel gave 72 to 91% local density, with the west strip at
       13 to 15%.
     - serious
     - Lanes spread over the three channels and the west strip, no
       region planned above 65%.
     - ``scripts/check_floorplan.py`` (density of each region, no cells in
       the column gap)
   * - R9
     - Peak pickers grouped at the channel's west end, 1.9 mm from lane 3.
       Selection of 16, 1.9 ns of wire, a 25-bit add and a compare in one
       cycle came to about 9.3 ns against 7.3 ns.
     - serious
     - Each picker sits beside its lane, and the selected carry-save pair is
       registered before the add.
     - placed and routed timing at ss_100C_1v60 in ``runs/``, with the
       worst paths
   * - R10
     - The SRAM's typical-only view limits its address and mask pins to
       0.04 ns. No cell meets that at the slow corner (``buf_16`` gives
       46 ps into the bare pin), so 130 pins failed the slew check.
     - serious
     - A strong driver at each pin, a copy of the view that holds the pins
       to 0.15 ns, which a ``buf_8`` meets, and the pins listed as macro pins
       in the sign-off configuration with the reason. The tied port 1
       address pins are listed with them.
     - sign-off electrical check, slew of the listed pins in ``runs/``
   * - R11
     - Samples of +2046 and +2047 round to +512, which wrapped to -512 in
       10 bits.
     - minor
     - Saturation at 511, in the RTL and the reference model.
     - ``+test=edges`` with full-scale samples
   * - R12
     - A window start of 100 read the next channel's samples, and one word
       address wrapped into another channel.
     - minor
     - Each start is clamped to 8 to 89 when written.
     - ``+test=regport``, writing 0, 7, 8, 89, 90 and 127
   * - R13
     - A 33rd line in one frame was added into sector 0.
     - minor
     - Lines past the 32nd of a frame are counted and flagged and leave the
       table unchanged.
     - ``+test=frames`` with 34 lines in one frame
   * - R14
     - Lanes and scan chains were sized for L = 4, while the plan's own cell
       estimate gives L = 5 (71,500 synthesized, 86,000 placed) and about
       12,000 ``clk`` flops against 9,600 of chain capacity.
     - minor
     - Regions and chains sized for five lanes, the chain count taken from
       the synthesized flop count (see L4).
     - cell and flop count of the first synthesis in ``runs/``,
       ``scripts/check_floorplan.py`` (chain count and length)

2. Cases settled by the interface specification
===============================================

Four later cases left the outcome open in the plan. The Hearst-PAC Interface
Specification now defines each of them, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The sign of a correction was undefined, so the loop with the front
       end could run the wrong way and diverge.
     - serious
     - A positive value means the element's echo is late, and the front end
       reads that channel later by the value over 16 samples. GAIN is
       unsigned with ``g = G / 256``, and the loop converges for GAIN 1 to
       256 (sections 1.3 and 2.6).
     - ``+test=loop``, a closed-loop convergence run in the bench
   * - C2
     - A core reset in mid-frame restarted the sector count, so the later
       lines of that frame went into the wrong sectors.
     - serious
     - After ``rst_n`` the sector is unknown, and lines are discarded with
       STATUS.NOSECTOR until a ``frame_start`` (sections 2.1 and 5.1).
     - ``+test=resets`` with a core reset in mid-frame
   * - C3
     - GAIN, WINDOW or THRESHOLD written during a line could mix two
       settings in one profile.
     - minor
     - The three settings are latched at the line's first beat and travel
       with the line (section 2.2).
     - ``+test=settings``
   * - C4
     - The outcome of a table clear during an update was undefined, so a
       correction stream could carry values from both sides of the clear.
     - minor
     - New first beats are held off, lines in flight finish their update and
       stream, then the table is cleared, and CONTROL.CLEAR reads 1 until
       the clear is done (section 4.3).
     - ``+test=clear``

3. Change from the plan
=======================

The interface specification introduced one deviation from the reviewed plan,
given below. It was checked against R2, the only finding that it touches.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - Case
     - Change
     - Severity
     - Reason
     - Covered by
   * - D1
     - ``s_axis_tready`` no longer waits at a first beat for the pair store
       to be free. The correlation of a line waits for it instead
       (Hearst-PAC Interface Specification, section 1.2).
     - none
     - With the first fix of R2 the next line could not start capture until
       the update stage had taken the previous line, about 170 cycles after
       its correlation, which lengthened every back-to-back interval. Now the
       interval stays ``1,024 + 48 ceil(252 / L) + 8`` cycles. R2 still
       holds, because the banks stay full while the correlation waits, so
       the stream stalls after one more line.
     - ``+test=workload`` for the interval, ``+test=backpressure`` for R2

4. Findings of later work
=========================

The faults below were found after the review, in the design and the flow.
L3 and L4 are serious, because each stopped the layout.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The update stage wrote its table read queue through a part-select
       with a scaled variable base. Simulated without delays, the write
       became a part-select with a negative offset, which reads as zero, so
       only slot 0 of the five was written and the ``frames`` run failed.
     - serious
     - The queue is written through a decoded slot select.
     - the mutant check's unmutated run (``make mutants``)
   * - L2
     - ``corr_last`` and ``corr_sector`` had no reset, so ``corr_last`` was
       unknown from reset release to the first correction beat.
     - minor
     - Both are reset to 0.
     - ``make fourstate``
   * - L3
     - Global routing overflowed in the column gap beside the table banks,
       with cells placed in the gap and the table port registers drawn into
       the west strip.
     - serious
     - The column gap has no rows and a hard placement blockage, so it
       carries routing only, and each bank's port registers are held in a
       band along its data pins.
     - route stage in CI (``make layout``, ``make check-route``)
   * - L4
     - Twelve scan ports gave eleven ``clk`` chains, too few for the
       synthesized ``clk`` flop count at 1,200 flops a chain, and the stitch
       stopped.
     - serious
     - The scan ports are widened to fourteen, thirteen chains on ``clk``
       and one on ``reg_clk``.
     - ``scripts/check_floorplan.py`` (chain count)
   * - L5
     - The core was sized from the netlist with a placed growth of 1.24, but
       the routed design, with its clock tree and hold buffers, was at 57.7%
       by the plan's definition. The floorplan check passed it, because it
       allowed 5 points either side and read the placed design.
     - serious
     - The core is sized from the growth measured up to the routed design
       (1.32), and the floorplan check reads the routed design and allows
       one point.
     - ``make check-floorplan``, and its ``short_core`` case in
       ``make test-check-floorplan``
   * - L6
     - Sign-off fed every met5 strap over its whole length, so the static
       drop did not include the strap's own resistance between the chip's
       joints at the west and east edges.
     - serious
     - The drop analysis is fed at the west and east end of every met5 strap
       of both nets, from the routed layout (``signoff/pac.sources.toml``).
     - sign-off ``ir``, and ``make check-power-sources``
   * - L7
     - Six mutants survived the testbench, four of them judged by reading
       the RTL only.
     - minor
     - The testbench checks every line's latency and interval exactly
       against the Interface Specification, section 2.7, and resets the
       core during a correlation. The clock gate and busy rules are checked
       from inside the RTL. Two of the survivors change no port and no gated
       clock edge in any run. Mutant 95 is proved equivalent at its module's
       ports. Mutant 22 is not equivalent at the scheduler's ports and is
       killed there by a bench of its own (L14), and runs find no effect at
       the block's ports. The design is unchanged.
     - the mutant check (``make mutants``, 28 of 30 and 18 of 20),
       ``make gate-rules``, ``make mutant-proofs`` (95 proved, 22 not
       equivalent) and ``make test-mutant-proofs``, runs record 04
   * - L8
     - The plan, the integration notes and the README gave about 85,000
       cells and counted the ECO's 4% from 86,000. Five lanes, the largest
       count that the specification accepts, place at about 70,000.
     - minor
     - The measured size is the planned one, and the ECO's share is counted
       from the routed base's standard-cell instances.
     - Hearst-PAC Design Plan, sections 1.3 and 6
   * - L9
     - The run table gave the grade's overflow as 0, while run 11 reported
       9.5% of the die above what detailed routing can fill, so a reader
       could not tell whether global routing had overflowed.
     - minor
     - Both measures of the router are given by name for the base and the
       grade: no overflowed gcell edge at the end of either global route,
       and 5.5% and 9.5% of gcells above what detailed routing can fill.
       The grade's routing margin is listed as open.
     - runs record 11, section 4, and note 6 of the run table
   * - L10
     - The grade's targets named the ceiling of 140,000 cells as planned.
     - minor
     - Every targets table names the ceiling as a ceiling, with the planned
       size of the Hearst-PAC Design Plan, section 1.3, beside it.
     - README, runs record 11
   * - L11
     - The README was long, with two pictures, run times and the notes
       behind its figures.
     - minor
     - The README gives the design, one picture, a targets table for each
       revision, the releases, the open items and the build. The rest is
       in the Hearst-PAC Integration Notes, section 9, and in runs/.
     - README
   * - L12
     - The lock lines of release 1.0's excerpts named a path outside the
       repository.
     - minor
     - The path is elided and marked so. ``make check-excerpts`` fails on
       an absolute, parent or home path in any committed excerpt, and
       release 1.1 was run beside the project's checkout, so its lock check
       compared the locked files.
     - ``make check-excerpts`` and ``make test-check-excerpts`` (CI)
   * - L13
     - Mutants 22 and 95 were judged unchanged by simulation alone.
     - minor
     - Each mutated module is proved against its frozen version at its own
       ports. Mutant 95 is equivalent, and mutant 22 is not equivalent at
       the scheduler's ports and is listed as killable there. The design
       and the bench are unchanged.
     - ``make mutant-proofs``, ``make test-mutant-proofs`` (CI), runs
       record 04, section 4
   * - L14
     - Mutant 22 survived, and the module proof showed it killable at the
       scheduler's ports (``lane_phase[1]`` high while idle).
     - minor
     - Lockstep and two-state runs of the bench's runs and of random
       traffic find no effect at the block's ports, since every word that
       the mutant loads is replaced before a lane uses it. A bench of the
       scheduler alone checks ``lane_phase`` after every gated-clock edge
       and fails on the mutant. The sign-off score counts only the block's
       bench, so mutant 22 stays a survivor there.
     - ``make sched-bench`` and ``make test-sched-bench`` (CI), runs
       record 04, section 5
   * - L15
     - The README gave "met" for maximum transition.
     - minor
     - Each revision's table gives the worst transition, its pin and its
       corner, from the release run.
     - README
   * - L16
     - The README had grown to 13,600 characters with a targets table for
       each of five revisions.
     - minor
     - The README opens with the design and one picture, and gives one
       targets table with a column for each revision. The tables of each
       revision, the release list, the run times and the open items in
       full moved to the Integration Notes, sections 9.4 to 12.
     - README
   * - L17
     - The metal revision's bench did not read STATUS on the edge on which
       REJECTED first sets, which the specification's read rule covers.
     - minor
     - The bench finds that edge by a search over the reset lag and
       expects the old value there and the new one an edge later. A wrong
       register file that returns the new value on that edge fails only
       this case.
     - ``make test-metal-rejected`` (CI), seven wrong copies

5. Findings on the 125 MHz grade
================================

The plan of the 125 MHz grade (Hearst-PAC Design Plan, section 7) and its
locked limits were read against the requirements for faults of budgets,
limits and mode changes. G1 to G3 are serious, because each would let the
grade miss its outline, its timing or the base's behaviour unseen.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A drop-in die. The base's core holds its routed cells at 55%, where
       one point of utilization is about 16,200 um2, 1.8% of the cell
       area. Synthesis for 8 ns, repair to 1.0 ns of transition and 60 ps of
       hold margin were expected to grow the cells by more than that. Growth
       of 5% gives 57.8% in the base's die and 10% gives 60.5%, and taking
       utilization as a result would relax the 55% target.
     - serious
     - The grade keeps the 3:2 outline at 55% within one point, with its
       core sized by the base's floorplan script from its own measured
       growth. Ports, pin edges and pin order stay the base's. The die joins
       the grade's locked limits once the netlist is settled.
     - the trial's growth, 1.325 to the routed design and 55.2% in the
       base's outline (run 09, ``r09_grade_trial``), and the floorplan
       check on the grade's routed design, 55 +/- 1%
       (``make grade-check-floorplan``), which reads 55.3% on the closed
       grade (run 11, ``r11_grade_closure``)
   * - G2
     - Useful skew for the loops. Estimated from the base's routed slacks at
       8 ns, the divider step stood at -1.48 ns, the fit accumulator at
       -1.18 ns and the reject counter at -0.62 ns. Each starts and ends on
       the same registers, so delaying their clock gains nothing. Borrowing
       0.8 ns for a lane's multiply-accumulate would exceed the 0.6 ns skew
       limit.
     - serious
     - Useful skew is kept to paths between different registers, within
       0.6 ns with the tree's measured skew. A loop that the trial shows
       short gets a change of the RTL that is exact in every cycle (see
       G3). In the trial the placement's repair rebuilt the divider step
       and the counters, and every class met 8 ns, so neither was used.
     - the trial's worst paths by class (run 09, ``r09_grade_trial``), and
       the project's skew measurement on the grade
       (``make grade-check-clock-tree``), 0.342 ns over every sink on the
       closed grade, where every class met 8 ns with no skew borrowed
       (run 11, ``r11_grade_closure``)
   * - G3
     - An unchecked grade patch. A reject counter split into two
       halves with a registered carry lags by one cycle after each wrap of
       the low half, so a REJECTS read in that cycle is 65,536 low. The
       goals are bounds, the bench never reaches 65,536 rejects, and the
       grade's netlist would be proved equal only to the patched RTL.
     - serious
     - Each patched module is proved sequentially equivalent to its frozen
       version at its ports, and the patched block runs in lockstep with
       the frozen block on the bench's stimulus, with the counters loaded
       near their wrap, comparing every output at every clock edge. No
       patch was needed, so the grade's RTL is the frozen RTL.
     - ``make grade-patch-checks``, and ``make test-grade-patch-checks``,
       in which the module proof fails on both wrong splits of the reject
       counter and the lockstep run fails on the split that loses its
       carry. The lockstep run passes the split that lags by one cycle,
       because the bench reads REJECTS once, long after its last count;
       only the proof catches that patch (Hearst-PAC Test Cases)

6. Findings on the spare cells and the metal-only change
========================================================

The plan of the spare cells and of the metal-only change (Hearst-PAC Design
Plan, section 8) was read against the release process, the sign-off
command's frozen table and the kit's layers. M1 is serious, because it would
leave the next stepping's database in no release.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Adding the spare stage to ``pac_eco`` makes ``make`` rebuild the next
       stepping with about 700 more instances and a new GDS, so the
       database and count of release 1.1 could no longer be rebuilt, and a
       metal-only change would rest on a database that no release holds.
     - serious
     - ``pac_eco`` stays as released. The spares form the revision
       ``pac_eco_spares``, started from ``pac_eco``'s final database and
       frozen against it except the spares, with the hold and transition
       cells and the spares counted together against the base's 4%.
       ``pac_metal_eco`` starts from it.
     - the byte-identity of the released builds in the release record, the
       frozen check of ``pac_eco_spares``, and ``make check-spares-changes``
   * - M2
     - A frozen table in a limits file: a configuration that includes it
       cannot set another start, and sign-off stops with the start set
       twice.
     - minor
     - Each configuration sets its own frozen table, and no limits file
       holds one.
     - ``signoff validate`` of ``signoff/pac_eco_spares.toml`` and
       ``signoff/pac_metal_eco.toml``, and their whole runs
   * - M3
     - A used spare keeps its spare name. The scan check's exclusions find
       spares by ``spare_*``, so a change that left the new flop out of its
       chain would still pass.
     - minor
     - Every used spare is renamed after its register or function, which
       changes no mask, and exclusions name unused spares only.
       ``make check-metal-eco-changes`` fails on a used spare with its
       spare name.
     - ``make metal-scan-shift-sim`` and ``make test-metal-scan-shift-sim``,
       which fails on a netlist with the new flop left out of its chain and
       on a chain table without it, and ``make test-check-metal-eco-changes``
   * - M4
     - Every signal pin of a sky130hd cell is on li1, so each new connection
       and each removed tie changes an mcon cut, and freezing li1 and mcon
       by layer would fail at every reconnected pin.
     - minor
     - The change lies in mcon, met1 to met4 and their vias. Cells and fill
       are held as base layers, and met5 and via4 by layer.
     - the frozen check of ``pac_metal_eco`` (base layers, met5 and via4),
       and ``make check-metal-eco-changes``
   * - M5
     - A chain hop across clocks in shift. If the new flop joins the chain
       of the ``reg_clk`` flops, the hop between the two trees misses hold
       in shift by their difference in insertion, and no group holds a
       lockup latch.
     - minor
     - The flop joins the chain of the register-file flop on its own
       ``clk`` leaf, right after it.
     - hold in shift at ff_n40C_1v95 in the sign-off run of
       ``pac_metal_eco``, and ``make metal-scan-shift-sim``

7. Findings on the low-power revision
=====================================

The plan of the low-power revision (Hearst-PAC Design Plan, sections 9 and
14) and its locked limits were read against the base's power breakdown, the
sign-off command's clock-pin slew and power items, the floorplan script and
the RTL of the units whose gates were to be narrowed. P1 to P6 are serious,
because each would let the revision miss its goal, its outline or the
base's behaviour unseen.

P10 to P13 were found on the signed-off revision, in its mutant tests, its
module proofs, its run record and its check scripts.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A tree built to 0.7 ns fails sign-off's clock-pin slew of 150 ps at
       tt. A tree built to 0.45 ns gave 207 ps at 4,393 pins, where the
       base's, built to 0.2 ns, gives 97.5 ps.
     - serious
     - The tree keeps the base's build target, and no saving is planned
       from it.
     - sign-off's clock items and ``make lp-check-clock-tree`` (CI), run 14
   * - P2
     - The planned parts did not reach the goal. A gated-off hold cycle
       saves the clock pin and the tree below the gate, not a whole flop
       cycle, so the two gating parts give at most 14.8 mW.
     - serious
     - The savings were recomputed for each stopped and each removed flop
       from the base's breakdown by unit, the resolved lane sums were added,
       and the goal was set at 95 mW.
     - ``make power-breakdown`` and ``make lp-power-breakdown``, run 14,
       and sign-off's power goal
   * - P3
     - Keys of ``[power]`` add up across files, so a configuration could
       set the idle window and pass on the base's RTL at about 3.5 mW.
     - serious
     - The lock sets mode ``func``, corner tt_025C_1v80, the workload run
       and the window from 0 to ``idle_end_ns``.
     - ``signoff validate`` of the lock, and the window in the power item's
       note of run 14 (0 to 156,040 ns of the run's 156,327)
   * - P4
     - The base's die with fewer cells falls below 54%.
     - serious
     - The revision sizes its 3:2 die from its own routed cells, and its
       ports, pin edges and pin order stay the base's.
     - ``make lp-check-floorplan`` and ``make lp-check-pin-table`` (CI),
       sign-off's frozen check, run 14
   * - P5
     - The listed enables stopped registers that must load: the update
       stage's held correction beat under backpressure, capture's two drain
       writes after TLAST, the aperture's grant, which turns on every edge,
       and a picker's estimate, which clears on a ready that a stopped
       clock holds.
     - serious
     - Every narrowed enable covers each cycle in which a register under it
       can change, with an assertion of that rule. The grant has a gate of
       its own with the base's enable, and the aperture's clock runs while
       any estimate is offered. The lockstep runs add random
       backpressure.
     - ``make lp-patch-checks`` and ``make test-lp-patch-checks`` (CI), which
       fail on the three wrong enables
   * - P6
     - The base's white-box gate rules name the base's enables and fail on
       the narrowed ones.
     - serious
     - The revision keeps its own gate rules in ``lp/gates``, and the locked
       testbench's black-box runs pass unchanged.
     - ``make lp-gate-rules`` (CI), which fails on the three wrong enables,
       and sign-off's bench
   * - P7
     - The enable-path budget left out clock-to-output and the gate's lead.
     - minor
     - The budget is about 6.1 ns for a unit gate under the trunk and
       8.0 ns for an inferred gate 0.5 ns above its flops.
     - sign-off's setup checks at the gates' enable pins at ss, run 14
   * - P8
     - A resolved product put a 20-bit carry-propagate add behind the Booth
       tree, and the synthesis estimate missed the product stage by 3.07 ns
       at ss_100C_1v60.
     - serious
     - The product pair stays carry-save and the running sum alone is
       resolved, with a start flag for each lag. This removes 2,115 flops
       in place of 3,600.
     - the synthesis estimate and sign-off's slack, run 14
   * - P9
     - With the base's functional constraints, synthesis inferred no clock
       gate at all. The delay limit on the reset ports also covers the
       paths through the synchronizers' clear arcs, and ``scan_en`` without
       an input delay leaves every register behind a unit gate untimed.
     - serious
     - For synthesis alone, the revision's functional constraints leave
       out that delay limit and give ``scan_en`` and ``test_mode`` the scan
       ports' budget. Layout and sign-off read them as the base's, since
       sign-off's port checks fail on a reset port without the limit.
     - the gate count of ``make lp-synth``, sign-off's sdc and constrained
       checks, run 14
   * - P10
     - Mutant 106 (a picker's ``value_valid`` without its reset) was called
       killed, but the pair lockstep shows it only with a reset shorter than
       a clock period, which the reset synchronizer never gives, and the gate
       rules only while ``rst_n`` is low.
     - minor
     - The mutant is proved equivalent to the revision's picker at the
       picker's ports under resets of at least 16 clock edges (Hearst-PAC
       Interface Specification, section 5.3). ``busy`` is compared ORed with
       the reset, since the block reads ``peak_busy`` only through enables
       that OR in the reset. The two tests that needed a shorter reset are no
       longer its test.
     - ``make lp-mutant-106-proof`` and ``make test-lp-mutant-106-proof``
       (CI), which finds the mutant when a reset may end before its first
       edge, and ``make test-lp-mutant-tests`` (CI)
   * - P11
     - The module proof of the lane and picker pair gave no answer within
       150 s, nor within 1,135 s of a longer run, so the resolved running
       sums had lockstep runs but no proof.
     - minor
     - A proof by induction relates each resolved sum to the frozen
       carry-save pair (sum plus carry modulo 2^25), each lag's start flag
       to the frozen ``first_b``, and the picker's resolved half value to
       the frozen add. It proves the pairs equal at every port from reset
       in about 130 s, with z3 as the solver.
     - ``make lp-pair-proof`` (CI and ``make signoff``) and
       ``make test-lp-pair-proof`` (``make signoff``), which finds the wrong
       lane patch apart in its state four steps after reset
   * - P12
     - Run 14 did not give the worst paths after routing, left 2,160 added
       buffers untraced, and named two routed utilization figures.
     - minor
     - Run 14, section 6, gives the added cells by class and stage, the
       hold buffers by unit and pin, the worst path of each mode, the
       classes that can be avoided with their savings, and one utilization
       figure, 54.2% on the signed-off layout. The hold buffers doubled
       mainly on scan links between flops under different inferred gates.
     - ``make lp-cell-classes`` and ``make lp-check-floorplan`` (CI)
   * - P13
     - The revision's patch checks and mutant tests were written as escaped
       shell inside make recipes, which could not be read or run alone.
     - minor
     - The logic is in scripts under ``lp/checks``, and the makefiles hold
       targets, inputs and calls. The outputs before and after were compared
       line by line with no difference but the times.
     - ``make lp-patch-checks``, ``make test-lp-patch-checks``,
       ``make lp-mutant-tests`` and ``make test-lp-mutant-tests`` (CI)

8. Findings on version 2 in full layers
=======================================

The plan of version 2 in full layers (Hearst-PAC Design Plan, section 10)
and its locked limits were read against the low-power revision's run
record, the floorplan script, the released revisions' flows and the
specification's revision table. A square outline for a second SoC was
planned first and dropped, because ten of these SRAMs cannot stand in a
square at 55% without a row of three macros across the block. V1 to V4 were
found in the plan. V5 to V7 were found on the revision's layouts, and 25
and 26 on release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The Interface Specification, section 3.3, listed five revisions
       without ``pac_lp``, gave REJECTED to ``pac_metal_eco`` alone and said
       that software tells the revisions apart by the version, which fails
       once ``pac_v2`` reads 0x5AC1_0205 as the metal revision does.
     - minor
     - Section 3.3 lists all seven revisions with their version and
       REJECTED, names both revisions of version 0x02, and states that the
       version identifies the function, not the database.
     - the metal change's cases on ``pac_v2`` (``make v2-patch-checks``,
       CI) and the specification's table
   * - V2
     - Direct drive by the inferred gates was overstated. ``sdlclkp_4``
       drives at most about 35 fF under the tree's 0.2 ns build target, so
       only gates of about 8 to 10 close flops qualify.
     - minor
     - Each inferred gate is judged from its load before the tree: the
       flops' clock pins and 1.5 times their span in wire at the clock
       layer's 0.215 fF/um. 40 gates with 322 flops qualify, and the tree
       builder keeps their nets and balances them with the rest.
     - sign-off's clock items, ``make v2-check-clock-tree`` (CI) and run 16
   * - V3
     - The die figures did not match 55%, and for the revision's cells the
       core falls in the band of 2,592 to 2,611 um where the floorplan's row
       search stopped with an error.
     - minor
     - Past its first step the search also tries one routing cell away
       from the channel and then further cells either way, up to
       ``pin_edge_steps`` (1 by default, 3 for ``pac_v2``). The revision's
       die is 1,759.04 x 2,630.24 um and it routes at 54.8%.
     - ``make v2-check-floorplan`` (CI), sign-off's die goals, and the
       released revisions' DEFs, byte-identical in run 17
   * - V4
     - The changes of ``pac_v2`` sit in scripts that the released flows
       read, so no released revision has unchanged inputs, and CI was
       already 28 minutes.
     - minor
     - Every change is a setting whose default is the released path, a
       hook, or a script of its own, and the released flows stay in CI.
     - the released netlists and DEFs rebuilt byte-identical at commit
       57f05a0 and in the release run of release 1.4 (run 17), and CI's
       time in the Integration Notes, section 14.6
   * - V5
     - On the first layout the core reset's buffer chains reached the
       lanes' ``first_lag`` registers after their recovery time, -0.53 ns
       after routing, and setup repair took back its changes there.
     - serious
     - After the tree, the reset's buffers are built again on the final
       placement and setup is repaired once more.
     - sign-off's slack items, run 16
   * - V6
     - A ``buf_2`` drove the tied-off port 1 inputs of two SRAMs over
       1,035 um, 1.657 ns at ss_100C_1v60. Repair sees a constant there
       and leaves the net alone.
     - serious
     - After the tree every buffer that drives a tied-off SRAM input is
       made a ``buf_16``.
     - sign-off's electrical items, run 16
   * - V7
     - Stepping the pin edges of channels B and C into the channels took
       16% of their rows, and the west strip routed at 65.7%, over its
       65% cap.
     - minor
     - The search steps one routing cell away from the channel first.
       The strip routes at 61.6%.
     - ``make v2-check-floorplan`` (CI)
   * - 25
     - The Interface Specification, section 3.3, omitted ``pac_lp`` and
       said software tells the revisions apart by the version alone.
     - minor
     - as V1
     - as V1
   * - 26
     - CI ran 28 minutes at e230931 with six revisions, close to its aim.
     - minor
     - The ``pac_v2`` track runs beside the others, and CI's time on a
       clean clone is measured with it.
     - CI's time in the Integration Notes, section 14.6

9. Findings on the recovery of version 2
========================================

The recovery of version 2 before its tape-out (Hearst-PAC Design Plan,
section 11) and its changed limits were read against the budgets and at
limits and mode changes. W1 to W6 were found in the plan and fixed there,
and 27 to 31 on release 1.4's layout and run record. Run 18 gives every
figure below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 27
     - The layout tool's timer took another reference for the output
       budgets than sign-off's: the reference register's late arrival for
       output hold and its early arrival for output setup, the other way
       round from sign-off, 0.105 ns more pessimistic on ``corr_data``
       hold at ff_n40C_1v95. Every repair margin was a stock value, and
       171 hold buffers stood at output ports.
     - minor
     - Output delays are moved by the reference register's spread and
       offset wherever the tree and route stages and the closing rounds'
       surveys read the constraints. Each margin comes from the measured
       difference at the same endpoints plus a stated allowance (Design
       Plan, section 11.1). No hold buffer stands at an output port.
     - ``make v2-timing-correlation``, run 18, sign-off's slack items
   * - 28
     - The core reset was buffered by the placer as chains of up to 30
       buffers, rebuilt after the tree and followed by a second setup
       repair of 1,068 cells.
     - minor
     - A planned tree from the synchronizer, built once after detailed
       placement, with its own class (``resettree_*``). No rebuild and no
       second setup repair.
     - ``make v2-reset-timing``, sign-off's slack items, run 18
   * - 29
     - Placement repair grew to 6,577 cells against the base's 5,142, for
       no known cause.
     - minor
     - Every cell was classed by limit and net. The growth is the guard
       band's 1.0 ns limit on nets of 1.0 to 1.5 ns, which costs more
       after placement than in it, and the timing class (555 cells more than the base, 713 after the recovery) stays untraced.
       The setup repairs of placement and of the tree stage, which sized
       up 7,425 cells on paths that met, now change the cells of failing
       paths alone.
     - ``make v2-placement-repair-classes``, run 18
   * - 30
     - The SRAMs' tied-off port 1 inputs hung on buffered constant nets
       shared by several SRAMs, mended by making the buffers ``buf_16``.
     - minor
     - Each SRAM's tied inputs take a tie cell of their own on the row
       nearest its port 1 corner, with no buffer.
     - ``make v2-check-sram-ties`` and its cases
       (``make test-v2-check-sram-ties``), sign-off's electrical items
   * - 31
     - 27 test-pin cells came from the closing rounds, and the trials that
       removed them raised the hold buffers at SRAM inputs from 201 to
       about 430.
     - minor
     - Not changed: the rise was not traced, so the 27 cells stay listed
       with that reason.
     - run 18, open
   * - W1
     - The setup budget was spent before three of the cuts were costed.
     - serious
     - Each change was made on a trial layout in the plan's order, and a
       layout whose closing rounds read under the derived 0.20 ns was
       dropped or redone.
     - the table of the Design Plan, section 11.6, sign-off's slack items
   * - W2
     - The goals rested on estimates that run 16 contradicts.
     - serious
     - The goals are 86.0 mW and 786,000 um2, and run 18 gives every
       class before and after beside its estimate.
     - sign-off's goals, run 18
   * - W3
     - The hold margins of the tree and route stages and the leaf
       clustering were literals in the shared stage scripts.
     - minor
     - They are settings with the released values as defaults, in a
       commit of their own, and the six released revisions built
       byte-identical after it.
     - the release run's byte-identity, CI's tracks
   * - W4
     - No core height at 55% clears the row search's band.
     - minor
     - The floorplan reports every margin, gap and channel, and the
       netlist's floorplan of release 1.4 stands, with 18.16 um row gaps.
     - ``make v2-check-floorplan``, sign-off's die goals and routing
   * - W5
     - A tie cell beside every macro pin cannot be placed.
     - minor
     - One tie cell for each SRAM at the nearest row to its port 1
       corner, with sign-off's 1.0 ns slew read on those nets.
     - as 30
   * - W6
     - The closing rounds' transition threshold would undo a looser
       margin before them.
     - minor
     - The threshold is 0.68 ns, from the least ratio of the closing
       rounds' slew to sign-off's (0.699, on long met4 nets in the column
       gap, where their extraction gives 30% less capacitance).
     - ``make v2-timing-correlation``, sign-off's electrical items, run 18

10. Findings on the register port reset
=======================================

Case 32 was found on the register port's RTL after release 1.5, by
reading the paths of each reset's assertion into the other clock's domain.
A zero-delay simulation shows only the correct outcome, and the sign-off's
reset crossing entry named the release of each reset alone.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 32
     - The core reset seen on ``reg_clk`` cleared the acknowledge
       synchronizer asynchronously, so its assertion reached the D inputs
       of ``req_level``, ``ack_out`` and the 32 read data holding flops,
       none of which it resets. At an acknowledge edge each could take the
       old or the new value. ``reg_ack`` could then rise with the core in
       reset while the request stayed pending, and the second acknowledge
       of that request answered the host's next access, so a write was
       lost, or a read returned bits of two values.
     - serious
     - The acknowledge synchronizer is reset by the register port reset
       alone, and the core reset seen on ``reg_clk`` gates only the set of
       ``ack_out``, the one flop that decides an answer. An answer that
       meets the core reset clears the request level with no acknowledge,
       and the access starts again from the held request (Design Plan,
       section 3.4). The reset crossing entry of every revision's sign-off
       configuration says so.
     - ``make regport-reset-bench``, which fails on
       tests/cases/regport_reset_clear.patch, and ``+test=resets``

11. Checked without fault
=========================

These parts of the plan were recomputed and found correct: bank packing and
addressing, job and slot counts, product and accumulator widths, the
interpolation denominator, the least-squares divisor, table addressing and
beat packing, framing errors and gaps in ``s_axis_tvalid``, both resets
together, bank port sharing at L = 2 to 5, throughput and latency at L = 2
to 5, pin counts per edge, the half-cycle read budget, the multiply and
accumulate stages and the drop on the met1 rails. The framing errors and
the gaps in ``s_axis_tvalid`` are covered by ``+test=framing``.

For the grade, the port budgets of 3.7, 3.2 and 2.2 ns inside the block,
the register and half-cycle read budgets at 8 ns, the 8 ns bound on the
crossings against the two-flop synchronizers of both clocks, the drop at
the strap ends and the idle ratio, which does not change with the clock,
were recomputed and found correct.
