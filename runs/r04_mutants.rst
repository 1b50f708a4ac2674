..  ==========================================================================
..  r04_mutants.rst : first mutant runs of the testbench
..  ==========================================================================

======================
Run 04: Mutant Check
======================

1. Design read without delays
=============================

The first mutant run stopped before drawing any mutant, because the
unmutated design failed the ``frames`` run as the mutant tool reads it:

.. code-block:: text

   BENCH FAIL: line 2 beat 0: got sector 0 last 0 data 0013000c0010000a,
   expected sector 0 last 0 data 0013000c00140011 (cycle 11125)

The update stage wrote its read-ahead queue through a part-select with a
scaled variable base (``fifo_data[fifo_in*32 +: 32]``). Read that way the
write became a part-select with a negative offset, which the simulator
evaluates as zero, so only slot 0 of the five was ever written. Lines into a
cleared table hid it. The queue is now written through a decoded slot
select (commit cf7a94d), and both readings agree.

2. Score
========

The scores of the runs are given below.

=========  ===============  =================  ===============================
Commit     All modules      Control logic      Change
=========  ===============  =================  ===============================
cf7a94d    23 of 30         18 of 20           first score, fails 26 of 30
1056973    27 of 30         17 of 20           tests for the survivors
=========  ===============  =================  ===============================

The survivors of the first score got these tests: a line whose neighbour
delays sweep every lag from -7 to +6 samples in all five lanes, lines whose
every pair has the same peak with THRESHOLD set exactly to it and one above
it, and nine frames that reach sector 16 through one-beat lines and read
table bank 1 back until STATUS.SATURATED sets.

3. Survivors
============

Six mutants survive in the last draw. For the first two below, the port
traces of all eleven runs were compared with and without the mutant and
were identical. The other four were judged by reading the RTL, and are
listed as weaknesses of the testbench:

- the wake term of the crossbar's clock gate enable (a clock edge in a cycle
  with no bank access),
- the scheduler's run flag in the lag phase select (lag registers loaded
  while idle and overwritten before use),
- the aperture's residual hand-over, which adds 20 cycles of latency and
  stays inside the limit,
- a peak picker's busy term and a never-reset valid flag, which keep a clock
  gate open longer or for two edges after reset,
- a load condition of the fit's low S0 half, which reloads the same value.

4. Survivors answered
=====================

Each of the six survivors was applied to a scratch copy of the RTL, and the
eleven runs were repeated with every port value and every rising edge of the
eleven gated clocks written to a trace. Only the residual hand-over and the
peak picker's busy term moved a port, both by the timing of the correction
stream alone. The crossbar gate's enable changed the gated clocks and no
port. The other three changed neither.

The latency had been checked only against its limit, and it is not one
figure: with five lanes it is 2,703 to 2,706 cycles, because the last two
estimates of a line are taken in a round-robin order that depends on the
lines before. The first line processed after ``rst_n`` always takes 2,705
cycles, and a waiting line's first beat always follows a processed line's
last beat by 2,453 cycles. These figures now stand in the Hearst-PAC
Interface Specification, section 2.7, as formulas in ``L``, and were
confirmed for 2, 3 and 4 lanes in a scratch copy of the testbench. The
testbench got the following checks:

- the latency of every line with ``corr_ready`` high from its first beat to
  its last correction beat, exactly for the first line after ``rst_n`` and
  within the stated range for the others (51 lines over the eleven runs),
- the first beat of every line that waited behind a processed line
  (33 lines),
- a core reset in the middle of a correlation, while the peak pickers scan,
  with the next line into the cleared table (run ``resets``),
- the clock gate and busy rules of the internal contract in
  ``tb/pac_tb_gates.svh``: each gated clock runs in every cycle in which its
  unit holds work, stops within three cycles once the ports are quiet, and
  every busy flag reads 0 while ``rst_n`` is low.

The gate rules name nets inside the RTL, which the netlists and the mutant
tool's flattened design do not have. They are read only with
``PAC_TB_GATES`` defined, which the sign-off bench leaves out (it still
reports 0 places where the bench reaches inside the design), and
``tb/gate_rules.sh`` runs all eleven runs with them. ``tb/gate_rules.sh
--bad`` passes only if a copy of the RTL without ``capture_wake`` in the
crossbar gate's enable fails.

The verdicts are given below. Traces were compared over the eleven runs from
four starts each (all ones, and random with seeds 1 to 3).

======  ==============================  ==============================  =====================================
Mutant  Change                          Verdict                         Shown by
======  ==============================  ==============================  =====================================
10      ``capture_wake`` left out of    gated clocks only, caught by    2 to 9,586 fewer edges of
        the crossbar and window bank    the gate rules                  ``gclk_xbar`` and ``gclk_wbank`` per
        gate enable                                                     run, port traces equal
17      residual hand-over a cycle      caught in sign-off              first-line latency 2,726 cycles
        late                                                            against 2,705, in 9 runs
22      lane 1 lag phase select with    no change at ports or gated     port and gate traces equal
        the run flag stuck at 1                                         in 44 runs
91      peak picker 2 busy with         caught in sign-off and by the   first-line latency 2,704 or 2,706
        ``value_valid`` inverted                                        against 2,705, ``gclk_lane[2]``
                                        gate rules                      running 4 cycles into idle
95      fit's low S0 half loaded on     no change at ports or gated     port and gate traces equal
        every cycle but the resolve     clocks                          in 44 runs
106     peak picker 0 ``value_valid``   no change at ports or gated     traces equal in 44 runs,
        without reset                   clocks, caught by the gate      ``peak_busy[0]`` high with
                                        rules                           ``rst_n`` low in run ``resets``
======  ==============================  ==============================  =====================================

Mutant 22 loads lane 1's crossbar words while the scheduler is idle and on
the launch edge, and every word loaded then is replaced in the first slot
before the lane shifts it in. Mutant 95 reloads the low half of S0 from the
carry-save pair after its last update, so the value taken on the resolve
step is the same. The flag of mutant 106 is cleared by the first clock edge
under reset, because every gate is open while the core is in reset.

The mutant run of the sign-off configuration drew the same 50 mutants and
printed the notes below. The gate-level simulation check still passes on the
synthesized and the routed netlist, from all four starts.

.. code-block:: text

   PASS  mutants      3 of 3 items passed, 363 s
   note: survivor 10 (all): rtl/pac.v:203: u_ctrl.capture_wake stuck at 0
   note: survivor 22 (all): rtl/pac_sched.v:243: u_sched.run stuck at 1
   note: survivor 95 (control): rtl/pac_aperture.v:633: u_aperture.fit_resolve inverted
   note: survivor 106 (control): rtl/pac_peak.v:39: g_lane[0].u_peak.value_valid is never reset

The scores of the two draws are given below.

=========  ===============  =================  ===============================
Commit     All modules      Control logic      Change
=========  ===============  =================  ===============================
1056973    27 of 30         17 of 20           same draw, section 2
fb46ee6    28 of 30         18 of 20           exact line timing, reset in a
                                               correlation, gate rules
=========  ===============  =================  ===============================

The gate rules do not count in that score, because the mutant tool runs the
bench on its flattened design, so mutants 10 and 106 stay survivors there.
Mutants 22 and 95 were shown unchanged by simulation only, not by a proof,
until the proofs of section 4. The eleven runs of the sign-off bench take
4.3 s of wall time together.

4. Proofs of mutants 22 and 95
==============================

Each of the two mutants is written as a patch of the frozen RTL that makes
exactly the mutant tool's change and no other (``tests/cases/mutant_22.patch``
and ``mutant_95.patch``). Mutant 22 sets the run flag to 1 in lane 1's phase
select alone, ``phase_q <= (run | (l == 1)) & ~cycle[0]``, and mutant 95
loads the low carry of S0 on every cycle but the resolve step while the low
half of S0 still loads on it. ``make mutant-proofs`` synthesizes the mutated
module from the patched copy and proves it against a reference of the
frozen module at the module's own ports, with the module proof of the
grade's patch checks: both designs start from the module's resets held for
two clock ticks, no input is held, and only the checker's exit 0 counts as
proved. The results of the run at commit 4430235 are given below.

======  ================  ==========================================  ======
Mutant  Module            Result                                      Time
======  ================  ==========================================  ======
22      ``pac_sched``     not equivalent (exit 1), ``lane_phase[1]``  7 s
                          differs after reset
95      ``pac_aperture``  proved equivalent (exit 0), the checker's   43 s
                          certificate accepted
======  ================  ==========================================  ======

.. code-block:: text

   mutant-proofs: mutant 22: not equivalent: pac_sched (7 s, see build/mutant_proofs/22)
   mutant-proofs: mutant 95: proved equivalent: pac_aperture (43 s, see build/mutant_proofs/95)
   mutant-proofs: FAIL, not proved equivalent: 22

Mutant 95 is therefore an equivalent mutant. No input sequence at the
aperture's ports from reset, and so none at the block's ports, can reveal
it.

Mutant 22 can be killed at the scheduler's ports. In the checker's
counterexample ``rst_n`` is low for two edges of ``clk``, then high with
``start`` asserted, and from the next edge of ``gclk`` the mutant drives
``lane_phase[1]`` high where the frozen scheduler drives it low. While the
scheduler is idle ``cycle`` is 0, so the mutated phase select is 1 on every
idle edge. A test of the scheduler alone that reads ``lane_phase`` while
idle kills it, and ``make mutant-proofs`` writes the waves of that trace
(``build/mutant_proofs/22/proofs/pac_sched/trace/trace.vcd``). At the
block's ports no run of the bench shows a change, because every crossbar
word that lane 1 loads while idle is replaced in the first slot before the
lane shifts it in (section 3). A proof of the mutated block against the
frozen block, by the same module proof at ``pac``, ended without a
decision (exit 2, 900 s budget used, 357 registers without a partner), so
nothing is concluded at the block's ports. It was run once, after
``make mutant-proofs``, as below.

.. code-block:: text

   make -f grade/patch_checks.mk patch-proof-module LANES=5 SYNTH_THREADS=4 EQUIV_THREADS=2 \
       PATCH_MODULE=pac PATCH_RTL_DIR=build/mutant_proofs/22/rtl \
       PATCH_PROOF_DIR=$PWD/build/mutant_proofs/22_top/pac

A second attempt on the same inputs, with the registers that no reset sets
allowed to power up as chosen after the reset and a budget of 1,800 s, also
ended without a decision (exit 2 after 1,217 s of search, the same 357
registers without a partner). The locked bench is not edited, and mutant 22
stays listed as a survivor that is killable at the scheduler's ports.

``make test-mutant-proofs`` gives the proof mutant 17, which the bench
catches, and passes only when the checker finds it not equivalent (exit 1);
it did (``res_valid`` differs). The mutant check's score is unchanged, 28 of
30 and 18 of 20, because the mutant tool counts both as survivors.

5. Mutant 22 at the block's ports
=================================

``lane_phase`` is read only by the crossbar, where it selects which pair of
a lane's word registers takes the bank data on an edge of ``gclk_xbar`` and
which half of each word goes to the lane. With mutant 22, lane 1 takes
reference words and holds its lag words on every edge of ``gclk_xbar``
while the scheduler is idle, as happens whenever capture runs that clock
between correlations. Counted from the launch edge, both designs hold the
same four words in lane 1 after the edge into cycle 5, and the lane's
inputs agree from cycle 6. The lane's first lag sample arrives in cycle 8
and its first MAC cycle is cycle 24, so its 16 taps then hold only samples
of the job. A reference sample reaches the accumulators only through a
product, which is zero outside the MAC cycles, and no clock gate enable,
bank pin or other unit depends on ``lane_phase``. No stimulus at the
block's ports can therefore reveal the mutant. This rests on the reading
and the runs below, not on a proof, since the block-level proofs of
section 4 gave no answer.

The runs used a scratch copy of the RTL with ``tests/cases/mutant_22.patch``.
In the lockstep runs the frozen and the mutated block run side by side in
one simulation, every output is compared at both edges of both clocks by
the wrapper of the grade's lockstep runs, and lane 1's crossbar words,
inputs, taps, sums, scan outputs and the estimates of all lanes are
compared in every cycle. Each random run sends 25 lines of pulse echoes
with random delays and noise, early ``s_axis_tlast``, gaps and idle
periods, with writes of WINDOW, GAIN, THRESHOLD and CLEAR and with
``corr_ready`` held low or toggled. ``scan_en`` is toggled in 6 of the 8
seeds, and 4 seeds apply 16 core resets between them. In the two-state runs
each design was built on its own, and every change of an output, lane 1's
taps at each first product and its tap and digit inputs in each MAC cycle
were written out and compared. The same comparison finds mutant 17 (47,037
differing lines).

The results are given below.

==========================  =====  ======================================  =============
Runs                        Count  Lane 1, cycles a run that differ        Block's ports
==========================  =====  ======================================  =============
bench runs in lockstep,     22     ``lane_phase`` 4,587 to 20,660,         equal
from X and from zeros              words up to 9,461, taps and sums 0
random runs in lockstep,    16     ``lane_phase`` 32,378 to 50,686,        equal
from X and from zeros              words up to 38,953, taps and sums 0
random runs in two states,  16     taps at 410 to 1,173 first products     equal
all ones and random start          a run, none differ
==========================  =====  ======================================  =============

The test of mutant 22 therefore stays at the scheduler's ports.
``tests/sched_bench/pac_sched_tb.sv`` drives ``pac_sched`` alone through a
clock gate that is open in reset, while ``busy`` is high, and on a random
wake that stands for capture. After every edge of the gated clock it checks
that ``lane_phase`` is 0 on all five lanes in reset and after an edge with
``busy`` low, and that during a job it is 0 after the launch edge and then
alternates on every edge. Eight jobs with idle gaps of 0 to 40 cycles, a
core reset in the middle of a ninth and one job after it take less than a
second. ``make sched-bench`` runs the bench on the frozen scheduler, and
``make test-sched-bench`` runs it on a copy with the mutant's patch and
passes only when the bench fails on ``lane_phase``, not on a build fault or
its watchdog.

.. code-block:: text

   sched-bench: 10 launches and 9 whole jobs, gclk edges judged: 22814 in jobs, 100 idle, 6 in reset
   sched-bench: PASS
   sched-bench: lane_phase 00010 after a gclk edge with the scheduler idle, expected all 0 (50.0 ns)
   test-sched-bench: PASS, the scheduler with mutant 22 fails on lane_phase

The mutated scheduler fails at 110 edges, which are the 100 idle edges and
the 10 launch edges. A missing bench, a time-out, and a patch that leaves
the scheduler unchanged (mutant 95) each fail the targets.

The sign-off command counts only the design's bench, which is unchanged,
and takes further benches only of the block's top. The mutant run
``signoff run signoff/pac.toml -j 6 --only mutants --out build/mutant22/score``
(214 s) read the working tree of commit 1125078, which also held an
uncommitted change of ``tb/pac_tb_resets.svh``. It left the survivors of
section 3, 10 and 22 in the draw over all modules and 95 and 106 in
control logic. The state of mutant 22 before and after the new bench is
given below.

=====================================  ==================================  ==================================
Check                                  Before                              After
=====================================  ==================================  ==================================
sign-off mutant score                  survivor, 28 of 30 and 18 of 20     survivor, 28 of 30 and 18 of 20
module proof (``make mutant-proofs``)  not equivalent at ``pac_sched``     unchanged
block-level proof                      no answer                           unchanged
scheduler bench                        none                                killed (``make test-sched-bench``)
=====================================  ==================================  ==================================

The random and two-state runs were scratch work and are not kept. Only
five lanes were run, and the two-state runs give the unknown read data of
the SRAM model the simulator's fixed values.

The release run of release 1.2 (commit c687cde, run 13) drew the same
score with the committed bench: 28 of 30 and 18 of 20 in the base, the ECO,
the spares and the grade, with survivors 10, 22, 95 and 106. The metal
revision's draw over its patched RTL scored 27 of 30 and 18 of 20, with
mutant 9 (bit 10 of LINES.PROCESSED stuck at 0) as a fifth survivor, which
only 1,024 processed lines could show (run 13, section 3).
