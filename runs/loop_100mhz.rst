DLL and lock settings at the 100 MHz word
=========================================

The 100 MHz grade runs release 1.1's range clock DLL at 10.0 ns with
``FREQ_NOM`` = 85,899,346. Its gains and lock tolerance had only ever been
used at 83.33 MHz. We derived the loop at both clocks in the model, chose the
values for 100 MHz and ran two new cases of the grade's testbench with them.

Which values were released
--------------------------

Before this work the specification and the integration notes gave software no
value for ``DLL_CFG`` or ``LOCK_CFG``. The only values in the documents were the
reset values of the Ranging channel interface. Every tracking case of the
released testbench writes another pair, so we derived both:

.. list-table::
   :header-rows: 1

   * - source
     - DLL_CFG
     - KP, KI, samples an update
     - LOCK_CFG
     - LOCK_TOL, LOCK_COUNT
   * - register reset values
     - 0x00080A04
     - 4, 10, 2^8
     - 0x04001000
     - 4,096, 4
   * - released testbench (release 1.1's tracking cases)
     - 0x00090C00
     - 0, 12, 2^9
     - 0x0300EA60
     - 60,000, 3

Derivation
----------

``model/dll_study.py`` holds the loop. Its simulation steps one block of
2^DLL_LEN samples at a time with the model's own early and late chips, and
gives the model's ``RangeDll`` updates exactly, noise-free, at both words
(unit test ``test_block_simulation_matches_model``).

* A sample falls in each four-sub-chip window of E - L with probability 1/4.
  A lag of x sub-chips moves x/4 of a window's samples to the other sign, so
  one update gives ``E - L = 2^DLL_LEN * A * rho / 4`` per sub-chip, where rho
  is the composite's correlation with the range clock (0.9387 in T4B, 0.6274
  in T2B). The model's E - L over 2,000 random start states gives this slope
  within 3% at both words.
* A word offset w moves the lead by ``4 * w / 2^29`` sub-chips a sample.
  With the arithmetic shifts of the specification the gains per update are
  ``Kp' = slope * 2^(DLL_LEN+2) / 2^(29+KP)`` and ``Ki' = Kp' * 2^(KP-KI)``.
* Both are counted in samples and cycles, so the loop per update is the same
  at both clocks, poles included. Only the update period changes, 2^(DLL_LEN+2)
  cycles: 24.576 us at 12.0 ns and 20.48 us at 10.0 ns for 2^9 samples. Every
  figure in Hz therefore rises by 1.2 at 100 MHz.
* Natural frequency and damping are those of the continuous loop with the
  same gains, ``w_n = sqrt(Ki') / T`` and ``zeta = Kp' / (2 sqrt(Ki'))``. The
  noise bandwidth B_L comes from the discrete equations, with the block
  measuring the lead averaged over its samples.
* The lock tolerance is the lead at which the mean ``|E - L|`` reaches
  ``LOCK_TOL``: ``LOCK_TOL / slope`` on the linear slope, and from the model's
  E - L over eight blocks at 32 random lattice phases, noise-free.
* The false-loss margin comes from 200 simulated runs of 1,000 locked updates
  per row. Each update's E - L is split into the same block without the sample
  noise (lattice and code self-noise) and the noise of the 2^DLL_LEN / 2
  samples in the windows. The margin is the smallest distance from the quiet
  E - L to ``LOCK_TOL`` in standard deviations of that noise. The chance of a
  false loss is the mean over updates of ``LOCK_COUNT`` Gaussian tails in a
  row.

The step that moves between the clocks is the sample lattice. At the
83.33 MHz word the samples fall at 125 places across the range clock's 16
sub-chips, at the 100 MHz word at 25. At one lattice phase E - L is a
staircase whose treads are 0.064 sub-chips wide at 83.33 MHz and 0.32 at
100 MHz, and whose risers are ``2 * A * rho * 2^DLL_LEN / 125`` and
``/ 25``: 7,709 against 38,545 at the testbench's tracking level. The slope
averaged over lattice phases is the same, but a locked loop sits on the tread
next to zero, up to 0.18 sub-chips from the received code at 100 MHz against
0.05 at 83.33 MHz, and its E - L reaches higher.

Released values at both clocks
------------------------------

``cd model && python3 dll_study.py`` (6 min 51 s, one process) prints every
figure below.

.. list-table:: 0x00090C00 and 0x0300EA60, loop per update and lock tolerance
   :header-rows: 1

   * - level
     - E-L per sub-chip
     - Kp' per update
     - damping
     - f_n (Hz), 83.33 / 100 MHz
     - B_L (Hz), 83.33 / 100 MHz
     - tolerance (sub-chips), linear
     - model, 83.33 MHz
     - model, 100 MHz
   * - tracking, T2B 1500/150
     - 120,454
     - 0.460
     - 21.7
     - 68.6 / 82.3
     - 7,454 / 8,945
     - 0.50
     - 0.44 to 0.56
     - 0.25 to 0.66
   * - tracking, T4B 1500/150
     - 180,226
     - 0.688
     - 26.5
     - 83.9 / 100.7
     - 14,289 / 17,147
     - 0.33
     - 0.31 to 0.38
     - 0.25 to 0.47
   * - lock and workload, T2B 1000/W 100 and 250, rule T2B 1000/150
     - 80,303
     - 0.306
     - 17.7
     - 56.0 / 67.2
     - 4,242 / 5,090
     - 0.75
     - 0.72 to 0.81
     - 0.59 to 0.81
   * - rule, T2B 400/400
     - 32,121
     - 0.123
     - 11.2
     - 35.4 / 42.5
     - 1,411 / 1,694
     - 1.87
     - 1.72 to 2.00
     - 1.56 to none
   * - rule, T2B 300/600
     - 24,091
     - 0.092
     - 9.7
     - 30.7 / 36.8
     - 1,027 / 1,233
     - 2.49
     - none
     - none
   * - rule, T4B 1000/150
     - 120,151
     - 0.458
     - 21.7
     - 68.5 / 82.2
     - 7,426 / 8,911
     - 0.50
     - 0.47 to 0.53
     - 0.38 to 0.66
   * - rule, T4B 400/400
     - 48,060
     - 0.183
     - 13.7
     - 43.3 / 52.0
     - 2,243 / 2,692
     - 1.25
     - 1.19 to 1.28
     - 1.06 to 1.44
   * - rule, T4B 300/600
     - 36,045
     - 0.138
     - 11.9
     - 37.5 / 45.0
     - 1,607 / 1,929
     - 1.66
     - 1.56 to 1.75
     - 1.53 to 1.75

"none" means that E - L never reaches 60,000 at some lattice phase, because
the discriminator saturates at ``2^DLL_LEN * A * rho / 2`` beyond two
sub-chips (48,180 in T2B at 300).

.. list-table:: 0x00090C00 and 0x0300EA60 in lock
   :header-rows: 1

   * - level
     - quiet E-L max / LOCK_TOL, 83.33 / 100 MHz
     - margin (sd), 83.33 / 100 MHz
     - false loss per update, 83.33 / 100 MHz
     - lead offset (sub-chips), 83.33 / 100 MHz
   * - tracking, T2B 1500/150
     - 0.47 / 0.68
     - 13.1 / 8.1
     - below 1e-30 / below 1e-30
     - 0.048 / 0.177
   * - tracking, T4B 1500/150
     - 0.38 / 0.68
     - 15.6 / 8.1
     - below 1e-30 / below 1e-30
     - 0.035 / 0.179
   * - lock, T2B 1000/W 100
     - 0.33 / 0.43
     - 43.1 / 36.6
     - below 1e-30 / below 1e-30
     - 0.049 / 0.211
   * - workload, T2B 1000/W 250
     - 0.33 / 0.43
     - 17.3 / 14.7
     - below 1e-30 / below 1e-30
     - 0.047 / 0.193
   * - rule, T4B 1000/150
     - 0.23 / 0.62
     - 19.2 / 9.6
     - below 1e-30 / below 1e-30
     - 0.037 / 0.187
   * - rule, T2B 300/600
     - 0.20 / 0.23
     - 5.0 / 4.8
     - 8.3e-26 / 4.4e-25
     - 0.075 / 0.187
   * - rule, T4B 300/600
     - 0.23 / 0.22
     - 4.8 / 4.9
     - 1.8e-24 / 1.9e-24
     - 0.051 / 0.179

Every row of both tables held lock in all 200,000 updates at both clocks,
with no loss. The 400/400 rows have 7.6 to 7.8 sd at both clocks.

The reset values are no setting at either clock. Their loop is underdamped
(zeta 0.15 to 0.41) and about 60 times slower, and ``LOCK_TOL`` = 4,096 lies
inside the E - L that the lattice and the code give without noise (1.1 to 6.4
times ``LOCK_TOL``):

.. list-table:: 0x00080A04 and 0x04001000 in lock, share of updates locked and losses in 200,000 updates
   :header-rows: 1

   * - level
     - 83.33 MHz
     - 100 MHz
   * - tracking, T2B 1500/150
     - 0.596, 3,245
     - 0.671, 4,542
   * - rule, T4B 1000/150
     - 0.997, 120
     - 0.990, 280
   * - rule, T4B 300/600
     - 0.334, 3,020
     - 0.344, 3,081

Linear figures against the simulation
-------------------------------------

The lead from +1 sub-chip, linear and as the mean of 200 simulated runs:

.. list-table::
   :header-rows: 1

   * - settings, level, clock
     - after 1
     - after 2
     - after 4
     - after 8
     - after 32
     - after 63 updates
   * - released, T2B 1500/150, 83.33 MHz
     - 0.999 / 0.999
     - 0.540 / 0.544
     - 0.019 / 0.018
     - -0.005 / -0.004
     - -0.001 / -0.002
     - -0.001 / -0.002
   * - released, T2B 1500/150, 100 MHz
     - 0.999 / 0.999
     - 0.540 / 0.543
     - 0.019 / 0.009
     - -0.005 / -0.035
     - -0.001 / -0.023
     - -0.001 / -0.018
   * - reset values, T4B 1000/150, 83.33 MHz
     - 1.000 / 1.000
     - 0.993 / 0.993
     - 0.978 / 0.978
     - 0.948 / 0.948
     - 0.752 / 0.751
     - 0.480 / 0.479
   * - reset values, T4B 1000/150, 100 MHz
     - 1.000 / 1.000
     - 0.993 / 0.992
     - 0.978 / 0.978
     - 0.948 / 0.947
     - 0.752 / 0.749
     - 0.480 / 0.473

The pull-in follows the linear loop at both clocks. At 100 MHz the mean stops
a few hundredths of a sub-chip short of zero, where the runs park on the tread
next to zero. The tracking jitter agrees with the noise bandwidth to within
the lattice's wander: 0.028 sub-chips simulated against 0.032 linear at
83.33 MHz and 0.035 against 0.028 at 100 MHz (T2B 1500/150), and 0.074 against
0.070 at both clocks at -6 dB, where the noise hides the staircase.

Values for 100 MHz
------------------

We keep the released values at 100 MHz, ``DLL_CFG`` = 0x00090C00 and
``LOCK_CFG`` = 0x0300EA60:

* Slope, gains per update, damping and lock tolerance in sub-chips are those
  of 83.33 MHz, since they are counted in samples and cycles.
* The bandwidth in Hz follows the clock, 1.2 times wider. No power-of-two
  setting brings it back: one more in KP or one less in DLL_LEN halves B_L
  (0.6 of the 83.33 MHz figure) and the damping, and one more in KI brings f_n
  to 0.85 but raises the damping by 1.4 and leaves B_L as it is. In sub-chips
  the jitter depends on the samples and their SNR only.
* The lattice widens the spread of the lock tolerance over lattice phases
  (0.25 to 0.66 sub-chips against 0.44 to 0.56 at the tracking level) and
  halves the false-loss margin at the testbench's levels (8.1 sd against
  13.1 to 15.6). A false loss still needs three updates in a row beyond
  ``LOCK_TOL``, under 1e-30 per update there, and at -6 dB the noise sets the
  margin at both clocks (about 4.8 sd, 1e-24 per update).
* Raising ``LOCK_TOL`` to about 78,000, which restores the margin at the
  tracking levels, would widen the lock tolerance to 0.65 sub-chips in T2B and
  lie above the largest E - L that T4B gives at -6 dB (72,090), where no loss
  could then be seen.

Code Doppler
------------

Neither the specification nor the requirements give a code Doppler, so we
took the largest that the specification implies. The NCO runs at
``FREQ_NOM`` through the dwells and the resolver, and the profile measures the
lead at the middle of the integration. The longest integration of the rule
tables is T4B at -6 dB, ten dwells of 16,384 cycles at both words, and the
load comes about 3,500 cycles after the last dwell. The rule counts a
fractional lead as resolved within one sub-chip and the discriminator is
linear to two, which leaves one sub-chip for the Doppler over 85,420 cycles:
6,285 units of the frequency word, 146.3 chips/s or 73 ppm at 100 MHz.

The load bound of about 3,500 cycles was too long. The state leaves resolve at
most 90 cycles after the last profile write, so the load comes at most
T_swap + 90 = 2,149 cycles after the last dwell at 48 lanes. One sub-chip over
84,069 cycles is 6,386 units (148.7 chips/s). The model and RTL runs below
were made at 6,285 units and were not repeated at 6,386.

The model confirms it for that row (2,000 random states, fractional leads,
the received code at the word plus the Doppler):

.. list-table::
   :header-rows: 1

   * - Doppler (word units)
     - load within 1 sub-chip
     - within 2 sub-chips
     - mean load error of those
   * - 0
     - 0.9935
     - 0.9935
     - -0.002
   * - 6,285
     - 0.5025
     - 0.9905
     - -0.999
   * - 12,570
     - 0.0000
     - 0.4995
     - -1.753

In tracking the integrator takes 2^(KI-KP) = 4,096 updates (84 ms) to take the
Doppler over, so until then the loop lags by Doppler * 2^KP / slope:
0.078 sub-chips linear at the workload level, 0.096 simulated at 100 MHz
(0.077 at 83.33 MHz), worst 0.28, with E - L near 6,200 and no loss.

RTL cases
---------

``python3 tests/grade_loop/generate.py`` (20 s) writes two cases into
``tests/grade_loop/tests/cases``, and ``tests/grade_loop/tb`` links to the
grade's testbench like ``tests/grade/tb``. A second ``[[extra_bench]]`` entry
of the grade's sign-off configuration runs them, ``loop_100mhz``
(``+test=tracking``) and ``t4b_100mhz`` (``+test=offsets``). Both write
``FREQ_NOM`` = 85,899,346, ``DLL_CFG`` = 0x00090C00 and ``LOCK_CFG`` =
0x0300EA60 with the ACQUIRE.

``loop_100mhz``: T2B, amplitude 1000 with noise uniform in +/-250, a lead of
271,828 chips and 4 sub-chips, three dwells of 4,096 cycles (the grade's
rule). The received code runs 6,285 above the 100 MHz word from cycle 100
through the acquisition and the first tracking window, then 6,285 below it,
a step of twice the Doppler. The generator resolves the acquisition for every
apply cycle, dwell start and four noise draws (10,664 runs, sub-chip 2 to 5,
load error -0.47 to +0.52 sub-chips) and runs the model's loop from those
load errors at 200 lattice phases. The testbench then checks:

* the offset, and lock within 30,000 cycles
* 16,000 cycles of code outputs within half a sub-chip of the received code
  (plus the testbench's 0.6 for the output registers), and ``DROPPED`` = 0
* lock held, with no ``lock_lost``, 40,000 cycles after the step
* a loss after a jump of four sub-chips, LOCK_COUNT blocks give or take one,
  then a new lock and 16,000 more cycles within one sub-chip
* ``FREQ_WORD`` = 85,899,346 after STOP

``t4b_100mhz``: T4B, amplitude 1000 with noise uniform in +/-100, eight dwells
of 4,096 cycles (the grade's rule, 7,452 samples), then lock and 4,000 cycles
of code outputs. The start state is named in the generator: the command at
cycle 600 and the received code placed at cycle 100 so that the local code
leads it by 150,449 chips and 4 sub-chips when the core takes the word in the
middle of the apply window. We found it with a one-off search that is not
kept in the project: about 1,000 random leads folded noise-free with the
middle apply cycle and dwell start gave 11 that six dwells miss and eight
resolve. Two of them failed with six dwells from every apply cycle and dwell
start, and this one also with every noise draw. All 10,664 model runs
resolve it with eight dwells, and with the six dwells of the 83.33 MHz rule
none does, 10,663 giving n = 677,129 (C6 three chips off) and one 879,023.

With the grade's RTL (``make grade_sources``), in the testbench built by
hand from the simulator's command of sign-off's log, in 1.0 s and 0.5 s::

    loop_100mhz
    acquisition done at cycle 15297, 1951 before the limit
    lock at cycle 21390, 21290 cycles after the received code started and 6093 after tracking was seen
    tracked 320 chips, 11589 chip comparisons, worst edge 0.50 sub-chips
    lock lost 5477 cycles after a jump of 4 sub-chips
    lock at cycle 99214, 16302 cycles after the received code started and 83917 after tracking was seen
    tracked 320 chips, 9600 chip comparisons, worst edge 0.12 sub-chips
    BENCH PASS

    t4b_100mhz
    acquisition done at cycle 35877, 1851 before the limit
    lock at cycle 41874, 41774 cycles after the received code started and 5997 after tracking was seen
    tracked 80 chips, 2880 chip comparisons, worst edge 0.26 sub-chips
    BENCH PASS

Sign-off runs ``[[extra_bench]]`` entries in its coverage check, where every
run must pass, and not in its bench check. ``signoff run
signoff/ranging_channel_100mhz.toml --only bench,coverage -j 3 --out
/var/cache/colima-rng/loop/bench`` (5 min 30 s) gave the same lines for both
cases in ``coverage/line2`` (1.0 ms simulated in 1.6 s, and 461 us in
0.7 s)::

    PASS  bench        17 of 17 items passed, 327 s
    PASS  coverage     3 of 3 items passed, 329 s
    SIGNOFF PARTIAL ranging_channel_100mhz (not signed off): 2 passed; not run: lock, design, mutants, ...

The first version of ``loop_100mhz`` placed the step after the latest cycle at
which the first window could end. The testbench then held its samples for up
to 24,000 cycles, the word drifted on the last update's noise, and the model's
loop dropped lock in 3 of 200 runs before the jump, so the generator refused
it. The step now falls at the earliest cycle at which the window can end. The
testbench takes it late and moves the received code back by twice the Doppler
over the delay, 0.12 sub-chips for 5,000 cycles, which the generator models.
The first RTL run of that version failed ``DROPPED`` at the end: the
testbench starts the stepped code on a new sample slot, which dropped one
valid. ``DROPPED`` is now read before the step.

Bad inputs
----------

Each case failed on the RTL with one input changed. ``--variant`` writes the
changed case for a run by hand::

    python3 tests/grade_loop/generate.py --variant reset-loop --output /var/cache/colima-rng/loop/hand
    /var/cache/colima-rng/loop/hand/obj/bench +test=tracking +period_ns=10

    BENCH FAIL no lock within the time limit (test tracking, 455610.0 ns, cycle 45498)
    BENCH FAIL STATUS: 0x080 reads 0x00008204, expected 0x00004104 under mask 0x0000c107 (test tracking, 753250.0 ns, cycle 75262)
    BENCH FAIL not locked before the jump (test tracking, 753250.0 ns, cycle 75262)
    BENCH FAIL no lock within the time limit (test tracking, 1053260.0 ns, cycle 105263)
    BENCH FAIL 4 checks failed

    python3 tests/grade_loop/generate.py --variant released-rule --output /var/cache/colima-rng/loop/hand
    /var/cache/colima-rng/loop/hand/obj/bench +test=offsets +period_ns=10

    acquisition done at cycle 27617, 1919 before the limit
    BENCH FAIL offset n: 0x088 reads 0x000a5509, expected 0x00024bb1 under mask 0x000fffff (test offsets, 278000.0 ns, cycle 27737)
    BENCH FAIL code_chip 1, received chip 0 at chip index 859702 (test offsets, 340170.0 ns, cycle 33954)
    BENCH FAIL 12 checks failed, stopping

With the register reset values in ``DLL_CFG`` and ``LOCK_CFG`` the loop never
holds lock for the testbench (STATUS shows ``lock_lost``). With the six dwells
of the 83.33 MHz rule the RTL loads n = 0xA5509 = 677,129, as the model
predicts, and the code outputs then follow the wrong chip. The 83.33 MHz
values of the testbench are the grade's, so they are no bad input here.

In the model, a copy with the grade's values set to the reset values failed
``test_grade_settings_hold`` (``0.898... != 1.0``, the locked share) and
``test_doppler`` (a lag 2.7 times Doppler / slope).

Unit tests
----------

``GradeLoopTest`` in ``model/test_speed_grade.py`` (6 tests, 11 s) checks that
the block simulation gives the model's updates, that the loop per update and
the E - L slope are the same at both words with 1.2 times the bandwidth, the
staircase's treads, that the grade's values hold lock at the testbench's T4B
level and at -6 dB with a margin over 4.5 sd, that the reset values lose lock
at both words, and the Doppler figures. ``make model_check`` ran 27 tests in
30 s.

Failed or not checked
---------------------

* The lock tolerance and margins rest on the model's E - L, which the RTL
  follows sample for sample, but the RTL's update applies the new word four
  cycles after the block's last sample, which the model does not.
* The false-loss chance is a Gaussian tail over the noise of one update. The
  simulations saw no loss in 200,000 updates per row, which bounds it only to
  about 1e-5.
* A Doppler rate (ramp) was not run: the testbench's uplink takes one word at
  a time. The step was run once on the RTL at one lattice phase.
* The T4B case starts from one state. It shows that the rule of the 100 MHz
  word resolves a state that the 83.33 MHz rule misses, not the rule's
  fraction.
* With 60,000 the lock detector cannot see a misalignment in T2B at -6 dB and
  only beyond 1.5 sub-chips at 400/400, at both clocks. Software that runs at
  those levels would need a ``LOCK_TOL`` scaled to its amplitude, which no
  document gives.
* Neither case was run on a netlist, and mutants were not drawn. Sign-off's
  coverage passed with the new cases in, and its figures (98.5% of lines,
  96.9% of branches) are those of the design's own testbench.
