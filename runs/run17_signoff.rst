Run 17: seven levels signed off from one commit, the metal fix B1 included
==========================================================================

Run 17 is ``make signoff THREADS=8 -j2 SIGNOFF_FLAGS=--record`` on a clean
clone of commit ee72d91 with an empty build folder (108.7 min). It rebuilt
releases 1.0 to 3.1 as run 16 did, then ran B1's ECO on the rebuilt B0 and
signed off all seven levels with the project's checks on each layout. Against
run 16 the commit adds the B1 level (its sources and patches, the ECO's
stages, configuration and checks), the capture check with inverted registers,
the spare check and map with spares in use, hand-off copies that follow their
sources' content, the keep-out check on a routed net's shapes, and the paths
by class read with the parasitics ahead of the constraints.

Verdicts
--------

::

    signoff/ranging_channel.toml: SIGNOFF PASS, project checks passed
    signoff/ranging_channel_eco1.toml: SIGNOFF PASS, project checks passed
    signoff/ranging_channel_eco2.toml: SIGNOFF PASS, project checks passed
    signoff/ranging_channel_100mhz.toml: SIGNOFF PASS, project checks passed
    signoff/ranging_channel_compact.toml: SIGNOFF PASS, project checks passed
    signoff/ranging_channel_compact_b0.toml: SIGNOFF PASS, project checks passed
    signoff/ranging_channel_compact_b1.toml: SIGNOFF PASS, project checks passed

    SIGNOFF PASS ranging_channel_compact_b1: 30 passed; not applicable: lock, levels, faults, record

The make exited 0. Lock is not applicable in a clean clone; ``signoff run
--only lock`` passed at all seven levels in the working repository. The record
check wrote B1's figures to ``runs/signoff.csv`` as a new row, and the rows of
the other six levels came out unchanged. ``signoff run
signoff/ranging_channel_compact_b1.toml --release`` with its own ``--out`` on
run 17's layout then gave ``SIGNOFF PASS ranging_channel_compact_b1: 31
passed; not applicable: lock, levels, faults`` (18.9 min).

Layouts
-------

.. list-table:: Final DEFs (sha256, first eight digits)
   :header-rows: 1

   * - level
     - run 16
     - run 17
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
   * - ranging_channel_compact
     - f359b751
     - f359b751
   * - ranging_channel_compact_b0
     - 7f151705
     - 7f151705
   * - ranging_channel_compact_b1
     - (new)
     - c43a1405

The ECO's first step found the rebuilt B0 equal to the released one::

    file final_def      7f151705 same
    file handoff_gds    1571bf76 same
    masks changed: 0 (none)
    DIGESTS PASS

B1's final DEF and hand-off GDS (00921a37) came out the same in a second
build of the ECO from the same files in the working folder, and in a build
in a folder of its own (``B1_DIR=build/b1_repro``).

The ECO
-------

::

    ECO: ID decode _02280_, true at word 0 alone of 1,024
    ECO: ID bit 8 by spare_c69_mux0 into _25881_/A1, low at word 0
    ECO: ID bit 9 by spare_c64_mux0 into _25884_/C1, high at word 0
    ECO: 32 spares taken, 73 nets changed
    ECO: 38040 nets held as special wiring, 73 nets to route
    ECO: 0 antenna violations and 0 wiring faults after routing

.. list-table:: Spares taken
   :header-rows: 1

   * - cluster
     - taken
     - kinds
   * - c52
     - 3
     - inverters, NAND2
   * - c57
     - 4
     - inverters, NAND2, NOR2
   * - c64
     - 8
     - inverters, NAND2, NOR2, AOI21, OAI21, MUX2
   * - c68
     - 2
     - inverters
   * - c69
     - 10
     - inverters, NAND2, NOR2, AOI21, OAI21, XOR2, XNOR2, MUX2
   * - c83
     - 5
     - inverters, NAND2, NOR2

In all, 12 inverters, 9 NAND2, 3 NOR2, 2 AOI21, 2 OAI21, 1 XOR2, 1 XNOR2 and
2 MUX2. The 73 nets take 5,564 um of wire, 188 um on met1, 3,047 on met2 and
2,328 on met3, with 900 vias (308 mcon, 247 via, 345 via2), none on met4.

The final stage read every changed net on sign-off's extraction at ss, first
lines of ``reports/b1_final.rpt``::

    limit share 0.95
    changed nets 73, sign-off's extraction at ss
      b1_lock_tol_15_value           0.867  slew 0.6500 of 0.7500, cap 0.0526 of 0.1154
      _02301_                        0.771  slew 0.5781 of 0.7500, cap 0.0176 of 0.0485

Sign-off's frozen check against B0's final DEF, and the goals::

    PASS  frozen       13 of 13 items passed, 92 s
            note: layer/met1: frozen.except allows 73 changes
            note: layer/met3: frozen.except allows 72 changes
    cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 73

The mask list of B1's hand-off GDS against the released B0's digests::

    layer 67/20    li1.drawing        changed  same merged geometry, mask unchanged
    layer 67/44    mcon.drawing       changed  allowed
    layer 68/20    met1.drawing       changed  allowed
    layer 68/44    via.drawing        changed  allowed
    layer 69/20    met2.drawing       changed  allowed
    layer 69/44    via2.drawing       changed  allowed
    layer 70/20    met3.drawing       changed  allowed
    masks changed: 6 (mcon, met1, met2, met3, via, via2)
    MASK LIST PASS

The li1 layer's GDS shapes differ because each new mcon via carries its li1
enclosure. The check read li1 again as merged geometry against the released
B0's GDS, checked by its checksum first, and found no difference.

Faults, each in the make::

    DIGEST FAULT PASS: release 3.0's layout was refused as the base
    moved met4 wire path (583510,1007500;583510,1027140) w=300 bx=150 ex=150 r=false props={1=>clknet_0__00592_} by 460 nm east
    MASK LIST FAULT PASS: the moved met4 wire was refused
    CAPTURE FAIL: 1 mismatches against the reference, 25172 register bits compared
    CAPTURE INVERSION FAULT PASS: the list without u_apb_regs.dll_kp[2]$_DFFE_PP1P_ was refused

Timing
------

.. list-table:: B0 and B1 from runs 16 and 17
   :header-rows: 1

   * - figure
     - B0
     - B1
   * - setup at ss, registers (critical-path report)
     - +0.815 ns
     - +0.815 ns
   * - hold at ff, func and shift
     - +0.146, +0.152 ns
     - +0.146, +0.152 ns
   * - capture hold at ff
     - +0.108 ns
     - +0.105 ns (``host_response[4]`` to ``apb_prdata[4]``)
   * - insertion, skew outside the groups at ss
     - 3.093, 0.345 ns
     - 3.093, 0.346 ns
   * - clock slew at tt
     - 139 ps
     - 139 ps
   * - IR drop, power
     - 0.34% (6.18 mV), 66.3 mW
     - 0.34% (6.18 mV), 66.3 mW
   * - wire, vias
     - 1,810.5 mm, 303,949
     - 1,814.6 mm, 304,415

Shift hold at ff on the fifteen scan paths (``make b1_check
CHECK=b1_scan_hold``, in the make), with sign-off's extraction, in ns:

.. list-table::
   :header-rows: 1

   * - register
     - B0
     - B1
   * - ``dll_kp[2]``
     - +0.374
     - +0.427
   * - ``dll_ki[1]``, ``[2]``
     - +0.337, +0.302
     - +0.348, +0.307
   * - ``dll_len[0]``
     - +0.324
     - +0.350
   * - ``lock_tol[5]``, ``[6]``
     - +0.311, +0.302
     - +0.304, +0.292
   * - ``lock_tol[9]``, ``[11]``, ``[12]``
     - +0.200, +0.306, +0.244
     - +0.208, +0.325, +0.257
   * - ``lock_tol[13]``, ``[14]``, ``[15]``
     - +0.226, +0.241, +0.201
     - +0.253, +0.216, +0.319
   * - ``lock_count[0]``, ``[1]``, ``[2]``
     - +0.290, +0.316, +0.333
     - +0.277, +0.296, +0.285

The largest loss is 48 ps (``lock_count[2]``), and the worst path is
``lock_tol[9]`` at +0.208 ns, so no scan path needed a detour or a buffer.

Spare check on B1, excerpt::

    NOTE reach_left       36905 logic cells against the 1348 spares left, beyond 150 um: {inv_1 266.4 um at rebuffer7202} {nand2_1 221.1 um at rebuffer6200} ...
    PASS ties             every input of the 1348 spares left tied in its cluster
    PASS used             32 spares in use, every pin connected
    PASS dont_touch       gates and tie cells dont_touch, flops free
    NOTE routing_use      clusters used by the fix above percentile 95: {c69 at percentile 98.6}
    PASS routing_use      no cluster left untouched by the fix above percentile 95 of met2+met3 use, highest c71 at 92.5

The port path by class
----------------------

Run 16 listed the router's timer at +0.652 ns on the port path to
``scan_out[4]`` where the critical-path report found none down to
+0.928 ns. The paths by class sourced the constraints before reading the
parasitics, so the port budgets took their reference register from the
unloaded tree: a WRITE flop (``g_bin[1]...macro_address[0]``) whose routed
latency is 2.42 ns, 0.6 ns before the mean. Read with the parasitics first,
as sign-off and the critical-path report do, the same path reads (``make
b0_check`` and ``b1_check CHECK=port_trace``, ss, func):

.. list-table::
   :header-rows: 1

   * - layout
     - router's timer
     - open timer
     - sign-off
   * - B0
     - +1.055 ns (``u_acq_ctrl.threshold[9]``)
     - +1.218 ns (``spare_c28_flop1``)
     - +1.218 ns (``spare_c28_flop1``)
   * - B1
     - +1.055 ns (``u_acq_ctrl.threshold[6]``)
     - +1.218 ns (``spare_c28_flop1``)
     -

The reference register is in brackets. The open timer takes sign-off's
reference and slack. The router's timer still reads 0.163 ns less, because it
measures the mean arrival its own way (2.900 against 2.882 ns at ss), picks
another register near it and adds 0.108 ns of reconvergence credit to its
early arrival. The paths by class now put the port class at +1.055 ns on
both layouts.

Trials before the record
------------------------

- A first choice of spares by distance alone put an XNOR2 and a NOR2 on long
  Q nets (0.87 and 0.78 ns of slew at ss), and bit 9's ``a221oi_1`` on the
  wire to its mux (1.19 ns). Sign-off's electrical check failed on them. The
  Q sides now take inverters and NAND2 only, each spare is weighed by its
  kind, bit 9's mux sits on the gate's ``C1``, and the final stage stops on
  a changed net above 95% of a limit.
- Sign-off's RTL equivalence failed on ``lock_tol[12]`` and
  ``lock_count[2]`` stored inverted (and the four read and configuration
  registers fed by them), while equivalence with the resynthesized netlist
  passed. The RTL now states the fifteen registers as stored
  (``eco/b1/stored.patch``), and the capture check takes the functional RTL
  with the ECO's list of inverted registers.
- In the working folder, a rebuilt ECO left stale hand-off copies (the GDS,
  netlist, chain order and spare map), since a make of the level's folder
  never remakes its layout and the copies waited on its date. LVS then failed
  on the old GDS. The copies now follow their sources' content.
- The floorplan check on B1's routed database flagged
  ``capture_balance_core_net``, whose wiring box spans the keep-out's corner
  with no shape inside. The check now reads a routed net's shapes, and was
  seen to fail on a layout with one met2 wire added in the keep-out.
- The testbench case as a thirteenth bench run broke sign-off's limit of
  twelve, so it runs at the end of ``reset_apb``.

What was not run: the hand-off GDS of B1 was not checked by a DRC or LVS run
of its own beyond sign-off's, and the reset-settings case ran on B1's netlist
only in sign-off's gate simulation.

A clean clone of commit 0d83948, which adds only documents and the picture to
ee72d91's build, passed ``.ci/run`` with an empty HOME in 19.0 min (exit 0),
B1's lock, design and testbench checks, the case's fault on B0's RTL, the
probe's fault and the model's full period among them.
