=============================
Ranging channel interface
=============================

The ranging channel has four interfaces: samples from the carrier-loop
neighbor, the regenerated code to the downlink modulator, a 32-bit APB3 slave
for control and status, and scan. Samples and code run on clk_core, APB on
pclk, which is asynchronous to it. The behaviour behind the ports, the reset
lengths and the minimum dwell are given in the Ranging channel specification.
The port budgets are its targets.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 12 8 46

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - west
     - core clock, 83.33 MHz (100 MHz in release 2.0)
   * - ``rst_core_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``smp_data``
     - in
     - 12
     - clk_core
     - west
     - in-phase sample, two's complement
   * - ``smp_valid``
     - in
     - 1
     - clk_core
     - west
     - ``smp_data`` holds a sample at this edge
   * - ``code_chip``
     - out
     - 1
     - clk_core
     - east
     - composite chip, 1 for +1, registered, reset 0
   * - ``code_strobe``
     - out
     - 1
     - clk_core
     - east
     - 1 in the first cycle of each chip, registered, reset 0
   * - ``code_subchip``
     - out
     - 3
     - clk_core
     - east
     - sub-chip phase u, registered, reset 0
   * - ``code_valid``
     - out
     - 1
     - clk_core
     - east
     - loop locked, the three code outputs are live, reset 0
   * - ``pclk``
     - in
     - 1
     -
     - north
     - 20 MHz APB clock
   * - ``presetn``
     - in
     - 1
     - async
     - north
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - north
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - north
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - north
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - north
     - read data, registered
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - north
     - end of the access phase, registered, reset 0
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - north
     - error response, registered, reset 0
   * - ``scan_clk``
     - in
     - 1
     -
     - south
     - 25 MHz shift clock
   * - ``scan_mode``
     - in
     - 1
     - static
     - south
     - 1 selects scan_clk at every clock root and holds resets inactive
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - south
     - shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 8
     - scan_clk
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan_clk
     - south
     - chain outputs, 0 in the RTL, stitched in the layout

In functional use ``scan_mode`` and ``scan_en`` are tied to 0.

Samples
-------

``smp_data`` and ``smp_valid`` are sampled on the rising edge of clk_core. A
valid is accepted while dwells remain to be folded and in tracking, when it
comes at least four cycles after the previous accepted one (edge t accepted,
edges t+1 to t+3 dropped, edge t+4 accepted). Dropped valids are counted in
``DROPPED``. At other times and while the core is in reset, valids are ignored
and not counted.

Code outputs
------------

The code outputs change on the rising edge of clk_core and stay 0 while
``code_valid`` is 0. ``code_valid`` rises after the loop reports lock and
falls when it loses lock, on STOP, on ACQUIRE and on a core reset.

APB
===

The slave follows APB3 with one access at a time. The word address is
``apb_paddr[11:2]``. There are no byte strobes.

Local accesses are served in the pclk domain. They end in the first cycle of
the access phase (no wait states) with ``apb_pready`` = 1 and
``apb_pslverr`` = 0.

Core accesses cross to clk_core through the handshake and wait with
``apb_pready`` = 0. Every core access, OKAY or with PSLVERR, ends at most 16
pclk cycles after its setup phase. A PROFILE read while the profile
accumulates can wait a further LANES + 8 clk_core cycles for a free macro
cycle. ``apb_pslverr`` is 1 only in the cycle in which ``apb_pready`` is 1,
and only for the cases listed under Resets. ``apb_prdata`` is defined only in
the cycle in which a read ends with ``apb_pready`` = 1 and
``apb_pslverr`` = 0.

Unmapped reads return 0. Writes to read-only or unmapped addresses are
ignored. Both are local and end without error. Unused bits of a register read
as 0 and ignore writes.

Register map
============

.. list-table::
   :header-rows: 1
   :widths: 10 14 11 45 20

   * - offset
     - name
     - access
     - fields
     - reset
   * - 0x000
     - ID
     - RO, local
     - [31:16] 0x524E, [15:8] version (0x01, 0x02 from stepping B1),
       [7:0] LANES
     - 0x524E0130 (48 lanes), 0x524E0230 in stepping B1
   * - 0x010
     - FREQ_NOM
     - RW, local
     - [31:0] nominal frequency word
     - 0x0624DD2F (2 Mcps at 83.33 MHz)
   * - 0x014
     - DWELL_LEN
     - RW, local
     - [15:0] dwell in clk_core cycles
     - 0x00001000
   * - 0x018
     - DWELL_COUNT
     - RW, local
     - [7:0] dwells per acquisition
     - 0x00000001
   * - 0x01C
     - CORR_SHIFT
     - RW, local
     - [4:0] arithmetic right shift of lane results
     - 0x00000000
   * - 0x020
     - THRESHOLD
     - RW, local
     - [31:0] signed peak threshold
     - 0x00000000
   * - 0x024
     - DLL_CFG
     - RW, local
     - [4:0] KP, [12:8] KI, [19:16] DLL_LEN (log2 of samples per update)
     - 0x00080A04, 0x00090C00 in stepping B1
   * - 0x028
     - LOCK_CFG
     - RW, local
     - [23:0] LOCK_TOL, [31:24] LOCK_COUNT
     - 0x04001000, 0x0300EA60 in stepping B1
   * - 0x02C
     - CODE_CFG
     - RW, local
     - [0] T2B (1 for T2B, 0 for T4B)
     - 0x00000000
   * - 0x040
     - CMD
     - WO, core
     - [1:0] 1 ACQUIRE, 2 STOP, 0 and 3 no effect
     - reads 0 (local)
   * - 0x080
     - STATUS
     - RO, core
     - see below
     - 0x00000001 (clear), then 0x00000000
   * - 0x084
     - DROPPED
     - RO, core
     - [15:0] valids dropped since the last accepted ACQUIRE, saturating
     - 0
   * - 0x088
     - OFFSET
     - RO, core
     - [19:0] code offset n
     - 0
   * - 0x08C
     - SUBCHIP
     - RO, core
     - [2:0] sub-chip offset s
     - 0
   * - 0x090 to 0x0A4
     - PEAK0 to PEAK5
     - RO, core
     - [7:0] peak phase p_k, [16] at or above threshold
     - 0
   * - 0x0B0 to 0x0C4
     - PEAKVAL0 to PEAKVAL5
     - RO, core
     - [31:0] profile value at p_k
     - 0
   * - 0x0D0
     - DLL_ERROR
     - RO, core
     - [31:0] last err, signed
     - 0
   * - 0x0D4
     - FREQ_WORD
     - RO, core
     - [31:0] frequency word in use
     - 0x0624DD2F
   * - 0x0D8
     - DWELL_DONE
     - RO, core
     - [7:0] dwells completed in this acquisition
     - 0
   * - 0x0DC
     - CORR_CYCLES
     - RO, core
     - [15:0] cycles from the last set swap to the last profile write of
       that dwell
     - 0
   * - 0x400 to 0xD9C
     - PROFILE[g]
     - RO, core
     - [31:0] profile word g = (offset - 0x400) / 4
     - not reset

PEAKn, PEAKVALn and PROFILE index components from C1 (n = 0) to C6 (n = 5).
Writes to the RO core registers are local and ignored. They never cross.

STATUS
------

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - bits
     - name
     - meaning
   * - [2:0]
     - state
     - 0 idle, 1 clear, 2 acquire, 3 resolve, 4 track
   * - [8]
     - lock
     - the DLL reports lock
   * - [9]
     - acq_done
     - the last acquisition has resolved, with or without a load
   * - [10]
     - acq_fail
     - a peak of the last acquisition was below the threshold and no sum
       saturated, no load
   * - [11]
     - subchip_flag
     - ``(p_k - s) mod 8`` was 3, 4 or 5 for some component
   * - [12]
     - dwell_error
     - the last ACQUIRE was refused (``DWELL_LEN`` below the minimum dwell,
       or ``DWELL_COUNT`` of 0)
   * - [13]
     - overflow
     - a profile sum of the last acquisition saturated, no load
   * - [14]
     - code_valid
     - the value of the ``code_valid`` port
   * - [15]
     - lock_lost
     - release 1.1: the DLL lost lock in tracking since the last accepted
       ACQUIRE or core reset. Release 1.0 reads 0.

The counters were loaded when acq_done is 1 and acq_fail and overflow are 0.
An accepted ACQUIRE clears bits 9 to 13, ``DROPPED`` and ``DWELL_DONE``. A
refused ACQUIRE sets bit 12 and changes nothing else. STOP changes no flag.

Bit 15 resets to 0. It is set in the clk_core cycle in which the loop itself
clears lock while the core tracks, after ``LOCK_COUNT`` consecutive updates with
an error above ``LOCK_TOL``. Bit 8 falls in that same cycle and ``code_valid``
one cycle later. A fall of lock or ``code_valid`` caused by STOP, an accepted
ACQUIRE or a core reset does not set it. Once set, bit 15 stays set through a
later re-lock, a STOP and a refused ACQUIRE. An accepted ACQUIRE clears it
together with bits 9 to 13, and a core reset clears it. An APB reset alone
leaves it as it is.
``DWELL_DONE`` counts the set swaps of the acquisition. ``PEAKn`` and
``PEAKVALn`` are cleared when the last dwell of an acquisition closes and are
final when the state leaves resolve. In between, a read may return the search's
intermediate values. Until the last dwell closes they keep the values of the
previous acquisition, or 0 after a core reset, because earlier dwells of an
acquisition never reach the peak search. Bit 16 of ``PEAKn`` compares the
maximum with the ``THRESHOLD`` of the acquisition that found it, also for the
words that reach the search after an ACQUIRE that cuts the last dwell.
``OFFSET`` and ``SUBCHIP`` change together with
``acq_done`` when the resolver finishes, so a command that ends the resolve leaves them as they
were.

Commands
--------

A CMD write crosses to the core in every case, whatever its value, so it ends
with PSLVERR when the core is in reset.

* ACQUIRE is applied in any state. The configuration registers travel with it
  and replace the core's copy. The core drops ``code_valid``, clears both bin
  sets and then acquires.
* STOP returns the core to idle from any state and drops ``code_valid``. No
  load takes place after it.

Configuration registers can be written at any time. The core uses them only
from the next ACQUIRE on.

Frequency word and speed grade
------------------------------

``FREQ_NOM`` sets the chip rate, ``FREQ_NOM * f_core / 2^32`` for a clk_core
frequency f_core. Its reset value, 0x0624DD2F (103,079,215), gives 2 Mcps at
83.33 MHz, the clock of releases 1.0 to 1.2.

Release 2.0 runs clk_core at 100 MHz, where the reset value gives 2.4 Mcps. On
that grade software must write ``FREQ_NOM`` = 85,899,346 (0x051EB852) for
2 Mcps after every reset, before the next ACQUIRE. An APB reset returns
``FREQ_NOM`` to 0x0624DD2F. A core reset alone leaves ``FREQ_NOM`` as written,
but the core's copy and ``FREQ_WORD`` hold 0x0624DD2F until the next ACQUIRE
carries the register to the core. With the reset word the local code slips
about 16 chips against a 2 Mcps uplink in every dwell of 4,096 cycles, and no
acquisition resolves.

The registers do not identify the grade. ID (0x524E0130) and every reset
value of releases 1.0 to 3.1 are those of release 1.1, so software must know
the grade from outside the block. Stepping B1 (release 3.2) reads ID version
0x02 (0x524E0230), so software can tell it from earlier steppings of the
compact derivative.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - PROFILE read while the profile accumulates
     - The read waits until the drain and its write-backs are idle and
       returns the word as it is then. When the word is being updated the
       read returns the old or the new sum, never a mix (order free). The
       accumulation loses no update.
   * - PROFILE read in idle, clear or track
     - Served at once with the last sums written. Words not written since
       the core reset have unknown content.
   * - ACQUIRE during acquire, resolve or track
     - The acquisition restarts with the configuration that the command
       carries. When the command meets the end of the resolver in the same
       cycle, the command wins and no load takes place.
   * - STOP during clear, acquire or resolve
     - Idle, with no load.
   * - STOP or ACQUIRE while a dwell is correlated
     - The correlation ends when the core applies the command. No profile word
       is written after it, and the words of the passes that had not drained
       keep their earlier values. ``CORR_CYCLES`` keeps its value.
   * - ACQUIRE during tracking (re-acquire)
     - ``code_valid`` and the code outputs fall in the cycle after the core
       applies the command, the DLL stops, the frequency word returns to
       ``FREQ_NOM`` of the new copy one cycle after the core applies the
       command, and both bin sets are cleared before the first dwell.
   * - ACQUIRE with a dwell below the minimum or a dwell count of 0
     - Refused. ``dwell_error`` is set, the core keeps its configuration,
       state and other flags, and the access ends OKAY.
   * - valid during the clear
     - Ignored, not counted.
   * - valid one to three cycles after an accepted one
     - Dropped and counted. The next valid that is at least four cycles
       after the accepted one is accepted.
   * - valid in the last cycle of a dwell
     - Folded into the dwell that is ending. The correlator starts reading
       that set four cycles after the swap, after the write.
   * - CMD write followed by a core read
     - The read sees the state after the command, because the command is
       applied before its access ends.
   * - loss of lock and an accepted ACQUIRE in the same cycle (1.1)
     - The ACQUIRE wins. ``lock_lost`` ends clear and the acquisition starts.
   * - loss of lock and STOP in the same cycle (1.1)
     - ``lock_lost`` is set and the core goes idle.
   * - loss of lock and a refused ACQUIRE in the same cycle (1.1)
     - ``lock_lost`` and ``dwell_error`` are both set. The core keeps tracking.
   * - STATUS read whose snapshot is taken in the cycle of a loss of lock (1.1)
     - The read returns the status before that cycle: ``lock`` 1 and
       ``lock_lost`` 0. The next read shows ``lock`` 0 and ``lock_lost`` 1. No
       snapshot shows ``lock`` 0 from a loss with ``lock_lost`` 0.
   * - two core registers read one after the other
     - Each read is a snapshot taken in one clk_core cycle. Registers read
       in different accesses may belong to different acquisitions.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - any access while ``presetn`` is low
     - Not accepted. ``apb_pready`` stays 0. The bus master is reset with
       the bus.
   * - access that starts in the first pclk cycle after ``presetn`` rises
     - Held with ``apb_pready`` = 0 until the slave's synchronized reset is
       released two pclk edges later, then served as usual. This holds also
       when the reset cut a core access that the core had taken but not yet
       answered, such as a PROFILE read that waits for a free macro cycle.
       The core drops the old answer and serves the new request.
   * - core access in flight when ``presetn`` falls
     - Abandoned on the APB side. The request word has no reset, so a
       request that the core has already taken is applied there once with
       its value, and any other is never applied.
   * - samples, code outputs and tracking while ``presetn`` is low
     - Unaffected. The core keeps its configuration copy.
   * - ACQUIRE after an APB reset alone
     - Carries the register reset values unless software has programmed the
       registers again, which it must do first. From stepping B1 the reset
       values of ``DLL_CFG`` and ``LOCK_CFG`` track and hold lock at
       83.33 MHz, and the other registers still need programming for the
       uplink in use.
   * - core access while ``rst_core_n`` is low, or before the pclk side has
       seen the core leave reset
     - Ends with PSLVERR and no effect.
   * - local access while ``rst_core_n`` is low
     - Served as usual.
   * - core access in flight when ``rst_core_n`` falls
     - When the acknowledge had already reached the pclk side, the access
       ends OKAY with its data from before the reset. Otherwise it ends with
       PSLVERR. A command that the core applied just before its reset has no
       lasting effect, because the reset returns the core to its reset
       state.
   * - core access in the first cycles after ``rst_core_n`` rises
     - PSLVERR until the pclk side sees the core out of reset, then served.
       With no request pending across the reset this takes at most six
       clk_core cycles and three pclk cycles after ``rst_core_n`` rises. The
       core never takes a request that was raised before its reset. A
       STATUS read then shows clear, or idle once the clear has ended. In
       every case a core access whose setup phase starts 300 ns (six pclk
       cycles) or more after ``rst_core_n`` rises is served, and an earlier
       one may end either way.
   * - samples while ``rst_core_n`` is low
     - Ignored. The code outputs and ``code_valid`` are 0.
   * - both resets together
     - Each domain behaves as above. No access is accepted until the APB
       side is out of reset, and core accesses end with PSLVERR until the
       pclk side sees the core out of reset.

Scan
====

In shift mode ``scan_mode`` and ``scan_en`` are 1 and scan_clk clocks every
flop. There are eight chains, ``scan_in[i]`` to ``scan_out[i]``. One holds
the pclk domain and seven the clk_core domain. Shift writes the SRAM
macros, so their contents are unknown after scan, and the core clears the bins
at the next reset or ACQUIRE.
