======================================================
Run 11: release 1.2, the capture mode timed and closed
======================================================

Run 11 is ``make signoff THREADS=8 -j2 SIGNOFF_FLAGS=--record`` on a clean
clone of commit d165bb0 with an empty build folder, started at 03:40 and
finished at 04:39 (59 minutes). It rebuilt release 1.0 from the RTL, the
ECO of release 1.1 on its routed database and the ECO of release 1.2 on
release 1.1's, ran the three sign-off configurations and the project checks
on the three layouts. ``signoff run signoff/ranging_channel_eco2.toml
--release`` then ran on the same 1.2 layout in the same clone. Every figure
below comes from this one clone and commit, except where a development run
is named.

Capture on release 1.1
======================

In capture ``scan_mode`` stays 1 and ``scan_en`` drops for one ``scan_clk``
pulse, so both clock muxes pass ``scan_clk`` and the APB crossing becomes a
synchronous path. ``constraints/capture.sdc`` times both trees from
``scan_clk`` with no exception between them. ``make capture_report`` sorts
the failing paths of a layout by class and times the same pin pairs in func
and shift. On release 1.1's final layout, with sign-off's extraction
(``reports/capture_start_capture_ss.rpt`` and ``_ff.rpt`` of
``build/ranging_channel_eco2``):

.. list-table:: Failing capture paths on release 1.1 (count, worst slack in ns)
   :header-rows: 1

   * - class
     - setup ss
     - setup ff
     - hold ss
     - hold ff
   * - within clk_core
     - 0
     - 0
     - 0
     - 0
   * - within pclk
     - 0
     - 0
     - 0
     - 0
   * - pclk to clk_core
     - 0
     - 0
     - 201, -1.890
     - 238, -0.832
   * - clk_core to pclk
     - 0
     - 0
     - 0
     - 0
   * - ports
     - 0
     - 0
     - 0
     - 0
   * - macros
     - 0
     - 0
     - 0
     - 0
   * - clock gating
     - 0
     - 0
     - 0
     - 0

The worst paths::

    hold ss  -1.890  u_apb_regs.u_cdc_handshake.u_core_alive_sync.data_out$_DFF_PP0_/Q
                     -> u_apb_regs.u_cdc_handshake.u_echo_sync.meta$_DFF_PP1_/D
    hold ff  -0.832  u_apb_regs.u_cdc_handshake.core_word[33]$_DFF_P_/Q
                     -> u_acq_ctrl.dwell_len[1]$_DFFE_PP0P_/D

The failing endpoints are the core's copies of the request word (the
configuration, ``rsp_rdata``, the dwell and lock settings), the request and
echo synchronizers' first stages and ``u_profile_accum.read_word``. Every one
of the 201 (ss) and 238 (ff) pairs is untimed for hold in func and in shift,
where the trees are asynchronous or kept apart by exceptions, so capture
shares no failing path with the other modes. The worst slack between the
trees, failing or not, bounds a delay added to the pclk tree:

.. list-table:: Worst hold between the trees on release 1.1 (ns)
   :header-rows: 1

   * - trees
     - ss
     - ff
   * - pclk to clk_core
     - -1.890
     - -0.832
   * - clk_core to pclk
     - +3.046
     - +1.063

The mean scan arrivals were 5.674 ns (clk_core) and 3.199 ns (pclk) at ss,
and 2.032 and 1.096 ns at ff.

Two fixes
=========

.. list-table::
   :header-rows: 1

   * -
     - delay on the scan branch into the pclk mux (built)
     - hold cells on the crossing paths
   * - cells
     - 5 (a ``clkbuf_16`` and four delay cells)
     - about 520 ``dlygate4sd3_1`` on 238 endpoints, estimated from each
       endpoint's miss at ss and ff and the cell's delay on its table
   * - where pclk sits against clk_core's scheduled groups
     - within 0.03 ns of clk_core's mean at ss and ff, inside the span of
       the groups (MACRO -0.59 ns to CAPTURE +0.22 ns from base at ss)
     - 2.5 ns (ss) and 0.9 ns (ff) before clk_core's mean, about 1.9 ns
       before even the MACRO group at ss
   * - func
     - unchanged: the mux deselects the branch, so the functional trees and
       paths keep their timing within 2 ps
     - each failing crossing path gains up to about 3.5 ns at ss, since
       three cells are needed at ff, against its 12 ns bound, which we did
       not time. Hold cells go from 0.52% to about 1.9% of cell area
   * - shift
     - chain 7 shifts 2.5 ns (ss) later, and the budgets of
       ``scan_in[7]`` and ``scan_out[7]`` follow the mean arrival of the
       pclk tree. Shift hold between the trees is not checked, as before
     - unchanged
   * - routing
     - 6 nets
     - about 760 nets (520 new, 238 changed), across the APB channel

We built the delay. It fixes the cause, the difference of the two trees'
insertion in scan mode, touches nothing that func uses and adds five cells.
The hold cells would treat each symptom on a path that func also uses.

The delay
=========

The window for a delay D on the branch, with the 5% OCV derates on it,
is 1.99 to 2.90 ns at ss and 0.876 to 1.012 ns at ff. At ff the derates take
0.1 D from a window of 0.231 ns, which leaves about 0.14 ns, so the chain was
set from measurements of the routed layout on sign-off's extraction, one
change at a time.

- The first chain sat beside the mux on the old branch net ``net6859``. That
  net runs 510 um north from its ``buf_6`` to the mux and was already at
  0.4838 ns of the 0.5 ns clock slew limit at ss (96.8%) in release 1.1. With
  the chain it read 0.5223 ns, over the limit, so ``eco/eco2_final.tcl``
  stopped.
- A ``clkbuf_4`` at the start of the branch, beside the ``buf_6``, took the
  long wire off ``net6859`` (then 0.341 ns), but drove it at 0.512 ns. A
  ``clkbuf_16`` drives it at 0.190 ns, and ``net6859`` reads 0.362 ns with
  the larger input.
- The delay chain was then set from the hold slacks between the trees:

.. list-table:: Hold between the trees on the routed layout, development runs (ns)
   :header-rows: 1

   * - chain after the clkbuf_16
     - ss pclk to core
     - ss core to pclk
     - ff pclk to core
     - ff core to pclk
   * - s50_1, s50_1, s50_1, s18_1
     - +1.096
     - -0.243
     - +0.314
     - -0.203
   * - s50_1, s50_1, s25_1
     - +0.431
     - +0.492
     - +0.041
     - +0.098
   * - s50_2, s50_1, s25_1
     - +0.475
     - +0.443
     - +0.041
     - +0.098
   * - s50_1, s50_1, s25_2
     - +0.418
     - +0.506
     - +0.038
     - +0.101
   * - s50_1, s50_1, s25_1, clkbuf_1
     - +0.613
     - +0.291
     - +0.103
     - +0.030
   * - s50_1, s50_1, s18_1, clkbuf_1 (built)
     - +0.495
     - +0.421
     - +0.069
     - +0.067

(s50_1 is ``clkdlybuf4s50_1`` and so on.) The last row centres the window at
ff. The cells go into filler runs with every start cell locked, and only the
six changed nets are routed again. ``reports/eco2_final.rpt``::

    limit share 0.95
    new nets 6, sign-off's extraction at ss
      eco2_scan_branch_net         0.379  slew 0.1897 of 0.5000, cap 0.0992 of 1.0172
      eco2_scan_delay0_net         0.182  slew 0.0909 of 0.5000, cap 0.0034 of 0.0980
      eco2_scan_delay1_net         0.179  slew 0.0894 of 0.5000, cap 0.0033 of 0.0980
      eco2_scan_delay2_net         0.186  slew 0.0932 of 0.5000, cap 0.0050 of 0.1007
      eco2_scan_delay3_net         0.166  slew 0.0832 of 0.5000, cap 0.0034 of 0.0815
      net6859                      0.724  slew 0.3620 of 0.5000, cap 0.1135 of 0.4953
    nets over the limit share 0

.. image:: ../doc/figures/eco2_branch_run11.png

The picture is drawn by ``make eco2_picture`` from the DEF of run 11's 1.2
layout, 240 by 600 um: the ``clkbuf_16`` by the branch's ``buf_6`` at the
bottom, the branch net running north along the edge of an SRAM macro, the
delay chain beside the pclk mux at the top, and ``net6859`` turning west to
the core's branch.

Sign-off
========

A development sign-off of the 1.2 layout, before run 11, failed two checks:

- frozen: the clock tree check named ``u_apb_clock_mux.u_mux``, whose scan
  input now comes from the chain, and rejected the net names in ``except``,
  since it names cells only. The mux is now listed and the nets are given in
  the reason.
- record: release 1.2 had no row in ``runs/signoff.csv``. Run 11 wrote it.

``make eco_liberty_report`` stopped on the first arc, because the views of
1.2 set the last slew index of the pclk arcs 4 fs lower than 1.1's. The
comparison now takes an index that moved by less than 0.1 ps and still stops
on a larger move (seen with 0.15 ps).

Results
=======

Releases 1.0 and 1.1 gave ``SIGNOFF PASS ranging_channel`` (29 checks passed)
and ``SIGNOFF PASS ranging_channel_eco1`` (30), with every project check
passing, and their final DEFs are those of run 10 (sha256 c137e4c5... and
e92ab1f3...). The 1.2 DEF (7cc9e4d7...) is the one that the development runs
built from the same scripts.

Release 1.2::

    PASS  crossings    9 of 9 items passed
    PASS  frozen       7 of 7 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        60 of 60 items passed
    PASS  clocks       24 of 24 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        8 of 8 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ranging_channel_eco2: 30 passed; not applicable: lock, levels, faults, record
    signoff/ranging_channel_eco2.toml: SIGNOFF PASS, project checks passed

The slack check timed setup, hold, recovery, removal, gating and pulse width
in func, shift and capture at ss, tt and ff. The goals read 5 cells added, 0
removed, 0 moved, 0 resized and 6 nets rerouted. The project checks on the
1.2 layout::

    capture ss: PORT SLACK PASS: 112 ports, worst difference 2.7 ps, tolerance 5.0 ps
    capture ff: PORT SLACK PASS: 112 ports, worst difference 1.0 ps, tolerance 5.0 ps
    PASS hold buffers 480 cells, 1992 of 373472 um2 standard-cell area, 0.53% (limit 8%)
    ECO ROUTING PASS
    ss: largest change 10.5 ps
    CAPTURE PASS: 4 patterns, 25172 bits compared, 0 masked

The capture check compared every register bit of four patterns, with 385
open and 103 closed gate states at the capture edges, 34 pclk registers that
took data from the clk_core tree and 39 the other way, the synchronizers'
first stages among them. Its report by path class
(``reports/capture_capture_ss.rpt`` and ``_ff.rpt``) lists no failing path in
any class at ss or ff.

``--release`` on the 1.2 layout, in the same clone
(``--out build/signoff/ranging_channel_eco2_release``, 19 minutes)::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  slack        60 of 60 items passed, 284 s
    PASS  frozen       7 of 7 items passed, 341 s
    PASS  lvs          11 of 11 items passed, 589 s
    PASS  drc          3 of 3 items passed, 1130 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ranging_channel_eco2: 31 passed; not applicable: lock, levels, faults

Its record check compared this run's figures with those that the first run
had just written. The lock check had nothing to compare in a clone outside
the project's workspace; in the working tree it passed in the development
runs of the same limits. ``signoff/pending`` is empty.

``make handoff`` in the clone then found the 1.2 set up to date. The
delivered GDS has the sha256 of sign-off's GDS input (b8865af6...), and the
capture constraints are there at ss, tt and ff. The port slack check read
them back within 2.7 ps (ss) and 1.0 ps (ff) of sign-off's capture slacks,
and the func and shift files within 3.0 ps.

The crossings check passed in the three modes with the synchronizer and
qualified crossings of release 1.1 unchanged: in capture the two trees share
one clock and the crossing paths are timed paths.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - capture hold, worst (ss, tt, ff)
     - not timed (-1.890 ss, -0.832 ff by the report)
     - +0.258, +0.143, +0.067 ns
   * - hold between the trees in capture, ff
     - -0.832 and +1.063 ns
     - +0.069 and +0.067 ns
   * - func hold at ss, tt, ff
     - +0.539, +0.255, +0.136 ns
     - +0.540, +0.255, +0.136 ns
   * - shift hold at ss, tt, ff
     - +0.609, +0.274, +0.144 ns
     - +0.609, +0.274, +0.144 ns
   * - scan arrival of pclk against clk_core, mean, ss and ff
     - -2.475, -0.936 ns
     - +0.028, +0.012 ns
   * - functional pclk tree mean at ss, tt, ff
     - 1.948, 1.037, 0.690 ns
     - 1.950, 1.038, 0.690 ns
   * - cells added, removed, resized, moved
     -
     - 5, 0, 0, 0
   * - nets rerouted
     -
     - 6 (the branch net and 5 new)
   * - hold cells
     - 0.52% (475)
     - 0.53% (480, the new cells counted)
   * - cell area
     - 373,413 um2
     - 373,472 um2

The functional pclk tree moved by 2 ps at ss: the mux's scan input and the
wires near the branch changed its load and coupling. clk_core's insertion,
the skew outside the groups and every group offset at ss and ff are as in
release 1.1, and the skew check passed.

Release 1.1's scan_out[7] arc
=============================

Release 1.1 moved the ``scan_out[7]`` clock-to-output arc by 11.4 ps at ss,
where every other arc moved 4.1 ps or less. The views are written from the
functional constraints, so the arc is ``pclk`` to ``scan_out[7]`` (chain 7's
last flop, ``core_word[114]``). We timed the path on both layouts with their
hand-off SPEF and replaced single nets' parasitics of 1.1 by those of 1.0:

- ``net6883``, from ``load_slew6891`` (a ``buf_1``) to ``rebuffer1729``,
  gained 0.52 fF. The ECO net ``eco1_net5`` was routed on the next met2 track
  beside it for 13.3 um (1.015 fF of coupling), and its other couplings fell
  by 0.49 fF. At this slew a ``buf_1`` that drives 23.5 fF costs about 22 ps
  a femtofarad: +11.7 ps rise.
- Three other nets on the path add +0.6, -1.2 and +0.4 ps, which sum to the
  table shift of +11.45 ps rise and +7.68 ps fall at every index.
- With those five nets set back to 1.0's values, the 1.1 session gives 1.0's
  figures exactly. The reference register of the port budgets did not move.

A delay on ``scan_clk``'s branch cannot move that arc, since ``scan_clk`` is
held at 0 in the functional view. Only coupling or load on the path's own
nets can. The tt and ff parts were not split.

Not checked
===========

- The capture check sets each macro's read word in both simulations, which a
  tester can't do, and checks no timing. Macro contents, port 1 and the
  macros' write and address inputs are not compared.
- The laypnr session of the capture report read a port hold slack in capture
  0.1 ns lower than OpenROAD's on the same parasitics, so the report runs in
  OpenROAD, as sign-off does. The cause was not traced; it may lie in the
  reference register that each picks for the port budgets.
- Which of the 129 nets whose capacitance changed moves the ``apb_prdata``
  arcs by 10.5 ps was not traced.
- The GDS of release 1.0's hand-off was not run through DRC and LVS again.
