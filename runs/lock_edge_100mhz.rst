Lock edge cases at any clk_core period
======================================

The lock edge cases of the reacquire run (release 1.1's testbench patch) time
STATUS reads and commands against loop updates to the cycle. Each timed access
must start on a pclk falling edge at a known phase of clk_core, so that every
start cycle has one latency. The patch fixed that phase for 12.0 ns (25
clk_core cycles, six pclk cycles) and failed the run at any other period, so
the grade could not pass the reacquire run at 10.0 ns.

Change
------

The patch now derives the launch span from the two periods: the fewest
clk_core cycles that span whole pclk cycles, found on whole picoseconds, as
the simulator runs both clocks. ``launch_at``, ``next_launch`` and
``plan_update`` use it, and the run prints it.

==========  ==============  ===========
clk_core    clk_core        pclk
period      cycles a span   cycles
==========  ==============  ===========
12.0 ns     25              6
10.0 ns     5               1
==========  ==============  ===========

The span is searched up to 100 cycles. ``plan_update`` steps by whole loop
updates of 128 cycles, so it reaches every launch phase only when the span
is odd. A period with no odd span of at most 100 cycles fails the run with a
message that names the period. Nothing else in the patch changed: every case,
check, expected value, tolerance and message is as before, apart from the
12 ns guard that the derivation replaces.

Release 1.1 at 12.0 ns
----------------------

We ran ``signoff run signoff/ranging_channel_eco1.toml --only bench`` once with
the locked patch and once with the new one, each on freshly patched sources,
and compared the logs of all twelve runs. Both passed 17 of 17 items. The only
differences are the simulator's own wall-clock and processor-time lines in
every log and one added line in the reacquire run::

    > lock edge accesses start every 25 clk_core cycles, 6 pclk cycles

The grade at 10.0 ns
--------------------

``signoff run signoff/ranging_channel_100mhz.toml --only bench`` passed the
reacquire run at 10.0 ns (BENCH PASS) on the grade's sources. The lock edge
cases ran in full: the read latency search, the snapshots on the loss edge
and on the edge after it, STOP one edge before the loss and with it, and the
refused and accepted ACQUIRE with the loss. The latencies that the run found
are the same in time at both periods:

=======================================  ===================  ===================
latency, from the start of the access    12.0 ns              10.0 ns
=======================================  ===================  ===================
STATUS snapshot of a read                10 cycles (120 ns)   12 cycles (120 ns)
command applied (ACQUIRE, STOP)          10 cycles (120 ns)   12 cycles (120 ns)
lock lost after a jump of 4 sub-chips    123 cycles           95 cycles
=======================================  ===================  ===================

The last row depends on where the jump falls against the 128-cycle update
block, not on the period.

With the bench passing, sign-off's own coverage and mutant checks ran on the
grade at 10.0 ns (``--only coverage,mutants -j 4``). Coverage gave 98.5% of
lines and 96.9% of branches, mutants 30 of 30 (all) and 17 of 20 (control).
The three control survivors are release 1.1's three probe-only mutants (94,
95 and 103), which the probe check catches. No mutant of that draw, or of
release 1.1's draw at 12.0 ns, was first caught by the reacquire run. The
stand-in that ran both checks without the reacquire run (record of run 13,
section Verdicts) has been removed.

Bad periods
-----------

``make eco_check CHECK=probe_check PROBE_RUNS=+test=reacquire
BENCH_PERIOD_NS=12.3`` ran the reacquire run at 12.3 ns, whose fewest span is
500 cycles. It failed as intended::

    BENCH FAIL no odd span of at most 100 clk_core cycles holds whole pclk cycles at a period of 12.300 ns
    (test reacquire, 470100.0 ns, cycle 38169)

At 12.5 ns the fewest span is four cycles, which is even, and the run failed
with the same message naming 12.500 ns.

Mutants of the lock-lost logic
------------------------------

Sign-off's draws hold no mutant that only the lock edge cases catch, so the
project keeps twelve hand mutants of the lock-lost logic in
``tests/lock_edge/mutants.toml``. ``make lock_edge_mutants`` runs each through
the reacquire run with the RTL probes (as the probe check does) at 12.0 ns and
at 10.0 ns. It fails when a mutant that the lock edge cases kill at 12.0 ns
survives at 10.0 ns, when the run without a mutant fails or does not reach the
lock edge cases, or when an edit does not stand exactly once in the RTL. It
runs among the grade's project checks. On release 1.1's sources (``make
eco_check CHECK=lock_edge_mutants``, 22 s with four runs at a time):

=======================  ======================================  =============================
mutant                   change                                  both periods
=======================  ======================================  =============================
loss_without_enable      loss taken with the loop off            STOP one edge before the loss
loss_without_update      loss taken in any cycle                 not killed by reacquire
loss_without_lock        out of tolerance while unlocked         STATUS before the first lock
loss_in_tolerance        inverted tolerance term                 first lock, snapshots
loss_one_update_late     run must exceed LOCK_COUNT              first loss
flag_never_set           lock_lost stuck at 0                    first loss
flag_set_by_stop         STOP in lock sets lock_lost             STOP one edge before the loss
flag_kept_by_acquire     accepted ACQUIRE keeps lock_lost        STATUS after an accepted ACQUIRE
loss_beats_acquire       loss beats an accepted ACQUIRE          accepted ACQUIRE with the loss
refuse_clears_flag       refused ACQUIRE clears lock_lost        refused ACQUIRE with the loss
flag_one_cycle_late      lock_lost one cycle late                snapshot on the edge after
flag_on_code_valid_bit   bits 14 and 15 swapped                  first lock
=======================  ======================================  =============================

Eleven of twelve are killed by the lock edge cases at 12.0 ns, and each of
them at 10.0 ns too, in the same case. ``loss_without_update`` differs only
with LOCK_COUNT above 1, which the lock edge cases do not use. The probe check
at 12.0 ns with that mutant applied by hand failed the tracking, reset_core
and reset_apb runs ("lock_lost set while code_valid has not fallen"). The
check was seen to fail once, on a copy of the logs in which the 10.0 ns log of
``flag_never_set`` was replaced by a passing one::

    LOCK EDGE MUTANTS FAIL: flag_never_set: killed by the lock edge cases at 12.0 ns, not at 10.0 ns

An edit that matched twice was also refused before any run.

Not checked
-----------

- Periods other than 10.0, 12.0, 12.3 and 12.5 ns were not run.
- The gate-level reacquire run at 10.0 ns ran in the grade's sign-off of run
  14 and passed on both netlists from every start (gatesim 24 of 24).
