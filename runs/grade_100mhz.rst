Speed grade trial and closure
=============================

Release 2.0 runs clk_core at 10.0 ns with release 1.1's function. This record
gives the paths by class at 12.0 ns and at 10.0 ns that decided the grade's
RTL and schedule, the trials that set the schedule and the closure stage, and
the grade's figures from its sign-off run.

Every table reads setup at ss in func with scan flops, clock gates, the 5%
OCV derates and the 0.36 ns uncertainty in, by ``scripts/report_path_classes.tcl``
(``make path_classes``, ``make grade_check CHECK=path_classes``). Before the
tree is built the report sets each group's offset from the base as an ideal
latency on its clock pins; on a routed database it reads the hand-off SPEF,
which is sign-off's extraction. A class's figure is its worst endpoint among
those within 3.0 ns; "-" means none within 3.0 ns. The macro-read class is 0.000
wherever the read latches borrow, and the latch-to-capture class carries the
read's timing. The shift and capture modes had no class within 3.0 ns at
placement, the read latches aside.

Paths by class, release 1.1's RTL
---------------------------------

.. list-table:: Worst setup slack at ss by class (ns)
   :header-rows: 1

   * - class
     - 12.0 ns placed (1.0)
     - 12.0 ns routed (1.1)
     - 10.0 ns placed, released offsets
     - 10.0 ns routed, released offsets
     - 10.0 ns placed, grade offsets
     - 10.0 ns routed, grade offsets (trial 2)
   * - fold into ``din0``
     - +1.038
     - +0.821
     - +0.378
     - +0.171
     - +0.978
     - +0.808
   * - latch to capture register
     - -
     - -
     - +2.798
     - +2.397
     - +1.998
     - +1.669
   * - lanes
     - +0.928
     - +0.985
     - +0.366
     - +0.279
     - +0.366
     - +0.304
   * - NCO
     - +1.573
     - +1.180
     - +0.746
     - +0.300
     - +0.746
     - +0.405
   * - profile
     - +2.228
     - +1.821
     - +1.497
     - +1.462
     - +1.497
     - +1.217
   * - crossings (max delay of one period)
     - -
     - +2.520
     - +1.759
     - +1.179
     - +1.759
     - +1.125
   * - ports
     - +1.170
     - +1.256
     - +0.009
     - +0.066 (sign-off)
     - +0.154
     - +0.117
   * - other registers
     - +1.169
     - +1.039
     - +0.772
     - +0.620
     - +0.772
     - +0.654
   * - macro inputs, clock gates
     - -
     - -
     - above +2.8
     - above +1.6
     - above +2.8
     - above +1.7

The 12.0 ns columns are release 1.0's placement (the released schedule as
ideal offsets) and release 1.1's final layout. The 10.0 ns columns are the
grade's flow on release 1.1's RTL: placed with the released offsets and with
the grade's, routed with the released offsets (the first trial) and with every
group at the base (the second trial, base at 3.20 ns). The ports figure of
the first routed trial is sign-off's: the report's own session read -0.205 ns
for ``macro_write_n`` of bin 5 to ``scan_out[6]``, where sign-off's port
reference gives +0.066 ns.

Worst paths of the first routed trial at 10.0 ns (released offsets):

- fold: ``u_fold_engine.fold_sample[0]`` to ``din0[29]`` of bin 5, +0.171 ns;
- lanes: ``u_corr_sequencer.code_taps[18]`` to ``g_lane[18]`` accumulator bit 39, +0.279 ns;
- NCO: ``u_range_dll.freq_word[0]`` to ``u_code_nco.g_component[5].count[4]``, +0.300 ns;
- latch to capture: ``g_bin[0]`` ``read_data[8]`` latch to ``capture_data[8]``, +2.397 ns;
- crossings: ``core_word[179]`` to ``u_acq_ctrl.rsp_rdata[0]``, +1.179 ns;
- other: ``u_acq_ctrl.threshold[1]`` to ``u_peak_search.above_threshold[5]``, +0.620 ns.

The flow repairs at the period it is given, so the paths did not lose the
2.0 ns that the plan's reading of the 12.0 ns sign-off assumed: the fold lost
0.65 ns and the lanes 0.71 ns from 12.0 ns routed to 10.0 ns routed.

Fold into din0 by start group and bank
--------------------------------------

The worst path into each bank (endpoints within 3.0 ns and the worst slack);
every worst endpoint starts at ``fold_sample`` in the base group. The change
is the macro clock taken back to the base.

.. list-table:: Fold paths by bank at ss (ns)
   :header-rows: 1

   * - bank
     - 12.0 ns routed
     - 10.0 ns placed, released offsets
     - 10.0 ns placed, grade offsets
     - 10.0 ns routed, released offsets
     - 10.0 ns routed, grade offsets (trial 2)
   * - bin 0
     - +1.175
     - +0.769
     - +1.369
     - +0.409
     - +1.089
   * - bin 1
     - +1.374
     - +0.650
     - +1.250
     - +0.433
     - +0.864
   * - bin 2
     - +0.821
     - +1.125
     - +1.725
     - +0.496
     - +0.938
   * - bin 3
     - +1.313
     - +0.582
     - +1.182
     - +0.362
     - +0.948
   * - bin 4
     - +1.014
     - +0.650
     - +1.250
     - +0.392
     - +1.149
   * - bin 5
     - +0.825
     - +0.378
     - +0.978
     - +0.171
     - +0.808

RTL decision
------------

Placed at 10.0 ns, release 1.1's RTL had a worst setup slack of -0.212 ns on
its first placement (``capture_data[8]`` of bin 0 to ``scan_out[1]``, whose
shift budget of 8.0 ns also binds in func) and -0.000 ns on the later ones
(the read latches borrowing; +0.009 ns at the ports), inside the 5% of the
period (-0.5 ns) that the grade's RTL is to reach at placement before any
change.
The grade's patch is therefore empty: the fold's copy of the sample in each
bank slice and the lane changes that the plan foresaw were not needed by the
paths. The fold gains +0.6 ns from the schedule instead, and the lane loop
closes with +0.3 ns. Two more reasons weigh against an RTL change that timing
does not need: the locked testbench gives no coverage or mutant figure at
10.0 ns (its reacquire run refuses any period but 12.0 ns), so a changed RTL
would stand without sign-off's coverage and mutant checks, while release 1.1's
RTL passes them at 12.0 ns; and the grade then shares release 1.1's
equivalence, bench and gate-level history.

Schedule and closure trials
---------------------------

Each trial is ``make grade_finish GRADE_RTL=release`` from an empty folder or
from the changed stage, then sign-off's timing or a whole run and the skew
check, one change at a time from what the last trial showed.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - 1
     - release 1.1's RTL at 10.0 ns, the released schedule, the trees
       balanced in scan mode in the clock tree stage
     - setup met in every mode and corner; capture hold -0.030 (ss),
       -0.126 (tt), -0.112 ns (ff) on the ``core_alive`` synchronizer;
       ``macro_write_n`` of bin 5 (the last register of chain 6, a port
       register) 0.72 ns from the mean arrival against 0.5; six clock pins
       of bin 5's WRITE tap at 152.8 ps at tt against 150
   * - 2
     - every group at the base (3.20 ns at ss), the capture balance centred
       on the hold slacks of both crossings, capture hold repaired on the
       routed layout at ff and tt
     - fold +0.808 ns; WRITE taps on the early branch 0.9 ns early, since
       their delay chains could not reach the base
   * - 3
     - WRITE kept as a group on the base tree
     - slack and every timing item passed; WRITE 0.43 ns ahead on untrimmed
       leaves and base skew 0.633 ns against 0.6; routed port nets of the
       sample inputs at 1.11 ns against 0.75 ns (24 pins); 83 clock pins over
       150 ps at tt; the reacquire run fails on both netlists (the 12 ns
       guard)
   * - 4
     - WRITE dropped from the schedule
     - skew check: no WRITE leaf left ahead
   * - 5
     - base and groups at 3.00 ns (1.13 ns at ff), a 0.22 ns clock edge at
       ss, slew repair at ss on the routed layout before capture hold
     - routed trim changed 291 cells (560 before); skew check passed at ss
       and ff (insertion 3.085 ns, outside skew 0.201 ns)
   * - 5 (sign-off)
     - whole sign-off run of trial 5
     - every check passed but the open items and the slew limit at ss: 10
       pins at 0.85 ns against 0.75 on one net whose clkbuf_8 driver the
       one-corner capture hold repair at ff had sized down to a buf_2
   * - 6
     - capture hold repair holds the cells in place untouchable and only adds
       buffers; the slew step reads violations on the extraction and repairs
       to 0.65 ns
     - sign-off: electrical, clocks, slack and every layout check passed; only
       the testbench guard's items open. The same layout came out of runs 12
       and 13 (record Run 13)

The trials ran on copies of the repository at the commits of the time, in
build folders of their own, and their reports are not kept; the tables above
copy the figures they printed.
