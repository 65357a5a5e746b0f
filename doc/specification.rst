Kamet-PIMC specification
========================

Kamet-PIMC cancels the passive intermodulation (PIM) that the four transmit
branches of a 4T4R FDD radio unit leak into its four receive branches. It forms
eight third-order cross-antenna kernels ``x_a * x_b * conj(x_c)`` from each
transmit sample, keeps 64 lags of them in four replicated history SRAMs, and
subtracts from every received sample a short adaptive filter over the kernel
blocks that a background scanner finds strongest. The block is one flat ASAP7
hard macro clocked at 1.0 GHz, with nine SRAMs and about 118,000 cells (the
first estimate of 50,000 is corrected under Floorplan).

This document is the functional specification and the plan. The ports, the
register map and the outcome of every contention are in the *Kamet-PIMC
interface* document. The reference model (``tb/pimc_model.sv``) follows this
document bit for bit, and the testbench compares every corrected sample with
it.

Notation
--------

Every sample is complex, with the real part on the ``_i`` bus and the imaginary
part on the ``_q`` bus, both signed two's complement integers. All arithmetic
below is on those integers. The following operators are used, each applied to
the real and imaginary parts separately:

``rne(v, s)``
   ``v / 2**s`` rounded to the nearest integer, ties to the even integer. For
   ``s = 0`` it is ``v``.

``sat(v, w)``
   ``v`` limited to the signed range ``[-2**(w-1), 2**(w-1) - 1]``.

``k8(v)``
   ``sat(rne(v, 4), 8)``, the narrowing of a 16-bit kernel to 8 bits.
   For example 0x0018 becomes 2 and 0x07F8 becomes 127.

Products of complex numbers are exact:
``(a * b).i = a.i*b.i - a.q*b.q`` and ``(a * b).q = a.i*b.q + a.q*b.i``.
``conj(a)`` negates the imaginary part. ``|a|2`` is ``a.i**2 + a.q**2``.

Every narrowing in the datapath uses ``rne`` followed by ``sat``. Divisions
that form a reciprocal or a score are defined with ``floor`` and are not
narrowings.

Formats
-------

.. list-table::
   :header-rows: 1

   * - quantity
     - width (bits, each part)
     - binary point
   * - transmit sample ``x``
     - 12
     - Q1.11
   * - receive sample ``rx``, estimate ``est``, corrected sample ``cor``
     - 16
     - Q1.15
   * - kernel ``K``
     - 16
     - Q3.13
   * - 8-bit kernel operand ``k8(K)``
     - 8
     - Q-1.9
   * - coefficient ``c``
     - 16
     - Q1.15
   * - estimate accumulator
     - 36
     - Q8.28
   * - scanner correlation accumulator ``A``
     - 36
     - Q12.24
   * - scanner kernel power accumulator ``P``
     - 26 (unsigned)
     - Q8.18

Sample index
------------

The core counts slots from 0 after each core reset. Slot ``n`` consumes
transmit sample ``n`` of all four branches, and receive sample ``n`` of branch
``b`` is paired with it. Both sources must restart with the core: after a core
reset the first transmit samples and the first receive samples accepted are
sample 0. All behaviour below is stated per sample index, so that the corrected
output is a function of the input samples and of the indices at which
configuration transfers took effect, never of stall timing.

Kernel generator
----------------

The triple table holds eight entries ``(a_k, b_k, c_k)`` of branch numbers.
For slot ``n`` and entry ``k``::

   p = x_a[n] * x_b[n]                     25 bits
   q = p * conj(x_c[n])                    38 bits
   K[n][k] = sat(rne(q, 20), 16)

The table in effect at slot ``n`` is used. The eight kernels of sample ``n``
form the 256-bit history word ``n``, kernel ``k`` in bits ``[32k+31 : 32k]``
with the real part in the lower half.

The operands of kernel ``k`` are registered in the cycle before its issue.
For kernel 0 that is the cycle that decides slot ``n``, so the generator
takes them from the holding registers and from the table that the decision
puts in effect, which is the pending image's table when a transfer is
applied in that cycle.

Transmit level
--------------

The scanner and the update lane see the kernels through ``k8``, which keeps
bits 4 to 11 of the Q3.13 kernel. They work with transmit signals of
Gaussian-like statistics, such as an OFDM carrier, from -13.5 dBFS to -6 dBFS
complex RMS, that is with each part from 0.15 to 0.35 of full scale RMS. Over
that range the scanner finds, and the update lane cancels, PIM from blocks
whose coefficients reach 0.37 of full scale, and the selector settles on the
stronger blocks where their powers differ by more than the hysteresis margin,
within the first rescan at -6 dBFS and within three at -13.5 dBFS. Two such
blocks give about -45 dBFS of received PIM at -13.5 dBFS and about -23 dBFS
at -6 dBFS.

Near the low end an 8-bit cross kernel has an RMS of about 2 LSB, the scores
are coarse, and a block that has just been swapped in converges slowly. A
block about 1.5 dB weaker than an active one can then displace it for one
rescan before the stronger block returns. Below -15 dBFS the blocks are no
longer found reliably. Above -6 dBFS more of the 8-bit kernels saturate. The
coefficients still converge, because the estimate uses the full 16-bit
kernels, but a candidate's score, formed from the clipped kernels, then
overstates its power against an active block's energy, so blocks within
about 3 dB of each other can swap back and forth at every rescan.

History
-------

``H(m, k)`` is kernel ``k`` of sample ``m`` as the history holds it. After a
core reset the four history SRAMs are cleared, so ``H(m, k) = 0`` for
``m < 0``. Word ``m`` lives at address ``m mod 64`` in all four SRAMs.
While the carrier is muted the history is not written (see *Mute*), and the
estimate is forced to zero until the history has been refilled, so stale words
are never used.

Active set and coefficients
---------------------------

A block is four consecutive lags ``4j .. 4j+3`` (``j`` = 0 to 15) of one kernel
``k`` for one branch ``b``. There are 512 blocks, with the block number
``blk = 16k + j`` within a branch. A candidate is one (branch, kernel, lag):
2,048 in all.

Each branch has two active blocks, in slots ``s`` = 0 and 1, and four
coefficients ``c[b][s][i]`` for each, where tap ``i`` covers lag ``4j_s + i``.
After a core reset slot ``s`` of every branch holds kernel ``s`` at ``j = 0``,
every coefficient is zero, and the generation count of every branch is zero.
The generation count of a branch increases by one at each swap.

Estimate
--------

For slot ``n`` and branch ``b``, with the active set and coefficients in effect
at slot ``n``::

   acc = sum over s in {0,1}, i in {0..3} of c[b][s][i] * H(n - 4j_s - i, k_s)
   est_b[n] = sat(rne(acc, 13), 16)

A tap at lag 0 takes ``K[n][k_s]`` from the kernel generator. While ``n`` lies
in a muted span (see *Mute*), ``est_b[n] = 0``.

Coefficients change only between slots, so one estimate never mixes two
coefficient sets. Each tap's coefficient is read in the same cycle as its
kernel and travels with it through the multiplier, so the pairing holds across
a stall as well.

Receive path
------------

For each branch the corrected sample and the residual are::

   cor_b[n] = sat(rx_b[n] - est_b[n], 16)     if branch b is enabled at slot n
   cor_b[n] = rx_b[n]                         otherwise
   r_b[n]   = cor_b[n]

Receive sample ``n`` of a branch is accepted only once slot ``n`` has started,
and, if the branch is enabled at slot ``n``, only once ``est_b[n]`` is in the
branch's estimate FIFO. A disabled branch therefore passes samples through and
keeps counting them, so its index stays aligned with the transmit stream.

The estimate FIFO of each branch holds four entries, each tagged with its
sample index. An estimate is written only for slots at which the branch is
enabled. A branch that is disabled while some of its enabled samples are still
outstanding keeps those estimates, and those samples are corrected when they
arrive.

Slot schedule
-------------

Slot ``n`` starts when all of the following hold:

* transmit sample ``n`` is held for every branch,
* for every branch enabled at slot ``n``, receive samples up to ``n - 3`` have
  been accepted (for ``n >= 3``),
* the core is out of reset and the SRAM clear has ended.

Otherwise the sequencer stalls every pipeline for a cycle and tests again. The
decision is made one cycle ahead and registered. A pending configuration
transfer is applied in the cycle in which the decision is made, either the last
cycle of the previous slot or a stall cycle, and the decision uses the
configuration that the transfer brings. The index of effect is ``n``. A
transfer therefore never waits for a slot that only it can release, such as the
disabling of a stopped branch.

Stalls occur only between slots. A slot is 16 active cycles, numbered by the
phase ``p`` = 0 to 15. With inputs always offered no slot stalls, so the core
takes one sample every 16 cycles. At 61.44 Msps a sample arrives every 16.28
cycles, and the sequencer stalls about once every 3.6 slots.

The table gives the work of slot ``n`` by phase. Branch ``b`` belongs to MAC
lane ``b / 2`` and uses the even phases if ``b`` is even, the odd ones if odd.
Tap position ``t`` = 0 to 7 of a branch covers block slot ``t mod 2`` and tap
``i = 3 - t/2``, so every branch reads its taps from the highest lag down, and
any tap at lag 0 falls in position 6 or 7.

.. list-table::
   :header-rows: 1

   * - phase
     - work
   * - 0
     - transmit sample ``n`` taken from the four holding registers; residuals
       ``r[n-3]`` latched for the update lane and the scanner
   * - ``k`` (0 to 7)
     - kernel ``k`` issued into the triple multiplier; ``K[n][k]`` is in the
       kernel register from phase ``k + 5``
   * - ``2t + (b mod 2)``
     - tap ``t`` of branch ``b``: history SRAM ``b`` read at ``(n - lag) mod 64``
       (or the kernel register at lag 0), coefficient read
   * - 12
     - history word ``n`` written to the odd SRAMs (1 and 3)
   * - 13
     - history word ``n`` written to the even SRAMs (0 and 2)
   * - 14
     - scanner read of the odd SRAMs
   * - 15
     - scanner read of the even SRAMs
   * - phase 15 of slot ``n``, then slot ``n+1`` phases 0 to 8
     - multiply, accumulate and round; ``est_b[n]`` enters the FIFO of branch
       ``b`` by phase 8 of slot ``n + 1``

History SRAM ``b`` thus gives eight MAC reads, one write and at most one
scanner read in each slot, eleven of the sixteen cycles, against the budget of
one write and fifteen reads. The scanner read follows the write, so a scan at
lag 0 reads sample ``n`` itself. During a stall every SRAM repeats its last
access, because the SRAM drives unknown read data after a cycle with its enable
low, and the read register captures only in active cycles.

Update lane
-----------

The update lane adapts branch ``b = m mod 4`` with the residual ``r_b[m]`` in
slot ``m + 3``. Its operands are those of ``est_b[m]``: for tap ``t = 4s + i``,
the coefficient ``c_t`` that ``est_b[m]`` used and ``x_t = k8(H(m - 4j_s - i,
k_s))``. The proportionate gains and the normalizer need no error, so they are
formed in slots ``m`` to ``m + 2``::

   mag_t = min(32767, max(|c_t.i|, |c_t.q|))
   g_t   = (mag_t >> 3) + G0                        13 bits
   N     = sum over t of g_t * |x_t|2                31 bits
   N'    = rne(N, 12) + DELTA + 256
   R     = floor(2**32 / N')                         25 bits

and in slot ``m + 3``::

   u     = sat(rne(r_b[m] * R, 20), 16)
   v_t   = sat(rne(g_t * conj(x_t), 5), 16)
   w_t   = v_t * u
   d_t   = rne(w_t, 10 + MU)                        20 bits
   c_t   = sat(c_t + d_t, 16)

The new coefficients are in effect from slot ``m + 4``. The step size is
``2**-MU``. The scale is that of normalized LMS with the gains folded into the
normalizer, ``d = 2**-MU * g * conj(x) * r / (N / 512)``, with ``u`` and ``v``
narrowed to 16 bits so that one 16-bit complex multiplier serves each tap. An
update is made only if residual ``m`` is live (see *Mute*), branch ``b`` is
enabled at slots ``m`` and ``m + 3``, and adaptation is enabled at slot
``m + 3``. ``MU`` is the value in effect at slot ``m + 3``. ``G0`` and
``DELTA`` enter the gains and the normalizer, which are formed before the error
arrives, so they are the values in effect at slot ``m``. Each new ``q`` is
limited to 65535.

Each set of operands carries the generation count of its branch. If the block
of tap ``t`` has been swapped out since ``est_b[m]`` (see *Selector*), the
update goes to that block's parked copy, not to the block that now holds the
slot.

Scanner
-------

The scanner has ``SCAN_LANES`` lanes (``L``), each with sixteen complex
correlators. A window is ``2**W`` consecutive residual indices, aligned to a
multiple of ``2**W``, with ``W`` from 7 to 10 as in effect at the slot whose
index is the residual's. The scan step ``s`` is 0 after a reset and advances,
modulo ``128 / L``, at every live residual index ``m > 0`` that starts a
window. A window that starts in a muted span keeps the step and is discarded,
so the blocks of its lags are decided only after those lags have been scanned
again. In step ``s``, lane
``j`` covers the group ``g = s*L + j``: lag ``lag = g / 2``, branches
``2*(g mod 2)`` and ``2*(g mod 2) + 1``, and all eight kernels. Two lanes cover
one lag of every kernel and branch per window, so a full rescan of the 2,048
candidates takes 64 windows, about 1.07 ms at 1,024 samples. The time scales
inversely with ``L``. The design is built with ``SCAN_LANES = 1``, the value
nearest the planned size at the first synthesis (run records r01 and r02), so
a full rescan takes 128 windows, about 2.1 ms at 1,024 samples.

Lane ``j`` reads history SRAM ``j`` at ``(m - lag) mod 64`` in slot ``m``,
rounds all eight kernels to 8 bits, and keeps them for slot ``m + 3``, when it
forms for each of its branches ``b`` and kernels ``k``::

   r'    = r_b[m] if branch b is enabled at slots m and m+3, else 0
   A[b][k] += r' * conj(k8(H(m - lag, k)))
   P[k]    += |k8(H(m - lag, k))|2

At the end of a counted window, for each correlator and kernel::

   a = sat(rne(A, W + 4), 16)
   p = rne(P, W)                                    0 to 32768
   S = 0 if p = 0, else min(65535, floor(|a|2 / (4 * p)))

``S`` is the power that the candidate alone would cancel, per sample, in units
of ``2**-20`` of full scale. A window is counted when it runs from a residual
that starts a window to one that ends it (``(m + 1) mod 2**W = 0``) under one
``W``, every residual in it is live, and the scanner is enabled in every slot
``m + 3`` that processes one of them. A window that is not counted is
discarded: it gives no scores.

Selector
--------

The selector keeps the score of every block in the score SRAM. The score of a
block is the sum, saturated at 65535, of the scores ``S`` of its four lags.
When a window's lag is a multiple of four the block's score starts again from
that lag's ``S``.

An active block leaves the residual uncorrelated with its kernel, so its
correlation says nothing of its strength. An active block is scored instead by
the power that its coefficients cancel. For every active block the core keeps
``q = rne(sum over its four taps of |c|2, 17)``, up to date with every update
and restore. At the end of a counted window, with the coefficients as they
stand after the last commit of the slot that processed the window's last
residual::

   E = min(65535, rne(q * p0[k], 11))

where ``p0[k]`` is the kernel power ``p`` of lane 0 for the block's kernel.

When a lane's lag is ``4j + 3``, the blocks ``(k, j)`` of each of its branches
are complete. A block is decided only if the four windows that scanned its lags
for its branches were all counted. For each such branch ``b`` the selector takes the eligible block
with the highest score that is not active in ``b`` (the lowest ``k`` on a tie),
and the active slot with the lower ``E`` (slot 0 on a tie). If the candidate's
score exceeds ``E + (E >> HYST)``, the candidate replaces that slot.
``HYST``, the active set and ``q`` are taken as they stand at the start of slot
``m_last + 4``, after the commit that ends slot ``m_last + 3``. ``q`` is
limited to 65535. While a swap of a branch is decided but not yet in effect,
which can happen only after ``W`` has been made shorter, the selector makes no
decision for that branch.

A swap decided at the end of the window whose last residual is ``m_last``
takes effect at slot ``n_s = m_last + 2**W + 4``, that is with the start of the
second window after it. The selector reads the eligibility of every branch that
it decides in slot ``m_last + 4``, reads the park SRAM words of the incoming
block in slot ``n_s - 2``, and writes those of the outgoing block in slot
``n_s + 3``. A host write that takes effect at index ``n`` is seen by a read
made in slot ``n`` or later. From slot ``n_s`` the slot holds the new block, with
its coefficients restored from the park SRAM of the branch. The outgoing
block's coefficients take the updates that are still in flight for it (at most
one, for residual ``n_s - 3`` to ``n_s - 1``), and are then written to the park
SRAM. The generation count of the branch increases at ``n_s``.

Park SRAM ``b`` holds every block of branch ``b``. Block ``blk`` takes words
``2*blk`` and ``2*blk + 1``; word ``2*blk + h`` holds tap ``2h`` in bits
``[31:0]`` and tap ``2h + 1`` in bits ``[63:32]``, each with the real part in
the lower 16 bits.

The score SRAM holds the scores in words 0 to 127 and the eligibility lists in
words 128 to 135. The selector writes only the scores. Block ``(b, k, j)`` has
the score number ``beta = (4j + b)*8 + k``; its
score is bits ``[16*(beta mod 4) + 15 : 16*(beta mod 4)]`` of word
``beta / 4``, and its eligibility bit is bit ``beta mod 64`` of word
``128 + beta / 64``. A bit of 1 makes the block eligible.

Mute
----

Setting the mute bit takes effect at the index ``M`` of its transfer, and
clearing it at the index ``U`` of its transfer. The span ``M <= n < U + 64`` is
muted:

* ``est_b[n] = 0``, so from ``rx[M]`` the receive path passes samples through,
  and exactly one corrected sample leaves for every received sample;
* residuals with an index in the span are not live: they make no update, and
  every scanner window that holds one is discarded;
* history words ``M`` to ``U - 1`` are not written.

Samples before ``M`` finish normally. The MAC lanes close after ``est[M-1]``
and the update lane and the scanner after the residual of ``M - 1``. The root
clock gates then stop the kernel generator, the history, the gather, the MAC
lanes, the scanner and the update lane. At unmute the gates open and the
pipeline valids and the operand delay lines are cleared, those of the update
lane and the scanner at slot ``max(U, M + 4)``, once they have processed the
residual of ``M - 1``. The estimate stays zero for 64 slots while the history
refills. ``U`` can be any index after ``M``. Coefficients, scores and the active set are
kept. The selector is not gated, so a swap already decided still takes effect
at its slot.

Configuration
-------------

The configuration is one image, held in ``hclk`` registers. A write to
``COMMIT`` or ``SRAM_CMD`` sends the whole image, as held data with a request
toggle that is synchronized into the core. The core captures the image at once
and applies it at the next slot boundary, in the cycle that decides whether
the slot starts, or at once if the sequencer is waiting between slots. It then
returns the status (the index of effect and any SRAM read data) with an
acknowledge toggle. The transfer that brought the image records the sample
index ``n`` of the slot that it preceded in ``CFG_INDEX``. Every field takes
effect at that index, and the model follows it.

After each reset of either domain the whole image is sent again. When the two
resets overlap, the image is sent once, after both have ended. Until it takes
effect after a core reset, the core runs the reset values of the register table
(*Kamet-PIMC interface*, Registers). A ``COMMIT`` or ``SRAM_CMD`` that arrives
before that image has been acknowledged is held in wait states and then sent
as a transfer of its own. A
transfer that has been sent takes effect exactly once, even if ``hresetn``
falls before it is acknowledged (see *Resets*). Within
the image the triple table is 48 bits, entry ``k`` in bits ``6k+5 : 6k`` with
``a`` in the lowest two bits, then ``b``, then ``c``.

An indirect access to macro number 5 to 7 makes no access, and its read
returns zero.

An indirect SRAM access travels with the image and is made in the cycle after
the image is applied, in the park or score SRAM that ``SRAM_ADDR`` selects.
The selector uses those SRAMs only in phases 2 to 13, and never across a stall,
so the access meets no access of the core.

Resets
------

Both resets are synchronous to their own clocks and active low.

``rst_n`` alone
   Every core register but the returned status (below) returns to its reset
   value, the sample index restarts
   at 0, and the nine SRAMs are cleared: the 64 history words in parallel
   within the 256 park and score words. ``tx_ready``, ``rx_ready`` and
   ``cor_valid`` are low from the cycle after the ``clk`` edge that samples
   ``rst_n`` low until the clear has ended, at power-on too. A transmit or
   receive sample whose transfer falls on that edge is discarded. A level that says the core is unavailable crosses into
   ``hclk``. While it is high an indirect SRAM access ends with an ERROR
   response, a ``COMMIT`` completes at once, and an acknowledge is not
   believed. Only the status that the core returns with an acknowledge is
   kept through the reset, until the next transfer is applied, so an
   acknowledge that is believed just before the level is seen returns its own
   status. When the level falls the register file sends the image again and
   sets ``STATUS.LISTS_LOST``. The eligibility lists were cleared with the score
   SRAM, so no block can be swapped in until the host has written them again.
   Both sources must restart at sample 0, and if sample 0 must run on the
   host's configuration, only once ``STATUS.BUSY`` reads 0.

``hresetn`` alone
   The register file returns to its reset values, with ``LISTS_LOST`` set, and
   sends that image once the reset ends. The reset leaves the request toggle
   as it is, so the reset itself neither makes nor withdraws a request.
   A transfer that was sent before the first cycle of the reset is captured,
   applied and acknowledged by the core exactly once. The core keeps its
   traffic, and the image of reset values takes effect after that transfer, at
   a recorded index. The AHB address-phase, ``ahb_hreadyout`` and ``ahb_hresp``
   registers take ``hresetn`` directly, so the first transfer after the reset
   is sampled.

The outcome for the transfer that ``hresetn`` meets depends only on how far it
has gone by the last cycle of the reset, not on the length of the reset. No
transfer is sent while ``hresetn`` is low.

.. list-table::
   :header-rows: 1

   * - transfer when ``hresetn`` is low
     - effect of the transfer
     - status of the transfer
   * - not sent (a ``COMMIT`` or ``SRAM_CMD`` in its wait states, including
       one that would be sent at the first edge of the reset)
     - none
     - none
   * - sent, with its acknowledge not yet synchronized into ``hclk`` by the
       last cycle of the reset (the request in the core's synchronizer, the
       image captured or applied, or the acknowledge in the register file's
       synchronizer)
     - once
     - ``CFG_INDEX``, ``CFG_COUNT`` and, for an indirect read,
       ``SRAM_RDATA`` take the status when the acknowledge arrives, and
       not before the fifth ``hclk`` edge after the reset
   * - sent, with its acknowledge synchronized into ``hclk`` by the last cycle
       of the reset
     - once
     - not returned, and the registers keep their reset values

In every case the image of reset values is sent once no transfer is in
flight. ``STATUS.BUSY`` reads 1 from the reset until that image has been
acknowledged, so ``CFG_INDEX`` and ``CFG_COUNT`` are the image's own once
``BUSY`` reads 0.
``CFG_COUNT`` counts every transfer applied since the last core reset, so the
count that the next acknowledge returns shows whether an interrupted transfer
took effect.

While ``rst_n`` is low, and until the SRAM clear has ended, the core's
acknowledge toggle loads the synchronized request toggle, so the end of a core
reset makes no acknowledge. While the core is unavailable the register file
returns its request toggle to 0, so the acknowledge follows it to 0. This also
aligns the two toggles at power-on, so ``rst_n`` must be asserted at power-on.

The register file believes an acknowledge only for a transfer that it has
sent. ``hresetn`` keeps a transfer in flight only if one was in flight, and
no acknowledge is believed until four ``hclk`` edges after the last edge of
``hresetn``. For the same four edges ``STATUS.READY`` reads 0, so ``STATUS``
reads its reset value 0x6 in the first cycle after the reset. At power-on
the two resets may end in either order. The core-unavailable level, which
the first ``clk`` edge that samples ``rst_n`` low raises, then crosses into
``hclk`` in time to clear the flight state that the register file powered up
with, and before ``READY`` follows it, provided that edge comes no later than
one ``hclk`` cycle after ``hresetn`` ends. It does when ``rst_n`` is low from
power-on with ``clk`` running. ``SRAM_RDATA0``, ``SRAM_RDATA1``,
``CFG_INDEX`` and ``CFG_COUNT`` then read 0 until the first acknowledge. That
is the acknowledge of the image of reset values, which sets ``CFG_COUNT`` to 1
and ``CFG_INDEX`` to its index and carries no SRAM read.

The always-on root gate is open while ``rst_n`` is low, so the first edge
at power-on reaches the core whatever its gate powered up as. After that edge
its enable register holds it open, so ``rst_n`` never changes that enable
in operation, and its path to the enable is timed for hold only. The other root gates
open during the core reset from registers. One cycle of ``rst_n`` resets
every core register that has a reset value.

Clocks and modes
----------------

``clk`` (1.0 GHz) and ``hclk`` (250 MHz) are asynchronous. Only the
configuration image, the SRAM access, the status and the core-unavailable level
cross, by the schemes above. In the ``shift`` mode both clocks come from one
100 MHz tester clock and ``scan_en`` is high. Full scan uses eight chains
balanced within one flop. Within each chain's stripe the flops of one root branch
are stitched together, and a lockup latch (``DLLx1``) sits wherever a chain
passes to another clock or another root branch, because the branches drift
apart at the fast corner. No chain ends on the first stage of a synchronizer.

The flow reads the functional constraints with ``scan_en`` left free, so
that repair builds its buffer tree (a net under case analysis is skipped).
It arrives at the mean clock for setup and half a period later for hold, and
its paths to the ``hclk`` registers get 1,500 ps. Sign-off holds ``scan_en``
constant in both modes. In the ``shift`` mode every scan flop takes its scan
input, so the paths from the ``hclk`` flops to the data inputs of the other
scan flops carry nothing and have no hold check there. Scan hops between the
two trees pass lockup latches and stay timed. Every data port has a buffer
of its own next to its pin.

Stall, clock gating and regions
-------------------------------

The sequencer registers the stall in one copy for each floorplan region. Each
copy drives the clock-gate enables, SRAM enables and remaining register enables
of its region in the next cycle. The slot start is registered the same way, one
copy for each region, and the receive path takes the channel's copy. Register
banks hold by clock gates (``pimc_icg``), not by feedback multiplexers. A gate
whose registers have a synchronous reset also opens while the unit's
registered reset copy is low.

The gather stage 1 of the east column selects lag-0 kernels from a copy of the
kernel register that follows it one active cycle late. A lag-0 tap is read in
phase 12 or later and selected two cycles after, while the kernel register
holds ``K[n][k]`` from phase ``k + 5`` to phase ``k + 4`` of slot ``n + 1``, so
the copy gives the same word without a path across the channel.

.. list-table::
   :header-rows: 1

   * - region
     - units
   * - 0, west band
     - transmit holding registers, kernel generator
   * - 1, west gap
     - history SRAMs 0 and 1, their gather stage 1, coefficient file
   * - 2, east gap
     - history SRAMs 2 and 3, their gather stage 1, operand delay lines,
       update lane
   * - 3, channel
     - gather stage 2, MAC lanes
   * - 4, east band
     - scanner lanes, selector, park and score SRAMs

The receive path is not stalled: its estimate FIFOs decouple it from the
slots.

The root clock gates stop the kernel generator, history, gather, MAC lanes,
scanner and update lane while the carrier is muted. Their enables come from
registers on the ungated trunk beside the gates. Every branch of the tree,
the always-on one included, passes one root gate, so the tree builder sees
alike delays.

The receive path and the configuration unit run on the always-on branch
``clk_aon`` and hold their banks by gates from it. Each of these gate enables
is formed from registers through a few gates, so no port reaches it in the
same cycle.

.. list-table::
   :header-rows: 1

   * - unit
     - bank
     - gate opens when
   * - receive path, each branch
     - estimate FIFO entry ``e``, index and value
     - an estimate is written to entry ``e``
   * -
     - residual buffer entry ``s``
     - a result with index ``s`` mod 4 leaves the subtraction
   * -
     - input sample
     - ``rx_ready`` of the branch is high
   * -
     - subtraction stage (sample, estimate and index mod 4)
     - the input register holds an accepted sample
   * -
     - sample count
     - the input register holds an accepted sample, or in reset
   * - receive path, shared
     - last two estimate indices
     - an estimate is resolved, or in reset
   * -
     - residuals ``r[n-3]`` latched for the update lane and the scanner
     - a slot starts, or in reset
   * - configuration unit
     - captured image
     - an image is captured, or in reset
   * -
     - image in effect and the kernel generator's copy of the triple table
     - an image is applied, or in reset
   * -
     - status
     - an image is applied or an indirect read ends

The input sample gate opens on the registered ``rx_ready`` and not on the
handshake, to keep ``rx_valid`` off the enable. A load without ``rx_valid`` is
harmless, because the input register is read only in the cycle after an
accept.

The following registers stay directly on ``clk_aon``:

* the handshake, pointer and counter registers of the receive path and the
  transfer control of the configuration unit, which change in most cycles or
  decide when the banks open,
* the corrected output register of each branch, which holds by a feedback
  multiplexer because it loads on ``cor_ready`` in the same cycle and a gated
  clock arrives too early for that port,
* the sequencer, which counts phases and slots and decides every slot while
  the carrier is muted,
* the transmit holding flags and ``tx_ready`` of the kernel generator, which
  take samples in every cycle, muted or not,
* the indirect-access handshake of the selector.

The sequencer's slot state (slot index, slot flags, scan step and residual
flags) is held by the slot gate. It opens when the sequencer starts a slot or
while ``started`` is low. ``started`` is a sequencer register that is low from
the first edge of a core reset until the edge after the reset ends, so the slot
state takes the reset one cycle after the rest of the sequencer. In that cycle
every unit that reads the slot state is itself in reset.

Insertion delay
~~~~~~~~~~~~~~~

The plan's budget of 300 ps at SS was set for an LVT tree without gates.
Port budgets count from the mean clock arrival at the registers (*Kamet-PIMC
design review*, R13), so insertion delay is charged to no port. What it does
charge is the enable of each clock gate. A gate's clock pin sees the edge
earlier than its registers by the delay below the gate, and its enable,
launched by registers at the mean arrival, must settle in the cycle less
that delay.

The gate levels that idle power needs put 300 ps out of reach. On the global
routes of run r38 at SS, the clock port, its buffer and the trunk take 92 to
141 ps to the three root gates, each gate level takes 27 to 38 ps, and the
latest branch (the update lane, behind its root gate and a bank gate) needs
eleven tree stages of 20 to 38 ps below the root gate. The tree builder pads
every other branch to that branch, so that the registers see 480 to 560 ps.

The budget is therefore taken from the root gates' enables, the paths whose
delay below the gate grows with the insertion. Each comes from a register
beside its gate (65 ps clock to output, one inverter of 19 ps) into the
gate's 85 ps setup, with 30 ps of uncertainty, so the delay below a root
gate may reach 1,000 - 30 - 169 = 801 ps, and the insertion about 890 ps,
before the enable fails. The budget is 600 ps at SS, which keeps about
290 ps of that path for the difference between global and detailed routes
and for derates. Run r38 gives a slack of 389 to 437 ps on these enables
with 560 ps of insertion. The bank gates' enables (the stall copies and the
unit enables) see only the delay below their own gate, 60 to 150 ps, which
the insertion does not change.

Memories
--------

.. list-table::
   :header-rows: 1

   * - SRAM
     - macro
     - count
     - size (um)
     - contents
   * - history
     - ``fakeram7_64x256``
     - 4
     - 33.25 x 46.8
     - word ``m mod 64`` = eight kernels of sample ``m``
   * - park
     - ``fakeram_256x64``
     - 4
     - 16.72 x 42.0
     - one per branch, two coefficients a word, every block
   * - score
     - ``fakeram_256x64``
     - 1
     - 16.72 x 42.0
     - block scores (words 0 to 127), eligibility lists (128 to 135)

Neither macro has a write mask. Each has a plain model of the project's own
(``rtl/sram/``), because ``fakeram7_64x256`` ships an empty stub and the
``fakeram_256x64`` model ORs a write into the old word. Both models, like the
macros' timing views, drive unknown read data after a cycle with the enable low.
Each SRAM's read data is registered before any other logic.

Both macros have typical-only timing views, so every timing figure that
involves an SRAM is an estimate, and sign-off applies a 10% derate to them.

Floorplan
---------

Size
~~~~

The first estimate of about 50,000 placed cells counted about 9,000 flops and
6,900 um2 of standard cells. The storage that the function fixes is about
twice that. With ``SCAN_LANES = 1``, the smallest allowed, synthesis of the
frozen RTL gives 118,013 cells in run r23, 17,711 of them flops, and 24,526 um2 with the nine SRAMs
(9,735.6 um2). Each unit's flops follow from its state:

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - main storage
   * - scanner lane
     - 2,882
     - sixteen complex correlators with their accumulators, kernel power and
       captured operands
   * - receive path
     - 2,484
     - four estimate FIFOs of four indexed entries, residual buffers, counts,
       output registers
   * - update lane
     - 2,369
     - operand delay lines, normalizer, reciprocal, tap pipeline
   * - selector
     - 2,310
     - block scores in flight, active-set tables, park and restore state
   * - coefficient file
     - 1,800
     - 32 complex coefficients with their generation, broadcast copies
   * - history, gather, kernel generator
     - 3,518
     - write data, read registers, gather stages, triple multiplier
   * - MAC lanes
     - 1,160
     - two complex multiply pipelines and accumulators
   * - register file, configuration, sequencer, clock root
     - 1,188
     - configuration image on both sides, status, slot state

The logic adds 5.7 cells for every flop. The planned size is therefore
corrected to 118,013 cells, the figure of the frozen netlist with scan flops
in. The function was neither padded nor cut to reach either figure. The RTL
change of commit ``3b0d55e``, which holds the receive path's and the
configuration unit's banks by clock gates instead of multiplexers, brings
synthesis to 112,449 standard cells (run r36).

Outline
~~~~~~~

The core is a 3:2 rectangle sized so that the standard cells, with scan flops
counted, and the nine SRAMs fill 52% of it at the first floorplan. The flow
derives it from the synthesized area (``flow/floorplan.tcl``), so the outline
followed the netlist until RTL freeze.

The RTL was frozen at commit ``17e31aa``, and the outline with it. From the
frozen netlist (117,659 cells, 14,974.0 um2 before scan) the flow derives:

.. list-table::
   :header-rows: 1

   * - item
     - width (um)
     - height (um)
     - area (um2)
   * - core
     - 273.942
     - 182.520
     - 49,999.9
   * - die
     - 276.102
     - 184.680
     - 50,990.5

Any later RTL change needs a reason from a report, a review or a failing test,
and must leave this outline as it is. The one change so far, at commit
``3b0d55e``, answers three reports of run r23 (idle power, setup from
``rst_n`` into the slot clock gate, and a double apply of a configuration
transfer cut by ``hresetn``). It leaves the first floorplan of this core
51.25% full.

.. list-table::
   :header-rows: 1

   * - object
     - place
     - orientation
   * - history SRAMs H0, H1
     - west column at 23% of the core width, flush with the south and north
       core edges
     - R180 and MY, pins toward the centre channel, read data toward the
       middle gap
   * - history SRAMs H2, H3
     - east column at 61% of the core width, flush with the south and north
       edges
     - MX and R0
   * - park SRAMs P0, P1
     - west core edge, south and north corners
     - MY, pins facing east
   * - park SRAMs P2, P3
     - east core edge, south and north corners
     - R0, pins facing west
   * - score SRAM S
     - east band, middle
     - R0

History SRAM ``b`` and park SRAM ``b`` serve branch ``b``. Every SRAM has a
2 um halo. Transmit pins are on the west edge between P0 and P1, receive pins
and ``clk``, ``rst_n`` on the south edge, corrected-output pins on the north
edge, and the AHB-Lite pins, ``hclk``, ``hresetn`` and the scan pins (below the
AHB pins) on the east edge. Signals use M2 to M7, pins M4 and M5.

Power grid
----------

M1 and M2 rails at the row pitch, M5 and M6 straps at 5.4 um, M7 straps at
21.6 um, and M8 and M9 straps at 21.6 um whose pins take the chip's straps. The
SRAMs get a grid from their M4 pins to M5 and M6. Static drop must stay within
3% on each rail at the sustained workload, with 2.5 mW for each history SRAM
and 1.5 mW for each other SRAM. No drop analysis has been run yet.

Implementation targets
----------------------

The block is signed off at the slow corner (SS, 0.63 V, 100 C) for setup and
at the fast corner for hold, with 5% derates. The targets that the sign-off
command does not measure are checked by the project's own scripts
(``make own-checks``).

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - checked by
   * - core clock, setup uncertainty, hold uncertainty
     - 1.0 ns, 30 ps, 10 ps
     - sign-off timing
   * - AHB-Lite clock, setup uncertainty, hold uncertainty
     - 4.0 ns, 120 ps, 10 ps
     - sign-off timing
   * - clock insertion delay at SS
     - at most 600 ps (*Insertion delay*)
     - ``scripts/clock_skew.tcl``
   * - clock skew over all registers and SRAM clock pins at the rising
       edge, at every corner
     - at most 80 ps
     - ``scripts/clock_skew.tcl``
   * - SLVT cells
     - at most 32% of the standard cells
     - ``scripts/slvt_share.tcl``
   * - standard-cell power with the carrier muted
     - at most 15% of that at the sustained workload
     - ``scripts/idle_power.py``
   * - utilization at the first floorplan
     - 52%
     - ``scripts/utilization.tcl``
   * - pin edges
     - as in *Floorplan*
     - ``scripts/pin_edges.tcl``
   * - scan
     - eight chains, balanced within one flop, shifting every flop
     - ``scripts/scan_shift.py``
   * - static IR drop on each rail
     - at most 3%
     - sign-off ir
