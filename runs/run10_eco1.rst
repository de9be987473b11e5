==========================================================
Run 10: release 1.1 signed off, with a post-route repair
==========================================================

Run 10 is ``make signoff THREADS=8 -j2 SIGNOFF_FLAGS=--record`` on a clean
clone of commit 0b31c00 with an empty build folder, started at 23:47 and
finished at 00:15 (28 minutes). It rebuilt release 1.0 from the RTL, then
the ECO of release 1.1 on its routed database, ran both sign-off configurations and the
project checks on both layouts. ``signoff run
signoff/ranging_channel_eco1.toml --release`` then ran on the same ECO layout
in the same clone. Every figure below comes from this one clone and commit.

An earlier clean run of commit 72ddc1b, before the code that the ECO stages
and ``flow/finish.tcl`` repeated was moved into shared procedures, gave the
same release and ECO DEFs (sha256 c137e4c5... and e92ab1f3...), the same
verdicts, and ``SIGNOFF PASS`` from ``--release`` on its ECO layout. Its ECO
GDS has the same records as run 10's but for the dates in the library and
structure headers (compared record by record with a short script outside the
flow), so the checksums of the two files differ. It is not counted as run
10, since the code changed after it.

Results
=======

Release 1.0: ``SIGNOFF PASS ranging_channel`` (29 checks passed), and every
project check passed. Its figures are those of runs 8 and 9: the record flag
left its rows in ``runs/signoff.csv`` unchanged.

The lock check had nothing to compare in a clone outside the project's
workspace; in the working tree, sign-off's lock check passed in the ECO's
development run of the same limits.

Release 1.1::

    PASS  frozen       7 of 7 items passed
    PASS  electrical   19 of 19 items passed
    PASS  goals        8 of 8 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    SIGNOFF PASS ranging_channel_eco1: 30 passed; not applicable: lock, levels, faults, record

``--release`` on the ECO layout::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  frozen       7 of 7 items passed, 174 s
    PASS  electrical   19 of 19 items passed, 325 s
    PASS  lvs          11 of 11 items passed, 637 s
    PASS  drc          3 of 3 items passed, 1059 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ranging_channel_eco1: 31 passed; not applicable: lock, levels, faults

It took 17 minutes (``--out build/signoff/ranging_channel_eco1_release``).
Its record check compared this run's figures with those that the first run
had just written, and passed.

``signoff/pending`` is empty.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - cells added, removed, resized, moved
     -
     - 51, 9, 0, 0
   * - nets rerouted
     -
     - 113 (103 with changed pins, 9 removed, 1 neighbour)
   * - setup at registers, ss
     - +0.821 ns
     - +0.821 ns
   * - hold, worst (ff)
     - +0.136 ns
     - +0.136 ns
   * - insertion, outside skew at ss
     - 3.160 ns, 0.445 ns
     - 3.160 ns, 0.444 ns
   * - worst new data net at ss, sign-off's extraction
     -
     - 0.702 ns (93.6% of 0.75 ns)
   * - hold buffers
     - 0.52%
     - 0.52%
   * - placed cells, cell area
     - 36,263, 373,115 um2
     - 36,305, 373,413 um2
   * - IR drop, power
     - 0.43%, 63.2 mW
     - 0.43%, 63.2 mW
   * - DRC, LVS
     - clean
     - clean

The setup figure is the worst register endpoint at ss from ``make
critical_paths`` on sign-off's extraction. Sign-off's slack check passed in
both modes at every corner.

The post-route repair
=====================

The miss of run 9 was three pins of ``net3835`` at up to 0.768 ns against
0.75 ns at ss: its driver ``rebuffer3835``, an ``inv_2`` of release 1.0, and
its two loads ``eco1_cell1/C`` and ``load_slew7627/A``. The patch hung
``eco1_cell1`` on that net about 490 um (Manhattan) from the driver, and the
placement's repair moved the net's two old loads behind ``load_slew7627``,
so the ``inv_2`` drove about 0.1 pF, most of it new wire.

The cause lay in the extraction. Sign-off extracts with OpenROAD and the kit's
cut resistances. The route stage read its nets with laypnr's own extractor,
which reads the far end of that net at 0.737 ns, under the limit, with or
without the cut resistances, where OpenROAD reads 0.768 ns from the same DEF
and rules. The timers agree: laypnr's timer on sign-off's SPEF gave 0.7676 ns,
as sign-off did. These comparisons were made by hand on the dev build of the
same layout and are not part of the flow.

``eco/eco1_repair.tcl`` now runs after ``eco/eco1_route.tcl``. It writes the
routed DEF, extracts it with ``flow/extract.tcl`` in OpenROAD sessions (ss and
ff), as the release's routed trim does, and reads the slew at the worst pin
and the capacitance at the driver of every new net, a net with a pin on a new
cell, from the timer's limit report at ss. A net over 95% of a limit is
repaired: a new driver takes the next drive strength, and the new loads of a
net that a start cell drives go behind a ``buf_4`` beside the net's start pin
nearest to them. The new cells go into filler runs, every start cell is locked
around the detailed placement, and only the nets on the changed cells are
routed again. The stage repeats this up to three times, then writes the final
views and the GDS. Its report, ``reports/eco1_repair.rpt``::

    limit share 0.95
    worst new data net
      routed, the stage's extraction         share 0.982 on net3835, slew 0.7368 ns at eco1_cell1/C, 3 nets over
      routed, sign-off's extraction          share 1.023 on net3835, slew 0.7676 ns at eco1_cell1/C, 2 nets over
      repair round 1, sign-off's extraction  share 0.936 on _02076_, slew 0.7017 ns at eco1_cell29/A, 0 nets over
      final, the stage's extraction          share 0.951 on _02076_, slew 0.7135 ns at eco1_cell29/A, 1 nets over
      final, sign-off's extraction           share 0.936 on _02076_, slew 0.7017 ns at eco1_cell29/A, 0 nets over
    cells added 2
      eco1_repair_buf0 sky130_fd_sc_hd__buf_4 added on net3835 for 2 new loads
      eco1_repair_buf1 sky130_fd_sc_hd__buf_4 added on u_range_dll.in_tolerance for 2 new loads
    cells resized 0
    nets rerouted 4
      eco1_repair_net0
      eco1_repair_net1
      net3835
      u_range_dll.in_tolerance

One round served: two buffers, four nets rerouted, no antenna or DRC marker.
In the report, the stage's extraction is laypnr's own. The worst new data net
is ``_02076_``, a start net that also feeds ``eco1_cell29/A`` and
``eco1_cell36/A``, at 93.6% of the slew limit on
sign-off's extraction. laypnr's extractor reads it at 95.1%; the bar is set
on sign-off's extraction. The new register's leaf is a clock net and is read
(35.5% of the 0.5 ns clock slew limit) but not repaired.

The goals were set again before the run: ``cells_added`` at most 53 (the
patch's 38, the placement's 11 buffers, the repair's 2, and 2 for diodes) and
``nets_rerouted`` at most 160 (112 changed and removed nets and at most 48
neighbours). The new register's latency, now read on sign-off's extraction, is
3.12 ns at ss and 1.20 ns at ff, 40 and 30 ps more than run 9's figures,
which the route stage read on laypnr's extraction. The skew check counts it among
the sinks outside the groups (3,387 against 3,386 in release 1.0) and passes.

What the copied gates compute
=============================

``scripts/eco_patch.py`` copies 37 gates. Its report now says, for each, how
often its net is true on the 8,192 random values and how many routed nets
equal it or its complement.

The lock-lost register (6 gates):

- ``eco1_cell1`` (``nor4b``) is the loss term of the lock rule: ``locked`` and
  not ``in_tolerance``, with the tolerance update of the tracking loop and
  ``run_next >= lock_count``. Its four inputs are routed nets of release 1.0,
  since the ``locked`` update of release 1.0 uses the same terms. The term
  itself is new: release 1.0 only toggles ``locked``.
- ``eco1_cell0`` (``o21a``) holds and sets the flag, and clears it on an
  accepted ACQUIRE.
- ``eco1_cell2`` to ``eco1_cell5`` (``or2b``, ``or3b``, ``nand4``,
  ``a22oi``) decode the accepted ACQUIRE: a write of the command register,
  the ACQUIRE code in the written word, and ``dwell_ok``. Release 1.0 clears
  ``acq_done``, ``acq_fail``, ``dwell_error``, ``subchip_flag_q`` and
  ``dropped_count`` on the same condition, but synthesis folded it into each
  register's own enable and data logic, and no routed net carries
  ``acquire``. Three of the four nets are constant on all 8,192 random values,
  since an accepted ACQUIRE (a write of one address with one code) never
  occurs in them, so the random match cannot use them, and the structural
  match failed because the new synthesis built the decode otherwise.

The read of bit 15 (31 gates, ``eco1_cell6`` to ``eco1_cell36``): the new
synthesis rebuilt the whole bit-15 read multiplexer of the register file,
with its sources ``dropped_count[15]``, the code offset, the loop error, the
frequency word, ``corr_cycles[15]``, bit 15 of the peak values and now
``lock_lost``. Its select terms are address decodes that are true, or false,
on only 1 to 12 of the 8,192 random values. A net under 32 ones or zeros is matched by
structure only, so that a decode cannot be mistaken for another, and the
structures differ, so the patch copies the multiplexer down to its data bits
and the balanced decode terms. Release 1.0's own bit-15 cone, five gates and
four buffers, lost its load and was swept.

The patch is not as small as the change allows. The new read needs only
``old D or (lock_lost and STATUS read)``. The report finds two routed nets
that fit the place of the STATUS read select, ``_02124_`` (an ``and3b``) and
``_02272_``, but only on the 2 of 8,192 random values where the old and new
reads differ, which proves nothing. One ``a21o`` on ``_02124_`` would replace
31 gates if an equivalence proof holds it. That patch was not built or proved
in this run. The lock-lost logic itself is close to its least: one gate for
the loss term, one for the flag, and the ACQUIRE decode.

Hand-off
========

``make handoff`` in the same clone built the 1.1 set from this run. The
delivered GDS is the file that sign-off's DRC and LVS read::

    98c9f91f48eddc1c4fe335f2fcc8c858c45afb29602311f0d0e48ccb12d25ff0  build/ranging_channel_eco1/6_final.gds
    98c9f91f48eddc1c4fe335f2fcc8c858c45afb29602311f0d0e48ccb12d25ff0  build/ranging_channel_eco1/handoff/ranging_channel.gds

The first is the file that the configuration names as the layout's GDS, and
sign-off's report lists it among its inputs with this checksum. The DRC and
LVS decks ran on sign-off's own copies of it with the kit's cell and SRAM
layouts merged in (``drc/checked.gds``, sha256 707b44b8...,
``lvs/extracted.gds``, sha256 dcd0ec76...).

The Liberty views of release 1.1 against release 1.0's, arc by arc
(``make eco_check CHECK=eco_liberty_report``, ``scripts/compare_liberty.py``,
220 arcs and 630 tables at each corner):

::

    ss  largest change 11.4 ps, 427 of 630 tables unchanged
    tt  largest change 5.0 ps, 425 of 630 tables unchanged
    ff  largest change 2.7 ps, 427 of 630 tables unchanged

The largest change is the clock-to-output of ``scan_out[7]``, the end of the
pclk chain; every other arc moves by 4.1 ps or less at ss. Why that arc moves
was not traced. The comparison was seen to stop on a truncated view and on a
view with one arc taken out, and to report a 100 ps change put into one
table.

Project checks
==============

On both layouts every project check passed: the skew schedule at ss and ff,
macro inputs, hold buffers, scan shift through all eight chains, the
four-state reset, profile overflow, the floorplan, lane counts, probes, the
hand-off port slacks and abstract, critical paths, and on the ECO the routing
against the start (supply grid and trunks unchanged, 1 neighbour and the new
register's leaf rerouted) and the Liberty comparison.

.. image:: ../doc/figures/eco1_patch_run10.png

The picture is drawn by ``make eco_picture`` from the DEF of run 10's ECO: the
new cells highlighted, 300 by 480 um around the patch, with the first repair
buffer beside ``rebuffer3835`` near the top edge.

Not run, and open
=================

- The smaller patch above.
- The probe-only mutants, the typical-only SRAM timing, the CCSDS text,
  capture mode and the acquisition rule at the nominal word, as in release
  1.0.
