Compact arrangement trials
==========================

Release 3.0 puts release 1.1's function in a die of at most 3,500,000 um2. The
release's macro arrangement needs a core about 2,420 um wide, so the macros
were arranged again, and two arrangements were placed and routed at 12.0 ns
before one was chosen. Both put bins 0, 1, 2 and 5 in a north row with 60 um
channels and a 120 um APB channel, bins 3 and 4 (R180) along the south edge
east of the keep-out, and the profile stack in the southeast corner. They
differ at bin 0, the two answers to the review finding DR-15:

- A, the mirrored bin 0 (``flow/arrangement_compact.tcl``): bin 0 in MY at the
  core's west edge, its address pins facing bin 1's across their channel. 61%
  on the release's basis at 1.4:1 gives a die of 2,191.4 by 1,572.2 um
  (3,445,294 um2, 1.394).
- B, a channel west of bin 0 (``flow/arrangement_compact_west.tcl``): bin 0 in
  R0 with 60 um to its west. The row needs 2,219 um, so the die takes the
  upper aspect at the area limit, 2,251.7 by 1,553.1 um (3,497,160 um2, 1.450).

Both were built with the shared flow from the files of commit eccf893, whose
arrangement comments and schedule reasons were reworded after the trials (the
tools read neither), with scan, clock gates, the 5% OCV derates and the 0.36 ns
uncertainty in: ``make compact_route THREADS=5``, and for B
``COMPACT_ARRANGEMENT=flow/arrangement_compact_west.tcl
COMPACT_DIR=build/compact_west``. The paths by class were read on the placed
databases with the release's skew offsets as ideal latencies (``make
compact_check CHECK=path_classes PATHS_SLACK=6``), func at ss. Overflow by
region comes from the congestion report of the global route after the repair
on global routes (``make compact_check CHECK=congestion_regions``), which lists
each gcell over the reduced planning capacity.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - A, bin 0 mirrored
     - B, channel west of bin 0
   * - die
     - 2,191.4 x 1,572.2 um, 3,445,294 um2, 1.394
     - 2,251.7 x 1,553.1 um, 3,497,160 um2, 1.450
   * - placed cells, area
     - 35,014, 358,314 um2
     - 35,026, 358,631 um2
   * - utilization on placed cells
     - 0.640
     - 0.630
   * - fold into ``din0``, worst bank
     - +1.010 (bin 2)
     - +1.037 (bin 4)
   * - fold into ``din0`` of bin 5
     - +1.119
     - +1.288
   * - latch to capture register
     - +3.445
     - +3.482
   * - macro reads
     - 0.000, latches borrow
     - 0.000, latches borrow
   * - lanes
     - +1.016
     - +1.022
   * - NCO
     - +1.820
     - +1.575
   * - profile
     - +2.763
     - +2.487
   * - crossings
     - +3.035
     - +2.792
   * - ports
     - +0.995 (``scan_out[1]``)
     - +0.983 (``scan_out[1]``)
   * - other registers
     - +1.340
     - +1.314
   * - setup at registers after global route, ss
     - +0.672
     - +0.434
   * - hold after global route, ff
     - +0.103
     - +0.100
   * - gcell edges over planning capacity
     - 135 (150 tracks), none over the real capacity
     - 184 (216 tracks), none over the real capacity
   * - overflow at bin 0
     - 0
     - 0
   * - overflow in the APB channel
     - 0
     - 25 (17 gcells)
   * - overflow between the stack top and the north row
     - 116 (71 gcells)
     - 168 (95 gcells)
   * - routed wire length
     - 1,585.0 mm
     - 1,596.7 mm
   * - detailed-route violations
     - 0
     - 0

Slacks are in ns, at ss, func. The shift and capture modes had no class
within 6 ns at placement, the read latches aside.

Choice
------

We take A. Its paths are as good as B's or better in every class but the
fold (27 ps behind, within the noise of placement), its register slack after
global routing is 0.24 ns better, it overflows less in both mouths and not at
all in the APB channel, and its wire is 11.7 mm shorter. Its die is 52,000 um2
smaller and its aspect 1.394 sits in the middle of the 1.35 to 1.45 window,
where B's 1.4498 lies on the bound. B has no advantage that a path or a
congestion figure shows. Neither arrangement overflows at bin 0; both crowd
the passage between the stack's top and the north row, where the APB bus and
the NCO and DLL logic near the code pins meet the band, and the detailed
router cleared it in both.

Pin edges
---------

The floorplan stage lists each macro edge with its clear distance. For A, bin
0's address edge (east, in MY) faces 60.3 um to bin 1, its tie-off edges lie
11.0 um (west) and 12.0 um (north) from the die edge, and bin 3's tie-off edge
lies 20.2 um from the keep-out. For B, bin 0's address edge (west) faces its
60.3 um channel. ``make compact_floorplan_faults`` runs the stage on two bad
inputs and the floorplan check on a bad outline, each in its own folder:

::

    bin0_r0: stopped as expected: g_bin\[0\].u_bin_bank.u_sram.u_macro: used pins on its west edge face 0.0 um, under the 60 um channel
    tie_edge_5um: stopped as expected: g_bin\[3\].u_bin_bank.u_sram.u_macro: its west edge of tie-offs is 5.4 um from the die edge or keep-out
    outline_55: failed as expected:
    FAIL utilization              0.578 on placed cells (bounds 0.60 to 0.68), 0.550 on the release's basis (outline 0.55), outline_55.tcl
    FAIL die_area                 3807265 um2 (at most 3500000)
    FLOORPLAN FAULTS PASS: every bad input was refused

Not run on the trials: the clock tree trim, sign-off and the hold figures of
the capture mode. A third arrangement was not placed, since A closed.
