===============================
Ranging channel specification
===============================

The ranging channel acquires the CCSDS PN ranging code on the uplink, locks a
delay-locked loop to its range clock and hands the regenerated code to the
downlink modulator. It is one flat block, ``ranging_channel``, in sky130hd with
eight sky130 SRAM macros, clocked at 83.33 MHz. The code arrives at up to
2 Mcps inside the 12-bit in-phase samples of the carrier-loop neighbor, one
sample every four cycles at most.

Acquisition folds the samples into sub-chip bins of each of the six code
components, correlates the bins against every candidate phase, accumulates the
correlations into a profile over several dwells, picks the peak of each
component and resolves the code offset by the Chinese remainder theorem. The
local code generator is then corrected in one cycle and the loop tracks.

The ports and registers are specified in the Ranging channel interface. The
clock latencies per group are in the Clock skew schedule.

The RTL is frozen at 48 lanes, with the die of 2,541.5 um by 1,819.7 um
(4.625 mm2) that the first complete synthesis gives at 45% utilization. A
later RTL change needs a reason from a report, a review finding or a failing
test. Release 1.0 is signed off and its RTL and flow stay as they are. Release
1.1 adds the ``lock_lost`` flag as an ECO on the routed database of release
1.0. Its changes to the RTL, model, testbench and test cases are patches in
``eco/`` that the build applies to a copy, as the integration notes describe.
Release 2.0 is a speed grade at 100 MHz with the function of release 1.1,
built afresh from RTL to GDS (Speed grade: 100 MHz). Release 3.0 is a compact
derivative of release 1.1 in a die of at most 3.5 mm2 (Compact derivative),
release 3.1 its second base with spare cells and decap (Compact stepping B0),
and release 3.2 a metal-only fix of B0 with reset values that hold lock
(Compact stepping B1).
Figures marked as estimates rest on the typical-only SRAM model.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 52 12 18

   * - unit
     - function
     - clock
     - estimated cells
   * - ``apb_regs``
     - APB3 slave, register file, status and profile read window, request
       side of ``cdc_handshake``
     - pclk
     - 2,800
   * - ``code_nco``
     - phase accumulator, component counters, combiner, load port
     - clk_core
     - 700
   * - ``fold_engine``
     - sample capture, spacing check, bin index, slot scheduler, set select
     - clk_core
     - 900
   * - ``bin_bank`` (6)
     - port-0 arbiter, read capture, 32-bit add, macro wrapper
     - clk_core
     - 3,000
   * - ``corr_sequencer``
     - pass scheduling, bank reads, broadcast register, code delay line,
       clear sweep
     - clk_core
     - 900
   * - ``corr_lane`` (LANES)
     - 40-bit add and subtract loop, result shadow
     - clk_core
     - 11,000 at 32 lanes, 16,500 at 48
   * - ``profile_accum``
     - shadow drain, shift and saturate, read-add-write on two macros
     - clk_core
     - 3,000
   * - ``peak_search``
     - per-component maximum and threshold
     - clk_core
     - 1,000
   * - ``crt_resolver``
     - sequential CRT and load values
     - clk_core
     - 1,500
   * - ``range_dll``
     - early and late sums, loop filter, lock detect
     - clk_core
     - 2,000
   * - ``acq_ctrl``
     - dwell timer, set swap, dwell count, states, core side of the
       register requests
     - clk_core
     - 800
   * - wrappers
     - ``sram_256x32``, ``sram_512x32``, ``clock_gate``, ``clock_mux``,
       ``sync_2ff``, ``reset_sync``
     - both
     - 300

The plan's sum was about 28,000 logic cells at 32 lanes, with 15 to 25% more
for placement, scan and repair. The sizing parameter ``LANES`` may lie between
16 and 48 and is set once from the first placed cell count. The first
placement gave 26,776 cells at 32 lanes and 34,059 at 48 lanes, against the
planned 34,000, so ``LANES`` is 48. The correlation then leaves the most
margin inside the shortest dwell.

Ranging code
============

The code and its combining rules are those of the CCSDS Recommended
Standard for Pseudo-Noise (PN) Ranging Systems (CCSDS 414.1-B), in its
section on the ranging code. The chips below were typed in for this block.
The text of the standard was not available to us, so they have not been
compared with the standard itself. They agree chip for chip with the
component listing in the user manual of a commercial CCSDS ranging ground
unit (Safran Data Systems, Cortex CRT Quantum, section 3.6.12.3, Code
Programming), which gives the same six components, the same signs in the
combining rule (+C2, -C3, -C4, +C5, -C6), the range clock weights of 2 (T2B)
and 4 (T4B) and the period of 1,009,470 chips. The chips have also been
checked here for the composite period and for the two-level autocorrelation
of C2 to C6, and the model reproduces the correlation table below. The code
has six periodic components C1 to C6 with lengths 2, 7, 11, 15, 19 and 23. C1 is
the range clock. The lengths are coprime in pairs, so the composite period is
their product, 1,009,470 chips. The component index in the RTL is
k = 0 to 5 for C1 to C6.

.. list-table:: Component sequences, chip 0 first
   :header-rows: 1
   :widths: 8 8 44 40

   * - component
     - length
     - chips
     - bits (1 for +1, chip 0 first)
   * - C1
     - 2
     - ``+ -``
     - ``10``
   * - C2
     - 7
     - ``+ + + - - + -``
     - ``1110010``
   * - C3
     - 11
     - ``+ + + - - - + - + + -``
     - ``11100010110``
   * - C4
     - 15
     - ``+ + + + - - - + - - + + - + -``
     - ``111100010011010``
   * - C5
     - 19
     - ``+ + + + - + - + - - - - + + - + + - -``
     - ``1111010100001101100``
   * - C6
     - 23
     - ``+ + + + + - + - + + - - + + - - + - + - - - -``
     - ``11111010110011001010000``

The composite chip at code position n is::

    chip(n) = sign(v*C1(n) + C2(n) - C3(n) - C4(n) + C5(n) - C6(n))

with v = 4 for T4B (``CODE_CFG.T2B`` = 0) and v = 2 for T2B. The sum is always
odd, so it is never zero. Ck(n) means chip n mod L_k of component k.

Every component except C1 has a two-valued periodic autocorrelation (L at
shift 0, -1 elsewhere). Over one period the composite correlates with the
components as follows. Both properties follow from the tables and serve as a
check on them.

.. list-table:: Composite against each component, normalized to one period
   :header-rows: 1

   * - code
     - C1
     - C2
     - C3
     - C4
     - C5
     - C6
   * - T4B
     - +0.9387
     - +0.0613
     - -0.0613
     - -0.0613
     - +0.0613
     - -0.0613
   * - T2B
     - +0.6274
     - +0.2447
     - -0.2481
     - -0.2490
     - +0.2492
     - -0.2496

Phase and sign conventions
==========================

We count code phase in sub-chips of one eighth of a chip. The local position of
component k is ``8*j_k + u``, where ``j_k`` is the component counter and ``u``
the sub-chip phase of the NCO.

* A peak at phase p of component k means that the local code leads the
  received code by p sub-chips (0 <= p < 8L_k).
* The correlator reference ``c_k`` carries the sign with which its term enters
  the composite. C1, C2 and C5 are used as listed. C3, C4 and C6 are inverted.
  With this the true phase of every component gives a positive peak, and peak
  search looks for the largest signed value.
* The DLL error E - L is positive when the local code lags the received code.
  A positive error raises the frequency word.

Code NCO
========

``code_nco`` holds a 32-bit phase accumulator that adds the frequency word on
every clk_core edge. The carry out of bit 31 is the chip strobe. Each carry
advances the six counters ``j_k`` modulo L_k. The sub-chip phase u is bits
31:29 of the accumulator. After the core reset is released the phase and all
counters are 0, and every rising edge adds the frequency word.

The frequency word is ``FREQ_NOM`` from the core's configuration copy except
in tracking, where the DLL adds its correction. The chip rate is
``freq_word * f_core / 2^32``, where f_core is the clk_core frequency, so at
83.33 MHz the reset value 0x0624DD2F gives 2 Mcps. The 100 MHz grade needs
another word (Speed grade: 100 MHz).

Sample association
------------------

A sample with ``smp_valid`` = 1 at rising edge t is taken into the input
register at edge t. It belongs to the NCO state (u, j_k) as it stands after
edge t, that is the state in the same cycle in which the input register holds
the sample. Its bin in component k is ``8*j_k + u``. The DLL uses the same
association.

Load
----

The load is a relative correction of the live state in one cycle, because any
absolute position is stale by the time the resolver has finished, up to
T_swap + 90 cycles after the last dwell closes (2,149 cycles, or about 52 chips
at 48 lanes and 2 Mcps). The state becomes track on the edge that starts the
load cycle, so a sample taken on that edge enters the first DLL block paired
with the NCO state before the correction. On the edge that ends the load cycle
the NCO advances as usual and the correction is applied to the advanced
state::

    u'   = (u_a - s) mod 8                 lower 29 phase bits kept
    b    = 1 when u_a < s, else 0
    j_k' = (j_k + carry - d_k - b) mod L_k

where ``u_a`` is bits 31:29 of the phase after this edge's addition and
``carry`` is this edge's carry out of bit 31. This moves component k of the local
code back by ``8*d_k + s`` sub-chips, which is its measured lead rounded
against the range clock.

Fold engine and bins
====================

Every accepted sample is added into one bin of each component, 616 bins of
32 bits (8 x (2 + 7 + 11 + 15 + 19 + 23)). Two sets of bins, A and B, each
spread over three 256x32 macros, take turns. At each dwell boundary the sets
swap. The active set folds samples and the closed set is read by the
correlator and then cleared. The first dwell after a clear folds into set A.

.. list-table:: Bin macros (bank b of set A is macro ``bin_b``, of set B
   ``bin_{b+3}``)
   :header-rows: 1

   * - bank
     - first component, words
     - second component, words
   * - 0 and 3
     - C6 at 0 to 183
     - C2 at 184 to 239
   * - 1 and 4
     - C5 at 0 to 151
     - C1 at 152 to 167
   * - 2 and 5
     - C4 at 0 to 119
     - C3 at 120 to 207

The word address of bin i of a component is its base plus i.

Sample acceptance
-----------------

A sample is accepted while dwells remain to be folded in the acquire state,
and in the track state, when it comes at least four cycles after the previous
accepted one. A valid one, two or three cycles after the previous accepted
sample is dropped and counted in ``DROPPED``. A dropped valid does not restart
the spacing. At other times (idle, clear, resolve, the correlation of the last
dwell) and while the core is in reset, samples are ignored, neither folded nor
counted. A sample belongs to the dwell in which its valid is seen.

Fold schedule
-------------

Each bank of the active set serves two bins per sample, one of each of its
components. The port registers of the wrapper (``csb0``, ``web0``, ``addr0``)
take an access on one edge and the macro performs it on the next. For a
sample taken into the input register at edge t, every bank of the active set
runs:

.. list-table::
   :header-rows: 1

   * - edge
     - port registers
     - macro and capture register
   * - t+1
     - read of the first component's bin
     -
   * - t+2
     - read of the second component's bin
     - reads the first bin
   * - t+3
     - write of the first bin
     - reads the second bin, first word into the capture register
   * - t+4
     - write of the second bin
     - writes the first bin, second word into the capture register
   * - t+5
     -
     - writes the second bin

``din0`` of a bin macro is the sum of the capture register and the sample,
formed in logic with no register of its own, so a bin is written two edges
after it is read. The capture register takes ``dout0`` through the hold latch
of the SRAM wrapper (see SRAM wrappers).

With samples at least four cycles apart the port is busy in every cycle at the
full sample rate and is never asked twice in one cycle. A sample at t+4 has
its first read performed at t+6, after both writes of the previous sample, so
the read-add-write takes four cycles with no bypass. The SRAM wrapper asserts
that its port sees at most one access per cycle.

Clear
-----

The macros have no reset and scan shift writes them. Both sets are therefore
cleared after the core reset is released and on every ACQUIRE command. The
clear writes zero to words 0 to 239 of all six banks at once (240 cycles, the
depth of the deepest bank), and samples are not folded until it ends. After an
ACQUIRE the first sample folded is the one taken on the 242nd edge after the
edge that applies the command. In
normal operation the closed set is cleared after its last correlator read, in
the same way, before it becomes the active set again.

Correlator
==========

The correlator reads the closed set one component at a time. For component k
and candidate phase p (0 to 8L_k - 1) it forms::

    C_k(p) = sum over i = 0 .. 8L_k-1 of  bin_k[i] * c_k[floor(((i - p) mod 8L_k) / 8)]

in a 40-bit accumulator per lane. Each pass reads all 8L_k bins of the
component, one per cycle, and serves LANES candidate phases
(p = pass * LANES + lane). The word read in a cycle is broadcast to every lane
through one copy of the broadcast register per eight lanes, which keeps the
fan-out of each copy at 256 loads. Each lane applies the reference chip of its
own phase, taken from a shared code delay line. At the end of a pass the lane sums move to a shadow, from
which the profile drains one result per cycle during the next pass.

The correlator starts four cycles after the swap, when the last sample of the
closed dwell has been written. Passes run in the order C1, C2, ... C6. A pass
of component k lasts 8L_k cycles and a pass never leaves more than LANES
results, so with this order every pass lasts at least as long as the drain of
the results that the previous pass left. This holds for every LANES from 16 to
48. The shadow is never loaded while results still wait to drain, and
``profile_accum`` asserts this.

Cycle budget
------------

A component needs ``ceil(8L_k / LANES)`` passes of 8L_k cycles. The correlator
reads take::

    T_corr = sum over k of ceil(8L_k / LANES) * 8L_k

The next swap must come after the start delay, every correlator read, the
clear of the closed set and the four edges of the bank pipeline, so the
shortest dwell that the design accepts is::

    DWELL_MIN = 4 + T_corr + 240 + 4

``ranging_pkg`` computes ``DWELL_MIN`` by this rule from ``LANES``. An ACQUIRE
with ``DWELL_LEN`` below it is refused.

The time from a swap to the last profile write of that dwell is::

    T_swap = 4 + T_corr + 7 + R_6

where 7 cycles cover the read and result pipeline and R_6 is the number of
results of the last C6 pass. The testbench reports T_swap as
``correlate_cycles`` and the core reports it in ``CORR_CYCLES``.

The shortest dwell in use is 4,096 cycles, or ``DWELL_MIN`` where that is
longer. It therefore follows the lane count below 24 lanes, and T_swap always
ends inside it.

.. list-table:: Passes, correlation time and dwell per lane count
   :header-rows: 1

   * - LANES
     - passes C1 to C6
     - T_corr
     - T_swap
     - DWELL_MIN
     - shortest dwell in use
   * - 16
     - 1, 4, 6, 8, 10, 12
     - 5,456
     - 5,475
     - 5,704
     - 5,704
   * - 24
     - 1, 3, 4, 5, 7, 8
     - 3,672
     - 3,699
     - 3,920
     - 4,096
   * - 32
     - 1, 2, 3, 4, 5, 6
     - 2,736
     - 2,771
     - 2,984
     - 4,096
   * - 40
     - 1, 2, 3, 3, 4, 5
     - 2,280
     - 2,315
     - 2,528
     - 4,096
   * - 48
     - 1, 2, 2, 3, 4, 4
     - 2,008
     - 2,059
     - 2,256
     - 4,096

The T_swap figures at 16, 24, 32, 40 and 48 lanes were measured by the
lane-count check, which builds the RTL and the testbench at each count and
acquires at the shortest dwell in use, and each equals the rule above.

Profile
=======

Each lane result is shifted right arithmetically by ``CORR_SHIFT``, saturated
to signed 32 bits and accumulated into the profile of 616 words. Every sample
lands in exactly one bin of a component, so a lane result is at most the sum
of the sample magnitudes of one dwell, 16,384 x 2,048 = 2^25 at the longest
dwell. The lane saturation therefore never acts, and a profile sum can reach
the 32-bit limit only after more than 64 full-scale dwells. The first dwell of
an acquisition writes the words, and each later dwell adds to them. The sums
saturate at the signed 32-bit limits. A saturated sum sets the overflow flag,
and the acquisition then ends without loading the counters, because a clipped
profile can move the peak and give a wrong offset.

.. list-table:: Profile map
   :header-rows: 1

   * - component
     - C1
     - C2
     - C3
     - C4
     - C5
     - C6
   * - base
     - 0
     - 16
     - 72
     - 160
     - 280
     - 432

Phase p of component k has the global index ``g = base_k + p``. Even g lie in
``profile_0`` and odd g in ``profile_1``, at word address ``floor(g / 2)``,
308 words in each macro.

``profile_accum`` has a capture register and a write register, so a word is
written three edges after it is read. Results come in order of phase, so they
alternate between the macros, and each macro alternates a read and a write.
Both macros together complete one result per cycle. An APB profile read
waits until the drain and its write-backs are idle, which happens in every
pass, so a read waits at most about LANES cycles.

Peak search and resolver
========================

``peak_search`` is cleared when the last dwell of an acquisition closes and
sees every profile word of that dwell as it is written, that is the
accumulated value. It keeps the largest value of each component and, on a tie,
the lowest phase. A component's peak is above threshold when its value is at
least the signed ``THRESHOLD``. When any peak is below it the acquisition
fails and the counters are not loaded.

The resolver starts four cycles after the last profile word of the acquisition
is written. By then the peak search has registered that word, its maximum and
its threshold flag, so the resolver and the final threshold test read settled
peaks. An earlier start would only load the counters earlier. The state leaves
resolve at most 90 cycles after the last profile write: the wait of four
cycles, six rounding cycles and at most 77 search cycles, one per residue
tried.

The resolver takes the sub-chip offset from the range clock alone and rounds
every component's chip offset against it, so that components whose peaks
straddle a chip boundary are rounded together::

    s   = p_1 mod 8
    d_k = floor(((p_k - s + 4) mod 8L_k) / 8)

The sub-chip flag is set when ``(p_k - s) mod 8`` is 3, 4 or 5 for any k,
which means that the components disagree by about half a chip. The load still
takes place and software decides whether to acquire again. The code offset n
is the unique value in 0 to 1,009,469 with ``n mod L_k = d_k`` for every k. It
is reported in ``OFFSET`` and is the lead of the local code in chips, before
the load, rounded as above.

DLL, lock and code outputs
==========================

In the track state ``range_dll`` compares each accepted sample with the local
range clock two sub-chips early and two sub-chips late. With
``phi = 8*j_1 + u`` (0 to 15) the range clock is +1 for phi below 8. Early is
the range clock at ``(phi + 2) mod 16`` and late at ``(phi - 2) mod 16``. The
sample is added when early is +1 and late is -1, subtracted when early is -1
and late is +1, and ignored when they agree. The sum over 2^DLL_LEN samples is
the error ``err`` (E - L).

After each block of samples the loop filter updates, with arithmetic shifts::

    integ     = sat32(integ + (err >>> KI))
    freq_word = clamp(FREQ_NOM + (err >>> KP) + integ, 0, 2^32 - 1)

The integrator and the first block of samples start on entry to tracking.
This is a second-order loop, proportional plus integral on the code phase.
Counted from the edge that takes a block's last sample, DLL_ERROR changes two
edges later, lock and lock_lost five, FREQ_WORD six, and the NCO adds the new
word from the seventh edge.

Lock is set after ``LOCK_COUNT`` consecutive updates with ``|err| <= LOCK_TOL``
and cleared after ``LOCK_COUNT`` consecutive updates with
``|err| > LOCK_TOL``. A ``LOCK_COUNT`` of 0 acts as 1. Lock drives
``code_valid``. Leaving the track state clears lock and the integrator and
returns the frequency word to ``FREQ_NOM`` on the next edge.

From release 1.1 the loop also reports a loss of lock. The update that clears
lock in the track state sets STATUS bit 15 (``lock_lost``) in the same cycle.
Only that rule sets it, so STOP, ACQUIRE and a core reset, which clear lock by
leaving the track state, never do. The flag holds until an accepted ACQUIRE or
a core reset, so that software polling STATUS sees every loss. The Ranging
channel interface gives its outcome where a loss meets a command or a STATUS
read.

``code_chip``, ``code_strobe`` and ``code_subchip`` are registered from the NCO
state one cycle earlier, all three aligned. ``code_chip`` is 1 for a composite
chip of +1, ``code_strobe`` is 1 in the first cycle of a new chip and
``code_subchip`` is u. They are held at 0 while ``code_valid`` is 0.

Acquisition and tracking
========================

.. list-table:: States (``STATUS.state``)
   :header-rows: 1
   :widths: 10 12 78

   * - code
     - state
     - activity
   * - 0
     - idle
     - NCO runs at ``FREQ_NOM``, samples ignored
   * - 1
     - clear
     - both bin sets cleared, samples ignored
   * - 2
     - acquire
     - ``DWELL_COUNT`` dwells of ``DWELL_LEN`` cycles folded and correlated,
       up to the last profile write
   * - 3
     - resolve
     - peak search settles, CRT, load, samples ignored
   * - 4
     - track
     - DLL on, lock drives ``code_valid``

After the core reset is released the core enters clear and then idle. An
ACQUIRE command in any state takes the configuration that travels with it,
clears the acquisition flags and ``DROPPED``, drops ``code_valid`` and starts
a clear, followed by acquire. When the last profile word of the last dwell is
written the state becomes resolve. When the resolver is done the counters are
loaded and the state becomes track, or, after a failed threshold check or a
profile overflow, idle with no load. A STOP command returns to idle from any
state and drops ``code_valid``. A command that comes in the same cycle as the
end of the resolver wins, and no load takes place.

A STOP or ACQUIRE that the core applies while a dwell is correlated ends that
correlation at once. No profile word is written after the command, so the words
of the passes that had not drained keep their earlier values, and the peak
search takes no further word.

An ACQUIRE with ``DWELL_LEN`` below ``DWELL_MIN`` or a ``DWELL_COUNT`` of 0 is
refused. It sets ``dwell_error`` and changes nothing else, so the core keeps
its previous configuration, state and flags.

Configuration
-------------

The configuration registers (``FREQ_NOM`` to ``CODE_CFG``) live in the pclk
domain. Each ACQUIRE carries the complete configuration to the core with the
command, and the core's copy changes only then. The core keeps its copy
through an APB reset. After an APB reset alone the registers return to their
reset values, so software must program them again before the next ACQUIRE. The
core's copy has the register reset values of releases 1.0 to 3.1 after a core
reset, in stepping B1 too, where ``DLL_CFG`` and ``LOCK_CFG`` of the register
file reset to other values. The copy's loop fields are never used: a core
reset leads to clear and then idle, only an accepted ACQUIRE leads on to
track, and that command replaces the whole copy. An RTL probe of the
testbench fails any cycle in which the loop is enabled, or its sample, update
or tolerance strobes run, between a core reset and the next accepted ACQUIRE.

Acquisition integration
=======================

An acquisition resolves the right offset only when every component's profile
peaks within the rounding window of its true phase. Two things move a peak:
the noise on the samples, and the code's own cross-correlation over the
dwells, which depends on where in the 1,009,470-chip period the dwells fall.
We call the second the self-noise. In T4B the weak components C2 to C6
correlate at only 0.0613 of a period, and at the sample levels of the
testbench the self-noise sets the integration, not the noise.

The profile is the sum of the dwells' correlations, so only the number of
folded samples counts, not how they are split into dwells. With one sample
every four cycles this is ``N = DWELL_LEN * DWELL_COUNT / 4``.

Rule
----

At the nominal word (2 Mcps) and a sample amplitude A with Gaussian noise of
standard deviation sigma (12-bit units), at least 0.99 of start states and
noise draws resolve n and s exactly when::

    T2B:  N >= 1,792 + 600 * sigma^2 / A^2
    T4B:  N >= 5,888 + 8,600 * sigma^2 / A^2

The first term is the self-noise. It is fixed in chips (about 172 chips for
T2B and 565 for T4B), so at a lower chip rate it grows with the samples per
chip. At 1 Mcps, 5,888 T4B samples resolve only 0.68 of start states and
11,776 resolve 0.996. The second term is the noise, and its ratio between the
modes, 14, is close to the ratio of the squared weak-component correlations
(0.2447 / 0.0613)^2 = 16.

The SNR per sample is A^2 / sigma^2. With independent samples at
83.33 MHz / 4, the code power over the one-sided noise density is
``Pr/N0 = SNR + 70.2 dB-Hz``.

.. list-table:: Integration that meets the rule, checked with 10,000 random
   start states and noise draws per row
   :header-rows: 1

   * - mode
     - A
     - sigma
     - SNR (dB)
     - Pr/N0 (dB-Hz)
     - rule N
     - DWELL_LEN
     - DWELL_COUNT
     - resolved
     - 95% lower bound
     - fractional leads
   * - T2B
     - 1000
     - 150
     - 16.5
     - 86.7
     - 1,805
     - 4,096
     - 2
     - 0.9988
     - 0.9981
     - 0.9987
   * - T2B
     - 400
     - 400
     - 0.0
     - 70.2
     - 2,392
     - 4,096
     - 3
     - 1.0000
     - 0.9997
     - 0.9998
   * - T2B
     - 300
     - 600
     - -6.0
     - 64.2
     - 4,192
     - 4,096
     - 5
     - 0.9999
     - 0.9996
     - 0.9999
   * - T4B
     - 1000
     - 150
     - 16.5
     - 86.7
     - 6,081
     - 4,096
     - 6
     - 0.9935
     - 0.9920
     - 0.9914
   * - T4B
     - 400
     - 400
     - 0.0
     - 70.2
     - 14,488
     - 16,384
     - 4
     - 0.9968
     - 0.9957
     - 0.9961
   * - T4B
     - 300
     - 600
     - -6.0
     - 64.2
     - 40,288
     - 16,384
     - 10
     - 0.9938
     - 0.9924
     - 0.9912

"Fractional leads" is the fraction of a second set of runs with leads that
are not whole sub-chips, counted as resolved when the load lands within one
sub-chip of the true lead. Half the rule's integration resolves 0.76 (T2B)
and 0.67 (T4B) of 4,000 start states at A = 1000 and sigma = 150.

How it was derived
------------------

``model/acquisition_study.py integration`` runs the reference model in
batches (numpy, four processes, about 4.5 minutes):

* A run starts the local code at a uniform random position in the period,
  with a uniform random phase, and the received code a uniform random whole
  number of sub-chips behind it. Samples come every four cycles at the
  nominal word, with rounded Gaussian noise, clipped to 12 bits.
* A run is resolved when ``OFFSET`` and ``SUBCHIP`` equal the lead exactly.
* For each mode and level, the fewest samples (in steps of 256) whose
  resolved fraction over 4,000 runs has a one-sided 95% Wilson lower bound of
  0.99 or more are found by doubling and bisection. This gave 1,792, 2,304
  and 3,328 samples for T2B and 5,888, 13,824 and 39,936 for T4B at 16.5, 0
  and -6 dB.
* The rule takes N_self from the highest level and the smallest N_noise that
  covers the other two, rounded up to 100.
* Each table row takes DWELL_COUNT from the rule and is checked with 10,000
  fresh runs.

The batch model gives the same profile, peaks and offset as the
sample-by-sample model (unit test ``BatchTest``). ``AcquisitionRuleTest``
checks the rule at A = 1000 and sigma = 150 with 1,000 runs per mode.

At the longer T4B integrations C4 is the component most often on a wrong
chip (21 of 32 wrong chips at 0 dB, 31 of 62 at -6 dB). This is the cost of
its sampling offset at the nominal word, described under C4 at the nominal
frequency word, and the rule already includes it.

Testbench cases
---------------

The testbench's acquisitions that go on to tracking take their dwell count
from the rule. Cases with exact samples keep each sample clear of the
uncertain dwell edges, so they fold 986 samples per dwell of 4,096 cycles.
Cases with a live uplink fold all 1,024. The testbench's noise is uniform
from -W to W, with sigma = sqrt(W(W + 1) / 3).

.. list-table::
   :header-rows: 1

   * - case
     - mode
     - A
     - sigma
     - rule N
     - DWELL_COUNT
     - folded samples
   * - tracking, four cases
     - T2B
     - 1500
     - 150 (Gaussian)
     - 1,798
     - 2
     - 1,972
   * - tracking, one case
     - T4B
     - 1500
     - 150 (Gaussian)
     - 5,974
     - 7 (was 4)
     - 6,902
   * - lock (reset runs)
     - T2B
     - 1000
     - 58 (W = 100)
     - 1,794
     - 2
     - 2,048
   * - workload
     - T2B
     - 1000
     - 145 (W = 250)
     - 1,805
     - 3
     - 3,072
   * - reacquire, second
     - T2B
     - 300
     - 0
     - 1,792
     - 2
     - 1,972
   * - reacquire, live
     - T2B
     - 200
     - 0
     - 1,792
     - 2
     - 2,048

The model cannot know the noise that the testbench draws for a live uplink,
nor the cycle at which the clear ends. For the lock and workload cases the
generator therefore folds the case with the model for every first-dwell start
from 240 to 360 cycles after the command and four draws of uniform noise, and
stops with an error if any of them misses the offset. The other acquisition
cases have exact samples and their results are checked by the model as
before. They test rounding, thresholds and profile words, and all meet the
rule except the noise-free T4B profile case at offset 0 (four dwells), which
the generator picks so that every peak is at phase 0.

C4 at the nominal frequency word
--------------------------------

At the nominal word the NCO advances 0.192 sub-chips per cycle, so one sample
every four cycles falls every 0.768 sub-chips (96/125 exactly). The sub-chip
pattern of the NCO repeats every 125 cycles (3 chips) and the sample lattice
every 500 cycles (125 samples, 12 chips). The lattice period shares the factor
3 with the 15 chips of C4 and the factor 2 with the range clock. A C4 chip is
therefore only ever sampled in chips of one residue modulo 3, in four lattice
rows, and the range clock changes sign between those rows. The range clock no
longer cancels in the C4 bins sub-chip by sub-chip. In T4B the range clock
carries 0.94 of the correlation and C4 only 0.06, so this residue moves the
C4 peak. In T2B it does not. The other components have lengths prime to 12
and see every lattice row equally, and the range clock's own bins see six
rows spread evenly over the sub-chip.

Which start states give the off peak
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a lead of whole sub-chips the C4 profile relative to its true phase
depends only on where the samples fall on the received code. We take the
lattice phase c as the received position of any sample, in sub-chips, modulo
0.768. The bins change only when a sample crosses a sub-chip edge, which
happens at multiples of 1/125 sub-chip, so c has 96 classes. Over a long
integration the profile depends on c alone. The chip residue modulo 60 (the
least common multiple of 12, 15 and 2) only sets where the 60-chip pattern
starts, which matters at the ends of the integration. A shift of 6 chips moves
c by 0.384 and leaves the C4 profile as it was, so the pattern repeats every
48 classes.

.. list-table:: C4 peak in the limit of a long integration, noise-free T4B
   :header-rows: 1

   * - c modulo 0.384 (sub-chips)
     - classes of 1/125 (modulo 48)
     - C4 peak against its true phase
   * - 0.320 to 0.384, 0 to 0.024
     - 40 to 47, 0 to 2
     - one sub-chip early
   * - 0.168 to 0.256
     - 21 to 31
     - one sub-chip late
   * - elsewhere
     - 3 to 20, 32 to 39
     - on the true phase

The peak is off in 44 of the 96 classes (46%), 22 early and 22 late, and
never by more than one sub-chip. Over a finite integration the self-noise of
the other components adds to this. The frequency word drifts the lattice by
52 units of 2^-29 sub-chip every 125 samples, which is 0.2% of a class over
16,384 samples, so a start state stays in its class.

Why n is still resolved
~~~~~~~~~~~~~~~~~~~~~~~~

* The sub-chip offset s comes from the range clock, which is never off in any
  class.
* C4 is rounded against s, ``d_4 = floor(((p_4 - s + 4) mod 120) / 8)``,
  which takes every peak from four sub-chips early to three late into the
  right chip. A systematic offset of one sub-chip leaves three sub-chips of
  margin early and two late.
* The sub-chip flag needs ``(p_4 - s) mod 8`` of 3 to 5, so the offset does
  not set it.
* In the limit every C4 phase outside the rounding window stays at least 0.33
  below the peak (class 20 is the worst). The highest phase a chip or more
  from the peak reaches 0.24 of it, against -1/15 with samples spread evenly
  over the chips, which is why C4 is the component most often on a wrong chip
  at long T4B integrations.

The model confirms this over every class and every chip residue modulo 60,
5,760 start states, each at a random place in the period with a random lead,
noise-free T4B at the nominal word (``model/acquisition_study.py c4``):

.. list-table::
   :header-rows: 1

   * - leads
     - samples (dwells of 4,096)
     - resolved
     - C4 against the range clock
     - C4 on its limit peak
     - runs with C4 on a wrong chip
   * - whole
     - 16,384 (16)
     - 5,760 of 5,760
     - -2 to +2
     - 0.971
     - 0
   * - fractional
     - 16,384 (16)
     - 5,760 of 5,760
     - -3 to +2
     -
     - 0
   * - whole
     - 6,144 (6)
     - 5,731 of 5,760
     - -2 to +2 in 5,752 runs
     - 0.878
     - 8 (C5 15, C6 6, C3 1)
   * - fractional
     - 6,144 (6)
     - 5,723 of 5,760
     - -3 to +3 in 5,739 runs
     -
     - 19 (C5 13, C6 5, C3 1)

With 16 dwells every start state resolves, so the offset itself never costs a
wrong n. With 6 dwells, the integration the T4B rule asks for at the
testbench's level, the unresolved runs fail through self-noise. C4 takes its
share of them, three of them at four sub-chips late, where the late offset and
the self-noise add across the edge of the rounding window. The acquisition
rule is measured with this included. With a fractional lead the range clock
and C4 can each round to either side, so C4 may sit three sub-chips from the
range clock and set the flag, which happened in 4 of 5,760 runs at 16 dwells.

Checks
~~~~~~

``model/test_ranging_model.py`` holds the checks:

* ``test_c4_limit_profile``: the class table above, the margin of 0.33 and no
  offset in T2B.
* ``test_c4_start_states``: every class at five chip residues (480 states),
  16 dwells, all resolved and C4 within two sub-chips (about 3 s).
* ``test_c4_every_start_state``: all 5,760 states with whole and fractional
  leads, about 40 s, run only with ``LONG_RUNS=1``.

A resolver that rounds without the half-chip offset
(``d_k = floor(((p_k - s) mod 8L_k) / 8)``) fails ``test_c4_start_states`` in
107 of 480 states.

Memories
========

.. list-table::
   :header-rows: 1

   * - instances
     - kit cell
     - size (um)
     - content
   * - ``bin_0`` to ``bin_5``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 479.78 x 397.5
     - bin sets A (0 to 2) and B (3 to 5)
   * - ``profile_0``, ``profile_1``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 683.1 x 416.54
     - even and odd profile words

Every macro uses port 0 only. Port 1 is tied off in the wrapper (``csb1`` = 1,
``clk1`` = 0, ``addr1`` = 0). The supply pins are not in the RTL.

Timing views
------------

The macros come with a typical Liberty view only. We derate it by 2.2 at the
slow corner and by 0.65 at the fast corner, the kit's ss and ff delay ratios to
tt for its flip-flops and buffers. A committed script builds these views from
the kit's view, so they are never edited by hand. The typical-only 10% OCV
stays on the macro instances at every corner. Every timing, power and IR
figure that rests on these views is an estimate.

The kit's tables end at an input transition of 0.04 ns, which no kit cell
reaches at the slow corner. We take the macro timing at an input transition
of at most 0.15 ns at the slow corner on ``clk0``, ``csb0``, ``web0``,
``wmask0``, ``addr0`` and ``din0``. The flow repairs every port 0 input to
0.12 ns and gives each ``clk0`` a clock driver of its own beside the pin.
Setup, hold and delay figures read beyond 0.04 ns are extrapolated from the
tables and are estimates, like the derated views themselves.

SRAM wrappers
-------------

``sram_256x32`` and ``sram_512x32`` wrap the macros, tie off port 1, check one
access per cycle in simulation and hold the read data. ``dout0`` passes a
latch that is transparent while ``clk0`` is low and closes when ``clk0``
rises. The macro gives read data after the falling edge of its clock and may
change it after the next rising edge. With the scheduled skew the capture
flops are clocked 1.3 ns (slow corner) after the macro's next rising edge, and
the Liberty view can't show that the data is then no longer held. The latch
keeps the word until ``clk0`` falls again, so the capture has half a cycle of
hold margin. The latch sits in the wrapper, clocked by the wrapper's own
``clk0``.

The port registers select the macro (``csb0`` low) only in the cycle after a
request. ``read_valid``, which opens the clock gate of the capture register, is
1 exactly two edges after a read request and at no other time. An idle port
therefore neither reads its macro nor clocks the capture register. Every capture
is loaded again before it is used, so a break of either rule costs only power.

Clocks, modes and scan
======================

.. list-table::
   :header-rows: 1

   * - clock
     - port and edge
     - period
     - domain
   * - clk_core
     - ``clk_core``, west
     - 12.0 ns (10.0 ns in release 2.0)
     - datapath, macros, NCO, DLL, core side of the crossing
   * - pclk
     - ``pclk``, north
     - 50.0 ns, asynchronous to clk_core
     - APB register file, request side of the crossing
   * - scan_clk
     - ``scan_clk``, south
     - 40.0 ns
     - every flop in shift and capture

The modes are ``func``, ``shift`` and ``capture``. In ``func``, ``scan_mode``
and ``scan_en`` are 0. In ``shift`` both are 1, and in ``capture``
``scan_mode`` is 1 and ``scan_en`` is 0. Only scan_clk is defined in the two
test modes. Each
functional clock passes one ``clock_mux`` at its root, which selects scan_clk
when ``scan_mode`` is 1. Clock gates (``clock_gate`` around
sky130_fd_sc_hd__sdlclkp_4, test enable on ``scan_en``) are instantiated in
the RTL for every register group with an idle state.

The two functional domains meet only in ``cdc_handshake``. The handshake is
four-phase (request and acknowledge, each through two flops) and carries a
request word and a response word that are held stable while their signal is
high. A third synchronizer tells the pclk side whether the core is out of
reset and ready for requests. The held words have no reset, so a
request or acknowledge already inside a synchronizer always carries the word
it was raised with. The constraints treat the clocks as asynchronous and bound
the delay of the held words to one clk_core period.

An APB reset can cut an access that the core has taken but not yet answered,
for example a PROFILE read that waits for a free macro cycle. The core then
drops that answer when it arrives. When a new request is already waiting at
that edge, the core passes it on at the same edge, so the new access waits for
nothing but the old answer.

There are eight scan chains, ``scan_in[i]`` to ``scan_out[i]``. Seven hold
clk_core flops and one holds pclk flops. No chain crosses between the two
domains, none ends on the first stage of a synchronizer, and chains run within
a skew group or from a later to an earlier group, to avoid hold buffers. The
scan outputs are tied low in the RTL and connected by stitching in the layout.
In scan mode the synchronized resets are held inactive.

Capture
-------

A scan test holds ``scan_mode`` at 1 throughout, ``rst_core_n`` and
``presetn`` at 1, and ``clk_core`` and ``pclk`` at 0. The tester shifts a
pattern in with ``scan_en`` at 1, drops ``scan_en`` to 0 for one scan_clk
pulse, and raises it again to shift the result out while the next pattern
shifts in. During the capture pulse the sample and APB inputs hold the
pattern's values, and every register and clock gate takes its functional
next state once. The tester drives the functional inputs and strobes the
functional outputs within a fifth of the scan period of the edge, as for the
scan ports, counted from the mean arrival of the tree that clocks their
registers.

Both clock muxes pass scan_clk in capture, so the two trees share one source
and every path between them is timed as a synchronous path, for setup and
hold, with no exception. The trees must therefore arrive together in scan
mode. From release 1.2 a buffer and a delay chain on scan_clk's branch into
the pclk clock mux bring the pclk tree's mean arrival within 0.05 ns of the
clk_core tree's at ss and ff. The mux deselects that input in ``func``, so
the functional trees are unchanged.

Capture does not test:

- the SRAM arrays and their address, write and port-1 logic beyond the
  registers that drive them, since the macros are in no chain,
- transition faults at speed, since the scan clock is the only capture clock
  and one pulse launches nothing that a second edge could catch,
- the functional inputs of the clock muxes and the asynchronous resets of
  the reset synchronizers, which ``scan_mode`` holds inactive,
- the clock gates' test enable, which is 0 in capture and is exercised by
  shift.

Resets
======

``rst_core_n`` and ``presetn`` are asynchronous and active low. Each is
asserted at once and released through its own ``reset_sync`` two rising edges
of its clock after it rises. A reset of one domain alone leaves the other
running, and no port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - effect
     - after release
   * - ``rst_core_n``
     - All clk_core registers take their reset values. The state is idle,
       ``code_valid`` and the code outputs are 0, flags and counters are 0
       and the core's configuration copy takes the register reset values.
       Samples are ignored. APB accesses that need the core end with
       PSLVERR and no effect. Local APB accesses are served as usual. The
       macros are not reset, so PROFILE words not written since the reset
       have unknown content.
     - The core clears both bin sets and then waits in idle. The NCO
       starts from phase 0.
   * - ``presetn``
     - The APB slave and the registers take their reset values,
       ``apb_pready`` and ``apb_pslverr`` are 0 and any access in progress
       is abandoned. The core keeps its configuration copy and its state,
       and tracking goes on. A request that the core has already taken is
       completed there once, with its value.
     - Software must program the configuration again before ACQUIRE.

Every register that a reset must clear has an asynchronous reset, and the
crossing does not depend on the length of either reset. After a core reset
the core side of the crossing stays down until the pclk side has echoed that
it saw the reset, so a request that the core had taken before the reset is
never answered twice, and a short core reset cannot turn a served access
into an error. A core access whose setup phase starts 6 pclk cycles (300 ns)
or more after ``rst_core_n`` rises is served. One that starts earlier may end
either way, OKAY with its effect or PSLVERR without it. After an APB reset
the pclk side waits until the acknowledge synchronizer shows idle, so an
access in the first pclk cycle after ``presetn`` rises is served with two or
three extra wait cycles.

The minimum lengths cover the two-flop release of each ``reset_sync`` and
the crossing's own state, all of which reset asynchronously.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - minimum low time
     - in clk_core cycles
     - in pclk cycles
   * - ``rst_core_n``
     - 24 ns
     - 2
     - 0.48 (the pclk side need not see it)
   * - ``presetn``
     - 100 ns
     - 8.3
     - 2
   * - both together
     - 100 ns
     - 8.3
     - 2

The resets are tested at these lengths, alone and together, from a random
start state and at every cycle of a transfer between the clocks.

Floorplan
=========

Outline
-------

The outline is frozen. The 48-lane synthesis gives 0.2875 mm2 of cells, so at
45% the core is 2,519.4 um by 1,797.9 um (4.530 mm2) and the die, with the
margins below, 2,541.5 um by 1,819.7 um. The rest of this section derives the
outline from the plan's cell estimate, as it was sized before the first
synthesis.

Utilization is standard-cell plus macro area over the core area less the
keep-out. The macros take 1.713 mm2 (six of 0.1907 mm2 and two of
0.2845 mm2). The plan's estimate for the cells is 0.37 mm2, which the first
synthesis replaces, and the outline is fixed at RTL freeze. At 45% the core
is::

    (1.713 + 0.37) / 0.45 + 0.084 = 4.713 mm2

where 0.084 mm2 is the part of the keep-out inside the core. At 1.4:1, wider
east to west, this gives a core of 2,567.3 um by 1,836.0 um (675 rows). A
margin of 11.04 um (24 sites) east and west and 10.88 um (4 rows) north and
south makes the die 2,589.3 um by 1,857.8 um. The figures below follow from
the plan's cell estimate and move with the synthesized area.

Keep-out
--------

A blockage of 300 by 300 um at the southwest corner of the die holds the
synthesizer's PLL. It blocks placement and routing on every layer, power
straps included. The cell rows are cut back to its east edge.

Macros
------

Port 0 pins lie on the bottom and left edges of both macros, so each macro
faces its logic with one corner. The tie-off pins of port 1 (``csb1``,
``clk1`` and most ``addr1`` bits) lie on the top and right edges, and a few
``addr1`` bits sit on the bottom edge near its right end. ``clk0`` is on the
bottom edge of the 256x32 macro and on the left edge of the 512x32 macro.

The top edge of every macro sits 0.8 um above a multiple of 6.9 um, which
lines its pins up with the routing tracks. Other offsets overflowed in global
routing.

.. list-table:: Macro placement in the frozen outline (lower left corner,
   um)
   :header-rows: 1

   * - macro
     - orientation
     - x
     - y
     - port-0 pins face
   * - ``bin_0``
     - R0
     - 167.9
     - 1,411.1
     - south and west
   * - ``bin_1``
     - R0
     - 707.9
     - 1,411.1
     - south and west
   * - ``bin_2``
     - R0
     - 1,248.0
     - 1,411.1
     - south and west
   * - ``bin_3``
     - R180
     - 320.2
     - 17.3
     - north and east
   * - ``bin_4``
     - R180
     - 860.2
     - 17.3
     - north and east
   * - ``bin_5``
     - R180
     - 1,400.2
     - 17.3
     - north and east
   * - ``profile_0``
     - R0
     - 1,847.4
     - 1,054.0
     - south and west
   * - ``profile_1``
     - MX
     - 1,847.4
     - 481.3
     - north and west

The placement follows these rules:

* Set B (``bin_3`` to ``bin_5``) runs along the south edge from 20 um east of
  the keep-out, because in R180 the tie-off pins of ``bin_3`` face it.
* The profile macros are stacked against the east edge with their pin edges
  facing each other across a channel of at least 150 um (156.2 um after
  alignment). The stack is centred on the band between the bin rows and kept
  60 um above set B, whose east end it overlaps.
* Set A (``bin_0`` to ``bin_2``) runs along the north edge and ends 120 um
  west of the stack, because the APB configuration bus runs down that
  channel from the register file (a 60 um channel overflowed at its mouth in
  global routing). West of ``bin_0`` a 168 um region is left for the sample
  logic and the address pins of ``bin_0``.
* Channels between neighbouring macros are 60 um. Placement is kept out of
  them by soft blockages, because filled channel mouths overflow in global
  routing.

Both bin rows face the central band, 996.3 um high, which holds the bank
logic. The profile channel holds only the capture, adder and write registers.
The drain, shift and saturate logic sits west of the stack. A 60 um channel
would give about 41,000 um2 for 33,000 to 40,000 um2 of cells and 70 met4
pins from each macro, a density that does not route on met1 to met4. At
156 um the channel is 106,700 um2, and cell density there must stay under
60% after placement.

Margins
-------

* Every macro edge that carries tie-off pins keeps at least 10 um of routing
  room from the die edge and the keep-out. The north row's top edges lie
  11.1 um below the die edge, the south row's bottom edges 17.3 um above it
  and the stack's east edge 11.0 um inside it.
* ``bin_3`` stands 20.2 um east of the keep-out.
* ``profile_1`` stands 66.5 um above ``bin_5``.

Placement of the logic
----------------------

West to east, the central band holds ``fold_engine`` near the sample pins, a
``bin_bank`` slice against each bank's pin edge, the lane array in the middle
with the broadcast register at its centre, and ``peak_search`` and
``crt_resolver``. ``code_nco`` and ``range_dll`` sit in the southeast corner
near the code pins, below the stack. ``apb_regs`` sits in the northeast
corner above the stack, below the APB pins. Long crossings carry pipeline
registers.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - span
   * - west
     - ``clk_core``, ``rst_core_n``, ``smp_data[11:0]``, ``smp_valid``
     - from 20 um above the keep-out to the north row
   * - north
     - ``pclk``, ``presetn``, ``apb_*``
     - east of ``bin_2``, above the stack
   * - east
     - ``code_chip``, ``code_strobe``, ``code_subchip[2:0]``, ``code_valid``
     - below the stack
   * - south
     - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - east of ``bin_5``

Pins are on met3 on the west and east edges and on met2 on the north and
south edges. Signals route on met1 to met4.
Macros block met1 to met4, so no pin may sit where a macro stands between it
and its logic.

Power grid
----------

The grid has met1 rails on the cell rows, met4 vertical straps at 54.28 um
pitch and met5 horizontal straps at 40.8 um pitch, both 1.6 um wide. met5
crosses the macros and is joined to their met4 supply rings. The block's
supply pins are the met5 straps, which run out to the west and east edges,
where the chip feeds them.

Straps south of the keep-out's top edge start at its east side, so they are
fed from the east end alone. The met4 straps tie them to the straps above,
which are fed at both ends.

IR budget
---------

The limit is 3% of 1.8 V, 54 mV per rail, measured from the strap ends. The
chip grid's drop up to those ends adds to ours, so we keep 36 mV for the block
and leave 18 mV to the chip grid, which the hand-off states. The static
analysis takes 4 mW per 256x32 macro and 5 mW per 512x32 macro (34 mW, 19 mA)
and the logic's power from the activity of the testbench's workload run.

One met5 strap across the die is 0.0285 ohm/sq x 2,589 / 1.6 = 46.1 ohm. Fed
at both ends under an even load its worst drop is I R / 8, so the 45 straps
of one rail carry 0.28 A within 36 mV, several times the block's expected
current. The
mesh itself is therefore not the limit. The drop concentrates in the vias and
met4 near the macros and in the straps fed from the east only, which the
analysis must show.

Clocking
========

clk_core uses planned useful skew. Sinks outside the scheduled groups have a
base latency of 2.9 ns at the slow corner, so every sink stays within the
3.5 ns insertion limit. Tree delays scale by about 0.43 from the slow corner to
the fast one, so the schedule gives each group's latency at both corners and
each corner is checked against its own column.

.. list-table:: Planned offsets from the base latency
   :header-rows: 1

   * - group
     - sinks
     - ss (ns)
     - ff (ns)
   * - MACRO
     - ``clk0`` of the eight macros and the wrappers' hold latches
     - -1.0
     - -0.43
   * - WRITE
     - flops driving ``addr0``, ``wmask0``, ``web0`` and ``csb0``, and the
       profile's ``din0`` register
     - -0.5
     - -0.22
   * - CAPTURE
     - flops taking read data (they also feed the bins' ``din0``)
     - +0.3
     - +0.13
   * - NCO
     - phase accumulator and component counters
     - 0.0
     - 0.0
   * - LANE
     - broadcast register and lane accumulators
     - +0.3
     - +0.13

The reasons, the latencies and the check against the routed tree are in the
Clock skew schedule. Skew outside the groups must stay within 0.6 ns, and
each group within 150 ps of its planned offset.

Clock-path transitions
----------------------

The constraints of every mode hold clock paths to a 0.5 ns transition, against
0.75 ns on data. Sign-off's limit check does not report the clock-path limit,
so the project's clock slew check (``make clock_slew_check``) reads every pin of
a clock network in each mode at ss, on the hand-off SPEF, against the limit
that the constraints set for its clocks. It counts the antenna loads that the
router's repair hangs on a clock net.

On the layouts of run 20, the four levels that balance the trees in capture
(the grade, the compact, B0 and B1) broke it at ss. Releases 1.0 to 1.2 did
not, and read 0.491 ns at worst in run 21 with no repair.

.. list-table:: Worst clock pin at ss before the repair (run 20's layouts)
   :header-rows: 1

   * - level
     - func (ns)
     - shift and capture (ns)
     - pins over, func and shift
   * - grade
     - 0.473
     - 0.718, at the core clock mux
     - 0, 3
   * - compact
     - 0.538, at bin 3's WRITE taps
     - 0.595
     - 8, 14
   * - B0
     - 0.556, at bin 3's WRITE taps
     - 0.570
     - 13, 16
   * - B1
     - 0.575, at the NCO taps
     - 0.618
     - 21, 27

Two kinds of net were over. An early trunk has one ``clkbuf_16`` for up to
1.7 mm of wire to its taps. The scan branches run from their buffers beside the
``scan_clk`` pin to the two clock muxes. Both are on met3 and met4, whose
resistance adds little over that length, so the edge is set by the driver's
load, about 0.35 pF.

The skew trim stage repairs these nets before its first round, on its own
extraction, where a level asks for it (the same four levels). Every net with a
pin within 0.05 ns of the limit in any mode is repaired.

- A trunk stage fed by another stage moves to the point on the line from that
  stage to its loads where the wire behind it and the half-perimeter ahead of
  it are equal.
- Any other net gets a ``clkbuf_16`` halfway to the centre of its loads, or at
  the nearest point on that line outside the macros and the keep-out.

A repeater on the second stage of the profile trunk made the profile macros
0.2 ns late, and no delay cell is left in front of them to take out. The moved
stage kept MACRO at 2.227 to 2.325 ns on B1 against 2.26 ns. The trim then fits
the other groups' delay cells to the new latencies. The margin covers the
trim's later changes of load, which took B1's worst pin from under 0.45 ns at
the repair to 0.472 ns on the final layout.

Speed grade: 100 MHz
====================

Release 2.0, signed off as ``ranging_channel_100mhz``, runs clk_core at
10.0 ns (100 MHz) in place of 12.0 ns. It has the function of release 1.1,
STATUS bit 15 included, and the three modes of release 1.2 (``func``,
``shift`` and ``capture``). It is a new implementation from RTL to GDS, not
an ECO, and it drops in for release 1.2. pclk (50.0 ns) and scan_clk
(40.0 ns) are unchanged. Every target under Targets stands as written, in ns
where it is given in ns. Only the clk_core period is new.

What stays
----------

- The ports, pin shapes, pin order, outline and keep-out of release 1.2, so
  the top changes nothing but its clock. Sign-off's frozen check holds the
  ports, pins, pin order and outline to release 1.2's final layout.
- The registers, their reset values and the ID register (0x524E0130 at
  48 lanes). The testbench of release 1.1 pins them, and the grade's RTL must
  pass that testbench as it stands. An item that fails is listed as pending
  with its figure, never answered by a changed testbench.
- The function and every cycle count. The fold schedule keeps its
  read-add-write of four cycles with no bypass, and the clear takes
  240 cycles. The correlator reads in the same cycles, so ``DWELL_MIN`` is
  unchanged (2,256 at 48 lanes), and the correlation stays within the
  testbench's bound of ``4 + T_corr + LANES + 16`` cycles (2,076 at 48 lanes).
- The minimum reset lengths, which are given in ns. At 10.0 ns, 24 ns is
  2.4 clk_core cycles and 100 ns is 10.
- The macro places of release 1.2, unless the paths at 10.0 ns give a reason
  to move one. Pins never move.

What changes
------------

- clk_core is 10.0 ns in ``func``. The bounds on the crossing words and on the
  core reset input are one clk_core period, so they become 10.0 ns as well.
- No RTL change: the grade's RTL is release 1.1's (Pipeline of the grade).
- The skew schedule is derived again for 10.0 ns at ss and ff.
- Software must write the 100 MHz frequency word after every reset (Frequency
  word below).
- The static IR analysis takes the macro power scaled to the clock, 4.8 mW per
  256x32 macro and 6.0 mW per 512x32 macro (40.8 mW, 22.7 mA at 1.8 V). The
  3% limit and its split between block and chip grid are unchanged.

Pipeline of the grade
---------------------

The grade has no RTL change of its own: release 1.1's RTL closes at 10.0 ns
once the flow repairs at the new period and the skew schedule is derived again
for it. The paths decided this. The plan foresaw two changes for the paths
that had the least slack at 12.0 ns, each given here with the reading that
answered it (the record Speed grade trial and closure has the tables, at ss
with scan, clock gates, OCV and uncertainty in):

- Fold into ``din0``. The plan foresaw a copy of the sample in each bank
  slice. Placed at 10.0 ns with release 1.1's RTL and the released offsets,
  the fold had +0.378 ns and the routed trial +0.171 ns; with the macro clock
  taken back to the base it had +0.978 ns placed and +0.81 ns routed, which
  the grade keeps.
- Lane accumulate loop. The plan foresaw the ``first`` select out of the
  adder, nearer broadcast copies and possibly a split 40-bit add. The loop had
  +0.366 ns placed and +0.28 to +0.30 ns routed at 10.0 ns. Skew cannot help
  it, and the loop closes without the change.

``din0`` stays unregistered and the access order of the Fold schedule stays,
as for every release: a register between the adder and ``din0`` would recover
0.6 ns at most and leave the route and the carry chain in the cycle (Design
review, DR-11), and with the port busy in every cycle no read-to-write
distance of three edges fits a four-cycle slot (DR-12). The passes stay back
to back and the correlator reads in the released cycles, so ``DWELL_MIN`` and
the correlation time are release 1.1's (DR-13).

Skew schedule of the grade
--------------------------

The grade's schedule (its own schedule file, read by the shared flow) puts
every group at the base: 3.00 ns at ss and 1.13 ns at ff. It was derived from
the routed trial of release 1.1's RTL at 10.0 ns with the released offsets
(MACRO -0.61, WRITE -0.30, CAPTURE and LANE about +0.4 ns from the base as
routed):

- MACRO. The read data latches borrow into their open phase, and the
  latch-to-capture paths kept +2.40 ns with the released advance, while every
  path into ``din0``, ``addr0``, ``csb0`` and ``web0`` paid it, the fold into
  ``din0`` with +0.17 ns left. The advance therefore comes back to the base,
  which the read latches allow with over a nanosecond to spare (+1.67 ns
  routed). The macros stay on their early branch, whose taps carry the delay
  up to the base.
- WRITE. With no macro advance there is no input setup to return, and the
  group is dropped: its registers are base registers. Left as a group on the
  base tree, its leaves stayed 0.43 ns ahead, untrimmed, and the last
  register of scan chain 6 (a ``macro_write_n``) counts among the port
  registers, which must lie within 0.5 ns of the mean arrival.
- CAPTURE. At the base: the read data reaches the capture registers with time
  to spare, and the fold adder and the broadcast register, which start there,
  gain what a late clock took from them.
- NCO. At the base, because its loop launches the bin index and the code
  registers.
- LANE. At the base with the bank capture that feeds the broadcast register.
  Its accumulate loop lies within the group, so skew cannot help it.

The base of 3.00 ns lies near the gated branches as routed (2.81 to 3.04 ns),
so that the routed trim delays few leaves of the base tree. The grade's tree
is built for a 0.22 ns edge at ss, against the release's 0.25 ns: the trim of
the grade resizes and chains a few hundred leaves, and a 0.25 ns edge left
clock pins over 150 ps at tt on the trial. The skew check holds every sink
within the 3.5 ns insertion limit, skew outside the groups within 0.6 ns and
every group within 150 ps of its latency, at ss and at ff.

Frequency word
--------------

The chip rate is ``freq_word * f_core / 2^32`` (Code NCO). For 2 Mcps at
100 MHz::

    freq_word = 2e6 * 2^32 / 100e6 = 2^32 / 50 = 85,899,345.92

which rounds to 85,899,346 (0x051EB852). The chip rate is then 2 Mcps within
one part in 10^9, and the NCO advances 0.16 sub-chips per cycle, against 0.192
at 83.33 MHz. The reset value 0x0624DD2F (103,079,215) gives
``103,079,215 * 100e6 / 2^32 = 2.4 Mcps`` at 100 MHz. At that rate the local
code slips about 16 chips in a dwell of 4,096 cycles against a 2 Mcps uplink,
so software that keeps the reset word never acquires (Design review, DR-14).

The reset values stay, because the testbench pins them. Software must write
``FREQ_NOM`` = 85,899,346 after every reset on the 100 MHz grade, before the
next ACQUIRE. No register, the ID included, tells the grades apart, so
software must know the grade from outside the block. The Ranging channel
interface states the rule for software.

Timing budgets at 10.0 ns
-------------------------

Each budget below is the time between the launch and capture edges, moved by
the offsets of the groups at each end and less the setup uncertainty of
0.36 ns. Register and macro setup, and the derates of 5% on cells and nets
(10% on the macros), come off the path's own delays as the timer applies them.
Hold keeps its 0.05 ns uncertainty at every period.

The budgets below take the released schedule's offsets at ss (MACRO -0.60,
WRITE -0.30, CAPTURE +0.20, NCO 0, LANE +0.20 ns), from which the grade's
schedule starts; in the grade every offset is zero, and a changed offset moves
every budget that it enters by the same amount. The released slacks are read
at ss from the final timing reports of release 1.1's routed layout, whose
functional slacks release 1.2 keeps within 2 ps. The last column keeps the
same path delays at 10.0 ns. A path that is not among the ten worst at
12.0 ns has more than +0.988 ns there, which leaves open whether it passes at
10.0 ns.

.. list-table:: Budgets at ss (ns), T is the clk_core period
   :header-rows: 1
   :widths: 20 14 22 8 8 16 12

   * - path
     - groups
     - budget
     - 12.0 ns
     - 10.0 ns
     - released slack
     - same delay at 10.0 ns
   * - read latch, open phase
     - ``clk0`` low
     - T / 2
     - 6.00
     - 5.00
     -
     -
   * - read latch, most it can borrow
     - MACRO
     - T / 2 - 0.20 (latency) - 0.34 (latch setup) - 0.02 (reconvergence)
     - 5.44
     - 4.44
     - 1.26 borrowed (``g_bin[2]``, ``dout0[31]``)
     - 1.26 borrowed
   * - latch to capture register, after the borrow
     - MACRO to CAPTURE
     - T / 2 + 0.80 - 0.36 - 1.26
     - 5.18
     - 4.18
     - above +0.988
     - above -0.012
   * - fold, sample into ``din0``
     - base to MACRO
     - T - 0.60 - 0.36
     - 11.04
     - 9.04
     - +0.821 (``fold_sample[0]`` to bin 2)
     - -1.179
   * - fold, capture register into ``din0``
     - CAPTURE to MACRO
     - T - 0.80 - 0.36
     - 10.84
     - 8.84
     - above +0.988
     - above -1.012
   * - lane accumulate loop
     - LANE to LANE
     - T - 0.36
     - 11.64
     - 9.64
     - +0.985 (``lane_first[5]`` to lane 41)
     - -1.015
   * - NCO phase add and component advance
     - NCO to NCO
     - T - 0.36
     - 11.64
     - 9.64
     - above +0.988
     - above -1.012
   * - profile shift, profile saturate
     - base to base
     - T - 0.36
     - 11.64
     - 9.64
     - above +0.988
     - above -1.012
   * - profile add into ``write_data``
     - CAPTURE to base
     - T - 0.20 - 0.36
     - 11.44
     - 9.44
     - above +0.988
     - above -1.012
   * - profile ``write_data`` into ``din0``
     - base to MACRO
     - T - 0.60 - 0.36
     - 11.04
     - 9.04
     - above +8
     - above +6
   * - crossing words, both directions
     - pclk and clk_core
     - T (maximum delay, clock latency ignored)
     - 12.00
     - 10.00
     - +2.52 (arrival 9.24, setup 0.24, ``core_word[181]`` to ``rsp_rdata[16]``)
     - +0.52
   * - core reset release (recovery)
     - base to WRITE
     - T - 0.30 - 0.36
     - 11.34
     - 9.34
     - +5.01 (reset synchronizer to ``macro_write_n`` of bin 4)
     - +3.01
   * - samples in, setup
     - port to register
     - T - 5.4 - 0.36
     - 6.24
     - 4.24
     -
     -
   * - samples in, hold
     - port to register
     - 0.5 - 0.05
     - 0.45
     - 0.45
     -
     -
   * - code out
     - register to port
     - T - 4.8 - 0.36
     - 6.84
     - 4.84
     -
     -
   * - APB in and out (pclk)
     - port and register
     - 50.0 - 25.0 - 0.36
     - 24.64
     - 24.64
     -
     -

The port budgets count from the mean clock arrival at the registers, as the
constraints give them. The read through the latch borrows the same time at
both periods, because the macro's read delay counts from the falling edge of
``clk0``. The half period takes the 1.0 ns from the latch-to-capture path
instead.

The profile macros are read through the same latches, so their reads take the
read latch rows.

With their released delays the fold path into ``din0`` and the lane loop
would miss by 1.0 to 1.2 ns, and the crossing words would keep only +0.52 ns.
Their delays do not stay: the flow repairs at the new period. On the grade's
routed layout, with sign-off's extraction at ss, every class meets its
budget; the record Speed grade trial and closure gives each class's count,
worst slack and path at 12.0 ns and at 10.0 ns.

Correlation time
----------------

The dwell that bounds the correlation is counted in cycles, so it is shorter in
time at 100 MHz.

.. list-table::
   :header-rows: 1

   * - figure at 48 lanes
     - kind
     - cycles
     - at 12.0 ns (us)
     - at 10.0 ns (us)
   * - shortest dwell in use
     - the specification's limit (Targets)
     - 4,096
     - 49.152
     - 40.96
   * - ``DWELL_MIN``
     - shortest dwell accepted
     - 2,256
     - 27.072
     - 22.56
   * - testbench bound, ``4 + T_corr + LANES + 16``
     - the testbench's limit
     - 2,076
     - 24.912
     - 20.76
   * - T_swap of the released RTL
     - measured by the testbench
     - 2,059
     - 24.708
     - 20.59

The 2,059 cycles were measured by the lane-count check on the released RTL
(``FIGURE correlate_cycles``) and equal the rule of the Cycle budget. On the
grade's RTL at 10.0 ns the workload run gives the same 2,059 cycles, which is
20.59 us, against the specification's 4,096 cycles (40.96 us) and the
testbench's 2,076, with no dropped sample.

Sample lattice at the 100 MHz word
----------------------------------

At 0.16 sub-chips per cycle a sample every four cycles falls every
0.64 sub-chips (16/25). The NCO's sub-chip pattern repeats every 50 cycles
(1 chip) and the sample lattice every 25 samples (100 cycles, 2 chips),
against 125 samples (12 chips) at the 83.33 MHz word.

The lattice period shares the factor 2 with the range clock and nothing with
the odd components (7, 11, 15, 19 and 23). Over 2L_k chips every chip of an
odd component is therefore sampled in both chips of the lattice alike, and the
two together place a sample every 0.32 sub-chips across it. No odd component
is sampled in chips of one residue only, so the offset described under C4 at
the nominal frequency word has no counterpart at this word. The range clock's
period equals the lattice's, so each of its 16 bins takes one or two of every
25 samples at places fixed by the lattice phase, against seven or eight of
every 125 at the 83.33 MHz word.

The word lies 0.08 units of 2^-32 above 2^32 / 50, so the lattice drifts by
8 units of 2^-29 sub-chip every 25 samples, and a start state keeps its
lattice phase through any acquisition.

A chip at 2 Mcps now holds 12.5 samples, against 10.4 at 83.33 MHz. With
independent samples at 100 MHz / 4, the conversion of the Acquisition
integration becomes ``Pr/N0 = SNR + 71.0 dB-Hz``. The acquisition rule was
measured at the 83.33 MHz word, and its self-noise term is fixed in chips. It
was checked again at 85,899,346 in the model (unit test ``test_speed_grade``
and the run record Acquisition at the 100 MHz word). C4 peaks on its true
phase in all 16 lattice classes, with 0.493 of margin to the rounding window
against 0.329 at the 83.33 MHz word. The code's own cross-correlation needs
more samples at this word, since the same samples span a sixth fewer chips:

.. list-table:: Acquisition rule at the 100 MHz word (samples that resolve 0.99 of start states)
   :header-rows: 1

   * - mode
     - 83.33 MHz word
     - 100 MHz word
   * - T2B
     - N = 1,792 + 600 / SNR
     - N = 2,304 + 400 / SNR
   * - T4B
     - N = 5,888 + 8,600 / SNR
     - N = 7,424 + 8,200 / SNR

At the testbench level (16.5 dB) the released T4B rule of six dwells of
4,096 cycles resolves 0.979 of start states at the 100 MHz word, under the
0.99 that the rule is set for; the other released rows still pass. Software on
the 100 MHz grade takes its dwell counts from the rule at the 100 MHz word.
Three acquisitions on the RTL at 10.0 ns at this word pass: T2B in three
dwells, which fails with the reset word left in ``FREQ_NOM``, T2B in three
dwells with a code Doppler (Loop and lock settings), and T4B in eight dwells
from a start state for which the six dwells of the 83.33 MHz rule give
n = 677,129 instead of 150,449. The RTL gives that wrong n with six dwells, as
the model does (the record DLL and lock settings at the 100 MHz word).

Loop and lock settings
----------------------

The DLL counts in samples and cycles (DLL, lock and code outputs), so its
loop per update is the same at both clocks:

* One update of 2^DLL_LEN samples gives ``E - L = 2^DLL_LEN * A * rho / 4``
  per sub-chip of lag, because each of the two four-sub-chip windows takes a
  quarter of the samples. rho is the composite's correlation with the range
  clock, 0.9387 in T4B and 0.6274 in T2B.
* A word offset w moves the lead by ``4 * w / 2^29`` sub-chips a sample, so
  the gains per update are ``Kp' = slope * 2^(DLL_LEN+2) / 2^(29+KP)`` and
  ``Ki' = Kp' * 2^(KP-KI)``.
* Only the update period changes, 2^(DLL_LEN+2) cycles (20.48 us at 10.0 ns
  for 2^9 samples, 24.576 us at 12.0 ns). Natural frequency and noise
  bandwidth in Hz are 1.2 times their 83.33 MHz values, and damping and lock
  tolerance in sub-chips are unchanged.

The sample lattice changes what ``LOCK_TOL`` sees. The samples fall at 25
places of the range clock's 16 sub-chips, against 125 at the 83.33 MHz word,
so at one lattice phase E - L is a staircase with treads of 0.32 sub-chips
(0.064) and risers of ``2 * A * rho * 2^DLL_LEN / 25`` (``/ 125``). A locked
loop sits on the tread next to zero, up to about 0.2 sub-chips from the
received code (0.05 at 83.33 MHz), and its E - L without sample noise reaches
0.68 of ``LOCK_TOL`` at the testbench's tracking levels, against 0.38 to 0.47.

No value of ``DLL_CFG`` or ``LOCK_CFG`` was given for software before this
grade. The values with which the release's testbench tracks hold at 100 MHz,
and the 100 MHz grade uses them:

.. list-table:: Loop settings of the 100 MHz grade
   :header-rows: 1

   * - register
     - value
     - fields
   * - ``DLL_CFG``
     - 0x00090C00
     - KP 0, KI 12, DLL_LEN 9 (512 samples an update)
   * - ``LOCK_CFG``
     - 0x0300EA60
     - LOCK_TOL 60,000, LOCK_COUNT 3

.. list-table:: Figures of these settings, 83.33 MHz / 100 MHz
   :header-rows: 1

   * - level
     - damping
     - B_L (Hz)
     - lock tolerance (sub-chips)
     - margin of locked E - L to LOCK_TOL (sd of one update's noise)
   * - T2B, A = 1500, sigma = 150
     - 21.7
     - 7,454 / 8,945
     - 0.50
     - 13.1 / 8.1
   * - T4B, A = 1500, sigma = 150
     - 26.5
     - 14,289 / 17,147
     - 0.33
     - 15.6 / 8.1
   * - T2B, A = 1000, sigma = 150
     - 17.7
     - 4,242 / 5,090
     - 0.75
     - 15.8 / 14.2
   * - T4B, A = 300, sigma = 600
     - 11.9
     - 1,607 / 1,929
     - 1.66
     - 4.8 / 4.9

A false loss needs three updates in a row beyond ``LOCK_TOL``, which the
model puts below 1e-30 per update at the testbench's levels and between 1e-25
and 2e-24 at -6 dB, at both clocks. Raising ``LOCK_TOL`` to restore the margin at
16.5 dB would put it above the largest E - L that T4B gives at -6 dB
(72,090), where no loss could then be seen. At 60,000 a T2B loop at -6 dB
already cannot see a loss (its E - L saturates at 48,180), at either clock.

Up to stepping B0 the register reset values (0x00080A04, 0x04001000) lose
lock again and again at either clock, because their ``LOCK_TOL`` of 4,096 lies
inside the E - L of the lattice and the code itself. On those releases
software must write both registers before the first ACQUIRE. From stepping B1
on both reset to the settings of the table above, so an ACQUIRE that carries
them tracks and holds lock at 83.33 MHz.

.. list-table:: Reset values by stepping
   :header-rows: 1

   * - register
     - releases 1.0 to 3.1 (B0)
     - release 3.2 (B1)
   * - ``ID``
     - 0x524E0130
     - 0x524E0230
   * - ``DLL_CFG``
     - 0x00080A04 (KP 4, KI 10, DLL_LEN 8)
     - 0x00090C00 (KP 0, KI 12, DLL_LEN 9)
   * - ``LOCK_CFG``
     - 0x04001000 (LOCK_TOL 4,096, LOCK_COUNT 4)
     - 0x0300EA60 (LOCK_TOL 60,000, LOCK_COUNT 3)

The ID values are those at 48 lanes. The core's copy of the configuration
keeps the values of the first column in every stepping (Configuration).

The E - L of a locked loop depends on where in the code's 1,009,470 chips an
update reads and on the sample lattice there, and 200 updates of 512 samples
cover about 1% of the period. The model therefore tracked at B1's reset
settings over one whole period after lock (20,538 updates), at A = 1500 and
sigma = 150, with no loss:

.. list-table:: Largest E - L after lock over one code period, B1's reset settings
   :header-rows: 1

   * - level
     - largest abs(E - L)
     - received chip at the block's first sample
     - margin to LOCK_TOL (60,000)
   * - T2B
     - 29,731 (0.50 of LOCK_TOL)
     - 222,068
     - 30,269, about 12.6 standard deviations of one update's noise
   * - T4B
     - 21,834 (0.36 of LOCK_TOL)
     - 872,988
     - 38,166

Without the sample noise the largest E - L of the period is 28,500 in T2B and
21,000 in T4B. The testbench case ``reset_tracking`` starts its received code
on the model's lattice so that the loop's 18th update after the load reads the
T2B block above, and holds lock for 200 updates with both registers at reset.
On B1's RTL that block read 32,089, the largest of the case. The same case on
B0's RTL finds no lock.

The specification gives no code Doppler. The largest that it implies moves
the code by one sub-chip between the middle of the longest integration of the
rule tables (T4B at -6 dB, ten dwells of 16,384 cycles) and its load at most
2,149 cycles after the last dwell (Peak search and resolver), since the rule
counts a fractional lead within one sub-chip as resolved and the discriminator
is linear to two. One sub-chip over those 84,069 cycles is 6,386 units of the
frequency word at 100 MHz (149 chips/s, 74 ppm). The model and the RTL were
run at 6,285 units, 1.6% under that. At 6,285 units that row still loads
within two sub-chips in 0.99 of start states. The loop lags by ``Doppler * 2^KP / slope`` (0.08
sub-chips at A = 1000 in T2B) until the integrator takes the Doppler over
after 2^(KI-KP) = 4,096 updates (84 ms). The RTL tracks a step from 6,285
above the word to 6,285 below it without a loss.

Testbench at 10.0 ns
--------------------

The grade's RTL runs release 1.1's testbench at a clk_core period of 10.0 ns.
The lock edge cases of the reacquire run start each timed access on a pclk
falling edge at a fixed phase of clk_core. The testbench takes that phase from
the fewest clk_core cycles that span whole pclk cycles: 25 cycles (six pclk
cycles) at 12.0 ns and 5 cycles (one pclk cycle) at 10.0 ns. A period whose
span is even or longer than 100 cycles fails the run. A STATUS read takes its
snapshot 120 ns after the start of the access, and a command is applied
120 ns after it, at both periods (10 and 12 clk_core cycles).

Compact derivative
==================

Release 3.0, signed off as ``ranging_channel_compact``, puts the function of
release 1.1 with the three modes of release 1.2 in a die of at most
3,500,000 um2, 24% under release 1.2's 4,624,717 um2, for a smaller slot in
the transponder's floorplan. It is a new implementation from RTL to GDS at
12.0 ns. Release 1.2's outline, sized at 45% starting utilization, left about
86% of the core outside the macros empty.

What stays
----------

- The RTL of release 1.1, synthesized at 12.0 ns from a copy of the frozen
  sources with release 1.1's patches. ``rtl/`` stays release 1.0's, and no
  path needed a patch of its own.
- Every target under Targets, in ``func``, ``shift`` and ``capture`` at ss, tt
  and ff, with release 1.2's capture timing built into the clock tree stage as
  in the grade.
- The keep-out of 300 by 300 um at the southwest corner, the pin sides (clock
  and samples west north of the keep-out, code east, APB north, scan south),
  signals on met1 to met4 and the grid on met4 and met5.
- The macro margins: 60 um channels, a 120 um APB channel, 150 um between the
  profile macros, 20 um from bin 3 to the keep-out, 10 um from every tie-off
  edge to the die edge, and macro tops 0.8 um above a multiple of 6.9 um.

What changes
------------

- The die area limit replaces the 45% starting utilization for this level
  alone. The derivative is not pin-compatible with release 1.2: it has its own
  outline, LEF, pin plan and clock latencies.
- The macros are arranged again (Compact macro arrangement below), and each
  edge takes its ports in bus order.
- The floorplan check holds the level to its own bounds: 0.60 to 0.68 of the
  core less the keep-out on placed cells, width over height 1.35 to 1.45 and
  at most 3,500,000 um2.

Compact outline
---------------

Utilization on the release's basis is the cell area fixed at RTL freeze
(0.2875 mm2) plus the macros (1.7134 mm2) over the core less the keep-out's
0.0835 mm2 inside it. At 61% the core is::

    (0.2875 + 1.7134) / 0.61 + 0.0835 = 3.364 mm2

At 1.4:1 this is 570 rows (1,550.4 um) by 4,716 sites (2,169.4 um), and with
the release's margins a die of 2,191.4 by 1,572.2 um, 3,445,294 um2 at 1.394.
The 61% leaves 54,706 um2 under the area limit. With the placed cells
(0.358 mm2 after placement) in place of the frozen figure, cells and macros
fill 64.0% of the same area, inside the check's bounds. A higher share would need a core narrower than the four-bin
north row below.

Compact macro arrangement
-------------------------

The release's arrangement puts bins 0 to 2, the APB channel and the profile
stack side by side and needs a core about 2,420 um wide. In 2,169.4 um only
four bins fit in a row: 4 x 479.78 um of macros with two 60 um channels and
the 120 um APB channel make 2,159.1 um. The stack (683.1 um wide, 989.2 um
tall with its channel) cannot share the north row, so it takes the southeast
corner, and two bins fit along the south edge between the keep-out and the
stack.

The data flow decides which bins go where. The samples arrive at the west
edge, so ``fold_engine`` sits in the west of the band between the rows, and
bins 0, 1 and 3 lie nearest to it. Bin 5 in the northeast corner is the
farthest bank. The lanes and the broadcast register sit in the middle of the
band, ``peak_search`` and ``crt_resolver`` west of the stack, and
``code_nco`` and ``range_dll`` between the stack and the north row next to
the code pins. ``apb_regs`` sits below the APB channel.

Bin 0 at the west end of the row has its address pins (left edge in R0) on
the die edge with 11 um to spare. It is mirrored (MY), so that its address
pins and bin 1's face each other across their channel, and its tie-off edge
keeps 11.0 um from the die edge. A channel west of bin 0 instead needs a row
of 2,219 um and a die at the upper aspect, 2,251.7 by 1,553.1 um. Both were
placed and routed at 12.0 ns (the compact arrangement trials in runs/), and
the mirrored bin 0 was better or equal in every class of paths but the fold
(27 ps), overflowed less and took 11.7 mm less wire.

.. list-table:: Compact macro placement (lower left corner, um)
   :header-rows: 1

   * - macro
     - orientation
     - x
     - y
     - used pin edges face
   * - ``bin_0``
     - MY
     - 11.0
     - 1,162.7
     - south (band) and east (bin 1)
   * - ``bin_1``
     - R0
     - 551.1
     - 1,162.7
     - south and west (bin 0)
   * - ``bin_2``
     - R0
     - 1,091.1
     - 1,162.7
     - south and west (bin 1)
   * - ``bin_5``
     - R0
     - 1,700.6
     - 1,162.7
     - south and west (APB channel)
   * - ``bin_3``
     - R180
     - 320.2
     - 17.3
     - north (band) and east (bin 4)
   * - ``bin_4``
     - R180
     - 860.2
     - 17.3
     - north and east (profile 1)
   * - ``profile_0``
     - R0
     - 1,497.3
     - 584.8
     - west (band) and south (profile 1)
   * - ``profile_1``
     - MX
     - 1,497.3
     - 12.1
     - west (bin 4) and north (profile 0)

The APB channel between bins 2 and 5 is 129.7 um wide, the channel between bin
4 and profile 1 is 157.3 um, and the stack's top clears the north row by
161.4 um. The floorplan stage stops if a macro edge with used pins faces less
than 60 um to the next macro, the keep-out or the core edge, or if an edge of
tie-offs lies within 10 um of the die edge or the keep-out.

Compact pins
------------

Each edge takes its ports as one group in bus order, bit 0 first (west to
east on the north and south edges, south to north on the west and east
edges), so that the top can route them as buses.

.. list-table::
   :header-rows: 1

   * - edge
     - ports, in order
     - region
   * - west
     - ``clk_core``, ``rst_core_n``, ``smp_data[0]`` to ``[11]``, ``smp_valid``
     - 320 um to 10 um below the north row
   * - north
     - ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``, ``apb_pready``,
       ``apb_pslverr``
     - the APB channel, 5 um inside each bin
   * - east
     - ``code_chip``, ``code_strobe``, ``code_subchip[0]`` to ``[2]``,
       ``code_valid``
     - the gap between the stack's top and the north row
   * - south
     - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - the channel between bin 4 and profile 1

The 83 north pins need at least 76 um at two met2 tracks each. The power grid
is the release's: met5 straps fed at their west and east ends, joined to the
macros' met4 rings.

Compact skew schedule
---------------------

The groups and their latencies are the release's, derived again on the
compact's tree. The farthest macro clock pin, profile 1's ``clk0``, lies about
2.2 mm of Manhattan distance from the ``clk_core`` pin. The early trunk
reaches bins 4 and 5 and both profiles at 2.17 to 2.31 ns at ss with no delay
cell, so the trunk sets MACRO at 2.26 ns, 0.60 ns ahead of the base, and the
nearer banks take delay cells up to it. The read latches borrow about 1.3 ns of
their open phase. The fold path into ``din0`` of bin 5, the bank farthest from
``fold_engine``, pays the advance and is reported as a path of its own. The
Clock skew schedule gives the latencies and their check on the routed tree.

Compact stepping B0
===================

Release 3.1, signed off as ``ranging_channel_compact_b0``, is the compact's
second base. It keeps release 3.0's function, its three modes at 12.0 ns,
every target, the outline, keep-out, macro arrangement, pins and skew groups,
so that it takes release 3.0's slot at the top with the same pins and
abstract. Its base layers add spare cells and decap, so that a fix found after
the masks are made can change metal only, and the supply has decoupling of its
own. Placement, the clock tree and the scan stitch are run again, so its
netlist, Liberty, SPEF, clock latencies and chain order are its own.

B0 is built by the shared flow with the compact's settings and four of its
own, all in ``b0.mk``. Releases 1.0 to 3.0 keep their settings and their
final DEFs.

.. list-table::
   :header-rows: 1

   * - setting
     - B0
     - release 3.0
   * - spare clusters after the first global placement
     - on
     - off
   * - decap ahead of global routing
     - on
     - off
   * - global placement density
     - 0.40
     - 0.50
   * - slew bound of the skew trim at ss
     - 0.22 ns
     - 0.25 ns (the tree's target)

Spare cells
-----------

Each cluster holds the kinds that a small fix needs, taken from the kinds in
the synthesized netlist at drive 1, and a tie cell.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - per cluster
   * - scan flip-flop with reset
     - ``sky130_fd_sc_hd__sdfrtp_1``
     - 2
   * - inverter
     - ``sky130_fd_sc_hd__inv_1``
     - 2
   * - NAND2, NOR2
     - ``nand2_1``, ``nor2_1``
     - 2 each
   * - AOI21, OAI21
     - ``a21oi_1``, ``o21ai_1``
     - 1 each
   * - XOR2, XNOR2
     - ``xor2_1``, ``xnor2_1``
     - 1 each
   * - MUX2
     - ``mux2_1``
     - 1
   * - buffer
     - ``buf_4``
     - 1
   * - tie
     - ``conb_1``
     - 1

The netlist uses ``mux2_1`` beside its clock muxes, so a select fix takes the
spare MUX2 directly, where an ``a22o_1`` would also use up an inverter. A
cluster is 15 cells of 135.1 um2 in three rows with a free site between cells.

Every input is tied to the cluster's ``conb_1``, low, except the flip-flops'
``RESET_B``, which is tied high so that a spare flip-flop is never held in
reset. ``SCE`` takes ``scan_en`` and ``SCD`` is left to the stitch. Gates and
the tie cell carry dont_touch. Flip-flops do not, because a dont_touch flop
stops the tree builder. Each spare flip-flop hangs on the ungated root net of
its domain, the output of ``u_core_clock_mux`` or of ``u_apb_clock_mux``
(around ``apb_regs``), before the chains are stitched. The tree builder then
balances it as a base sink, and the stitch chains it and counts it in the
chain balance. A spare flip-flop on a clock gate's net would keep the tree
stage from delaying that gate's LANE or CAPTURE registers, and one on an early
tap would sit at the MACRO latency.

Reach sets the count. Every logic cell must lie within 150 um (Manhattan) of a
cluster that holds each kind. The clusters are laid out so that every point of
the logic region, sampled every 20 um, has every kind of one cluster within
135 um, which leaves room for the cells that lie between the samples. Points
rather than the placed cells are covered, since the logic of the first global
placement still moves in the timing-driven one and in repair. A diagonal
lattice of 120 um pitch gives a diamond of about 28,800 um2 to each cluster,
about 55 clusters over the region's 1.6 mm2. The strips between the macros and
the die edge, the channels and the keep-out's edge cut the diamonds, and a
cover pass adds clusters there, so B0 holds 92 clusters (86 on clk_core, 6 on
pclk), 1,380 cells of 12,432 um2, 3.3% of the logic's cell area against a
first estimate of about 60 and 2%. The farthest logic cell from a kind is
140.1 um away (``mux2_1``).

A later fix is meant to change met1 to met3 and their vias only, so clusters
keep off the gcells whose met2 and met3 use is highest. The demand is read from
a probe global route of the first placement (met2 and met3 guide length per
10 um bin, averaged over the cluster's footprint and a ring of one bin), and
weighted three times within 150 um of a channel where two macros' pin edges
face each other closer than 200 um, since the probe ranked those channels low
against the routed layout. Lattice clusters move to the nearest spot below the
70th percentile of demand within 40 um, and the cover clusters, added after
the moves, to the quietest spot within 80 um that still covers their point.
The spare check reads the routed use at each cluster against every 10 um bin
of the logic region, and no cluster may lie above the 95th percentile. The
highest lies at the 92.9th. The weighting was chosen on B0's own routed
layouts, so a change of placement can move a cluster back over the line.

Spares are placed on legal sites after the first global placement, ahead of
the stitch, and held fixed, so that legalization moves the logic around them
and the spare map stays true.

Decap
-----

Decap cells fill whitespace after the tree, its repair and the capture
balance, ahead of global routing, and filler takes what remains. Each
``decap_N`` holds one ``pfet_01v8_hvt`` of W = 0.87 um and one ``nfet_01v8`` of
W = 0.55 um with a common L. The kit's model bins give an oxide of 4.23 nm
for the pfet and 4.148 nm for the nfet, so Cox is 8.163 and 8.325 fF/um2 and a
cell holds (8.163 x 0.87 + 8.325 x 0.55) x L = 11.68 fF/um x L of gate in
inversion, with no overlap or fringe.

.. list-table::
   :header-rows: 1

   * - cell
     - L (um)
     - gate (fF)
     - area (um2)
     - fF/um2
   * - ``decap_12``
     - 4.73
     - 55.3
     - 15.01
     - 3.68
   * - ``decap_8``
     - 2.89
     - 33.8
     - 10.01
     - 3.37
   * - ``decap_6``
     - 1.97
     - 23.0
     - 7.51
     - 3.07
   * - ``decap_4``
     - 1.05
     - 12.3
     - 5.00
     - 2.45
   * - ``decap_3``
     - 0.59
     - 6.9
     - 3.75
     - 1.84

The logic switches C = P / (V^2 f) per clk_core cycle, where P is the
internal and switching power of sign-off's power report by instance on the
workload, V = 1.8 V and f = 83.33 MHz, so 1 mW is 3.70 pF. Release 3.0's
standard cells switch 15.3 mW, or 56.7 pF per cycle. The first estimate of
110 pF took the macros' stated 34 mW off the block's 63.6 mW, but the report
holds only 14.2 mW of macro power from Liberty.

The target is at least 10 times the switched capacitance in every window of
about 200 by 200 um over the logic region (the core less the macros with their
halo and the keep-out), with macros left out of both sides. That is about
0.56 nF for the block, 0.15 mm2 of ``decap_12``, but the switching is not
spread evenly. West of the profile stack, where the code NCO, its early taps
and the upper tree levels sit, a window needs about 0.76 of its own logic
area in decap. Decap is therefore placed by demand, estimated per 50 um bin
from cell classes (clock cells, NCO registers, other registers, lane
registers, other logic) whose switching per um2 comes from release 3.0's power
report, and each row keeps a share of its free sites for the post-route
repair:

- half of each free stretch of up to 20 um in ordinary bins, or a fifth where
  demand needs more, and at least 8 sites in one piece (room for a delay cell);
- a fifth in the lane array;
- a tenth, at least 4 sites, in bins whose demand exceeds that, that hold a
  clock driver of drive 16, or that hold or touch NCO registers;
- 12 free sites on each side of every clock cell, since the routed skew trim
  resizes them and adds delay cells beside them (without it, delay cells
  landed up to 163 um away and the NCO group missed its plan);
- 10 um around every spare cluster, for a metal fix's buffers.

Decap stays placed and dont_touch, so repair never removes it and the
legalization after repair may shift it. B0 holds 48,752 decap cells of
539,225 um2, 1.87 nF, 28 times the logic's 66.7 pF per cycle over the logic
region, and the least window holds 11.5 times (west of the profile stack).
The floorplan check, utilization and the placed-cell count take the logic and
its buffers only, and spares and decap are reported apart. A global
placement density of 0.40 in place of 0.50 leaves the band about 0.41 of
cells in its densest window after the tree against 0.51, and cost at most 85
ps at placement (the fold into ``din0``).

Clock slew at the typical corner
--------------------------------

Release 3.0's clock pins reached 146 ps at tt against 150 ps, where release
1.0 reached 123 ps. The worst were the NCO registers behind the early tap
``u_code_nco_nco1`` and the WRITE taps. The routed skew trim picks each
cluster's delay chain and tap driver for latency, and its only bound on the
edge was the tree's target of 0.25 ns at ss. The typical corner's edge is
about 0.61 of the slow one's, so that bound allows about 153 ps at tt. The
release's taps came 0.11 to 0.22 ns early, and the trim put delay cells in
front of drivers of drive 16. The compact's came only 0.03 to 0.08 ns off, and
the trim tuned them by shrinking the tap driver to ``clkbuf_4`` (238.6 ps at
ss, 146 ps at tt on 10 pins).

B0 bounds the trim at 0.22 ns at ss (about 134 ps at tt) and keeps the tree's
own target. Release 3.0's layout rebuilt with the bound kept ``clkbuf_16`` on
the NCO tap and read 134 ps at tt. A tree built to 0.22 ns as well spread the
base sinks of B0's placement to 3.216 ns against 3.038 ns, so the tree's
target stays 0.25 ns.

Slew at sign-off
----------------

B0's first build read 0.86 ns at ss on one net against the limit of 0.75 ns:
the 740 um wire from the buffer of ``scan_in[7]`` to the first flop of the
pclk chain, a spare near ``apb_regs``. The closure's slew step, in the
router's timer on the same extraction, read it under its margin of 0.65 ns and
left it. B0's closure therefore ends with a step of its own that takes the
drivers of nets with a pin over 0.65 ns from the open timer, which reads as
sign-off does, and sizes each buffer or inverter to drive 16. It sized one
``buf_4`` to ``buf_16``, and the open timer then read no net over the margin.

Flow and sign-off
-----------------

The flow's final report read +0.511 ns of setup at registers on release
3.0's layout against sign-off's +0.890 ns. Two causes made the gap:

- Extraction. The final stage extracted in its own session without
  sign-off's cut resistances and process corner, with 9% more wire
  capacitance at ss (305.4 against 280.0 pF). With that SPEF, sign-off's own
  method reads the registers at +0.673 ns.
- The session. Both corners were loaded in one session and the constraints
  were read before the parasitics, so the port budgets counted from another
  reference register, and the router's timer gives a port path that counts
  from a reference pin no reconvergence credit. The least figure was a port
  path, ``accumulator[12]`` to ``scan_out[1]``, at +0.511 ns, which sign-off
  reads at +1.035 ns.

The final stage now extracts the DEF with the extraction settings of the
hand-off views, which equal sign-off's SPEF but for its date line, and times
each corner in a session of its own in the open timer, the parasitics read
before the constraints. On release 3.0 it reads sign-off's hold and slew
exactly (+0.617 and +0.153 ns at ss and ff, 146 ps at tt) and the
critical-path report's +0.890 ns of setup at registers. On B0's layout of run
16 it reads +0.815 ns, +0.498 and +0.146 ns and 139 ps, the same figures as
sign-off and the critical-path report.

The critical-path report read capture hold at ff 27 ps below sign-off's
(+0.072 against +0.099 ns, ``apb_pwdata[8]`` into ``lock_tol[8]``). Its
parasitics were sign-off's. Reading the constraints before them moved the
reference register and took 2 ps. The other 25 ps was the router's timer,
which gives that port path no reconvergence credit (0.116 ns). The report now
reads the DEF in the open timer, parasitics first, and reads +0.099 ns on
release 3.0 and +0.108 ns on B0, as sign-off does. Sign-off was not shown
wrong, so the capture constraints are unchanged.

Compact stepping B1
===================

Release 3.2, signed off in run 17 as ``ranging_channel_compact_b1``, is a
metal-only fix of B0. Its ECO (``eco/b1/metal.mk`` with the scripts and patches
it names) runs at commit 37a547d, since the level now builds release 3.4. ``DLL_CFG`` and ``LOCK_CFG`` reset to the settings with which the
testbench tracks (Loop and lock settings), and ID reads version 0x02
(0x524E0230). Every other register, reset value and behaviour is B0's. B1 takes
B0's slot at the top with the same pins, outline, abstract and clock tree. The
model's full-period run at the new settings and ``LOCK_TOL``'s margin against
it are given in Loop and lock settings.

The fix is an ECO on B0's routed database as ``make`` rebuilds it. Its first
step compares the rebuilt B0 with the digests of the B0 that was released (run
16: final DEF 7f151705, hand-off GDS 1571bf76 and each GDS layer, committed as
text), and stops on a mismatch. No cell is added, removed, moved or resized,
filler and decap included. The new logic is made from B0's spare cells and
the existing cells' pins, and only wires and vias on met1 to met3 change.

Registers stored inverted
-------------------------

A flip-flop cannot change its reset kind in metal. Each register bit whose
reset value changes therefore stores the complement: one spare inverting cell
goes between its functional D net and its D pin, and a second drives all of
its former Q loads (the read multiplexer, the configuration word into
``cdc_handshake`` and its own hold path). Its scan input and the scan
connection from its Q to the next flop stay as they are, so shift is
unchanged and capture sees the complement of the functional value.

A cell takes the inverted input on the pins that keep it a plain inverter,
and its other inputs stay on the cluster's ties: the inverter on A, NAND2 and
NOR2 on both inputs, the AOI21 on B1, the OAI21 on A1 and B1, the XNOR2 on A
with B low and the XOR2 on A with B moved to the high tie. The Q sides are
chosen first, since each drives three loads, and only from inverters and
NAND2s, whose weaker edge has one transistor or two in parallel. Each spare
is the free one whose estimated wire (the distances to the driver and the
loads) weighed by the kind's weaker edge is least. A first choice by
distance alone put an XNOR2 and a NOR2 on long Q nets, which read 0.87 and
0.78 ns of slew at ss against the limit of 0.75 ns.

.. list-table::
   :header-rows: 1

   * - bit
     - reset B0 to B1
     - D side
     - Q side
     - scan path kept to
   * - ``dll_kp[2]``
     - 1 to 0
     - ``spare_c68_inv0`` (inv_1)
     - ``spare_c68_inv1`` (inv_1)
     - ``dll_len[0]``
   * - ``dll_ki[1]``
     - 1 to 0
     - ``spare_c64_aoi0`` (a21oi_1)
     - ``spare_c64_inv0`` (inv_1)
     - ``threshold[9]``
   * - ``dll_ki[2]``
     - 0 to 1
     - ``spare_c52_inv1`` (inv_1)
     - ``spare_c52_inv0`` (inv_1)
     - ``threshold[10]``
   * - ``dll_len[0]``
     - 0 to 1
     - ``spare_c83_nand0`` (nand2_1)
     - ``spare_c83_inv0`` (inv_1)
     - ``lock_tol[16]``
   * - ``lock_tol[5]``
     - 0 to 1
     - ``spare_c69_xor0`` (xor2_1)
     - ``spare_c69_inv1`` (inv_1)
     - ``threshold[13]``
   * - ``lock_tol[6]``
     - 0 to 1
     - ``spare_c69_nor1`` (nor2_1)
     - ``spare_c69_inv0`` (inv_1)
     - ``freq_nom[6]``
   * - ``lock_tol[9]``
     - 0 to 1
     - ``spare_c64_nor0`` (nor2_1)
     - ``spare_c64_inv1`` (inv_1)
     - ``core_word[5]``
   * - ``lock_tol[11]``
     - 0 to 1
     - ``spare_c52_nand0`` (nand2_1)
     - ``spare_c64_nand1`` (nand2_1)
     - ``freq_nom[9]``
   * - ``lock_tol[12]``
     - 1 to 0
     - ``spare_c64_oai0`` (o21ai_1)
     - ``spare_c64_nand0`` (nand2_1)
     - ``core_word[116]``
   * - ``lock_tol[13]``
     - 0 to 1
     - ``spare_c69_oai0`` (o21ai_1)
     - ``spare_c69_nand0`` (nand2_1)
     - ``core_word[98]``
   * - ``lock_tol[14]``
     - 0 to 1
     - ``spare_c69_xnor0`` (xnor2_1)
     - ``spare_c69_nand1`` (nand2_1)
     - ``core_word[33]``
   * - ``lock_tol[15]``
     - 0 to 1
     - ``spare_c69_aoi0`` (a21oi_1)
     - ``spare_c83_inv1`` (inv_1)
     - ``core_word[122]``
   * - ``lock_count[0]``
     - 0 to 1
     - ``spare_c57_nand0`` (nand2_1)
     - ``spare_c57_inv1`` (inv_1)
     - ``spare_c83_flop0``
   * - ``lock_count[1]``
     - 0 to 1
     - ``spare_c83_nor1`` (nor2_1)
     - ``spare_c83_nand1`` (nand2_1)
     - ``freq_nom[28]``
   * - ``lock_count[2]``
     - 1 to 0
     - ``spare_c57_nand1`` (nand2_1)
     - ``spare_c57_inv0`` (inv_1)
     - ``freq_nom[26]``

The two words change by 0x00010604 (``DLL_CFG``) and 0x0700FA60
(``LOCK_CFG``). The core's copy in ``acq_ctrl`` keeps its reset value
(Configuration).

ID bits 8 and 9
---------------

Synthesis folded ID's constant into the read multiplexer. The ECO finds the
ID decode among the nets ahead of the read gates of ``apb_prdata[8]`` and
``[9]`` by evaluating every one of the 1,024 words: the net ``_02280_`` is
true at word 0 alone. A spare MUX2 for each bit, selected by the decode,
passes the bit's local read data elsewhere and a tie at word 0. Bit 8's local
data net (``_02301_``) reads 1 at the ID address and takes the low tie.
Bit 9's is driven by an ``a221oi_1``, which has no output stage and read
1.19 ns of slew at ss on the wire to the cluster, so its mux goes on that
gate's lone OR input ``C1`` (``_02304_``), which reads 0 at the ID address and
takes the high tie.

.. list-table::
   :header-rows: 1

   * - bit
     - B0 to B1
     - spare
     - net taken
     - into
     - at word 0
   * - 8
     - 1 to 0
     - ``spare_c69_mux0``
     - ``_02301_``
     - ``_25881_/A1``
     - low tie
   * - 9
     - 0 to 1
     - ``spare_c64_mux0``
     - ``_02304_``
     - ``_25884_/C1``
     - high tie

Spares and layers
-----------------

The fix takes 32 spares from six clusters around ``apb_regs``: c52 (3), c57
(4), c64 (8), c68 (2), c69 (10) and c83 (5), of which 12 inverters, 9 NAND2, 3
NOR2, 2 AOI21, 2 OAI21, 1 XNOR2, 1 XOR2 and 2 MUX2. Dont_touch is cleared on those
spares and on their clusters' tie nets only, by name from the spare map, and
set again after the edits. No repair, resizing or buffering command runs.

The router takes up and moves the wires of nets next to those that it routes,
the clock trunks and met4 too, whatever their wire type. The 71 changed nets
are therefore routed in a session of their own from the edited DEF, in which
every other net is held as special wiring of the same shapes, with met1 to
met3 as the only routing layers and antennas cured by layer changes alone.
Their wiring is spliced into the edited DEF. The 73 changed nets are the
registers' D and Q nets, the 32 new nets, the low ties of the six clusters
and the high ties of c64 and c69, the ID decode and the two nets that the
muxes take. They
take 5,564 um of wire (188 on met1, 3,047 on met2, 2,328 on met3) and 900
vias, with no antenna violation. No repair runs, so the final stage reads
every changed net on sign-off's extraction at ss and stops on one above 95%
of its slew or capacitance limit. The highest is ``b1_lock_tol_15_value``,
at 0.65 ns of slew (87% of 0.75 ns).

The mask list compares B1's hand-off GDS with the released B0's digests layer
by layer. mcon, met1, via, met2, via2 and met3 change, so B1 remakes six
masks. The li1 layer's GDS shapes differ too, because each new mcon via is
drawn with its li1 enclosure, but the enclosures lie inside the cells' own
li1, and the merged li1 geometry equals B0's. met4, via3, via4 and met5 and
every base layer are B0's.

Timing of the fix
-----------------

Each Q net lost most of its load to the new inverter, so its clock-to-Q got
faster while it still drives the next flop's scan input. Shift hold at ff on
the fifteen scan paths, with sign-off's extraction, reads +0.208 ns at the
worst (``lock_tol[9]``, +0.200 ns on B0). The largest loss is 48 ps, on
``lock_count[2]`` (+0.333 to +0.285 ns), so no path needed a detour or a spare
buffer. The D-side inverters add delay to the functional paths, which run on
pclk at 50 ns.

Compact stepping B1, release 3.4
================================

Release 3.4 is B1's function with six control fixes, placed and routed again
from its RTL at the level ``ranging_channel_compact_b1`` with B0's settings
(``make b1_finish``). Every mask is new. The outline, pins, pin order and
abstract are B0's, and the pins are placed from a plan of B0's final DEF
(``compact/b0_pins.txt``), so release 3.4 takes B0's slot at the top. The
netlist, clock tree, scan chains, spare clusters and decap are its own. The
register map, reset values and ID (0x524E0230) are release 3.2's. Release 3.3
(run 18) had the first five fixes and is replaced by release 3.4.

Control fixes
-------------

Each fix makes the block keep a rule of this specification or of the Ranging
channel interface that earlier releases break. The RTL changes are
``eco/b1/rtl_fixes.patch`` and ``eco/b1/rtl_threshold.patch`` on B1's
sources. The first five cases fail on release 3.2's RTL and ``cut_threshold``
on release 3.3's (``make b1_fix_faults``).

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - case
     - earlier release
     - release 3.4
   * - ``clear_race``: ACQUIRE applied on the edge on which a clear ends
     - Release 3.2: the clear state takes the ``clear_done`` of the sweep
       that ended, so the new clear goes straight to acquire and folds while
       it writes all six banks.
     - ``clear_done`` counts only when ``restart`` is low, so the command's
       own clear runs its 240 cycles first (Clear).
   * - ``resolver_stop``: STOP applied on the edge on which the resolver ends
     - Release 3.2: the state goes idle with no load, but ``acq_done`` is set.
     - The end of the resolver counts only when no command comes in its
       cycle, so no flag changes (Acquisition and tracking).
   * - ``offset_hold``: ``OFFSET`` and ``SUBCHIP`` read during resolve
     - Release 3.2: they show the resolver's working registers, and a command
       that ends the resolve leaves the stopped search's values.
     - Registers of their own load with ``acq_done``.
   * - ``peak_flag``: PEAKn bit 16 after a new ``THRESHOLD``
     - Release 3.2: the flag compares the held maximum with the new
       acquisition's threshold in every cycle.
     - The flag is set with the maximum.
   * - ``cut_peak``: a command that cuts the last dwell's correlation
     - Release 3.2: the word in the saturate stage is written one edge after
       the command, but never reaches the peak search.
     - The abort gates that write-back and the overflow that it would set.
   * - ``cut_threshold``: an ACQUIRE that cuts the last dwell's correlation
     - Release 3.3: the search compares a word with the configuration copy of
       ``THRESHOLD`` when it takes the word, two edges after
       ``result_valid``. The ACQUIRE replaces that copy, so the words written
       in the cycle before the command and in its cycle are flagged against
       the new threshold.
     - The search copies ``THRESHOLD`` when it starts and compares every
       word with that copy, so the flag is set against the threshold of the
       acquisition that found the maximum.

Scan enable in capture
----------------------

Capture mode at this level (``constraints/capture_scan_en.sdc``) has no case
analysis on ``scan_en``. Its budget is the scan ports', 0 to 8 ns after a
``scan_clk`` edge, counted from the mean arrival of the core tree, so its
fall before the capture edge and its rise before the next shift edge are
timed to every SE pin and every clock gate's SCE pin at ss and ff. Functional
and shift mode hold it at 0 and 1 by case analysis, as before.

On the routed layout sign-off reads the ``scan_en`` paths with +24.771 ns of
setup slack and +0.590 ns of hold slack at ss, and +29.187 ns and +0.143 ns at
ff. The closure stage's hold repair in capture mode at ff added 86 cells (66
on B0).

Layout
------

The new netlist moves the pin placer's choices, so the floorplan places the
pins from a plan of B0's final DEF (``make b1_pins``), and sign-off's frozen
check holds them to B0's. The routed-tree trim may take out a leaf buffer that
drives a late clock gate alone (``CLOCK_TRIM_BYPASS``, set for this level
only), which keeps the CAPTURE group within 150 ps of its plan.

The spare clusters and decap are placed by B0's rules with two changes, both
set for this level only. The first (``SPARE_FREE_BINS``) averages the demand
around a spot over the bins off the macros and the keep-out, because the bins
on a macro carry no demand and made spots beside a macro edge look quiet. The
layout holds 92 clusters of 1,380 cells (12,432 um2) with every logic cell
within 142.2 um of each kind.

The second (``DECAP_TOPUP``) adds decap after the closure. The decap stage
ahead of global routing rates switching by cell area and class. West of the
profile stack, where the profile macros' four WRITE taps and two ``clkbuf_16``
leaf buffers lie, those figures read window c7r3 (x = 1,392 to 1,589 um, y =
592 to 786 um) at 1.45 pF per cycle against the 2.18 pF of sign-off's power on
the workload: the registers 1.9 times low, the clock drivers of drive 8 and 16
1.4 times, the macro taps 1.6 to 2.4 times and the two leaf buffers about 3
times. That uses up the stage's margin of 1.5, and with the free sites that
the stage keeps for repair, its decap alone leaves the window under the
check's 10 times. The top-up stage (``flow/topup.tcl``) reads the open timer's
power by instance on the closed layout, extracted with sign-off's settings at
the typical corner, with default activities. On run 19's layout those read the
clock cells within 4% of sign-off's figure in total, and the registers and
other logic 2.5 and 1.5 times high. The stage fills free sites of each window
of the decap check with decap until the window holds 15 times that charge (the
decap stage's target with its margin) or has no room left. Clock cells keep no
clearance here, since the routed trim is done, and spare clusters keep their
10 um. It adds 21,767 decap cells (164,550 um2) in 25 windows and no wire. The
layout holds 70,567 decap cells of 702,973 um2, 2.37 nF, and the least window,
c7r3, holds 15.4 times its switched charge.

One cover cluster, c68 at x = 1,384 um and y = 991 um west of the profile
stack, lies at the 95.9th percentile of routed met2 and met3 use, above the
95th that the spare check allows. That check fails on release 3.4, and the
miss stands on the testbench's pending list. The west end of the profile
stack's north channel and the band along the stack's west edge carry the
block's densest met2 and met3. In each of four routed B1 layouts that we read,
every sample point there had a spot within 135 um below the 95th percentile,
but which spots those were changed with the placement. No spot near the
channel's west end stayed below the 95th in all six layouts read (B0's and
five of B1's). Three ways of placing the clusters were tried, and each missed
(record of run 19):

- Demand from a timing-driven placement in place of the first one left one
  cluster at the 97.5th percentile.
- Demand from the routed use of an earlier B1 layout left one cluster at the
  96.5th. The map of another layout left two clusters above the 95th and a
  logic cell 151.6 um from a spare.
- The bins off the macros alone, as released, leave one cluster at the
  95.9th.

Targets
=======

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - setup
     - ss_100C_1v60, 5% OCV, 0.36 ns uncertainty
   * - hold
     - ss_100C_1v60 and ff_n40C_1v95, 50 ps uncertainty
   * - samples
     - input delay 5.4 ns max, 0.5 ns min, to clk_core
   * - code outputs
     - output delay 4.8 ns, to clk_core
   * - APB
     - input and output delay 25 ns, to pclk
   * - clk_core insertion delay
     - 3.5 ns or less
   * - skew
     - 0.6 ns or less outside the groups, offsets within 150 ps of plan
   * - hold buffers
     - under 8% of standard-cell area
   * - fold read-add-write
     - 4 cycles or less, no bypass
   * - correlation
     - all 616 phases inside the shortest dwell in use (4,096 cycles at 24
       lanes or more, ``DWELL_MIN`` below)
   * - dropped samples
     - none at one sample every four cycles
   * - static IR drop
     - 3% or less per rail
