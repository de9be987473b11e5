Stepping B0 trials
==================

These builds decided B0's settings before run 16. Each was made with the B0
targets of ``b0.mk`` in a folder of its own (``B0_DIR``), with the settings
overridden as named, and read with the flow's final report, which reads as
sign-off does. The placed figures are worst setup slack at ss in func, read at
registers, with the read latches left out.

Density of the band (DR-20)
---------------------------

Release 3.0 places at a density of 0.50. Both trials below are B0's flow
without spares, through placement (``make b0_check CHECK=path_classes``,
``PATHS_SLACK=6``):

.. list-table:: Worst placed setup slack by class, func at ss (ns)
   :header-rows: 1

   * - class
     - 0.50
     - 0.40
   * - fold into ``din0``
     - 1.010
     - 0.925
   * - latch to capture
     - 3.445
     - 3.956
   * - lanes
     - 1.016
     - 1.033
   * - NCO
     - 1.820
     - 1.730
   * - profile
     - 2.763
     - 2.557
   * - crossings
     - 3.035
     - 2.583
   * - ports
     - 0.995
     - 1.054
   * - other
     - 1.340
     - 1.211

The fold lost 85 ps and no class came near zero, so 0.40 was taken. Shift and
capture had no class within 6 ns apart from the latches. After the tree the
densest window of about 212 by 186 um in the band held 0.410 of cells at 0.40
against 0.511 at 0.50. Decap placed by the final rules on release 3.0's tree
left two windows short of 10 times (9.0 and 9.3), and at 0.40 the least window
held 11.2 times.

Clock slew at tt
----------------

.. list-table::
   :header-rows: 1

   * - build
     - density
     - tree target
     - trim bound
     - slew at tt
     - note
   * - release 3.0 (run 15)
     - 0.50
     - 0.25 ns
     - 0.25 ns
     - 146 ps
     - NCO tap shrunk to ``clkbuf_4``
   * - release 3.0 rebuilt
     - 0.50
     - 0.25 ns
     - 0.22 ns
     - 134 ps
     - NCO tap keeps ``clkbuf_16``
   * - B0 without spares or decap
     - 0.40
     - 0.25 ns
     - 0.25 ns
     - 124 ps
     - same layout with a 0.22 ns bound
   * - B0 without spares or decap
     - 0.40
     - 0.22 ns
     - 0.22 ns
     - 124 ps
     - base sinks spread to 3.216 ns
   * - B0 without spares, first decap
     - 0.40
     - 0.22 ns
     - 0.22 ns
     - 128 ps
     - LANE gate 0.78 ns late, port skew 0.527 ns
   * - B0 without spares or decap
     - 0.50
     - 0.22 ns
     - 0.22 ns
     - 137 ps
     -

The slew at tt follows the tap drivers that the routed trim picks, so it moves
with placement. Bounding the trim alone fixes the cause and leaves the tree as
it was, where a sharper tree spread the base sinks. The build with the first
decap failed sign-off's port skew (0.527 against 0.5 ns) because decap had
filled the rows beside the clock cells, and the trim's delay cells landed up to
163 um away. Decap now keeps 12 sites free on each side of every clock cell.

With spares in place a WRITE tap of bin 3 stayed 0.265, 0.233 and 0.231 ns
early through the trim's rounds: its edge was already past the 0.22 ns bound,
so every choice was passed over and the tap kept its cells. Under a level's
own bound a cluster may now take a choice that leaves its edge no blunter, and
the same build placed every group within plan (WRITE 2.540 to 2.588 ns).

Spare placement
---------------

.. list-table:: Routed figures of the spare check by version of the placement
   :header-rows: 1

   * - version
     - clusters
     - clusters over the 95th percentile
     - worst reach
   * - net-box demand, 15 um move
     - 94
     - 5 (95.1 to 99.3)
     - 139.9 um
   * - probe route, 40 um move, cover to the box at 115 um
     - 91
     - 3
     - 150.9 um (fails)
   * - per-kind cover at 135 um, pin channels x2
     - 98
     - 3
     - 140.9 um
   * - pin channels x3 within 150 um
     - 95
     - 1
     - 134.8 um
   * - the same, 200 um
     - 99
     - 3
     - 149.2 um
   * - cover clusters take the quietest spot (kept)
     - 92
     - 0 (highest 92.0)
     - 140.1 um

The net-box estimate ranked routed use with a rank correlation of 0.68 per
bin. The probe global route on the first placement gave 0.75 per bin and 0.87
over a cluster's window, but ranked the channels between facing macro pin
edges low, hence their weight. The weight, margin and cover rule were chosen on
this layout's routed results.

Slew at sign-off
----------------

The first full sign-off of B0's layout (spares, decap and the trim bound in
place) passed every check but electrical and the record::

    fail slew/func/ss_100C_1v60: 2 pins over; worst antbuf8008/A 0.8551 ns (at most 0.75), load_slew7830/X 0.8517 ns (at most 0.75)

``load_slew7830`` (``buf_4``) buffers ``scan_in[7]`` and drives 740 um to the
buffer in front of the pclk chain's first flop, a spare near ``apb_regs``. The
closure's slew step read the net under 0.65 ns in the router's timer and left
it. A wire cap of 500 um for that step's repair put in 439 cells, read 1.40 ns
on new nets and took setup at registers to +0.061 ns, and was dropped. B0's
closure now ends with a step that asks the open timer for the drivers of nets
over 0.65 ns and sizes them up::

    before: 1 drivers of nets over 0.65 ns: load_slew7830
    after: 0 drivers of nets over 0.65 ns:
    cells added or resized 1
      load_slew7830 sky130_fd_sc_hd__buf_16

The same sign-off had passed the decap check (55 windows, least 11.5 times),
the spare check, the decap faults and the hand-off LEF against release 3.0's.

Flow and sign-off
-----------------

.. list-table:: Release 3.0's layout (ns)
   :header-rows: 1

   * - figure
     - flow before
     - flow after
     - sign-off
   * - setup at ss, registers
     - +0.511
     - +0.890
     - +0.890
   * - hold at ss
     - +0.597
     - +0.617
     - +0.617
   * - hold at ff
     - +0.153
     - +0.153
     - +0.153
   * - clock slew at tt
     - not reported
     - 146 ps
     - 146 ps

.. list-table:: Worst capture hold at ff in the critical-path report (ns)
   :header-rows: 1

   * - layout
     - before
     - router's timer, parasitics first
     - open timer
     - sign-off
   * - release 3.0
     - +0.072
     - +0.074
     - +0.099
     - +0.099

The three SPEFs that the final stage now writes equal sign-off's but for their
date line.
