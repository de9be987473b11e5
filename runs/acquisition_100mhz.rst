Acquisition at the 100 MHz frequency word
=========================================

The 100 MHz grade runs clk_core at 10.0 ns with the function of release 1.1,
and software writes ``FREQ_NOM`` = 85,899,346 after every reset (2 Mcps at
0.16 sub-chips per cycle). A sample every four cycles then falls every 0.64
sub-chips, 16/25 exactly, so the sample lattice repeats every 25 samples (2
chips) instead of 125 samples (12 chips). It shares the factor 2 with the
range clock and nothing with the odd components. We checked the acquisition
rule again at this word with the reference model, as design review finding
DR-14 asks, and ran one acquisition on the RTL at 10.0 ns.

Model runs
----------

``acquisition_study.py`` takes the word with ``--freq-word`` (default
0x0624DD2F). The clock of the Pr/N0 column is the one at which the word gives
2 Mcps, and the lattice classes follow from the word. The integration table
now also checks the model's own rule wherever the search fits another one.
Both studies at their defaults print what they printed before, apart from
the times. We ran the integration study at its defaults with the old and the
new script (2 min 50 s and 2 min 46 s) and the outputs were the same.

At the 100 MHz word, with four processes:

- ``cd model && python3 acquisition_study.py c4 --freq-word 85899346``
  (3 s) ran all 16 lattice classes at every chip residue modulo 30.
- ``python3 acquisition_study.py integration --freq-word 85899346``
  (3 min 54 s) searched the fewest samples that resolve 0.99 of random start
  states with 4,000 runs, then checked the fitted rule and the model's rule
  with 10,000 runs per row.

::

    T2B at 1000/150 (16.5 dB): 2304 samples pass, 2048 fail
    T4B at 1000/150 (16.5 dB): 7424 samples pass, 7168 fail
    T4B at 300/600 (-6.0 dB): 39936 samples pass, 39680 fail
    T2B rule: N = 2304 + 400 / SNR
    T4B rule: N = 7424 + 8200 / SNR
    model's rule: T2B N = 1792 + 600 / SNR, T4B N = 5888 + 8600 / SNR
    T4B   1000   150   16.5   87.4   6081   4096    6    6144   0.9792   0.9767   0.9825   1 19 51 9 143

    limit profile of C4 by lattice class (1/25 sub-chip steps from 0 to 0.64):
      peak -1 in 0 classes, +0 in 16 classes, +1 in 0 classes
      margin to the rounding window: 0.493 at least (class 12)
    whole leads, 6144 samples, 480 states: resolved 470, ... wrong chips C2..C6 0 1 1 1 8
    whole leads, 16384 samples, 480 states: resolved 480, ... wrong chips C2..C6 0 0 0 0 0

The model's rule at its own sample counts, resolved fraction and its lower
bound (10,000 runs per row, 83.33 MHz from the same study at the reset word):

.. list-table::
   :header-rows: 1

   * - mode
     - amplitude/sigma
     - samples (dwells)
     - 83.33 MHz
     - 100 MHz
   * - T2B
     - 1000/150
     - 2,048 (2 x 4,096)
     - 0.9988 (0.9981)
     - 0.9923 (0.9907)
   * - T2B
     - 400/400
     - 3,072 (3 x 4,096)
     - 1.0000 (0.9997)
     - 0.9998 (0.9994)
   * - T2B
     - 300/600
     - 5,120 (5 x 4,096)
     - 0.9999 (0.9996)
     - 0.9996 (0.9991)
   * - T4B
     - 1000/150
     - 6,144 (6 x 4,096)
     - 0.9935 (0.9920)
     - **0.9792 (0.9767)**
   * - T4B
     - 400/400
     - 16,384 (4 x 16,384)
     - 0.9968 (0.9957)
     - 0.9964 (0.9953)
   * - T4B
     - 300/600
     - 40,960 (10 x 16,384)
     - 0.9938 (0.9924)
     - 0.9964 (0.9953)

Fewest samples that pass, in steps of 256:

.. list-table::
   :header-rows: 1

   * - mode
     - 1000/150
     - 400/400
     - 300/600
     - rule
   * - T2B, 83.33 MHz
     - 1,792
     - 2,304
     - 3,328
     - 1,792 + 600 / SNR
   * - T2B, 100 MHz
     - 2,304
     - 2,560
     - 3,840
     - 2,304 + 400 / SNR
   * - T4B, 83.33 MHz
     - 5,888
     - 13,824
     - 39,936
     - 5,888 + 8,600 / SNR
   * - T4B, 100 MHz
     - 7,424
     - 15,104
     - 39,936
     - 7,424 + 8,200 / SNR

Findings
--------

* The self part of the rule is set by the chips that the folded samples span,
  not by their number. At 0.64 sub-chips a sample the same samples span a
  sixth fewer chips, so the self part grows (T2B from 1,792 to 2,304, T4B
  from 5,888 to 7,424), while the noise-limited T4B row needs 39,936 samples
  at both words.
* At the model's rule, rounding to whole dwells still covers five of the six
  rows. T4B at the testbench's level does not: six dwells of 4,096 cycles
  resolve 0.979 of start states, with C6 most often on a wrong chip. T2B at
  that level is at the edge (lower bound 0.9907). At 100 MHz the dwell counts
  must therefore come from the grade's rule, which the model's
  ``ACQUISITION_RULE`` does not hold. The grade's figures stand in
  ``model/test_speed_grade.py``.
* C4 no longer peaks off its phase. Its limit profile peaks on the true phase
  in all 16 classes, with a margin of 0.493 against 0.329 at the reset word.
  Noise-free runs at 16,384 samples put C4 on the range clock in all 480
  states with whole leads. The shared factor with the range clock showed no
  offset of C1 in these runs.

Unit test
---------

``cd model && python3 -m unittest test_speed_grade`` (6 tests, 6.0 s) checks
at the 100 MHz word that the grade's rule resolves at least 0.98 of 1,000
random start states at 1000/150 in each mode and half of it less than 0.95,
that the six released T4B dwells resolve less than 0.99, that a local NCO left
at the reset word resolves no start state, that C4 peaks on its phase in all
16 classes, and that all 480 lattice states resolve at 16,384 samples.

To see it fail we ran a copy with the grade's word set to the reset word. Five
tests failed, among them::

    AssertionError: Tuples differ: (96, 125, 60) != (16, 25, 30)
    AssertionError: np.float64(0.994) not less than 0.99
    AssertionError: np.float64(1.0) not less than 0.01

A copy whose local NCO stayed at the reset word while the received code ran
at 2 Mcps failed the rule test with ``0.0 not greater than or equal to 0.98``.

RTL run
-------

The testbench is locked. It reads a case from ``tests/cases`` two folders
above its own source file, under one of its fixed test names. So
``tests/grade/tb`` links to the grade's testbench, which ``make
grade_sources`` builds into ``build/ranging_channel_100mhz/src/tb``, and
``tests/grade/tests/cases/tracking.hex`` is the case. An ``[[extra_bench]]``
entry of the grade's sign-off configuration runs that testbench with
``+test=tracking`` (run ``acquisition_100mhz``), and no locked file changes.
The RTL is release 1.0's with release 1.1's patches (``GRADE_RTL=release``),
since the grade has no patch of its own yet.

``python3 tests/grade/generate.py`` (3.7 s) writes the case. The received
code starts at cycle 100 at 2 Mcps, T2B, amplitude 1000 with noise uniform in
+/-100, and ACQUIRE is written at cycle 600 with ``FREQ_NOM`` = 85,899,346 and
three dwells of 4,096 cycles (the grade's rule gives 2,305 samples here, the
released rule two dwells). The core runs at the reset word until it applies
the command, so the local code's position depends on that cycle. The
command is applied before its access ends, and the testbench holds a core
access to 16 pclk cycles, so the generator resolves the case for every apply
cycle up to 85 cycles after the command, every first dwell start in the clear
window and four noise draws. All 10,664 model runs gave chip 314,159 with a
sub-chip of 3 to 5 and no flag. The testbench then expects that ``OFFSET``,
a ``SUBCHIP`` of 3 to 5, STATUS in track with ``acq_done``, a lock within
30,000 cycles, 4,000 cycles of code outputs on the received chip,
``DROPPED`` = 0 and, after STOP, ``FREQ_WORD`` = 85,899,346.

``make grade_sources GRADE_RTL=release`` and ``signoff run
signoff/ranging_channel_100mhz.toml --only bench,coverage --out
build/signoff/acq_bench -j 4`` (3 min 5 s) in a clone with the entry added.
The run passed in 256 us of simulated time and 0.25 s::

    first dwell seen 317 cycles after the command
    acquisition done at cycle 15297, 1951 before the limit
    lock at cycle 21410, 21310 cycles after the received code started and 6113 after tracking was seen
    tracked 80 chips, 2400 chip comparisons, worst edge 0.26 sub-chips
    BENCH PASS

With the case's ``FREQ_NOM`` word changed to 0x0624DD2F and every other word
kept, the same command (3 min 15 s) failed the run::

    BENCH FAIL STATUS: 0x080 reads 0x00000a04, expected 0x00000204 under mask 0x0000be07
    BENCH FAIL offset n: 0x088 reads 0x00036017, expected 0x0004cb2f under mask 0x000fffff
    BENCH FAIL sub-chip offset 1 outside 3 to 5
    BENCH FAIL code_chip 1, received chip 0 at chip index 695741
    BENCH FAIL 12 checks failed, stopping

The generator refuses that word as well (``offset 314159 is not resolved in
10664 of 10664 runs``).

T4B on the RTL
--------------

A later case, ``t4b_100mhz`` (``+test=offsets`` in ``tests/grade_loop``,
written by ``tests/grade_loop/generate.py``), runs one T4B acquisition at the
100 MHz word with the grade's rule and its loop settings. Amplitude 1000 with
noise uniform in +/-100 needs 7,452 folded samples, eight dwells of 4,096
cycles, where the 83.33 MHz rule gives six.

The start state is named in the generator: the command at cycle 600, and the
received code placed at cycle 100 so that the local code leads it by 150,449
chips and 4 sub-chips when the core takes the word in the middle of the apply
window. A one-off search of about 1,000 random leads found it, and the
generator checks it for every apply cycle, dwell start and four noise draws
(10,664 model runs each way):

.. list-table::
   :header-rows: 1

   * - dwells
     - model runs that give n = 150,449
     - other n
     - RTL at 10.0 ns
   * - 8 (the grade's rule)
     - 10,664 of 10,664
     - none
     - ``OFFSET`` 150,449, lock, 4,000 cycles of code outputs, BENCH PASS
   * - 6 (the 83.33 MHz rule)
     - 0 of 10,664
     - 677,129 in 10,663 runs (C6 three chips off), 879,023 in one
     - ``OFFSET`` 0xA5509 = 677,129, as the model predicts

The run with eight dwells passed in 0.5 s::

    first dwell seen 317 cycles after the command
    acquisition done at cycle 35877, 1851 before the limit
    lock at cycle 41874, 41774 cycles after the received code started and 5997 after tracking was seen
    tracked 80 chips, 2880 chip comparisons, worst edge 0.26 sub-chips
    BENCH PASS

The six-dwell run was made by hand and is not a committed case
(``generate.py --variant released-rule``, then the testbench with
``+test=offsets``)::

    acquisition done at cycle 27617, 1919 before the limit
    BENCH FAIL offset n: 0x088 reads 0x000a5509, expected 0x00024bb1 under mask 0x000fffff
    BENCH FAIL code_chip 1, received chip 0 at chip index 859702
    BENCH FAIL 12 checks failed, stopping

The record DLL and lock settings at the 100 MHz word gives the commands and
the case's companion with a code Doppler.

Failed or not run
-----------------

* Both sign-off runs ended SIGNOFF FAIL for another reason. The grade's own
  ``reacquire`` run fails at 10.0 ns in bench and coverage with ``BENCH FAIL
  the lock edge cases need a clk_core period of 12 ns``. Coverage needs every
  run to pass, so it stops there, and the extra run's pass or failure shows
  only in its log (``coverage/line1/acquisition_100mhz.log``). No coverage
  figure was measured.
* ``tests/grade/tb`` exists only after ``make grade_sources``, as does the
  grade's ``design.json``.
* The case was not run on a netlist, and sign-off's gatesim does not run extra
  benches. Mutants were not run.
* The first RTL run was one T2B acquisition, and the DLL at the 100 MHz word
  was checked only by its lock. The T4B acquisition and the loop settings
  came later (T4B on the RTL above). The T4B case shows one start state that
  the 83.33 MHz rule misses and the grade's rule resolves, not the rule's
  fraction on the RTL.
* The searched minima are known to 256 samples.
