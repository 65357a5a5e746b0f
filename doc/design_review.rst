Kamet-PIMC design review
========================

The plan was reviewed before design work by working concrete cases through it.
Each row gives the failing case, its severity, the fix now in the
specification (or the reason for none), and the test or run that covers it.
Bench runs are named by their plusargs (``test=...``).

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Once NLMS has converged, an active block's kernel is uncorrelated with
       the residual, so its rescan score falls to the noise floor and almost
       any other block displaces the strongest path.
     - serious
     - Active blocks are scored by the power that their coefficients cancel,
       candidates by their correlation and kernel power, and a swap needs a
       hysteresis margin (specification, Selector).
     - ``test=swaps``: two paths over two rescans with 128-sample windows;
       the strong block stays active.
   * - R2
     - Taps read late in slot ``n`` multiplied in slot ``n+1``, so one
       estimate mixed two coefficient sets, and updates in flight met
       restored coefficients after a swap.
     - serious
     - Every tap of ``est[n]`` is read in slot ``n``, coefficients commit at
       phase 14, each coefficient travels with its kernel, and updates
       carry the generation count so that a parked block's update goes to
       its parked copy.
     - ``test=swaps`` (bit-exact around forced swaps), ``test=workload``
       (continuous updates).
   * - R3
     - The gather truncated to 8 bits: 0x00C0 must round to 1 and 0x7F80
       must saturate to 127.
     - serious
     - ``k8`` rounds to nearest even and saturates, in gather stage 1.
     - Directed values in the bench and model comparison in every run.
   * - R4
     - The sample index at which a configuration write took effect depended
       on the crossing, so the model could not follow it.
     - serious
     - The core records the index of effect in ``CFG_INDEX``.
     - ``test=config``: writes at random phases, bit-exact.
   * - R5
     - Unwritten SRAM words and idle-cycle read data are unknown and spread
       into coefficients and scores; the stock ``fakeram_256x64`` model ORs
       writes, so a clear leaves X.
     - serious
     - All nine SRAMs are cleared after a core reset, own plain models, and
       every SRAM repeats its last access during a stall.
     - Four-state reset simulation, ``test=resets``, ``test=linerate``.
   * - R6
     - Mute at a slot boundary froze work in flight, so after unmute every
       corrected sample used the previous sample's estimate.
     - serious
     - Mute takes effect at an index ``M``, work before ``M`` drains,
       pass-through starts at ``rx[M]``, and unmute clears the valids.
     - ``test=mute``: random phases, one corrected sample per receive sample.
   * - R7
     - NLMS adapted during the refill after unmute against a forced-zero
       estimate and stale operands.
     - moderate
     - Residuals in the muted span, which runs to ``U + 64``, are not live.
     - ``test=mute``: model coefficients equal at ``M`` and ``U + 64``.
   * - R8
     - A core reset alone left the toggles unequal and hung the next AHB
       write; an ``hclk`` reset alone wrote reset values into live registers.
     - serious
     - One image, sent whole; toggles load the other side's synchronized
       toggle while in reset; the image is sent again after each reset.
     - ``test=resets``.
   * - R9
     - A deassertion synchronizer held the AHB address phase in reset, so
       the first write after ``hresetn`` vanished.
     - serious
     - No added synchronizer; the address-phase and response registers take
       ``hresetn`` directly.
     - ``test=resets``: an access in the first cycle after each reset.
   * - R10
     - One stopped receive branch stalled all four.
     - moderate
     - Per-branch enable; the interface document states that an enabled
       branch that stops holds all four.
     - ``test=branches``.
   * - R11
     - Skewed ``tx_valid`` lost or misaligned transmit samples.
     - moderate
     - A holding register and registered ready per transmit branch.
     - ``test=flow``: randomly skewed valids.
   * - R12
     - The scanner's lag-0 read before the history write returned sample
       ``m-64``; a 16-cycle reciprocal after the error overran the delay line.
     - moderate
     - The scanner read follows the write; the reciprocal is formed before
       the error arrives.
     - Model comparison in every run, ``test=workload``.
   * - R13
     - Output budgets against insertion delay: ``tx_ready`` missed its budget
       by 61 ps with a 394 ps tree.
     - rejected as stated
     - Budgets count from the mean clock arrival; port registers must sit
       near the mean, with an LVT tree under 300 ps at SS.
     - Sign-off timing (clocks) and the skew script.
   * - R14
     - The centre channel was planned at 66% density, against 32% on
       average.
     - serious
     - 50 um channel, coefficient file and delay lines in the gaps between
       each column's macros, 2 um halos.
     - Placement density map and global-route overflow in the floorplan run
       record.
   * - R15
     - South history macros put their read pins on the core edge.
     - moderate
     - H0 in R180 and H2 in MX.
     - The floorplan check on macro orientation.
   * - R16
     - The outline was sized before scan, so placement would start at 54 to
       56%.
     - moderate
     - The outline is sized from the synthesized area with scan flops.
     - The floorplan check on utilization.
   * - R17
     - SRAM input hold at FF was not budgeted (up to about 2,900 hold cells).
     - moderate
     - SRAM clock pins hang on the register tree; hold cells are counted in
       the estimate.
     - FF hold slack at sign-off, with the hold cell count recorded.

Second review
-------------

A second reading of the plan gave five cases, each now settled in the
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Disabling a stopped branch could not release the stall, because the
       request waited for the boundary of the slot that the branch held.
     - serious
     - A captured transfer is applied in any cycle in which the sequencer
       decides whether a slot starts, waiting cycles included, before the
       slot condition is tested; the index of effect is the waiting slot's.
     - ``test=branches``: stop, then disable to release.
   * - S2
     - Re-enabling a branch could hang the core or pair samples with old
       estimates.
     - serious
     - A disabled branch passes and counts its samples, estimates are tagged
       with their index, and samples from the index of the enable on are
       corrected.
     - ``test=branches``: disable, traffic, re-enable.
   * - S3
     - A core reset made pending AHB accesses look acknowledged, and
       ``hclk`` could not tell that the image had to be sent again.
     - serious
     - A synchronized core-unavailable level forces ERROR on indirect SRAM
       accesses, discounts acknowledges, and triggers the resend when it
       falls.
     - ``test=resets``.
   * - S4
     - A core reset in mid-traffic shifted the pairing of transmit and
       receive samples by the lead.
     - moderate
     - Both sources must restart at sample 0 with the core, and the first
       samples after the reset are a matching pair.
     - ``test=resets``.
   * - S5
     - A core-only reset erased the eligibility lists, so cancellation stayed
       off without notice.
     - moderate
     - ``STATUS.LISTS_LOST`` is set when the core becomes available, and no
       block is eligible until the host writes the lists again.
     - ``test=resets``: lists reloaded after the core reset.

Review of the clock-gating and reset change
-------------------------------------------

The change after the RTL freeze moves the receive path and the configuration
unit onto bank clock gates, takes the port reset off the slot clock gate's
enable, and changes what the register file does with its request toggle in
reset. Before its RTL was written it was reviewed against the requirements,
the specification's clocking and gating sections and the proposed change.
The first three rows are faults of the proposal as it was written, and the
fix column gives what was built instead.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The proposal tagged each image with the value that its send gives the
       request toggle. An ``hresetn`` of two or three cycles, whose later
       edge is the one at which the synchronized acknowledge changes, moves
       the toggle 1, 0, 1. The core answers the 0 and then captures the held
       image again on the 1, with a matching tag, and applies it a second
       time at an index that no register records.
     - serious
     - The register file keeps its request toggle through ``hresetn``, so a
       transfer that has been sent is never withdrawn. The core applies and
       acknowledges it once, and the image of reset values follows
       (specification, Resets).
     - ``test=hreset_pulse``: pulses of one to three ``hclk`` cycles swept
       across the acknowledge.
   * - C2
     - Cancelling a captured transfer when its request is withdrawn would
       suppress the apply in the cycle in which the sequencer already takes
       the enables, mute and window from the captured image, so a slot
       would start with half of each image.
     - moderate
     - No cancel. With C1's fix a transfer is no longer withdrawn by
       ``hresetn``.
     - ``test=hreset_pulse``.
   * - C3
     - Resetting the whole sequencer from a registered copy of ``rst_n``
       resets its stall copies a cycle later, so after a one-cycle reset the
       regions' first cycle out of reset is an active phase-0 cycle instead
       of a stall.
     - moderate
     - Only the slot clock gate moves: it opens on the sequencer's
       registered start flag, and the registers behind it take their reset
       from that flag. Every other register keeps ``rst_n``.
     - ``test=resets`` and the four-state reset simulation.
   * - C4
     - The receive banks open once every 16 cycles under full load as well
       as in idle, so the full-load figure falls with the idle one. With no
       saving in the clock tree the ratio comes to 15.0% (6.76 of 45.1 mW).
     - minor
     - None in the RTL. The leaf buffers below the new bank gates stop in
       idle, and the idle record divides by the full load measured on the
       same database.
     - ``make idle-power`` on the next routed database.
   * - C5
     - Insertion and skew already miss (657.6 ps and 162.8 ps in run r23),
       and about 2,400 more sinks sit behind bank gates.
     - moderate
     - The clock-tree stage places bank gates at their sinks, splits the
       wide ones and puts the balancing delay below the root gates.
     - A clock-tree trial on r23's placement, then the skew check.
   * - C6
     - A bank gate's clock pin comes about 175 ps before the registers' mean
       arrival. A gate enabled from ``rx_valid`` or ``cor_ready`` keeps only
       68 ps or 18 ps of setup margin at SS.
     - minor
     - The input sample register opens on the registered ``rx_ready``, and
       the corrected output register keeps its multiplexer, so no port
       reaches a gate enable.
     - Sign-off setup at SS on the gates' enables.

Review of the port-fault change
-------------------------------

The second change after the freeze mends six faults seen at the ports: a
one-edge ``rst_n`` at power-on that the always-on gate could miss, stream
ports open in the cycle after the reset edge, an indirect read zeroed by a
core reset, a short mute that lost updates, a command merged with the reset
image, and 8-bit kernels that were zero at ordinary transmit levels. It was
reviewed after its RTL was written and before its layout was signed off, by
working cases through the RTL, the model and the constraints. No fault was
found in the port reset, the status crossing, the mute clears or the model's
scan-step rule. The rows give what was found.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The full false path from ``rst_n`` to the always-on gate's enable
       also removed its hold check. A rise of ``rst_n`` just after the
       first edge at power-on could then reach the gate's latch inside that
       edge's hold window and lose the one-edge reset again.
     - moderate
     - The exception cuts setup only, so hold on that path stays timed.
     - Sign-off hold at FF in the functional mode.
   * - P2
     - Three blocks of kernel 0 for two slots, 0.37, 0.37 and 0.31 of full
       scale: at 0.50 of full scale per part the weaker block displaced a
       stronger one at every rescan (25 swaps in three rescans), because a
       candidate's score from the clipped 8-bit kernels overstates its
       power against an active block's energy, about twice at that level.
     - moderate
     - The specification's transmit range ends at -6 dBFS, where no slot
       changed after the first rescan, and its Transmit level section says
       what happens above it. A score that matches the clipping was not
       built.
     - ``+test=thrash`` with ``+level``, run by hand: passes at 0.35,
       fails at 0.15 (a weaker block held for one rescan) and at 0.50.
   * - P3
     - In scan capture the always-on gate's enable flop holds whatever the
       chain loaded, so a capture with 0 there and ``rst_n`` high gives the
       always-on registers no capture edge.
     - minor
     - None. It affects only test patterns, which the project does not
       generate.
     - Not covered.
