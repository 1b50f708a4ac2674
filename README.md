# Hearst-PAC

Hearst-PAC is a 64-channel ultrasound phase-aberration corrector for the
receive path of a handheld scanner. It takes each focused line from the
delay-and-sum front end on a 96-bit AXI4-Stream link, cross-correlates
neighbouring channels at 16 lags in five correlator lanes, picks and
interpolates each peak to 1/16 sample, integrates the neighbour differences
across the aperture, removes mean and slope, and adds the scaled profile into
a 32-sector by 64-element correction table. The updated sector is streamed
back to the front end for the next firing. The block `pac` is one flat level
in sky130hd at 100 MHz with ten 512x32 SRAMs. A 125 MHz grade of the same
block, `pac_125`, is built beside it and signed off; it is not yet a
release.

![Routed layout of the base](runs/pac_layout.png)

## Release 1.0

Release 1.0 is commit 01b9556. From a clean checkout of that commit,
`make release` rebuilt both revisions, ran the whole sign-off of each with
the release bars and the project's own checks of each, and built and read
back the hand-off views of both. Both revisions are signed off:

| Revision | Stepping | Sign-off configuration | Verdict |
|---|---|---|---|
| Base | current | signoff/pac.toml | SIGNOFF PASS, 29 checks pass |
| ECO | next | signoff/pac_eco.toml | SIGNOFF PASS, 30 checks pass, frozen included |

Each revision hands over its GDS, LEF abstract, Liberty views at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 in the functional and shift
modes, the routed netlist, SPEF at each corner and the constraints of each
mode (doc/integration.rst, section 6). The base is laid out by `make layout`;
the ECO is the next stepping's hold and transition ECO, run by `make eco` on
the base's routed database, with RTL, macros, pins, grid and clock-tree
topology unchanged.

The lock check has nothing to compare in a clone outside the project's
tree and reads not applicable there; it passes in the project's tree
(runs/signoff/full4_excerpt.txt). The run took 78 minutes, and excerpts of
both reports are kept in runs/signoff/release_pac_excerpt.txt and
release_pac_eco_excerpt.txt. The figures below come from that run. The RTL
is frozen at commit 070b657; later RTL changes need a reason from a report,
a review or a failing test, named in the commit.

### Base, current stepping

| Target | Limit | Measured |
|---|---|---|
| Setup slack, both modes, all corners | >= 0 | +0.602 ns (ss_100C_1v60) |
| Hold slack, both modes, all corners | >= 0 | +0.072 ns (ff_n40C_1v95) |
| Maximum transition | 1.5 ns | met |
| Line interval - 12,100/L | <= 1,475 cycles | 1,056 (3,476 at L = 5) |
| Latency - 12,100/L | <= 375 cycles | 285 (2,705 for the first line at L = 5) |
| Hold-buffer area | < 2% | 0.395% |
| Static drop per rail, fed at the strap ends [1] | <= 3% | 0.28% (5.1 mV) |
| Utilization, routed (plan's definition) | 55% +/- 1 | 54.4% |
| Region density | <= 65% | 61.0% west strip, 57.3% channel C at most |
| Die area | 4.72 to 4.81 mm2 | 4.764 mm2 (1,785.26 x 2,668.32 um) |
| Router DRC, antennas, DRC deck, LVS | clean | clean |
| Bench on RTL, gate-level simulation | pass | 11 runs, 22 of 22 |
| Coverage | 90% | pass |
| Mutants, all modules / control | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 [2] |
| Equivalence to RTL | proved | proved (synthesized and routed) |
| Scan shift through every chain | pass | 14 chains, 15,460 flops |
| Cells as placed | ceiling 140,000 | 71,191 at L = 5 |

### ECO, next stepping

| Target | Limit | Measured |
|---|---|---|
| Setup slack, both modes, all corners | >= 0 | +0.606 ns |
| Hold slack with 0.06 ns uncertainty | >= 0 | +0.049 ns (ff_n40C_1v95) |
| Maximum transition, clock nets included | 1.0 ns | met (0.949 ns data, 0.251 ns clock, ECO survey) |
| Clock-tree slew at every pin of the tree | <= 1.0 ns | 0.251 ns (ss) |
| Changed standard-cell instances | <= 4% | 126 of 70,955 (0.178%) |
| Hold-buffer area | < 2% | 0.395% |
| Equivalence of the ECO netlist to the RTL | proved | proved |
| Ports, pins, outline, logic, clock tree, placement | unchanged | unchanged (126 cells added) |
| Static drop per rail [1] | <= 3% | 0.28% (5.1 mV) |

The base showed 650 transition misses and no hold or clock misses under the
next stepping's limits (runs/r08_eco.rst). The ECO added 117 buffers for the
transitions and 9 cells of antenna repair.

### Clock tree and power of each revision

The clock tree and the power of each revision are given below, one column
for each, with the 125 MHz grade beside them (its own section follows).
Insertion and skew are those of the project's clock-tree check over every
sink of `clk`, the SRAM clock pins included, to which the limits apply. The
sign-off command's figures over the registers alone follow on their own
lines.

| Target | Limit | Base | ECO | Grade, 125 MHz [6] |
|---|---|---|---|---|
| Clock insertion, clk, every sink, ss [3] | <= 4.5 ns | 3.910 ns | 4.063 ns | 3.807 ns |
| Clock skew, clk, every sink, ss [3] | <= 0.6 ns | 0.435 ns | 0.447 ns | 0.342 ns |
| Clock insertion, clk, registers, ss (sign-off) | | 3.881 ns | 3.877 ns | 3.693 ns |
| Clock skew, clk, registers, ss (sign-off) | | 0.378 ns | 0.382 ns | 0.395 ns |
| Clock pin slew, tt (sign-off) | <= 150 ps | 97.5 ps | 97.5 ps | 100.3 ps |
| Power, full load, tt (sign-off) [4] | | 177.0 mW | 177.0 mW | 223.4 mW |
| Standard-cell power, busy, tt [5] | | 120.9 mW | 119.5 mW | 152.8 mW |
| Standard-cell power, idle, tt [5] | | 3.51 mW | 3.49 mW | 4.09 mW |
| Idle standard-cell power / busy [5] | <= 15% | 2.9% | 2.9% | 2.7% |

[1] Fed at the west and east end of every met5 strap, where the chip joins
them (signoff/pac.sources.toml). Power and drop rest on the SRAM's
typical-only view and are estimates.

[2] Mutants 10 and 106 survive the sign-off draw and are caught by the clock
gate and busy rules of `make gate-rules`, which the mutant check does not
run. Mutants 22 and 95 were shown to change no port and no gated-clock edge
in any run of the bench (runs/r04_mutants.rst).

[3] `make check-clock-tree` and `make check-eco-clock-tree` of the release
run. The base's check reads the layout's own extraction at every corner,
and the ECO's reads each corner's extraction by sign-off's rules. On that
extraction the base reads 4.045 ns and 0.432 ns (runs/r10_power.rst), so
the ECO adds 0.018 ns of insertion.

[4] The average over the whole workload run, 64.7 mW of it in the SRAMs
(estimate). runs/r10_power.rst breaks it down into 28.9 mW of clock tree,
53.0 mW of flops, 30.3 mW of logic and the SRAMs. The chip's supply is
budgeted at 187 mW, 104 mA, with the busy window's figures
(doc/integration.rst, section 4.2).

[5] The idle-power check over the workload's busy window and over 3 us of
idle with the clock running. The base's figures come from the release run
and the ECO's from run 10 (runs/r10_power.rst), which reads the ECO's
typical extraction by sign-off's rules. On that extraction the base reads
119.4 mW and 3.49 mW.

[6] The grade's figures come from its whole sign-off run with `--record` at
commit 9bde793 and its checks of `make grade-checks` on the same layout
(runs/r11_grade_closure.rst). Its clock-tree check reads each corner's
extraction by sign-off's rules, and its power is measured with `clk` at
8 ns, the bench's clock in the idle-power check included.

### Open items

- Power and static drop rest on the SRAM's typical-only Liberty view, so
  they are estimates, as are the setup and hold figures of paths into and
  out of the SRAMs.
- Mutants 22 and 95 are shown unchanged by simulation of every bench run,
  not by a proof.
- The ECO's `[frozen]` start is the base's routed DEF rather than its
  database, because the sign-off tools cannot read the layout tool's
  database format. The DEF is written from that database.
- At five lanes the latency depends on the history since reset (2,703 to
  2,706 cycles); the Interface Specification, section 2.7, states it.
- Nothing stands in signoff/pending or tb/pending.

## 125 MHz grade

The grade `pac_125` runs the same RTL, with no patch, with `clk` at 8.0 ns
and the next stepping's guard band: 60 ps of hold uncertainty and 1.0 ns of
transition on every net, clock nets included. Its ports, pin edges and pin
order are the base's, and its 3:2 outline is sized from its own routed
cells to 55% utilization. It is built and closed by `make grade-final` in
build/pac_125: the base's flow with the grade's constraints, settings and
hooks, then the next stepping's two ECO rounds with the grade's
constraints (Hearst-PAC Design Plan, section 7).

**Status: signed off, not a release.** The whole sign-off run of
signoff/pac_125.toml with `--record` at commit 9bde793 ended SIGNOFF PASS
with 30 checks, and the second whole run at commit 13646fd, which compared
the record, ended SIGNOFF PASS with 31 checks. The project's checks of `make grade-checks`
pass on the same layout. The die is not yet among the grade's locked
limits; it is given below.

![Routed layout of the 125 MHz grade](runs/pac_125_layout.png)

| Target | Limit | Measured | Run |
|---|---|---|---|
| Period of clk | 8.0 ns | 8.0 ns, met | sign-off, 9bde793 |
| Setup slack, both modes, all corners | >= 0 | +0.252 ns (ss_100C_1v60) | sign-off, 9bde793 |
| Hold slack with 0.06 ns uncertainty | >= 0 | +0.062 ns (ff_n40C_1v95) | sign-off, 9bde793 |
| Maximum transition, clock nets included | 1.0 ns | no pin over, at every corner | sign-off, 9bde793 |
| Clock insertion, every sink, ss | <= 4.5 ns | 3.807 ns | clock-tree check, 9bde793 |
| Clock skew, every sink, ss | <= 0.6 ns | 0.342 ns | clock-tree check, 9bde793 |
| Clock-tree slew, ss / tt / ff, both modes | <= 1.0 ns | 0.249 / 0.145 / 0.100 ns | clock-tree check, 9bde793 |
| Hold-buffer area | < 2% | 0.369% (733 buffers) | hold-area check, 9bde793 |
| Utilization, routed (plan's definition) | 55% +/- 1 | 55.3% | floorplan check, 9bde793 |
| Region density | <= 65% | 62.9% west strip, 59.2% channel C at most | floorplan check, 9bde793 |
| Die area | to be added to the limits | 4.780 mm2 (1,787.56 x 2,673.76 um) | sign-off, 9bde793 |
| Pin edges and order | the base's | the base's | sign-off frozen, 9bde793 |
| Static drop per rail, fed at the strap ends [1] | <= 3% | 0.34% (6.09 mV) | sign-off, 9bde793 |
| Power, full load, tt [1] | | 223.4 mW | sign-off, 9bde793 |
| Idle standard-cell power / busy | <= 15% | 2.7% (4.09 of 152.8 mW) | idle-power check, 9bde793 |
| Line interval - 12,100/L, latency - 12,100/L | <= 1,475, <= 375 cycles | 1,056 and 285 | sign-off, 9bde793 |
| Mutants, all modules / control | 85%, 70% | 28 of 30, 18 of 20 | sign-off, 9bde793 |
| Equivalence to RTL | proved | proved (synthesized and final) | sign-off and equivalence check, 9bde793 |
| Scan shift through every chain | pass | 14 chains, 15,460 flops | scan shift simulation, 9bde793 |
| Four-state simulation, gate rules | pass | pass | make grade-checks, 9bde793 |
| Cells, synthesized / as placed | 140,000 planned | 61,277 / 75,565 | sign-off, 9bde793 |

Its hand-off views are written and read back by `make views` and
`make grade-views` (Hearst-PAC Integration Notes, section 8.4). Every loop
that the plan expected to miss 8 ns met it after layout repair,
so no RTL patch and no useful skew was used; the patch checks stand ready
and are seen to fail on wrong patches (`make test-grade-patch-checks`).
The base and its ECO build byte-identical to release 1.0
(runs/r11_grade_closure.rst, section 5), and their whole sign-off runs after
the grade's changes, at commits 425fc8f and 63537bc, ended SIGNOFF PASS with
30 and 31 checks and the release's figures: setup +0.602 and +0.606 ns, hold
+0.072 and +0.049 ns, 177.0 mW.

Open for the grade:

- The die joins the grade's locked limits once it is accepted; until then
  the sign-off run has no die goal for it.
- The SRAM figures, and with them power, drop and the timing of paths at
  the SRAMs, rest on the SRAM's typical-only view and are estimates.
- The closing rounds read some nets up to 15% faster than sign-off, which
  their 0.85 ns threshold allows for.
- The lockstep run of the patch checks misses a one-cycle lag of REJECTS;
  only the module proof catches it.
- Mutants 22 and 95 survive as in the base.

## Documents

| Document | Contents |
|---|---|
| doc/interface.rst | ports, stream formats, registers, arithmetic, ordering, resets |
| doc/plan.rst | structure, slot schedule, clocks, floorplan, budgets |
| doc/design_review.rst | review findings, fixes and the tests that cover them |
| doc/integration.rst | notes for chip integration and the hand-off views of every revision and the grade |
| runs/ | run table and records of the runs that decided something |
| tools/README.rst | the tools that run each step and their versions |

## Building and testing

The project needs the sign-off command `signoff` (1.6 or later) on the
path, the sky130A PDK under `$PDK_ROOT`, and the synthesis, layout,
simulation and equivalence tools listed in tools/README.rst.

The test command is

    make test

which runs the sign-off command's lock, design and bench checks on the RTL.
`make synth` and `make layout` build the netlist and the routed base with its
GDS under build/, and `make eco` runs the next stepping's ECO on it.
`make views` writes and reads back the hand-off views of the base, the ECO
and the 125 MHz grade. `make signoff` rebuilds all three and runs the whole
sign-off and the project's own checks of each, and `make release` does the
same with the release bars. `.ci/run`
is what continuous integration runs; it carries the grade through routing,
its closing rounds, its layout checks and its equivalence proof. From a
clean clone of commit 63537bc with an empty HOME it passed its 39 steps in
25 minutes, 8 of them for the grade, with a sign-off run sharing the
machine.

The grade is built by the base's rules in build/pac_125: `make grade-TARGET`
runs `TARGET` for it, so `make grade-final` routes and closes it,
`make grade-checks` runs its project checks, `make grade-signoff` its whole
sign-off and `make grade-views` its hand-off views (Hearst-PAC Design Plan, section 7.6).

The whole sign-off runs of `make signoff` and `make release` run one after
the other, and each takes `SIGNOFF_CORES` jobs, 10 by default. The gate
rules take the same count. It is set on make's command line, for example
`make signoff SIGNOFF_CORES=4`. The times measured from a clean checkout on
a 15-core machine are listed below.

| Run | Commit | Jobs | Whole command | Each whole sign-off run |
|---|---|---|---|---|
| `make signoff` | af1470b | 2 (then the default) | 178 min | about 75 min |
| `make release SIGNOFF_CORES=10`, release run | 01b9556 | 10 | 78 min | 27 min base, 26 min ECO |
| `make signoff`, base, ECO and grade | 5d93d79 | 10 (default) | 94 min | 19 to 22 min of DRC in each |
| `signoff run signoff/pac_125.toml -j 10 --record`, grade | 9bde793 | 10 | | 24 min, with the grade's checks beside it |
| `signoff run signoff/pac_125.toml -j 10`, grade | 13646fd | 10 | | 22 min |

`make signoff` with the grade, from a clean clone of commit 5d93d79 with an
empty HOME and the default of 10 jobs, built all three, ran their whole
sign-off runs (SIGNOFF PASS for the base, the ECO and the grade, with 29, 30
and 30 checks; the lock reads not applicable outside the project's tree), the
project's checks and the views of all three, and ended with every part
passing in 94 minutes (runs/signoff/make_signoff_excerpt.txt). DRC, the
slowest check, took 19 to 22 minutes of each sign-off run.

The tools that run each step, and their versions, are listed in
tools/README.rst.
