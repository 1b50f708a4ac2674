# Hearst-PAC

Hearst-PAC is a 64-channel ultrasound phase-aberration corrector for the
receive path of a handheld scanner. It takes each focused line from the
delay-and-sum front end on a 96-bit AXI4-Stream link, cross-correlates
neighbouring channels in five correlator lanes, integrates the neighbour
differences across the aperture, and adds the scaled profile into a
32-sector by 64-element correction table, which is streamed back to the
front end for the next firing. The block `pac` is one flat level in
sky130hd with ten 512x32 SRAMs. It has three revisions: the base at
100 MHz for the current stepping, its hold and transition ECO for the next
stepping, and a 125 MHz grade, `pac_125`.

<img src="runs/pac_layout.png" alt="Routed layout of the base" width="230">

## Targets and measured figures

Each figure names the run and commit that measured it. The notes behind the
figures, the clock-tree and power figures of each revision side by side and
the run times are in the Hearst-PAC Integration Notes, section 9, and the
run records in runs/. Figures that rest on the SRAM's typical-only view
(power, drop, timing of paths at the SRAMs) are estimates.

### Base, current stepping: signoff/pac.toml, SIGNOFF PASS

The base figures below come from the release run of release 1.0 at
commit 01b9556 (`make release`), unless the row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, both modes, all corners | >= 0 | +0.602 ns (ss_100C_1v60) | release 1.0 |
| Hold slack, both modes, all corners | >= 0 | +0.072 ns (ff_n40C_1v95) | release 1.0 |
| Maximum transition | 1.5 ns | met | release 1.0 |
| Clock insertion and skew, every sink of clk, ss | <= 4.5 ns, <= 0.6 ns | 3.910 ns, 0.435 ns | release 1.0, clock-tree check |
| Line interval - 12,100/L | <= 1,475 cycles | 1,056 | release 1.0 |
| Latency - 12,100/L | <= 375 cycles | 285 | release 1.0 |
| Hold-buffer area | < 2% | 0.395% | release 1.0 |
| Static drop per rail (estimate) | <= 3% | 0.28% (5.1 mV) | release 1.0 |
| Power, full load, tt (estimate) | | 177.0 mW | release 1.0 |
| Idle over busy standard-cell power | <= 15% | 2.9% | release 1.0, idle-power check |
| Utilization, routed (plan's definition) | 55% +/- 1 | 54.4% | release 1.0 |
| Region density | <= 65% | 61.0% at most | release 1.0 |
| Die area | 4.72 to 4.81 mm2 | 4.764 mm2 (1,785.26 x 2,668.32 um) | release 1.0 |
| Router DRC, antennas, DRC deck, LVS | clean | clean | release 1.0 |
| Bench on RTL, gate-level simulation | pass | 11 runs, 22 of 22 | release 1.0 |
| Coverage | 90% | pass | release 1.0 |
| Mutants, all modules / control | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | release 1.0 |
| Equivalence to RTL | proved | synthesized and routed | release 1.0 |
| Scan shift through every chain | pass | 14 chains, 15,460 flops | release 1.0 |
| Cells as placed | ceiling 140,000, planned about 70,000 | 71,191 | release 1.0 |

### ECO, next stepping: signoff/pac_eco.toml, SIGNOFF PASS

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, both modes, all corners | >= 0 | +0.606 ns | release 1.0 |
| Hold slack with 0.06 ns uncertainty | >= 0 | +0.049 ns (ff_n40C_1v95) | release 1.0 |
| Maximum transition, clock nets included | 1.0 ns | met | release 1.0 |
| Clock insertion and skew, every sink of clk, ss | <= 4.5 ns, <= 0.6 ns | 4.063 ns, 0.447 ns | release 1.0, clock-tree check |
| Clock-tree slew at every pin of the tree | <= 1.0 ns | 0.251 ns (ss) | release 1.0 |
| Changed standard-cell instances | <= 4% | 126 of 70,955 (0.178%) | release 1.0 |
| Hold-buffer area | < 2% | 0.395% | release 1.0 |
| Ports, pins, outline, logic, clock tree, placement | unchanged | unchanged, 126 cells added | release 1.0 |
| Static drop per rail (estimate) | <= 3% | 0.28% (5.1 mV) | release 1.0 |
| Power, full load, tt (estimate) | | 177.0 mW | release 1.0 |
| Idle over busy standard-cell power | <= 15% | 2.9% | run 10 at 01b9556 |
| Equivalence of the ECO netlist to the RTL | proved | proved | release 1.0 |

### 125 MHz grade: signoff/pac_125.toml, SIGNOFF PASS

The grade runs the same RTL with `clk` at 8.0 ns and the next stepping's
guard band. Its figures come from its whole sign-off run with `--record` at
commit 9bde793 and `make grade-checks` on the same layout
(runs/r11_grade_closure.rst). Its die goal was added to its locked limits
after that run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, both modes, all corners | >= 0 | +0.252 ns (ss_100C_1v60) | run 11 |
| Hold slack with 0.06 ns uncertainty | >= 0 | +0.062 ns (ff_n40C_1v95) | run 11 |
| Maximum transition, clock nets included | 1.0 ns | no pin over | run 11 |
| Clock insertion and skew, every sink of clk, ss | <= 4.5 ns, <= 0.6 ns | 3.807 ns, 0.342 ns | run 11, clock-tree check |
| Clock-tree slew, ss / tt / ff | <= 1.0 ns | 0.249 / 0.145 / 0.100 ns | run 11, clock-tree check |
| Line interval and latency - 12,100/L | <= 1,475, <= 375 cycles | 1,056 and 285 | run 11 |
| Hold-buffer area | < 2% | 0.369% | run 11 |
| Static drop per rail (estimate) | <= 3% | 0.34% (6.09 mV) | run 11 |
| Power, full load, tt (estimate) | | 223.4 mW | run 11 |
| Idle over busy standard-cell power | <= 15% | 2.7% | run 11, idle-power check |
| Utilization, routed (plan's definition) | 55% +/- 1 | 55.3% | run 11 |
| Region density | <= 65% | 62.9% at most | run 11 |
| Die area | 4.76 to 4.82 mm2 | 4.780 mm2 (1,787.56 x 2,673.76 um) | run 11 |
| Pin edges and order | the base's | the base's | run 11 |
| Router DRC, antennas, DRC deck, LVS | clean | clean | run 11 |
| Mutants, all modules / control | 85%, 70% | 28 of 30, 18 of 20 | run 11 |
| Equivalence to RTL | proved | synthesized and final | run 11 |
| Scan shift, four-state simulation, gate rules | pass | pass | run 11 |
| Cells, synthesized / as placed | ceiling 140,000, planned about 59,000 / 70,000 | 61,277 / 75,565 | run 11 |

## Releases

| Release | Commit | Revisions |
|---|---|---|
| 1.0 | 01b9556 | base, ECO |

The 125 MHz grade is signed off (runs/r11_grade_closure.rst) and is not yet
in a release.

## Open items

- Power, static drop and the timing of paths into and out of the SRAMs
  rest on the SRAM's typical-only view and are estimates.
- `make mutant-proofs` fails on mutant 22: its module, the scheduler, is
  not equivalent to the frozen one at its own ports (`lane_phase[1]` is
  high while idle), so the mutant can be killed there. No run of the bench
  shows it at the block's ports, and a proof at the block's ports ended
  undecided. Mutant 95 is proved equivalent (runs/r04_mutants.rst,
  section 4).
- The grade's routing margin is thinner than the base's: 9.5% of its
  gcells lie above what the router expects detailed routing to fill,
  against 5.5%, although neither global route ends with an overflowed edge
  (runs/r11_grade_closure.rst, section 4).
- The grade's closing rounds read some nets up to 15% faster than
  sign-off, which their 0.85 ns threshold allows for.
- The lockstep run of the grade's patch checks misses a one-cycle lag of
  REJECTS; only the module proof catches it.
- At five lanes the latency depends on the history since reset (2,703 to
  2,706 cycles), as the Interface Specification, section 2.7, states.
- Nothing stands in signoff/pending or tb/pending.

## Building and testing

The project needs the sign-off command `signoff` (1.6 or later) on the
path, the sky130A PDK under `$PDK_ROOT`, and the synthesis, layout,
simulation and equivalence tools listed in tools/README.rst, which also
gives the tool that runs each step.

The test command is

    make test

which runs the sign-off command's lock, design and bench checks on the RTL.

| Command | What it does |
|---|---|
| `make synth`, `make layout` | netlist and routed base with its GDS under build/pac |
| `make eco` | the next stepping's ECO on the routed base |
| `make grade-final` | the 125 MHz grade, routed and closed, under build/pac_125 |
| `make views` | the hand-off views of all three, written and read back |
| `make signoff` | all three rebuilt, their whole sign-off runs and project checks |
| `make release` | the same with the release bars |
| `.ci/run` | continuous integration, the grade through routing included |

`make grade-TARGET` runs any target of the base for the grade. The whole
sign-off runs take `SIGNOFF_CORES` jobs, 10 by default (for example
`make signoff SIGNOFF_CORES=4`). The RTL is frozen at commit 070b657.
