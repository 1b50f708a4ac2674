# Hearst-PAC

Hearst-PAC is a 64-channel ultrasound phase-aberration corrector for the
receive path of a handheld scanner. It takes each focused line from the
delay-and-sum front end on a 96-bit AXI4-Stream link, cross-correlates
neighbouring channels at 16 lags in five correlator lanes, picks and
interpolates each peak to 1/16 sample, integrates the neighbour differences
across the aperture, removes mean and slope, and adds the scaled profile into
a 32-sector by 64-element correction table. The updated sector is streamed
back to the front end for the next firing. The block `pac` is one flat level
in sky130hd at 100 MHz with ten 512x32 SRAMs.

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
for each. Insertion and skew are those of the project's clock-tree check
over every sink of `clk`, the SRAM clock pins included, to which the limits
apply. The sign-off command's figures over the registers alone follow on
their own lines.

| Target | Limit | Base | ECO |
|---|---|---|---|
| Clock insertion, clk, every sink, ss [3] | <= 4.5 ns | 3.910 ns | 4.063 ns |
| Clock skew, clk, every sink, ss [3] | <= 0.6 ns | 0.435 ns | 0.447 ns |
| Clock insertion, clk, registers, ss (sign-off) | | 3.881 ns | 3.877 ns |
| Clock skew, clk, registers, ss (sign-off) | | 0.378 ns | 0.382 ns |
| Clock pin slew, tt (sign-off) | <= 150 ps | 97.5 ps | 97.5 ps |
| Power, full load, tt (sign-off) [4] | | 177.0 mW | 177.0 mW |
| Standard-cell power, busy, tt [5] | | 120.9 mW | 119.5 mW |
| Standard-cell power, idle, tt [5] | | 3.51 mW | 3.49 mW |
| Idle standard-cell power / busy [5] | <= 15% | 2.9% | 2.9% |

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

## Documents

| Document | Contents |
|---|---|
| doc/interface.rst | ports, stream formats, registers, arithmetic, ordering, resets |
| doc/plan.rst | structure, slot schedule, clocks, floorplan, budgets |
| doc/design_review.rst | review findings, fixes and the tests that cover them |
| doc/integration.rst | notes for chip integration and the hand-off views of both revisions |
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
`make views` writes and reads back the hand-off views of both revisions.
`make signoff` rebuilds both revisions and runs the whole sign-off and the
project's own checks of each, and `make release` does the same with the
release bars. `.ci/run` is what continuous integration runs.

The two whole sign-off runs of `make signoff` and `make release` run one
after the other, and each takes `SIGNOFF_CORES` jobs, 2 by default. The
gate rules take the same count. It is set on make's command line, for
example `make release SIGNOFF_CORES=10`. The times measured from a clean
checkout on a 15-core machine are listed below.

| Run | Commit | Jobs | Whole command | Each whole sign-off run |
|---|---|---|---|---|
| `make signoff` | af1470b | 2 (default) | 178 min | about 75 min |
| `make release SIGNOFF_CORES=10`, release run | 01b9556 | 10 | 78 min | 27 min base, 26 min ECO |
