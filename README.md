# Hearst-PAC

Hearst-PAC is a 64-channel ultrasound phase-aberration corrector for the
receive path of a handheld scanner. It takes each focused line from the
delay-and-sum front end on a 96-bit AXI4-Stream link, cross-correlates
neighbouring channels in five correlator lanes, integrates the neighbour
differences across the aperture, and adds the scaled profile into a
32-sector by 64-element correction table, which is streamed back to the
front end for the next firing. The block `pac` is one flat level in
sky130hd with ten 512x32 SRAMs. It has five revisions: the base at
100 MHz for the current stepping; for the next stepping its hold and
transition ECO, the same with spare cells (`pac_eco_spares`, the next
stepping's tape-out database from release 1.2 on), and a metal-only change
on that (`pac_metal_eco`), which adds STATUS.REJECTED and reads ID version
0x02; and a 125 MHz grade, `pac_125`.

<img src="runs/pac_layout.png" alt="Routed layout of the base" width="230">

## Targets and measured figures

Every figure below comes from the release run of release 1.2 at commit
c687cde (runs/r13_release_1_2.rst), unless its row names another run. The
notes behind the figures, the clock-tree and power figures of each revision
side by side and the run times are in the Hearst-PAC Integration Notes,
section 9, and the run records in runs/. Figures that rest on the SRAM's
typical-only view (power, drop, timing of paths at the SRAMs) are
estimates. The worst transitions are those of the cells' pins, read by
`make transition-survey` on sign-off's extraction rules. The SRAM address
and mask pins, which the SRAM's typical-only view limits to 0.04 ns and
sign-off holds to the constraints' limit, see up to 0.816 ns in every
revision but the grade (0.484 ns), as sign-off's electrical check reports.

### Base, current stepping: signoff/pac.toml, SIGNOFF PASS with 30 checks

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, both modes, all corners | >= 0 | +0.602 ns (ss_100C_1v60) | release 1.2 |
| Hold slack, both modes, all corners | >= 0 | +0.072 ns (ff_n40C_1v95) | release 1.2 |
| Maximum transition, worst cell pin, data / clock | 1.5 ns | 1.299 / 0.225 ns, both at ss_100C_1v60 | release 1.2, `make transition-survey` |
| Clock insertion and skew, every sink of clk, ss | <= 4.5 ns, <= 0.6 ns | 3.910 ns, 0.435 ns | release 1.2, clock-tree check |
| Line interval - 12,100/L | <= 1,475 cycles | 1,056 | release 1.2 |
| Latency - 12,100/L | <= 375 cycles | 285 | release 1.2 |
| Hold-buffer area | < 2% | 0.395% | release 1.2 |
| Static drop per rail (estimate) | <= 3% | 0.28% (5.1 mV) | release 1.2 |
| Power, full load, tt (estimate) | | 177.0 mW | release 1.2 |
| Idle over busy standard-cell power | <= 15% | 2.9% | release 1.2, idle-power check |
| Utilization, routed (plan's definition) | 55% +/- 1 | 54.4% | release 1.2 |
| Region density | <= 65% | 61.0% at most | release 1.2 |
| Die area | 4.72 to 4.81 mm2 | 4.764 mm2 (1,785.26 x 2,668.32 um) | release 1.2 |
| Router DRC, antennas, DRC deck, LVS | clean | clean | release 1.2 |
| Bench on RTL, gate-level simulation | pass | 11 runs, 22 of 22 | release 1.2 |
| Coverage | 90% | pass | release 1.2 |
| Mutants, all modules / control | 85%, 70% | 28 of 30, 18 of 20 | release 1.2 |
| Equivalence to RTL | proved | synthesized and routed | release 1.2 |
| Scan shift through every chain | pass | 14 chains, 15,460 flops | release 1.2 |
| Cells as placed | ceiling 140,000, planned about 70,000 | 71,191 | release 1.2 |

### ECO, next stepping: signoff/pac_eco.toml, SIGNOFF PASS with 31 checks

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, both modes, all corners | >= 0 | +0.606 ns | release 1.2 |
| Hold slack with 0.06 ns uncertainty | >= 0 | +0.049 ns (ff_n40C_1v95) | release 1.2 |
| Maximum transition, worst cell pin, data / clock | 1.0 ns | 0.949 / 0.251 ns, both at ss_100C_1v60 | release 1.2, `make transition-survey` |
| Clock insertion and skew, every sink of clk, ss | <= 4.5 ns, <= 0.6 ns | 4.063 ns, 0.447 ns | release 1.2, clock-tree check |
| Clock-tree slew at every pin of the tree | <= 1.0 ns | 0.251 ns (ss) | release 1.2 |
| Changed standard-cell instances | <= 4% | 126 of 70,955 (0.178%) | release 1.2 |
| Hold-buffer area | < 2% | 0.395% | release 1.2 |
| Ports, pins, outline, logic, clock tree, placement | unchanged | unchanged, 126 cells added | release 1.2 |
| Static drop per rail (estimate) | <= 3% | 0.28% (5.1 mV) | release 1.2 |
| Power, full load, tt (estimate) | | 177.0 mW | release 1.2 |
| Idle over busy standard-cell power | <= 15% | 2.9% | run 10 at 01b9556 |
| Equivalence of the ECO netlist to the RTL | proved | proved | release 1.2 |

### Next stepping with spares, the tape-out database: signoff/pac_eco_spares.toml, SIGNOFF PASS with 31 checks

The ECO's layout with 48 groups of 14 spare cells in its free sites, inputs
tied and outputs open (Design Plan, section 8.2; where the groups lie:
runs/pac_eco_spares_groups.png).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup / hold slack, hold with 0.06 ns uncertainty | >= 0 | +0.606 ns (ss) / +0.050 ns (ff) | release 1.2 |
| Maximum transition, worst cell pin, data / clock | 1.0 ns | 0.949 / 0.251 ns, both at ss_100C_1v60 | release 1.2, `make transition-survey` |
| Clock insertion and skew, every sink of clk, ss | <= 4.5 ns, <= 0.6 ns | 4.064 ns, 0.444 ns | release 1.2, clock-tree check |
| Spares | about 1% of instances | 48 groups, 672 cells, 6,486 um2 | release 1.2, spares check |
| ECO cells and spares against the base | <= 4% | 798 of 70,955 (1.125%) | release 1.2 |
| Frozen against the ECO but for spare_* | unchanged | unchanged | release 1.2 |
| Hold-buffer area, drop (estimate), power (estimate) | < 2%, <= 3% | 0.392%, 0.28%, 177.0 mW | release 1.2 |

### Metal-only change: signoff/pac_metal_eco.toml, SIGNOFF PASS with 31 checks

STATUS bit 4 REJECTED and ID version 0x02 (Interface Specification,
section 3.3), made from spares on the routed spares database in mcon and
met1 to met4 only (Design Plan, section 8.3).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup / hold slack, hold with 0.06 ns uncertainty | >= 0 | +0.606 ns (ss) / +0.050 ns (ff) | release 1.2 |
| Maximum transition, worst cell pin, data / clock | 1.0 ns | 0.949 / 0.251 ns, both at ss_100C_1v60 | release 1.2, `make transition-survey` |
| Clock insertion and skew with the new sink, ss | <= 4.5 ns, <= 0.6 ns | 4.064 ns, 0.444 ns | release 1.2, clock-tree check |
| Spares used, nets changed, wire added | | 11, 26, 1,157.6 um | release 1.2, change check |
| Cells, fill, met5 and via4 | unchanged | unchanged | release 1.2 |
| Scan shift through every chain | pass | 14 chains, 15,461 flops | release 1.2 |
| Bench, coverage, mutants on the patched RTL | pass, 90%, 85% / 70% | 11 runs, pass, 27 of 30 / 18 of 20 | release 1.2 |
| Equivalence to the patched RTL | proved | resynthesized and changed netlists | release 1.2 |

### 125 MHz grade: signoff/pac_125.toml, SIGNOFF PASS with 31 checks

The grade runs the same RTL with `clk` at 8.0 ns and the next stepping's
guard band, in an outline of its own (runs/r11_grade_closure.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, both modes, all corners | >= 0 | +0.252 ns (ss_100C_1v60) | release 1.2 |
| Hold slack with 0.06 ns uncertainty | >= 0 | +0.062 ns (ff_n40C_1v95) | release 1.2 |
| Maximum transition, worst cell pin, data / clock | 1.0 ns | 0.850 / 0.249 ns, both at ss_100C_1v60 | release 1.2, `make transition-survey` |
| Clock insertion and skew, every sink of clk, ss | <= 4.5 ns, <= 0.6 ns | 3.807 ns, 0.342 ns | release 1.2, clock-tree check |
| Clock-tree slew, ss / tt / ff | <= 1.0 ns | 0.249 / 0.145 / 0.100 ns | release 1.2, clock-tree check |
| Line interval and latency - 12,100/L | <= 1,475, <= 375 cycles | 1,056 and 285 | release 1.2 |
| Hold-buffer area | < 2% | 0.369% | release 1.2 |
| Static drop per rail (estimate) | <= 3% | 0.34% (6.09 mV) | release 1.2 |
| Power, full load, tt (estimate) | | 223.4 mW | release 1.2 |
| Idle over busy standard-cell power | <= 15% | 2.7% | release 1.2, idle-power check |
| Utilization, routed (plan's definition) | 55% +/- 1 | 55.3% | release 1.2 |
| Region density | <= 65% | 62.9% at most | release 1.2 |
| Die area | 4.76 to 4.82 mm2 | 4.780 mm2 (1,787.56 x 2,673.76 um) | release 1.2 |
| Pin edges and order | the base's | the base's | release 1.2 |
| Router DRC, antennas, DRC deck, LVS | clean | clean | release 1.2 |
| Mutants, all modules / control | 85%, 70% | 28 of 30, 18 of 20 | release 1.2 |
| Equivalence to RTL | proved | synthesized and final | release 1.2 |
| Scan shift, four-state simulation, gate rules | pass | pass | release 1.2 |
| Cells, synthesized / as placed | ceiling 140,000, planned about 59,000 / 70,000 | 61,277 / 75,565 | release 1.2 |

## Releases

| Release | Commit | Revisions |
|---|---|---|
| 1.2 | c687cde | base, ECO, ECO with spares (next stepping's tape-out database), metal change, 125 MHz grade |
| 1.1 | e69b3af | base, ECO, 125 MHz grade |
| 1.0 | 01b9556 | base, ECO |

`make release` was run once from a clean clone of commit c687cde beside the
project's checkout, so that the lock check compared the locked files, with
an empty HOME and the default of 10 jobs. It rebuilt the five revisions,
ran the whole sign-off of each with the release bars and the project's
checks of each, and wrote and read back the hand-off views of all five
(Hearst-PAC Integration Notes, section 6.7). It ended with every part
passing in 132 minutes. The base, the ECO and the grade build
byte-identical to release 1.1 (runs/r13_release_1_2.rst, section 5).
Excerpts of the reports are in runs/signoff/release12_*_excerpt.txt.

| Revision | Sign-off configuration | Verdict | Checks |
|---|---|---|---|
| Base | signoff/pac.toml | SIGNOFF PASS | 30 |
| ECO | signoff/pac_eco.toml | SIGNOFF PASS | 31, frozen included |
| ECO with spares | signoff/pac_eco_spares.toml | SIGNOFF PASS | 31, frozen included |
| Metal change | signoff/pac_metal_eco.toml | SIGNOFF PASS | 31, frozen included |
| 125 MHz grade | signoff/pac_125.toml | SIGNOFF PASS | 31, frozen and die goal included |

## Open items

- Power, static drop and the timing of paths into and out of the SRAMs
  rest on the SRAM's typical-only view and are estimates.
- Mutant 22 survives the sign-off mutant check, which counts only the
  block's bench. Runs find no effect of it at the block's ports, and a
  bench of the scheduler alone kills it (`make test-sched-bench`;
  runs/r04_mutants.rst, section 5). `make mutant-proofs` still fails on
  it, since the scheduler is not equivalent at its own ports; neither CI
  nor `make release` runs these proofs.
- The metal revision's bench tests REJECTED from the specification and
  fails on six wrong copies of the register file, but no drawn mutant of
  the sign-off check falls in the new logic. A read of STATUS on the very
  edge on which the bit first sets is not tested, only the same rule for
  REJECTS. Its draw has one survivor more than the base's, bit 10 of
  LINES.PROCESSED stuck at 0, which only 1,024 processed lines could show
  (runs/r13_release_1_2.rst, section 3).
- The metal change's router laid 3 nets with unchanged pins again, on
  met1 to met4; the frozen check allows it.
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
| `make eco-spares` | the ECO with spare cells, the next stepping's tape-out database |
| `make metal-eco` | the metal-only change on it, and the patched RTL resynthesized |
| `make metal-eco-test` | the revision's bench on its patched RTL |
| `make grade-final` | the 125 MHz grade, routed and closed, under build/pac_125 |
| `make views` | the hand-off views of all five, written and read back |
| `make transition-survey` | the worst transition of the cells' pins in each revision |
| `make signoff` | all five rebuilt, their whole sign-off runs and project checks |
| `make release` | the same with the release bars |
| `make sched-bench` | the scheduler's own bench, which kills mutant 22 |
| `make mutant-proofs` | module proofs of the surviving mutants 22 and 95 |
| `.ci/run` | continuous integration, every revision through routing |

`make grade-TARGET` runs any target of the base for the grade. The whole
sign-off runs take `SIGNOFF_CORES` jobs, 10 by default (for example
`make signoff SIGNOFF_CORES=4`). The RTL is frozen at commit 070b657.
