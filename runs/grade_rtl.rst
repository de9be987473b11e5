Candidate RTL changes of the grade at 10.0 ns
=============================================

The plan foresaw RTL changes for the fold and the lanes at 10.0 ns
(specification, Speed grade: 100 MHz, Pipeline of the grade, and design review
DR-11 to DR-13). Each was written as a patch on release 1.1's RTL, placed at
10.0 ns and read by class, and none was taken: the grade's RTL is release
1.1's. The patches stand in ``grade/candidates/``, which the build does not
read (it applies ``grade/*.patch`` only), so that each figure here can be
made again by copying one to ``grade/rtl.patch``:

- ``fold_sample_copy.patch``: each bin bank takes its own copy of the fold
  sample;
- ``lanes_load_copies.patch``: the same, with the first bin of a pass loaded
  and one broadcast copy for every four lanes;
- ``lanes_load_copies_split.patch``: the same, with the 40-bit add split into
  halves.

The sample copy moved the fold by +0.04 ns placed and +0.17 ns routed, inside
the spread of about 0.3 ns between placements of the same logic, and the lane
changes cost 3,000 to 4,900 cells and raised no lane path, because synthesis
builds each adder just fast enough for the period and gives back any time that
the RTL saves. The grade's timing closes without them (record Speed grade
trial and closure), and a changed RTL would stand without sign-off's coverage
and mutant figures at 10.0 ns (Testbench at 10.0 ns in the specification).
In the tables below "the patch" is the sample copy.

Sample copy in each bank
------------------------

Released, ``u_fold_engine.fold_sample`` feeds the adders of all six banks, so
the route from the fold engine to the farthest banks sits in the cycle that
ends at ``din0``. On the placement of release 1.1's RTL every worst fold path
starts there, and the worst one ends at bin 5::

    fold_din0   0  113  0.978  u_fold_engine.fold_sample[0]$_DFF_P_/Q
                               -> g_bin[5].u_bin_bank.u_sram.u_macro/din0[31]

Each ``bin_bank`` now loads ``bank_sample`` from ``fold_sample`` at its own
write requests (``fold_request & fold_write``), behind a clock gate of its
own. The first write request comes in the cycle before the adder first reads
the sample. ``fold_sample`` holds until the next accepted sample, at least
four cycles later, so both writes of a sample add the same value. ``din0``
stays unregistered and the fold keeps its released access order, as DR-11 and
DR-12 require. The cost is 72 flip-flops and six clock gates, and the placed
cell area grows by 372 um2.

After the change the paths from ``bank_sample`` keep at least +1.285 ns at
placement, and the worst fold path is the adder itself::

    fold_din0   0   64  1.019  g_bin[2].u_bin_bank.capture_data[0]$_DFF_P_/Q
                               -> g_bin[2].u_bin_bank.u_sram.u_macro/din0[30]

Placement before and after
--------------------------

Both columns are ``make grade_place THREADS=4`` and ``make grade_check
CHECK=path_classes THREADS=4 PATH_CLASSES_MODES=func`` with
``PATHS_SLACK=2.0``, on commits 1b63020 and a0d2006, which place alike. They
read setup at ss in func with scan, clock gates, 5% OCV and the 0.36 ns
uncertainty in, and the grade's schedule as ideal offsets (every group at the
base). Each cell gives the failing endpoints and the worst slack in ns, and
"-" means no endpoint within 2.0 ns. The macro reads show 0.000 because the
read latches borrow.

.. list-table:: Paths by class, placed at 10.0 ns
   :header-rows: 1

   * - class
     - release 1.1's RTL
     - with the patch
   * - fold into ``din0``
     - 0, +0.978
     - 0, +1.019
   * - macro inputs
     - 0, -
     - 0, -
   * - macro reads
     - 0, 0.000
     - 0, 0.000
   * - latch to capture register
     - 0, +1.998
     - 0, -
   * - lanes
     - 0, +0.366
     - 0, +0.626
   * - NCO
     - 0, +0.746
     - 0, +0.884
   * - profile
     - 0, +1.497
     - 0, +1.232
   * - crossings
     - 0, +1.759
     - 0, +1.744
   * - ports
     - 0, +0.154
     - 0, +0.030
   * - clock gate enables
     - 0, -
     - 0, -
   * - other registers
     - 0, +0.772
     - 0, +0.888
   * - worst setup slack
     - -0.000
     - -0.000
   * - cells after synthesis
     - 30,632
     - 30,638

Only the fold row belongs to the patch. The other rows moved by up to 0.27 ns
between two placements of the same logic, and the fold's gain of 0.04 ns at
placement lies inside that spread.

Routed before and after
-----------------------

Both layouts are ``make grade_finish THREADS=4`` on commit a0d2006, release
1.1's RTL with ``GRADE_RTL=release``, read by the same report on
``6_final.odb`` with the flow's extraction at ss and propagated clocks.

.. list-table:: Paths by class, routed at 10.0 ns (worst slack in ns, no failing endpoint in either)
   :header-rows: 1

   * - class
     - release 1.1's RTL
     - with the patch
   * - fold into ``din0``
     - +0.778
     - +0.944
   * - latch to capture register
     - +1.847
     - +1.781
   * - lanes
     - +0.376
     - +0.332
   * - NCO
     - +0.572
     - +0.466
   * - profile
     - +1.338
     - +0.967
   * - crossings
     - +1.130
     - +1.134
   * - ports
     - +0.073
     - +0.088
   * - clock gate enables
     - +1.517
     - +1.627
   * - other registers
     - +0.477
     - +0.434

.. list-table:: Fold into din0 by bank, routed (ns)
   :header-rows: 1

   * - bank
     - release 1.1's RTL
     - with the patch
   * - bin 0
     - +1.001 (sample)
     - +0.944 (sample copy)
   * - bin 1
     - +0.905 (sample)
     - +1.235 (sample copy)
   * - bin 2
     - +1.007 (sample)
     - +1.072 (capture)
   * - bin 3
     - +1.074 (sample)
     - +1.205 (capture)
   * - bin 4
     - +0.935 (sample)
     - +1.919 (capture)
   * - bin 5
     - +0.778 (sample)
     - +1.070 (capture)

Routed, the fold's worst path gains 0.17 ns, and five of the six banks gain
0.07 to 0.98 ns, the far ones most. The new worst path runs from
``bank_sample[0]`` of bin 0, whose clock arrives 0.31 ns after the macro
clock behind the bank's new gate. That skew is the tree's, not the RTL's.
Elsewhere the routed figures moved by up to 0.37 ns (profile) in logic that
the patch does not touch.

Lane changes that were measured and left out
--------------------------------------------

We wrote the three lane changes of the plan and placed them on top of the
sample copy:

- The first bin of a pass is loaded into the accumulator instead of being
  added to a cleared one, so ``lane_first`` selects at the register and not
  in front of the adder. The carry in of a subtracted first bin is owed to the
  next add, which then takes two carries in.
- There is one broadcast copy and one ``lane_first`` copy for every four
  lanes instead of eight, so that each copy sits among its own lanes.
- The 40-bit add is split into two 20-bit halves with a two-bit carry
  register between them. The carry still held at the end of a pass is added
  to the high half on the way into the shadow, while the accumulator loads the
  next pass's first bin. No cycle is added, and the correlator's reads,
  ``DWELL_MIN`` and the correlation time stay as released.

.. list-table:: Lane variants, placed at 10.0 ns on commit 1b63020
   :header-rows: 1

   * - RTL
     - cells
     - fold
     - lanes
     - worst setup slack
   * - release 1.1
     - 30,632
     - +0.978
     - +0.366
     - -0.000
   * - sample copy (the patch)
     - 30,638
     - +1.019
     - +0.626
     - -0.000
   * - and the first bin loaded, copies for every four lanes
     - 33,831
     - +1.136
     - +0.311
     - -0.021 (``scan_out[4]``)
   * - and the add split into halves
     - 35,575
     - +0.945
     - -0.022
     - -0.719 (``scan_out[1]``)

The loaded first bin costs some 3,000 cells, a multiplexer on each of the
1,920 accumulator bits and the second carry in, and the split another 1,700.
Neither raised the lanes. Synthesis estimates that a build for speed would
leave about 2.2 ns of the period, and it spends whatever a shorter adder or a
removed select saves on a smaller adder. In the split variant the high half
came out as a ripple of 20 stages, and on the released offsets its worst path
(``code_taps[29]`` to ``accumulator_high[19]``) had +0.228 ns. Routed on the
released offsets, the split variant's lanes had -0.038 ns where release 1.1's
RTL had +0.279 ns.

Synthesis margin
----------------

To see where the lanes' time goes, we had synthesis aim at 0.9 and 0.8 of the
period in a scratch copy of the synthesis script, with the placement and the
report unchanged. The project's synthesis script is as committed.

.. list-table:: Synthesis aim against the classes, placed on the grade's schedule (ns)
   :header-rows: 1

   * - aim
     - RTL
     - cells
     - fold
     - lanes
   * - 1.0 (as committed)
     - release 1.1
     - 30,632
     - +0.978
     - +0.366
   * - 1.0 (as committed)
     - with the patch
     - 30,638
     - +1.019
     - +0.626
   * - 0.9
     - release 1.1
     - 30,927
     - +1.141
     - +0.559
   * - 0.9
     - with the patch
     - 31,212
     - +1.358
     - +0.283
   * - 0.8
     - release 1.1
     - 32,079
     - above +2.0
     - +1.184
   * - 0.8
     - with the patch
     - 32,711
     - above +2.0
     - +1.481

At 0.8 of the period both the fold and the lanes clear +1.0 ns at placement
with either RTL, for 1,450 to 2,100 more cells. On the released offsets the
same aim gave the lanes +1.203 ns with release 1.1's RTL and +1.187 ns with
all three lane changes. The margin that the lanes lack comes from synthesis,
not from the lane RTL.

Checks
------

The function checks ran on the grade's sources with the patch (``make
grade_sources``) on commit 1b63020, whose RTL and testbench are those of
a0d2006. The equivalence checks ran on the routed layout of a0d2006.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - command
     - result
   * - ``signoff run signoff/ranging_channel_100mhz.toml --only
       lock,design,bench,coverage,mutants -j 4 --out build/signoff/grade_rtl``
     - design PASS (14 of 14). bench OPEN with 11 of 12 runs passed.
       ``test=reacquire`` fails by the testbench's own guard ("the lock edge
       cases need a clk_core period of 12 ns") at cycle 38,667, after its
       acquisition at cycle 38,507. coverage and mutants OPEN, since both
       stop at that run and give no figure. The three rows stand in
       ``tb/pending``. ``FIGURE correlate_cycles 2059``, ``dropped_samples
       0``. lock N/A where these ran, so it ran in the project's checkout
       (last row)
   * - the same checks with a scratch configuration that leaves out the
       reacquire run
     - bench 11 of 11. coverage PASS with lines 98.5% and branches 96.9%.
       mutants PASS with 29 of 30 caught and 17 of 20 in control logic.
       Survivors 9 (``code_nco.sv:83``), 94 (``sram_256x32.sv:30``), 95
       (``acq_ctrl.sv:235``) and 103 (``cdc_handshake.sv:163``). Release
       1.1's RTL gave the same figures and the same four survivors in the
       same run
   * - ``make grade_finish THREADS=4``, then ``signoff run
       signoff/ranging_channel_100mhz.toml --only rtl,equiv -j 4 --out
       build/signoff/grade_equiv``
     - equiv PASS (6 of 6) and rtl PASS (6 of 6), compared with
       ``scan_en`` = 0 and without the scan outputs. Both need the final
       layout, so they ran after ``grade_finish``
   * - ``make grade_check CHECK=lanes_check``
     - PASS. At 16 lanes ``DWELL_MIN`` is 5,704 and the correlation takes
       5,475 cycles, at 32 lanes 2,984 and 2,771, at 48 lanes 2,256 and 2,059
   * - ``make grade_check CHECK=probe_check``
     - FAIL on ``test=reacquire`` alone, by the same 12 ns guard. The other
       eleven runs pass with every probe on
   * - ``make grade_check CHECK=xcheck_rtl``
     - PASS, with no unknown control output from the resets on over 1,819
       clk_core and 436 pclk cycles
   * - ``make grade_check CHECK=overflow_check``
     - PASS
   * - ``signoff lock`` in the project's checkout with the patch in place
     - LOCK PASS (0 of 38 locked files missing or changed)

Open and not run
----------------

- The fold reaches +1.019 ns at placement and the lanes +0.626 ns, against
  the aim of +1.0 ns for both. The lanes need a synthesis margin, which this
  patch does not give.
- Sign-off's coverage and mutant checks give no figure at 10.0 ns while the
  locked testbench refuses its reacquire run at any period but 12.0 ns. The
  figures above come from a configuration that is not the project's.
- The four survivors lie in logic that the patch does not touch. Survivors
  94, 95 and 103 are caught by ``make probe_check`` (record Better tests for
  the seven surviving mutants). No new test was written for survivor 9.
- Only func was read by class. The shift and capture modes, hold, the
  gate-level runs and a whole sign-off run of the grade with the patch were
  not run.
