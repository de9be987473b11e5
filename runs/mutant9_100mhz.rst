A load test for survivor 9 at 10.0 ns
=====================================

The code NCO moves each component counter by its residue of the resolved
offset when the resolver loads it. The counter takes ``wrapped`` (count less
d_k), or one more or less when the same edge carries or the sub-chip load
borrows, and the case label ``3'b111`` of ``{load, carry, borrow}`` keeps
``wrapped`` when the two cancel. Survivor 9 of the grade's mutant draw at
10.0 ns (``make grade_function_check``) inverts bit 2 of that label in the C2
counter (``u_code_nco.g_component[1]``). A load on an edge with both a carry
and a borrow then keeps ``count``, so C2 stays d_2 = n mod 7 chips off. The
other label that the mutant makes, a carry and a borrow with no load, never
occurs, because ``borrow`` includes ``load``.

Why the locked runs miss it
---------------------------

The load test of the ``corners`` run (record Better tests for the seven
surviving mutants) loads a code at FREQ_NOM 0xF8000000 with s = 7. The phase
falls by a quarter sub-chip every cycle, so the sum that the load edge sees
depends on the load cycle modulo 32. It has both the carry and the borrow in
28 of the 32 cases and misses them when its sub-chip is 7. Four loads are
measured by a later acquisition: the aligning one and those after the leads
of 32,783, 240,255 and 4,000,079 sub-chips. At 12.0 ns the last three fell on
such edges. At 10.0 ns pclk is exactly five clk_core cycles, the loads fall
on other cycles, and none of them reaches the case. We read the NCO's inputs
at each load edge with a scratch copy of the testbench that was not kept:

==================  ====  ===================  ===================
load after          d_2   10.0 ns              12.0 ns
==================  ====  ===================  ===================
alignment           4     sum 5, s 4, no       sum 7, s 1, no
                          borrow               carry
lead 32,783         2     sum 7, no borrow     sum 1, both
lead 240,255        1     sum 7, no borrow     sum 0, both
lead 4,000,079      6     sum 7, no borrow     sum 2, both
==================  ====  ===================  ===================

New test
--------

The extra bench gets a second run, ``loads_100mhz`` (``+test=offsets``), in
which the locked testbench reads ``tests/grade/tests/cases/offsets.hex``. That
case is written by ``tests/grade/generate_loads.py``. The received code runs
at FREQ_NOM 0xF8000000, T2B, amplitude 1,500 and no noise, with DWELL_COUNT 1
and the loop held (DLL_LEN 15). One acquisition aligns the two codes. Then the
received code is moved back by 4,097 chips and 7 sub-chips five times, and
after each move an acquisition must find OFFSET 4,097, SUBCHIP 7, no flag, one
dwell and no dropped sample. Each acquisition measures the load before it.

The test does not depend on where the loads happen to fall:

- Every trial measures the same lead, so the resolver's search takes the same
  number of cycles, and every command starts on the same pclk phase (command
  cycles are a multiple of five apart). The delay from command to load is
  then the same for every trial.
- Each load of s = 7 moves the phase by one sub-chip, and the commands are
  9,180 cycles apart. The four measured load edges therefore see sums 8
  quarter sub-chips apart, whatever that delay is. A missed case covers 4
  consecutive quarters of 32, so it can hold one of them at most.
- 4,097 is not a multiple of any code length, so d_2 is 2 and every counter
  moves.
- Between samples the received code moves by exactly 31 sub-chips, so every
  sample in a sub-chip bin sees the same chip. After the aligning load, every
  later trial measures its whole lead exactly.

The generator checks the last point in the model for 64 sample fractions and
every residue that the aligning load can leave (4,096 runs), and it checks the
spacing and the lead. Each check raises an error on a bad setting, and we saw
each one fail: a chip lead of 4,095 ("moves no C2 counter"), nine loads and
s = 3 ("no command spacing from 9140 keeps the load edges apart"), and FREQ_NOM
0xF8400000 ("is not measured exactly"). The run takes about 53,500 cycles, 535 us
of simulated time, and 0.57 s in the sign-off simulator.

Results
-------

The hand-made mutant is a copy of the grade's sources with line 83 of
``code_nco.sv`` changed to ``((k == 1) ? 3'b011 : 3'b111): next_count =
wrapped;``. The label sits inside the generate loop, so a plain edit would
change all six counters, not just C2's as the drawn mutant does. Both runs were
made with the simulator on the grade's sources:

=====================  =============  =============  =============  =============
run                    unchanged,     unchanged,     mutant,        mutant,
                       10.0 ns        12.0 ns        10.0 ns        12.0 ns
=====================  =============  =============  =============  =============
``+test=corners``      pass           pass           pass           fail
``+test=offsets``      pass           pass           fail           fail
=====================  =============  =============  =============  =============

At 10.0 ns the second measured load falls on an edge with the carry and the
borrow, and the next acquisition fails::

    BENCH FAIL offset n: 0x088 reads 0x0006a9f7, expected 0x00001001 under mask
    0x000fffff (test offsets, 349000.0 ns, cycle 34837)

``make grade_function_check THREADS=4``, with the run added to the extra
bench of the stand-in configuration, gives::

    PASS  coverage     3 of 3 items passed, 233 s
    PASS  mutants      2 of 2 items passed, 395 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: control: 85.0% by the design's own bench alone, which is what binds at a release

``mutants.csv`` lists mutant 9 as caught by
``ranging_channel_tb.loads_100mhz``, with the failing line above. The "before"
column is the earlier run of the same target without the new run.

=========================  ============  ============
Figure                     before        now
=========================  ============  ============
Mutants caught, all        29 of 30      30 of 30
Mutants caught, control    17 of 20      17 of 20
Lines covered              98.5%         98.5%
Branches covered           96.9%         96.9%
=========================  ============  ============

Open
----

- An extra bench does not count at a release, so the figure by the locked
  testbench alone stays at 29 of 30. Only a change of the locked bench would
  move it.
- The fixed delay from command to load holds at 10.0 ns. At 12.0 ns the pclk
  phase moves the commands by up to four cycles, which can bring two load
  edges within four quarters of each other. The run still caught the mutant
  there.
- The grade's full sign-off configuration with the new run and the gate-level
  runs of the new case were not run. The three control survivors (94, 95 and
  103) stay as they were.

``make grade_function_check`` was removed once sign-off's own mutant check
could run at 10.0 ns. A run of that check on the grade's sources (record Lock
edge cases at any clk_core period) caught the mutant in the ``loads_100mhz``
run, 30 of 30. At ``--release`` only the design's own testbench counts, and
run 14's release run gave 29 of 30 with survivor 9, above the bar of 85%.
