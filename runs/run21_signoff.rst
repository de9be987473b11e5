Run 21: clock-path transitions at ss
====================================

Run 21 is ``make signoff THREADS=8 -j2 SIGNOFF_FLAGS=--record`` on a clean
clone of commit 293513a with an empty build folder (239 min). Against
run 20 the commit adds the clock slew check as a project check at every level
(commit b86c57f) and a repair of the long clock nets in the skew trim stage of
the grade, the compact, B0 and B1 (commit 293513a).

Cause
-----

The constraints of every mode set ``set_max_transition -clock_path 0.50`` on
their clocks, against 0.75 ns on data. Sign-off's electrical check passed run
20's layouts, and the open timer's ``report_check_types -max_slew`` lists no
clock pin against that limit either. The clock slew check
(``scripts/check_clock_slew.tcl``) records the limits as the constraints set
them and reads every clock network pin of the final DEF at ss on the
hand-off extraction. We rebuilt commit 8bbab29's four capture-balanced levels
in a clean clone (final DEFs d6de6dd9, f359b751, 7f151705 and 0afd5afb, equal
to run 20's) and ran the check on them. It failed at every one:

.. list-table:: Run 20's layouts, worst clock pin at ss and pins over 0.50 ns
   :header-rows: 1

   * - level
     - func
     - shift
     - capture
   * - ``_100mhz``
     - 0.4730 ns, 0
     - 0.7183 ns, 3
     - 0.7183 ns, 3
   * - ``_compact``
     - 0.5379 ns, 8
     - 0.5953 ns, 14
     - 0.5953 ns, 14
   * - ``_compact_b0``
     - 0.5555 ns, 13
     - 0.5700 ns, 16
     - 0.5700 ns, 16
   * - ``_compact_b1``
     - 0.5753 ns, 21
     - 0.6184 ns, 27
     - 0.6184 ns, 27

::

    FAIL shift 0.7183 ns (limit 0.50) at antload32/A
    FAIL shift 0.7182 ns (limit 0.50) at u_core_clock_mux.u_mux/A1
    FAIL shift 0.6472 ns (limit 0.50) at capture_balance_core/X
    clock slew check: 3 pins over the clock-path limit

The check also counts the antenna loads that the router's repair hangs on a
clock net (``antload32`` above), one or two a level in shift and capture, so
its counts there exceed the pins that lead to a sink by as many.

Every pin over lies on one of two kinds of net. An early trunk has one
``clkbuf_16`` for up to 1.7 mm of met3 and met4 to its taps (on B1, the NCO
trunk: 0.341 pF of wire, 0.543 ns at the driver and 0.575 to 0.580 ns at the
six delay cells), and the second stage of each profile trunk drives 1.47 mm
to four macro taps and two WRITE chains. The scan branches run from their
buffers beside the ``scan_clk`` pin to the two clock muxes, which only shift
and capture time. The wire adds little resistance over that length, so the
edge is set by the driver's load.

Fix
---

Where a level sets ``CLOCK_PATH_REPAIR=1`` (the grade, the compact, B0 and
B1), the skew trim stage lists, before its first round, every clock pin
within 0.05 ns of the limit in func, shift and capture, with the clock slew
check on its own extraction, and repairs each net. A first version put a
``clkbuf_16`` halfway on every such net. On B1's development build the
trim then brought every group back except MACRO, whose profile macros came
out at up to 2.561 ns against 2.26 ns, since no delay cell is left in front
of them to take out. The committed version moves a trunk stage fed by another
stage instead, to the point where the wire behind it and the half-perimeter
ahead of it are equal, and keeps the repeater for every other net. B1's
report (``reports/5_eco_clock_slew.rpt``)::

    round 1: 27 pins within 0.05 ns of the clock-path limit
      capture_balance_branch_net: capture_balance_branch_net_repeater
      capture_balance_core_net: capture_balance_core_net_repeater
      u_code_nco_trunk1_clk: u_code_nco_trunk1_clk_repeater
      u_profile_accum_g_macro_0__trunk2_clk: u_profile_accum_g_macro_0__trunk2 moved to 984.7 809.1 um
      u_profile_accum_g_macro_1__trunk2_clk: u_profile_accum_g_macro_1__trunk2 moved to 986.3 726.6 um
    round 2: 1 pins within 0.05 ns of the clock-path limit
      u_profile_accum_g_macro_1__trunk2_clk: u_profile_accum_g_macro_1__trunk2 moved to 986.3 726.6 um
    after: 0 pins within 0.05 ns of the limit

The move of the second profile trunk in round 2 put it back on the same
place, and the extraction after it read no pin within the margin.

Verdicts
--------

::

    signoff/ranging_channel.toml: SIGNOFF PASS, project checks passed
    signoff/ranging_channel_eco1.toml: SIGNOFF PASS, project checks passed
    signoff/ranging_channel_eco2.toml: SIGNOFF PASS, project checks passed
    signoff/ranging_channel_100mhz.toml: SIGNOFF PASS, project checks passed
    signoff/ranging_channel_compact.toml: SIGNOFF PASS, project checks passed
    signoff/ranging_channel_compact_b0.toml: SIGNOFF PASS, project checks passed
    signoff/ranging_channel_compact_b1.toml: SIGNOFF PASS, failed: spare_check
    make: *** [Makefile:208: signoff] Error 1

The make exited 2, on B1's spare check alone, as in run 20. Every other
project check passed on all seven layouts, the clock slew check among them.
The record check rewrote the rows of ``runs/signoff.csv`` of the four rebuilt
levels (cell area, hold slack, power and wire length moved), and the rows of
releases 1.0 to 1.2 came out unchanged. The run took 239 min, longer than run
20's 144, because development builds of the four levels and a CI rehearsal ran
beside it for its first hour. A clean clone of commit 293513a ran ``.ci/run``
with an empty HOME beside run 21 and exited 0 in 31 min. ``signoff run signoff/ranging_channel_compact_b1.toml --release`` with its own
``--out`` on the same layout then gave ``SIGNOFF PASS
ranging_channel_compact_b1: 31 passed; not applicable: lock, levels, faults``.

Layouts
-------

.. list-table:: Final DEFs (sha256, first eight digits)
   :header-rows: 1

   * - level
     - run 20
     - run 21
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
     - e02743c6
   * - ranging_channel_compact
     - f359b751
     - 1f197a61
   * - ranging_channel_compact_b0
     - 7f151705
     - ce09b5aa
   * - ranging_channel_compact_b1
     - 0afd5afb
     - afc9d70f

Releases 1.0 to 1.2 kept their final DEFs, since they set no repair. The
four rebuilt levels' final DEFs equal those of development builds of the
same commit at eight threads in the working folder.

Clock slew check
----------------

.. list-table:: Worst clock pin at ss in run 21 (every mode passes)
   :header-rows: 1

   * - level
     - worst, mode
     - pin
   * - ``ranging_channel``, ``_eco1``, ``_eco2``
     - 0.4911 ns, every mode
     - ``g_bin_2_u_bin_bank_macro3_delay06240/A``
   * - ``_100mhz``
     - 0.4458 ns, shift and capture (0.4134 in func)
     - ``antload33/A``, on the core scan branch
   * - ``_compact``
     - 0.4169 ns, every mode
     - ``g_bin_2_u_bin_bank_macro3_delay06234/A``
   * - ``_compact_b0``
     - 0.4253 ns, every mode
     - ``g_bin_3_u_bin_bank_write1_delay07005/A``
   * - ``_compact_b1``
     - 0.4720 ns, every mode
     - ``g_bin_3_u_bin_bank_write0_delay07272/A``

Releases 1.0 to 1.2 pass at 0.491 ns, 9 ps under the limit, on a WRITE tap
chain of bin 2. They carry no repair, so that their signed-off layouts stay.

Figures
-------

.. list-table:: Before (runs 14, 15, 16 and 20) and after (run 21)
   :header-rows: 1

   * - figure
     - 2.0
     - 3.0
     - 3.1
     - 3.4
   * - setup at ss, registers (ns)
     - +0.475, +0.477
     - +0.894, +0.878
     - +0.815, +0.813
     - +0.816, +0.794
   * - hold at ff, func and shift (ns)
     - +0.146, +0.146
     - +0.153, +0.153
     - +0.146, +0.149
     - +0.156, +0.154
   * - capture hold at ff (ns)
     - +0.101, +0.098
     - +0.099, +0.099
     - +0.108, +0.106
     - +0.108, +0.103
   * - insertion, skew outside the groups at ss (ns)
     - 3.085 and 0.201, 3.086 and 0.201
     - 3.089 and 0.212, 3.089 and 0.210
     - 3.093 and 0.345, 3.094 and 0.347
     - 3.097 and 0.227, 3.114 and 0.231
   * - clock slew at tt (ps)
     - 131, 132
     - 146, 148
     - 139, 139
     - 140, 137
   * - hold cells (%)
     - 0.99, 1.02
     - 0.65, 0.66
     - 0.62, 0.65
     - 0.58, 0.60
   * - workload power (mW)
     - 76.0, 76.1
     - 63.6, 63.6
     - 66.3, 66.4
     - 66.0, 66.0
   * - spare routing use, decap least window
     - none
     - none
     - 92.9th and 11.5, 92.9th and 12.0
     - 95.9th (missed) and 15.4, 95.9th (missed) and 15.6

Every group of the skew schedule stays within 150 ps of its latency at ss and
ff (skew check). B1's MACRO group reads 2.227 to 2.325 ns at ss, where the trim report of
run 20's layout read 2.219 to 2.353 ns. B1's setup at registers is 22 ps lower on the same path
(``code_taps[0]`` to lane 0), and its capture hold 5 ps lower, now on
``host_response[0]`` to ``apb_prdata[0]``. Spare routing use on B1 stays at
c68, 95.9th percentile, as in run 20, and the row of ``tb/pending`` carries
run 21's figure.

Not run or open
---------------

- Release 3.2, the metal-only ECO of B0 built at commit 37a547d, was not
  rebuilt. Its clock nets are release 3.1's of run 20, which read 0.570 ns in
  shift and capture.
- The repair margin of 0.05 ns is held at the repair, before the trim. B1's
  worst pin (``g_bin_3_u_bin_bank_write0_delay07272/A``) was not listed there
  and came out at 0.472 ns on the final layout.
- The check reads ss only, the slowest corner, and no tt or ff run was made.
