Runs
====

One row for each run of the flow that decided something. WNS and TNS are setup figures at
ss_100C_1v60 in the func mode, read at registers, since the SRAM read latches borrow and show
0. Hold is the worst at ff_n40C_1v95, from sign-off where it ran. Before the clock tree the
clocks are ideal. Every figure that rests on the derated SRAM views is an estimate. Run 5
was stopped during DRC once run 6 was built. From run 7 on, the figures are read with
sign-off's extraction, and run 7's are those of its last trial layout, which run 8 rebuilt
exactly. Run 11's hold is that of the capture mode, which runs before it did not time.

=====  ==============================  ===========  ========  ========  ========  ===========  =====  ===========  ========================
Run    Change                          Stage        WNS (ns)  TNS (ns)  Hold      Overflow     DRC    Cell area    Record
=====  ==============================  ===========  ========  ========  ========  ===========  =====  ===========  ========================
1      first netlist, 32 lanes         placement    +0.39     0         not run   86 tracks    --     279,060 um2  `lanes`_
2      48 lanes                        placement    +1.00     0         not run   not run      --     352,123 um2  `lanes`_
3      scheduled tree, routed trim     GDS          +0.58     0         +0.084    0 (real)     0      365,922 um2  `clock tree`_
4      first full sign-off             sign-off     +0.47     0         +0.106    0 (real)     7      365,900 um2  `first sign-off`_
5      shift clocks, port buffers      sign-off     +0.46     0         +0.094    0 (real)     --     364,662 um2  `first sign-off`_
6      npc padding                     sign-off     +0.62     0         +0.098    0 (real)     4      365,866 um2  `run 6`_
7      kit npc pairs, worst-pin trim   sign-off     +0.82     0         +0.136    0 (real)     0      373,115 um2  `run 7`_
8      clean build, release 1.0        sign-off     +0.82     0         +0.136    0 (real)     0      373,115 um2  `run 8`_
9      lock-lost ECO, release 1.1      sign-off     +0.82     0         +0.136    0 (real)     0      373,398 um2  `run 9`_
10     post-route repair, 1.1 signed   sign-off     +0.82     0         +0.136    0 (real)     0      373,413 um2  `run 10`_
11     capture timed, 1.2 signed       sign-off     +0.82     0         +0.067    0 (real)     0      373,472 um2  `run 11`_
12     100 MHz grade, four levels      sign-off     +0.48     0         +0.101    0 (real)     0      381,990 um2  `run 13`_
13     grade stand-ins, record run     sign-off     +0.48     0         +0.101    0 (real)     0      381,990 um2  `run 13`_
14     lock edge span, four signed     sign-off     +0.48     0         +0.101    0 (real)     0      381,990 um2  `run 14`_
15     compact 3.0, five signed        sign-off     +0.89     0         +0.099    0 (real)     0      375,440 um2  `run 15`_
16     stepping B0 3.1, six signed     sign-off     +0.82     0         +0.108    0 (real)     0      381,646 um2  `run 16`_
17     metal fix B1 3.2, seven signed  sign-off     +0.82     0         +0.105    0 (real)     0      381,646 um2  `run 17`_
18     B1 3.3 fixes, new layout        sign-off     +0.76     0         +0.106    0 (real)     0      380,963 um2  `run 18`_
19     B1 3.4 threshold, spares        sign-off     +0.82     0         +0.108    0 (real)     0      383,973 um2  `run 19`_
20     B1 3.4 decap top-up             sign-off     +0.82     0         +0.108    0 (real)     0      383,973 um2  `run 20`_
21     clock-path repair, 4 rebuilt    sign-off     +0.79     0         +0.103    0 (real)     0      384,101 um2  `run 21`_
=====  ==============================  ===========  ========  ========  ========  ===========  =====  ===========  ========================

.. _lanes: lanes.rst
.. _clock tree: clock_tree.rst
.. _first sign-off: first_signoff.rst
.. _run 6: run6_signoff.rst
.. _run 7: run7_closure.rst
.. _run 8: run8_release.rst
.. _run 9: run9_eco1.rst
.. _run 10: run10_eco1.rst
.. _run 11: run11_eco2.rst
.. _run 13: run13_grade.rst
.. _run 14: run14_signoff.rst
.. _run 15: run15_signoff.rst
.. _run 16: run16_signoff.rst
.. _run 17: run17_signoff.rst
.. _run 18: run18_signoff.rst
.. _run 19: run19_signoff.rst
.. _run 20: run20_signoff.rst
.. _run 21: run21_signoff.rst

Rows 12 to 14 give the 100 MHz grade at 10.0 ns (its worst setup at
registers, hold and cell area); releases 1.0 to 1.2 kept run 11's figures in
all three. Run 14 is the first to sign off all four levels, on commit
132ed54. Row 15 gives the compact derivative of release 3.0 at 12.0 ns (setup at
registers and macro pins with sign-off's extraction, hold in capture at ff);
releases 1.0 to 2.0 kept their layouts and figures. Run 15 signs off all five
levels, on commit eccf893. Row 16 gives stepping B0 of release 3.1 (setup at
registers from the critical-path report, which times as sign-off does, hold in
capture at ff, and the cell area of the logic without the spares' 12,432 um2);
releases 1.0 to 3.0 kept their layouts and figures. Run 16 signs off all six
levels, on commit f393c15.
Row 17 gives stepping B1 of release 3.2, B0's layout with 73 nets rerouted on
met1 to met3 and 32 spares in use (the same cells, so the same cell area);
releases 1.0 to 3.1 kept their layouts and figures. Run 17 signs off all seven
levels, on commit ee72d91.
Row 18 gives release 3.3, stepping B1 with five control fixes, placed and
routed again with B0's settings (setup at registers from the critical-path
report, hold in capture at ff, and the cell area of the logic without the
spares' 12,567 um2); releases 1.0 to 3.1 kept their layouts and figures. In
run 18 the `signoff` command passes at all seven levels, on commit 1fc2a83,
and the spare check fails on release 3.3's routing use.
Row 19 gives release 3.4, release 3.3 with the peak search's own threshold and
the spare spots rated by the bins off the macros (the same readings as row
18). In run 19 the `signoff` command passes at all seven levels, on commit
51a8c48, and the spare and decap checks fail on release 3.4.
Row 20 gives release 3.4 with decap added on its closed layout, in free sites
and without a wire, so its readings are those of row 19. In run 20 the
`signoff` command passes at all seven levels, on commit d3f89c0, and the
spare check fails on release 3.4.
Row 21 gives release 3.4 with repeaters on its long clock nets, which releases
2.0, 3.0 and 3.1 got too, for the constraints' clock-path limit at ss. In run
21, on commit 293513a, the `signoff` command passes at all seven levels, the new clock slew check passes at every
level, and the spare check fails on release 3.4.

Other records
=============

- `Speed grade trial and closure <grade_100mhz.rst>`_: the paths by class at
  12.0 and 10.0 ns, the grade's RTL decision and the trials of its schedule and
  closure.
- `Candidate RTL changes of the grade <grade_rtl.rst>`_: the fold and lane
  changes that were measured at 10.0 ns and not taken.
- `Acquisition at the 100 MHz word <acquisition_100mhz.rst>`_: the model and
  the RTL at FREQ_NOM 85,899,346.
- `A load test for survivor 9 at 10.0 ns <mutant9_100mhz.rst>`_: the extra
  bench case for the one mutant that survives at 10.0 ns.
- `Lock edge cases at any clk_core period <lock_edge_100mhz.rst>`_: the
  testbench's launch span, its logs at 12.0 ns, the edge cases at 10.0 ns and
  the lock edge mutants.
- `DLL and lock settings at the 100 MHz word <loop_100mhz.rst>`_: the loop at
  both clocks, the code Doppler and the two RTL cases of the grade's loop and
  T4B acquisition.
- `Compact arrangement trials <compact_arrangement.rst>`_: the mirrored bin 0
  and the channel west of it, placed and routed at 12.0 ns, by paths per
  class, overflow by region and wire length, and the floorplan faults.
- `Stepping B0 trials <b0_trials.rst>`_: the band's density, the clock slew
  at tt by tree and trim bound, the spare placement's versions, the slew at
  sign-off and the flow's final report against sign-off.
- `Stepping B1: the loop at its reset settings over a full code period
  <b1_model.rst>`_: the model's full period, the testbench case placed on its
  worst block, and its runs on B0's and B1's RTL.

- `Acquisition integration and C4 study <acquisition_study.rst>`_: the model
  runs behind the acquisition rule and the longer T4B tracking case.
- `Surviving mutants <mutants.rst>`_: the tests that kill the seven survivors
  of run 6.
- `Lane counts <lanes_check.rst>`_: the testbench at 16, 32 and 48 lanes.
