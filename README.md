# Hearst-PAC

Hearst-PAC is a 64-channel ultrasound phase-aberration corrector for the
receive path of a handheld scanner. It takes each focused line from the
delay-and-sum front end on a 96-bit AXI4-Stream link, cross-correlates
neighbouring channels in five correlator lanes, integrates the neighbour
differences across the aperture, and adds the scaled profile into a
32-sector by 64-element correction table, which is streamed back to the
front end for the next firing. The block `pac` is one flat level in
sky130hd with ten 512x32 SRAMs. It is built in the revisions below.

| Revision | Configuration | Purpose |
|---|---|---|
| `pac` | signoff/pac.toml | base at 100 MHz, current stepping |
| `pac_eco` | signoff/pac_eco.toml | hold and transition ECO for the next stepping |
| `pac_eco_spares` | signoff/pac_eco_spares.toml | the ECO with spare cells, the next stepping's tape-out database |
| `pac_metal_eco` | signoff/pac_metal_eco.toml | metal-only change on it, adds STATUS.REJECTED and ID version 0x02 |
| `pac_125` | signoff/pac_125.toml | 125 MHz grade |
| `pac_lp` | signoff/pac_lp.toml | low-power revision, 87.2 mW of standard cells |
| `pac_v2` | signoff/pac_v2.toml | the low-power design with STATUS.REJECTED, ID version 0x02 and spare cells, the next full-layer tape-out database |

<img src="runs/pac_layout.png" alt="Routed layout of the base" width="230">

## Targets and measured figures

Every figure comes from the release run of release 1.5 at commit c085d84
(Run 19: Release 1.5) and from `make transition-survey` on its layouts.
The whole-workload power of `pac_lp` and `pac_v2` is read from 0 to the
testbench's `idle_end_ns`, the window of its goal, where the base's
standard cells take 112.45 mW (Run 14: Closure of the Low-Power
Revision, section 3). Figures that rest on the SRAM's typical-only view
(power, drop, timing of paths at the SRAMs) are estimates. All revisions
but the base carry the next stepping's guard band of 0.06 ns hold
uncertainty and 1.0 ns maximum transition, where the base has 0.04 ns and
1.5 ns. A limit in parentheses holds for its own cell, and a dash marks a
figure not reported for that revision. The figures of each revision in
full are in the Hearst-PAC Integration Notes, section 9.

| Target | Limit | pac | pac_eco | pac_eco_spares | pac_metal_eco | pac_125 | pac_lp | pac_v2 |
|---|---|---|---|---|---|---|---|---|
| Sign-off verdict, checks | SIGNOFF PASS | PASS, 30 | PASS, 31 | PASS, 31 | PASS, 31 | PASS, 31 | PASS, 31 | PASS, 31 |
| Setup slack | >= 0 | +0.602 ns | +0.606 ns | +0.606 ns | +0.606 ns | +0.252 ns | +0.495 ns | +0.307 ns |
| Hold slack, ff | >= 0 | +0.072 ns | +0.049 ns | +0.050 ns | +0.050 ns | +0.062 ns | +0.092 ns | +0.061 ns |
| Worst transition, data / clock, ss | | 1.299 / 0.225 ns (1.5) | 0.949 / 0.251 ns (1.0) | 0.949 / 0.251 ns (1.0) | 0.949 / 0.251 ns (1.0) | 0.850 / 0.249 ns (1.0) | 0.848 / 0.230 ns (1.0) | 0.859 / 0.298 ns (1.0) |
| Clock insertion / skew, ss | <= 4.5 / 0.6 ns | 3.910 / 0.435 ns | 4.063 / 0.447 ns | 4.064 / 0.444 ns | 4.064 / 0.444 ns | 3.807 / 0.342 ns | 3.904 / 0.391 ns | 3.854 / 0.493 ns |
| Line interval / latency beyond 12,100/L | <= 1,475 / 375 cycles | 1,056 / 285 | - | - | - | 1,056 / 285 | 1,056 / 285 | 1,056 / 285 |
| Hold-buffer area | < 2% | 0.395% | 0.395% | 0.392% | - | 0.369% | 0.809% | 0.269% |
| Static drop per rail (estimate) | <= 3% | 0.28% (5.1 mV) | 0.28% (5.1 mV) | 0.28% | 0.28% | 0.34% (6.09 mV) | 0.29% (5.26 mV) | 0.24% (4.35 mV) |
| Power, full load, tt (estimate) | | 177.0 mW | 177.0 mW | 177.0 mW | 177.04 mW | 223.4 mW | 148.2 mW | 146.3 mW |
| Standard-cell power, busy, tt | | 120.9 mW | - | - | - | 152.8 mW | 91.8 mW | 89.5 mW |
| Standard-cell power, whole workload, tt | <= 95 mW (pac_lp), 86.0 mW (pac_v2) | - | - | - | - | - | 87.2 mW | 85.3 mW |
| Standard-cell area | <= 786,000 um2 (pac_v2) | - | - | - | - | - | - | 784,296 um2 |
| Idle over busy, standard cells | <= 15% | 2.9% | - | - | - | 2.7% | 2.6% | 2.8% |
| Utilization, routed | 55% +/- 1 | 54.4% | - | - | - | 55.3% | 54.2% | 54.3% |
| Die area | | 4.764 mm2 (4.72 to 4.81) | the base's | the base's | the base's | 4.780 mm2 (4.76 to 4.82) | 4.645 mm2 (4.59 to 4.65) | 4.627 mm2 (4.55 to 4.64) |
| Cells as placed | ceiling 140,000 | 71,191 | - | - | - | 75,565 | 70,337 | 69,211 |
| Cells changed against the base's 70,955 | <= 4% | - | 126 (0.178%) | 798 (1.125%) | 798 (1.125%) | - | - | - |

## Status

All seven revisions pass sign-off and every project check in release 1.5,
and nothing stands in signoff/pending or tb/pending. The open points are
these:

- Power, static drop and the timing of paths at the SRAMs are estimates.
- Mutant 22 survives the sign-off mutant check, and `make mutant-proofs`
  fails on it, although the scheduler's own bench kills it.
- The metal revision's mutant draw has one survivor more than the base's.
- The metal change's router laid 3 nets with unchanged pins again, which
  the frozen check allows.
- The grade's routing margin is thinner than the base's, and its closing
  rounds read some nets up to 15% faster than sign-off.
- The lockstep run of the grade's patch checks misses a one-cycle lag of
  REJECTS, which only the module proof catches.
- At five lanes the latency depends on the history since reset.
- The low-power revision routes at 54.2%, 0.8 point from its lower bound.
  Its top level has no module proof, and mutants 21, 95 and 106 survive
  its locked testbench. Its own tests kill 21, and proofs show 95
  equivalent and 106 equivalent under resets of the specified length.
- `pac_v2` keeps 27 test-pin cells from its closing rounds, because the
  rise of hold buffers at SRAM inputs that their fix brought was not
  traced, and 713 cells of its placer's repair have no traced cause.
- Its closing rounds' extraction gives long nets in the column gap about
  30% less capacitance than sign-off's (0.859 ns read where sign-off's
  worst is 0.973 ns), and their setup margin rests on an allowance measured
  on the trials.

The Hearst-PAC Integration Notes, section 12, give each point in full.

## Release

Release 1.5 is commit c085d84. It holds the seven revisions, with
`pac_eco_spares` as the next stepping's tape-out database and `pac_v2`,
recovered for power and area, as the next full-layer tape-out database,
and `make release` passed on it from a clean clone with the hand-off views
of all seven. The six other revisions build byte-identical to release 1.4.
Release 1.4's `pac_v2` is built from commit 855fdba. The run is recorded in
Run 19: Release 1.5, the recovery in Run 18: Recovery of Version 2 Before
Tape-Out (both in runs/), and the earlier releases in the Integration
Notes, section 10.

## Building and testing

The project needs the sign-off command `signoff` (1.6 or later) on the
path, the sky130A PDK under `$PDK_ROOT`, and the synthesis, layout,
simulation and equivalence tools listed in Pac Tools (tools/). The test
command is

    make test

which runs the sign-off command's lock, design and bench checks on the RTL.
The main targets are listed below, and the rest in the Integration Notes,
section 11.

| Command | What it does |
|---|---|
| `make synth`, `make layout` | netlist and routed base with its GDS under build/pac |
| `make eco`, `make eco-spares`, `make metal-eco` | the ECO, the spares and the metal change, each on the one before |
| `make grade-final` | the 125 MHz grade under build/pac_125 |
| `make lp-final`, `make lp-checks` | the low-power revision under build/pac_lp, and its checks |
| `make v2-final`, `make v2-checks` | version 2 in full layers under build/pac_v2, and its checks |
| `make views` | the hand-off views of all seven, written and read back |
| `make signoff` | all seven rebuilt, their whole sign-off runs and project checks |
| `make release` | the same with the release bars |
| `.ci/run` | continuous integration, every revision through routing |
