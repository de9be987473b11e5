Stepping B1: the loop at its reset settings over a full code period
===================================================================

Stepping B1 resets ``DLL_CFG`` to 0x00090C00 (KP 0, KI 12, DLL_LEN 9) and
``LOCK_CFG`` to 0x0300EA60 (LOCK_TOL 60,000, LOCK_COUNT 3), so that a channel
acquired before software writes them holds ``code_valid``. The E - L of a
locked loop depends on the chips that an update reads and on the sample
lattice there. A testbench case of 200 updates covers about 9,830 of the
1,009,470 chips, so we first tracked over one whole period in the model, and
then placed the testbench case on the block where the model found its
largest error.

How it was run
--------------

The run is ``FullPeriod`` in B1's copy of the DLL study, called by the unit
test ``ResetSettingsTest.test_full_period`` (``make b1_model_check``, with
the rest of the model's tests). It steps the model's loop one block of 512
samples at a time, a sample every four cycles at the reset frequency word,
and starts with the received code at chip 0, phase 0 and a local lead of
0.25 sub-chip. The levels are the testbench's tracking levels: A = 1500 with
Gaussian noise of sigma 150, in T2B and in T4B. After lock it runs 20,538
updates, which span 1,009,484 chips. Each level takes about 2 s, and the
whole test file 10.4 s.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - lock at update
     - losses
     - largest abs(E - L) after lock
     - update, received chip
     - of LOCK_TOL
     - margin to 60,000
     - without sample noise
   * - T2B, A 1500, sigma 150
     - 2
     - 0
     - 29,731
     - 4,518, chip 222,068
     - 0.496
     - 30,269
     - 28,500 (update 18,659, chip 917,127)
   * - T4B, A 1500, sigma 150
     - 2
     - 0
     - 21,834
     - 17,761, chip 872,988
     - 0.364
     - 38,166
     - 21,000 (update 9,254, chip 454,852)

The chip is that of the received code at the first sample of the block. The
lead stays within 0.136 sub-chip in T2B (standard deviation 0.028). The noise
of one update at sigma 150 is about 2,400, so the T2B margin is about 12.6 of
those. Without noise the block at chip 222,068 gives 27,000, one step of
1,500 below the largest of the period, so the place of the largest error is
set by the code and the lattice and not by a single noise draw. The test
pins both figures and offsets. A change there means that this record and the
testbench case are made again.

At B0's reset values (0x00080A04, 0x04001000) the same loop at the case's
level (T2B, A 1500, uniform noise of half width 255) holds lock through the
case's 409,600 cycles in none of 20 random starts. The first lock comes after
about 100 updates of 256 samples, and every run then loses it one to six
times (test ``test_b0_reset_settings_lose_lock``).

Testbench case
--------------

The case ``reset_tracking`` writes every register but ``DLL_CFG`` and
``LOCK_CFG`` as the tracking case does (T2B, two dwells of 4,096 cycles,
threshold 0), with a live uplink at A = 1500 and uniform noise of half width
255 (sigma 147.5). The case generator takes the T2B run above and starts the
received code at cycle 101 where the run stood at sample 2,301,744, 11,472
samples ahead of the block of the largest error. The received code then
meets the same chips on the same lattice. The start cycle also makes the
acquisition lead a whole number of sub-chips, within 0.002, and puts the
loop's blocks on the model's: the loop starts at the load, which comes at
cycle 11,123 plus the resolver's search steps (47 here), so the model's
worst block is the loop's 18th update after the load. The RTL probes check that
start cycle. The case then holds lock for 200 updates after tracking is seen,
reading ``DLL_ERROR`` once an update.

How the case runs in the bench
------------------------------

Sign-off's bench takes at most twelve runs, and the case would have been a
thirteenth (``fail bench/runs: 13 runs (at most 12)``). The case therefore
runs at the end of the ``reset_apb`` run, after that run's own checks of an
APB reset while tracking, its reset sweep and its cut PROFILE reads. It starts
with a core and an APB reset as at power-on. The start depends on two things
that the run has moved by then:

- The phase of pclk against clk_core. The command reaches the core, and so
  the load, a cycle earlier or later with that phase. The testbench waits
  for a pclk edge at the power-on phase (one every 300 ns at 12 ns) before it
  asserts the resets, and fails if none comes within 1,000 pclk edges.
- The sample noise, which restarts from its seed.

The case then meets the same lattice, load cycle and noise draws as alone,
and gives the same figures. It also runs alone as ``+test=reset_tracking``,
which the fault targets use, because ``reset_apb`` on B0's RTL fails first on
the reset values of ``DLL_CFG`` and ``LOCK_CFG``. Both checks of the restart
were seen to fail:

- Restarted one pclk edge after the power-on phase, with the RTL probes:
  ``BENCH FAIL loop_start: the loop started at cycle 11171, the case puts its
  blocks on the model's for 11170``.
- At ``+period_ns=12.001``, where no edge is in phase: ``BENCH FAIL
  reset_tracking: no pclk edge at the power-on phase against clk_core in 1000
  edges``.

The ``reset_apb`` run now lasts 6.08 ms of simulated time, with the case from
1.03 ms, inside the testbench's watchdog of 8 ms. ``make b1_case_rtl`` fails a
run that passes without the case's closing line, as it did with
``B1_SIGNOFF_RUN=reset_core`` (``reset_core passed without the case``).

Testbench results
-----------------

.. list-table::
   :header-rows: 1

   * - run
     - result
     - figures
   * - ``make b1_case_rtl``, B1's RTL: ``reset_apb`` and ``reset_tracking``,
       each plain and with the RTL probes
     - pass, 4 of 4
     - in each, lock 6,068 cycles after tracking was seen, 198 reads, largest
       abs(E - L) 32,089 at the model's worst block (read 16, chip 222,119 at
       the read), margin 27,911
   * - ``make b1_case_fault``, B0's RTL, the case alone
     - fails as expected
     - ``BENCH FAIL reset settings: no lock within 15 updates after tracking
       was seen (test reset_tracking, 504300.0 ns, cycle 41972)``
   * - the same target, ``reset_apb`` on B0's RTL
     - fails, 3 checks
     - first ``BENCH FAIL APB registers after the APB reset: 0x024 reads
       0x00080a04, expected 0x00090c00 under mask 0xffffffff (test reset_apb,
       492600.0 ns, cycle 40997)``, then ``LOCK_CFG`` (0x028), then the case's
       ``no lock within 15 updates`` at cycle 41972
   * - ``make b1_loop_config_fault``, B1's RTL with a core reset that leaves
       the core in track
     - the probe fires
     - ``BENCH FAIL loop_config: the loop runs on the core's reset copy of
       DLL_CFG and LOCK_CFG, before an ACQUIRE (test reset_tracking, 228.0 ns,
       cycle 0)``. The same mutant passes the case without the probes.
   * - ``make probe_check`` on B1's design description
     - 12 of 12 pass
     - 26 s
   * - B1's registers run on B0's RTL
     - fails, 4 checks
     - ID 0x524E0130, ``DLL_CFG`` 0x00080A04 and ``LOCK_CFG`` 0x04001000
       against B1's reset values
   * - sign-off's design and bench checks on B1's sources
     - design 14 of 14 (12 runs), bench 17 of 17, 62 s
     - 10.9 s of RTL simulation for the 12 runs, 3.8 s of it ``reset_apb``
   * - sign-off's gate-level simulation on B1's synthesized and final
       netlists
     - 24 of 24, 222 s
     - ``reset_apb`` about 11 s from each of the four starts on each netlist,
       with the case's figures as on the RTL

The RTL read 32,089 where the model gave 29,731 on the same block. The two
noise draws differ, and one update's noise has a standard deviation of about
2,360 at this level, so the two agree. The case alone runs 421,000 cycles
(5.1 ms), about 5 s of RTL simulation in the simulator. The simulator's own
run of ``reset_apb`` on the final netlist also passed, in 57 s. It saw
tracking one STATUS poll later than the RTL and locked at the same cycle.

What was not run
----------------

- The netlist runs took the final netlist that the ECO had written at the
  time (sha256 fbfce35b...). A later ECO netlist needs the gate-level
  simulation again.
- The netlists keep none of the probes' names, so there the load cycle of the
  case is not checked. In sign-off's eight gate-level runs of ``reset_apb``
  the case's lines are the RTL's (tracking seen at cycle 11,251, lock at
  17,319, largest 32,089 at read 16 of 198).
- Full periods at other lattice phases, noise draws or block alignments. The
  largest error of another run falls elsewhere, and the margin above holds
  for this run alone. The quiet figures (28,500 in T2B) show how much of the
  largest error the code and lattice give.
