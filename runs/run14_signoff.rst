Run 14: four levels signed off from one commit, the 100 MHz grade included
==========================================================================

Run 14 is ``make signoff THREADS=8 -j2 SIGNOFF_FLAGS=--record`` on a clean
clone of commit 132ed54 with an empty build folder (70 min). It rebuilt
release 1.0 from the RTL, the ECOs of releases 1.1 and 1.2 on it, and the
100 MHz grade of release 2.0 from the RTL, and ran the four sign-off
configurations with the project's checks on each layout. Against run 13 the
commit adds the testbench's launch span for the lock edge cases (record Lock
edge cases at any clk_core period), the lock edge mutants among the grade's
project checks, the two extra cases of the grade's loop and T4B acquisition
(record DLL and lock settings at the 100 MHz word), and an empty
``tb/pending``.

Verdicts
--------

::

    signoff/ranging_channel.toml: SIGNOFF PASS, project checks passed
    signoff/ranging_channel_eco1.toml: SIGNOFF PASS, project checks passed
    signoff/ranging_channel_eco2.toml: SIGNOFF PASS, project checks passed
    signoff/ranging_channel_100mhz.toml: SIGNOFF PASS, project checks passed

    SIGNOFF PASS ranging_channel: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF PASS ranging_channel_eco1: 30 passed; not applicable: lock, levels, faults, record
    SIGNOFF PASS ranging_channel_eco2: 30 passed; not applicable: lock, levels, faults, record
    SIGNOFF PASS ranging_channel_100mhz: 30 passed; not applicable: lock, levels, faults, record

The make exited 0. Lock is not applicable in a clean clone, which has no
locked copy beside it to compare, and ``signoff lock`` passed in the working
repository. The record check wrote the 15 figures of each level to
``runs/signoff.csv``, which came out unchanged.

Layouts
-------

.. list-table:: Final DEFs (sha256, first eight digits)
   :header-rows: 1

   * - level
     - run 13
     - run 14
   * - ranging_channel
     - c137e4c5
     - c137e4c5
   * - ranging_channel_eco1
     - e92ab1f3
     - e92ab1f3
   * - ranging_channel_eco2
     - 7cc9e4d7
     - 7cc9e4d7
   * - ranging_channel_100mhz
     - d6de6dd9
     - d6de6dd9

The commit changes no flow input, so every layout is run 13's byte for byte
(releases 1.0 to 1.2 also run 11's), and so are the timing, power, IR and
layout figures of run 13's record. The grade's hand-off GDS, the file that
sign-off read, has sha256 0f2c42d3..., against 57a2c461... in run 13; the two
differ in the dates of the GDS headers.

The grade's function at 10.0 ns
-------------------------------

- bench: 17 of 17 items, every run of the testbench at 10.0 ns, the reacquire
  run's lock edge cases included.
- coverage: 98.5% of lines, 96.9% of branches by the design's own testbench,
  with the four extra cases passing.
- mutants: 30 of 30 (all) and 17 of 20 (control). The control survivors are
  the three probe-only mutants of release 1.0 (94, 95 and 103).
- gatesim: 24 of 24, every run on the synthesized and final netlists from
  every start.
- probe check at 10.0 ns: 12 of 12 runs.
- lock edge mutants: 11 of 12 killed by the lock edge cases at 12.0 ns, each
  killed at 10.0 ns too; ``loss_without_update`` passes the reacquire run at
  both periods and is killed by the tracking and reset runs.

Other project checks on the grade, as in run 13: skew (insertion 3.085 ns at
ss and 1.192 ns at ff, outside skew 0.201 ns), hold cells 0.99% (878), lanes
at 16, 32 and 48, capture check 25,172 bits with 0 masked, hand-off port
slacks within 4.5 ps of sign-off, LEF pins and outline equal to release
1.2's, pin plan equal to release 1.2's.

``--release``
-------------

``signoff run signoff/ranging_channel_100mhz.toml --release -j 6`` in the
clone after the make, on run 14's grade layout (25 min)::

    SIGNOFF PASS ranging_channel_100mhz: 31 passed; not applicable: lock, levels, faults

At a release only the design's own testbench counts for coverage and mutants:
lines 98.5%, branches 96.9%, mutants 29 of 30 (survivor 9, which the extra
``loads_100mhz`` run catches) and 17 of 20 in control logic. The release run
used sign-off's default output folder and so emptied the folder of the
make's grade run; the make's own log keeps that run's verdicts and figures.

Hand-off
--------

The grade's hand-off set was built by the make in
``build/ranging_channel_100mhz/handoff``: GDS, LEF, Liberty and SPEF at ss,
tt and ff, netlist, SDC of func, shift and capture at each corner, clock
latencies, scan chain order, and the skew schedule with its check. The GDS is
the file that both sign-off runs read (sha256 0f2c42d3..., as listed among the
release run's inputs).

Not run
-------

- CI was run once on a clean clone of commit 132ed54 with an empty HOME
  (``.ci/run``, 14 min, exit 0). Later commits change documents only.
- Release 1.0's hand-off GDS was not run through DRC and LVS again.
