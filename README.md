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

Every figure below comes from the release run of release 1.1 at commit
e69b3af (runs/r12_release_1_1.rst), unless its row names another run. The
notes behind the figures, the clock-tree and power figures of each revision
side by side and the run times are in the Hearst-PAC Integration Notes,
section 9, and the run records in runs/. Figures that rest on the SRAM's
typical-only view (power, drop, timing of paths at the SRAMs) are
estimates.

### Base, current stepping: signoff/pac.toml, SIGNOFF PASS with 30 checks

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, both modes, all corners | >= 0 | +0.602 ns (ss_100C_1v60) | release 1.1 |
| Hold slack, both modes, all corners | >= 0 | +0.072 ns (ff_n40C_1v95) | release 1.1 |
| Maximum transition | 1.5 ns | met | release 1.1 |
| Clock insertion and skew, every sink of clk, ss | <= 4.5 ns, <= 0.6 ns | 3.910 ns, 0.435 ns | release 1.1, clock-tree check |
| Line interval - 12,100/L | <= 1,475 cycles | 1,056 | release 1.1 |
| Latency - 12,100/L | <= 375 cycles | 285 | release 1.1 |
| Hold-buffer area | < 2% | 0.395% | release 1.1 |
| Static drop per rail (estimate) | <= 3% | 0.28% (5.1 mV) | release 1.1 |
| Power, full load, tt (estimate) | | 177.0 mW | release 1.1 |
| Idle over busy standard-cell power | <= 15% | 2.9% | release 1.1, idle-power check |
| Utilization, routed (plan's definition) | 55% +/- 1 | 54.4% | release 1.1 |
| Region density | <= 65% | 61.0% at most | release 1.1 |
| Die area | 4.72 to 4.81 mm2 | 4.764 mm2 (1,785.26 x 2,668.32 um) | release 1.1 |
| Router DRC, antennas, DRC deck, LVS | clean | clean | release 1.1 |
| Bench on RTL, gate-level simulation | pass | 11 runs, 22 of 22 | release 1.1 |
| Coverage | 90% | pass | release 1.1 |
| Mutants, all modules / control | 85%, 70% | 28 of 30, 18 of 20 | release 1.1 |
| Equivalence to RTL | proved | synthesized and routed | release 1.1 |
| Scan shift through every chain | pass | 14 chains, 15,460 flops | release 1.1 |
| Cells as placed | ceiling 140,000, planned about 70,000 | 71,191 | release 1.1 |

### ECO, next stepping: signoff/pac_eco.toml, SIGNOFF PASS with 31 checks

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, both modes, all corners | >= 0 | +0.606 ns | release 1.1 |
| Hold slack with 0.06 ns uncertainty | >= 0 | +0.049 ns (ff_n40C_1v95) | release 1.1 |
| Maximum transition, clock nets included | 1.0 ns | met | release 1.1 |
| Clock insertion and skew, every sink of clk, ss | <= 4.5 ns, <= 0.6 ns | 4.063 ns, 0.447 ns | release 1.1, clock-tree check |
| Clock-tree slew at every pin of the tree | <= 1.0 ns | 0.251 ns (ss) | release 1.1 |
| Changed standard-cell instances | <= 4% | 126 of 70,955 (0.178%) | release 1.1 |
| Hold-buffer area | < 2% | 0.395% | release 1.1 |
| Ports, pins, outline, logic, clock tree, placement | unchanged | unchanged, 126 cells added | release 1.1 |
| Static drop per rail (estimate) | <= 3% | 0.28% (5.1 mV) | release 1.1 |
| Power, full load, tt (estimate) | | 177.0 mW | release 1.1 |
| Idle over busy standard-cell power | <= 15% | 2.9% | run 10 at 01b9556 |
| Equivalence of the ECO netlist to the RTL | proved | proved | release 1.1 |

### 125 MHz grade: signoff/pac_125.toml, SIGNOFF PASS with 31 checks

The grade runs the same RTL with `clk` at 8.0 ns and the next stepping's
guard band, in an outline of its own (runs/r11_grade_closure.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, both modes, all corners | >= 0 | +0.252 ns (ss_100C_1v60) | release 1.1 |
| Hold slack with 0.06 ns uncertainty | >= 0 | +0.062 ns (ff_n40C_1v95) | release 1.1 |
| Maximum transition, clock nets included | 1.0 ns | no pin over | release 1.1 |
| Clock insertion and skew, every sink of clk, ss | <= 4.5 ns, <= 0.6 ns | 3.807 ns, 0.342 ns | release 1.1, clock-tree check |
| Clock-tree slew, ss / tt / ff | <= 1.0 ns | 0.249 / 0.145 / 0.100 ns | release 1.1, clock-tree check |
| Line interval and latency - 12,100/L | <= 1,475, <= 375 cycles | 1,056 and 285 | release 1.1 |
| Hold-buffer area | < 2% | 0.369% | release 1.1 |
| Static drop per rail (estimate) | <= 3% | 0.34% (6.09 mV) | release 1.1 |
| Power, full load, tt (estimate) | | 223.4 mW | release 1.1 |
| Idle over busy standard-cell power | <= 15% | 2.7% | release 1.1, idle-power check |
| Utilization, routed (plan's definition) | 55% +/- 1 | 55.3% | release 1.1 |
| Region density | <= 65% | 62.9% at most | release 1.1 |
| Die area | 4.76 to 4.82 mm2 | 4.780 mm2 (1,787.56 x 2,673.76 um) | release 1.1 |
| Pin edges and order | the base's | the base's | release 1.1 |
| Router DRC, antennas, DRC deck, LVS | clean | clean | release 1.1 |
| Mutants, all modules / control | 85%, 70% | 28 of 30, 18 of 20 | release 1.1 |
| Equivalence to RTL | proved | synthesized and final | release 1.1 |
| Scan shift, four-state simulation, gate rules | pass | pass | release 1.1 |
| Cells, synthesized / as placed | ceiling 140,000, planned about 59,000 / 70,000 | 61,277 / 75,565 | release 1.1 |

## Releases

| Release | Commit | Revisions |
|---|---|---|
| 1.1 | e69b3af | base, ECO, 125 MHz grade |
| 1.0 | 01b9556 | base, ECO |

`make release` was run once from a clean clone of commit e69b3af beside the
project's checkout, so that the lock check compared the locked files, with
an empty HOME and the default of 10 jobs. It rebuilt the three revisions,
ran the whole sign-off of each with the release bars and the project's
checks of each, and wrote and read back the hand-off views of all three
(Hearst-PAC Integration Notes, section 6.6). It ended with every part
passing in 87 minutes. Its layouts are byte-identical to those built at
commit 0a6ebde (runs/r12_release_1_1.rst, section 4). Excerpts of the
three reports are in runs/signoff/release11_*_excerpt.txt.

| Revision | Sign-off configuration | Verdict | Checks |
|---|---|---|---|
| Base | signoff/pac.toml | SIGNOFF PASS | 30 |
| ECO | signoff/pac_eco.toml | SIGNOFF PASS | 31, frozen included |
| 125 MHz grade | signoff/pac_125.toml | SIGNOFF PASS | 31, frozen and die goal included |

## Open items

- Power, static drop and the timing of paths into and out of the SRAMs
  rest on the SRAM's typical-only view and are estimates.
- `make mutant-proofs` fails on mutant 22: its module, the scheduler, is
  not equivalent to the frozen one at its own ports (`lane_phase[1]` is
  high while idle), so the mutant can be killed there. No run of the bench
  shows it at the block's ports, and a proof at the block's ports ended
  undecided. Mutant 95 is proved equivalent (runs/r04_mutants.rst,
  section 4). Neither CI nor `make release` runs these proofs.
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
| `make mutant-proofs` | module proofs of the surviving mutants 22 and 95 |
| `.ci/run` | continuous integration, the grade through routing included |

`make grade-TARGET` runs any target of the base for the grade. The whole
sign-off runs take `SIGNOFF_CORES` jobs, 10 by default (for example
`make signoff SIGNOFF_CORES=4`). The RTL is frozen at commit 070b657.
