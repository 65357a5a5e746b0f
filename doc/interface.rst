Kamet-PIMC interface
====================

This document gives what you see at the ports and registers of Kamet-PIMC,
fully enough to verify the block from. The behaviour behind it (formats, the
slot schedule, the adaptive filter and the scanner) is in the *Kamet-PIMC
specification*.

Ports
-----

Branch ``b`` of a bus occupies bits ``[W*b+W-1 : W*b]``. Every handshake output
comes from a register. The budgets count from the mean clock arrival at the
registers, and each applies to the inputs and the outputs of its interface.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - budget (ns)
     - function
   * - ``tx_valid``
     - in
     - 4
     - ``clk``
     - west
     - 0.50
     - transmit sample valid, per branch
   * - ``tx_ready``
     - out
     - 4
     - ``clk``
     - west
     - 0.50
     - holding register of the branch is empty
   * - ``tx_i``, ``tx_q``
     - in
     - 48 each
     - ``clk``
     - west
     - 0.50
     - transmit sample, 12 bits a branch, Q1.11
   * - ``rx_valid``
     - in
     - 4
     - ``clk``
     - south
     - 0.40
     - receive sample valid, per branch
   * - ``rx_ready``
     - out
     - 4
     - ``clk``
     - south
     - 0.40
     - receive sample accepted when high with ``rx_valid``
   * - ``rx_i``, ``rx_q``
     - in
     - 64 each
     - ``clk``
     - south
     - 0.40
     - receive sample, 16 bits a branch, Q1.15
   * - ``cor_valid``
     - out
     - 4
     - ``clk``
     - north
     - 0.45
     - corrected sample valid, per branch
   * - ``cor_ready``
     - in
     - 4
     - ``clk``
     - north
     - 0.45
     - downstream accepts the corrected sample
   * - ``cor_i``, ``cor_q``
     - out
     - 64 each
     - ``clk``
     - north
     - 0.45
     - corrected sample, 16 bits a branch, Q1.15
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     -
     - ``hclk``
     - east
     - 2.0
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - ``hclk``
     - east
     - 1.8
     - AHB-Lite slave outputs
   * - ``scan_en``, ``scan_in[7:0]``
     - in
     -
     - tester
     - east
     - shift SDC
     - scan enable and chain inputs; hold ``scan_en`` low in function
   * - ``scan_out[7:0]``
     - out
     -
     - tester
     - east
     - shift SDC
     - chain outputs
   * - ``clk``, ``rst_n``
     - in
     - 1
     -
     - south centre
     -
     - core clock, synchronous active-low core reset
   * - ``hclk``, ``hresetn``
     - in
     - 1
     -
     - east
     -
     - AHB-Lite clock, synchronous active-low fabric reset

Streams
-------

All three streams use valid/ready handshakes on ``clk``: a transfer happens in
a cycle in which both are high. A source must hold its sample and ``valid``
until the transfer.

Each transmit branch has its own holding register. ``tx_ready[b]`` is high
while the register of branch ``b`` is empty. A slot takes all four registers at
once, so the four ``tx_valid`` may be skewed by any number of cycles without a
loss. Transmit samples must lead their receive samples by at least two slots
for the core to run without receive stalls. The lead counts from the start of
slot ``n``, when transmit sample ``n`` leaves the holding registers. If
transmit leads by more than three slots, the sequencer waits for the receive
streams and ``tx_ready`` stays low.

``rx_ready[b]`` rises for receive sample ``n`` once slot ``n`` has started and,
if the branch is enabled at slot ``n``, once ``est_b[n]`` exists. Each
receive branch is independent of the others, but an enabled branch whose
receive stream stops holds all four branches, because slot ``n`` waits for
every enabled branch's sample ``n - 3``. Disable such a branch (``CTRL.EN``)
to release the others. A disabled branch passes its samples through
uncorrected and keeps counting them. When it is enabled again at index ``E``,
its samples from ``E`` on are corrected.

``cor_valid[b]`` rises with corrected sample ``n`` at most six cycles after the
transfer of receive sample ``n``, while ``cor_ready[b]`` is high. Exactly one
corrected sample leaves for every receive sample, in order.

AHB-Lite
--------

The slave accepts 32-bit transfers (``ahb_hsize`` = 2) to the word addresses in
the table. Any other size, and any address not in the table, ends with a
two-cycle ERROR response. IDLE and BUSY transfers get a zero-wait OKAY.
Writes to read-only registers are ignored with OKAY. ``COMMIT`` and
``SRAM_CMD`` insert wait states until the core has acknowledged the transfer.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
     - function
   * - 0x000
     - ``ID``
     - RO
     - 31:0
     - 0x504D4331
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 3:0 ``EN``, 4 ``MUTE``, 5 ``ADAPT``, 6 ``SCAN``
     - 0x6F
     - branch enables, carrier mute, adaptation enable, scanner enable
   * - 0x008
     - ``STEP``
     - RW
     - 3:0 ``MU``, 10:8 ``HYST``, 17:16 ``WIN``
     - 0x0003_0204
     - step size ``2**-MU``, swap hysteresis ``E >> HYST``, window
       ``2**(7 + WIN)`` samples
   * - 0x00C
     - ``GAIN``
     - RW
     - 11:0 ``G0``, 31:16 ``DELTA``
     - 0x0010_0100
     - gain floor and normalizer regularization
   * - 0x010
     - ``TRIPLE0``
     - RW
     - entry ``k`` (0 to 3) in bits ``8k+5 : 8k``: ``a`` in 1:0, ``b`` in 3:2,
       ``c`` in 5:4
     - 0x130E_3924
     - kernels 0 to 3: (0,1,2), (1,2,3), (2,3,0), (3,0,1)
   * - 0x014
     - ``TRIPLE1``
     - RW
     - entry ``k`` (4 to 7) in bits ``8(k-4)+5 : 8(k-4)``
     - 0x0F3A_2510
     - kernels 4 to 7: (0,0,1), (1,1,2), (2,2,3), (3,3,0)
   * - 0x018
     - ``COMMIT``
     - WO
     -
     -
     - any write sends the configuration image
   * - 0x020
     - ``SRAM_ADDR``
     - RW
     - 7:0 word, 10:8 macro
     - 0
     - indirect access: macro 0 to 3 is park SRAM ``b``, 4 the score SRAM
   * - 0x024
     - ``SRAM_WDATA0``
     - RW
     - 31:0
     - 0
     - write data, bits 31:0
   * - 0x028
     - ``SRAM_WDATA1``
     - RW
     - 31:0
     - 0
     - write data, bits 63:32
   * - 0x02C
     - ``SRAM_CMD``
     - WO
     - 0 ``WRITE``
     -
     - any write sends the image with an SRAM access, a write if bit 0 is set
   * - 0x030
     - ``SRAM_RDATA0``
     - RO
     - 31:0
     - 0
     - read data of the last SRAM read, bits 31:0
   * - 0x034
     - ``SRAM_RDATA1``
     - RO
     - 31:0
     - 0
     - read data, bits 63:32
   * - 0x040
     - ``CFG_INDEX``
     - RO
     - 31:0
     - 0
     - sample index at which the last transfer took effect
   * - 0x044
     - ``CFG_COUNT``
     - RO
     - 15:0
     - 0
     - transfers applied since the last core reset
   * - 0x048
     - ``STATUS``
     - RO, W1C
     - 0 ``READY``, 1 ``LISTS_LOST``, 2 ``BUSY``
     - 0x6, with ``READY`` following the core from the fifth ``hclk`` edge
       after the reset
     - core available; eligibility lists lost in a core reset (write 1 to
       clear); a transfer in flight, or an image waiting to be sent after
       a reset

Bits outside the listed fields read as 0 and ignore writes. A read of
``COMMIT`` or ``SRAM_CMD`` returns 0 and sends nothing.

A triple entry names branch numbers 0 to 3: kernel ``k`` is
``x_a * x_b * conj(x_c)``.

``CFG_INDEX`` and ``CFG_COUNT`` are updated by each acknowledged transfer.
After ``hresetn`` they, ``SRAM_RDATA0`` and ``SRAM_RDATA1`` read 0 until the
first acknowledge, at power-on too, whichever of the two resets ends first
(*Kamet-PIMC specification*, Resets, for the one condition on ``rst_n``).
``STATUS.READY`` reads 0 in a read sampled at any of the four ``hclk`` edges
after the last edge of ``hresetn``, at power-on too, so the first ``STATUS``
read after the reset returns 0x6. From the fifth edge it follows the
synchronized core-unavailable level. A transfer
that is sent while ``READY`` is low is not made, and the image is sent again
when ``READY`` rises.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a configuration transfer and a slot boundary
     - the transfer takes effect at the first slot that is decided after the
       core captures it, and ``CFG_INDEX`` records that slot's index; the
       capture time, and so the index, depends on the clock phase and is free
   * - a transfer while the sequencer waits for a stopped stream
     - applied at once, before the slot condition is tested again, with the
       waiting slot's index
   * - an indirect SRAM access and the selector on the same SRAM
     - never in the same cycle; the access is made between slots, so a read
       of a score word returns the value before or after any one selector
       update, and that order is free
   * - an indirect write and a swap on the same park word
     - for a swap that takes effect at slot ``n_s``, the restore in slot
       ``n_s - 2`` sees a host write that takes effect at index ``n_s - 2`` or
       earlier, and the park write in slot ``n_s + 3`` replaces one that takes
       effect at ``n_s + 3`` or earlier
   * - an indirect write and the selector on the same score word
     - a host write to a score word (0 to 127) and the selector's update of it
       are in a free order, and the host's value can be lost
   * - a swap and an update in flight
     - the update goes to the block that its operands were read for; if that
       block has been parked, to the parked copy
   * - ``COMMIT`` or ``SRAM_CMD`` while a transfer is in flight, or while
       the image that follows a reset has yet to be acknowledged
     - wait states until that transfer is acknowledged, then the new one is
       sent as a transfer of its own
   * - an indirect SRAM access while the core is in reset or clearing
     - ERROR response
   * - an indirect SRAM access and a core reset that begins after the core
       has acknowledged it
     - ERROR, or OKAY with the data of the access if the acknowledge crosses
       before the core-unavailable level
   * - ``COMMIT`` while the core is in reset or clearing
     - OKAY at once; the image is sent when the core becomes available
   * - a write to a configuration register while a transfer is in flight
     - the register takes the write; the image in flight is a held copy and
       does not change
