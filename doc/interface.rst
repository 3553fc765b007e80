Ukdahl-BPM interface
====================

This is what is seen at the ports and registers of ``bpm``, in enough
detail to verify the block from. The arithmetic behind the results is in
the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - edge
     - function
   * - ``core_clk``, ``axi_clk``, ``adc_clk``, ``link_clk``
     - in
     -
     - north
     - clocks
   * - ``rst_n``
     - in
     - async
     - north
     - chip reset, active low
   * - ``adc_data_a`` .. ``adc_data_d`` [13:0]
     - in
     - adc
     - west
     - ADC samples, signed
   * - ``adc_turn``
     - in
     - adc
     - west
     - turn marker, high on the first sample of a turn
   * - ``raw_in`` [65:0]
     - in
     - adc
     - west
     - neighbor's raw samples: bit 65 valid, bit 64 marker, 63:0 data
   * - ``raw_out`` [65:0]
     - out
     - adc
     - east
     - ``raw_in`` delayed by exactly two ``adc_clk`` cycles; bit 65 is low
       while the adc domain is in reset
   * - ``link_word`` [63:0], ``link_valid``
     - out
     - link
     - south
     - turn words
   * - ``link_ready``
     - in
     - link
     - south
     - the link block takes the word
   * - ``s_axi_*``
     - in/out
     - axi
     - north
     - AXI4-Lite slave, 14-bit byte addresses, 32-bit data, no ``prot``
   * - ``scan_en``, ``test_mode``
     - in
     - static
     - north
     - 0 in functional mode
   * - ``scan_in`` [7:0], ``scan_out`` [7:0]
     - in/out
     - per chain
     - north
     - scan chains, stitched after synthesis

The AXI ports are ``s_axi_awaddr``, ``s_axi_awvalid``, ``s_axi_awready``,
``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wvalid``, ``s_axi_wready``,
``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_araddr``,
``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_rdata``, ``s_axi_rresp``,
``s_axi_rvalid`` and ``s_axi_rready``. One read and one write can be in
flight at once. Address bits 1 and 0 are ignored.

Responses are OKAY (0), SLVERR (2) for a refused access, and DECERR (3) for
an address that maps to nothing. A refused or unmapped write changes
nothing, and an unmapped read returns 0.

Reset in each mode
~~~~~~~~~~~~~~~~~~

In functional mode ``rst_n`` may change at any time, because each domain
asserts its reset at once and releases it through its own synchronizer. In
scan shift (``scan_en`` and ``test_mode`` high) the synchronizers are
bypassed and every reset flop takes ``rst_n`` directly, so ``rst_n`` must
then keep clear of the rising edges at which those flops check it.

.. list-table::
   :header-rows: 1

   * - mode
     - ``rst_n`` may change
     - checked at the reset flops
   * - functional
     - at any time
     - from each synchronizer's output, on its own clock
   * - scan shift
     - only within 5 ns of a falling edge of every test clock, that is 15
       to 25 ns after its rising edge (40 ns period)
     - recovery and removal against every test clock

The window counts from the falling edge as it reaches the registers (the
mean clock arrival), like every port budget of the block, and holds for
assertion and release alike.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x42504D01
     - block identifier
   * - 0x0004
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``ADC_RESET``, bit 1 ``LINK_RESET``, bit 2 ``CAL_ENABLE``,
       bit 3 ``HIST_FREEZE``
   * - 0x0008
     - ``APPLY``
     - RW1S
     - 0
     - bit 0 FIR coefficients, bit 1 polynomial coefficients; a bit reads
       1 until its set has been taken
   * - 0x000C
     - ``STATUS``
     - RO
     -
     - bit 0 adc_clk running, bit 1 link_clk running, bit 2 adc domain in
       reset, bit 3 link domain in reset, bit 4 history frozen
       (``HIST_FREEZE`` set and no record write under way), bit 5 the last
       turn was settling
   * - 0x0010
     - ``NCO_STEP``
     - RW
     - 0
     - bits 15:0, phase step per sample
   * - 0x0014
     - ``PILOT_REF``
     - RW
     - 0x100000
     - bits 23:0, pilot amplitude that calibration aims for
   * - 0x0018
     - ``CAL_SHIFT``
     - RW
     - 10
     - bits 3:0, calibration step
   * - 0x001C
     - ``TURN``
     - RO
     - 0
     - bits 19:0, number that the next paired turn gets; it rises when the
       sequencer starts a paired turn, before the turn's word leaves
   * - 0x0020
     - ``LINK_DROPPED``
     - RO
     - 0
     - bits 31:0, turn words not delivered
   * - 0x0024
     - ``GAPS``
     - RO
     - 0
     - bits 31:0, dropped half-turn entries plus unclean turns
   * - 0x0028
     - ``HIST_LAST``
     - RO
     - 0
     - bit 31 a record has been written, bits 19:0 its turn number
   * - 0x002C
     - ``COEF_TURN``
     - RO
     - 0
     - bits 19:0, first turn that used the last applied FIR set
   * - 0x0030
     - ``POLY_TURN``
     - RO
     - 0
     - bits 19:0, first turn that used the last applied polynomial set
   * - 0x0040 .. 0x004C
     - ``GAIN_A`` .. ``GAIN_D``
     - RW
     - 65536
     - bits 17:0, channel gain in Q2.16
   * - 0x0050 .. 0x005C
     - ``POLY_X0`` .. ``POLY_X3``
     - RW
     - 0, 16384, 0, 0
     - bits 17:0, polynomial coefficients c0 to c3 for x (pending set)
   * - 0x0060 .. 0x006C
     - ``POLY_Y0`` .. ``POLY_Y3``
     - RW
     - 0, 16384, 0, 0
     - the same for y
   * - 0x0100 .. 0x012C
     - ``FIR_BEAM0`` .. ``FIR_BEAM11``
     - RW
     - 10923
     - bits 17:0, beam taps 0 to 11 (pending set)
   * - 0x0140 .. 0x016C
     - ``FIR_PILOT0`` .. ``FIR_PILOT11``
     - RW
     - 21845, 0, -21845, 0, ...
     - bits 17:0, pilot taps 0 to 11 (pending set)
   * - 0x0800 .. 0x0FFC
     - ``TABLE``
     - RW
     - not cleared
     - 512 words, cosine in 31:16 and sine in 15:0
   * - 0x1000, 0x1800, 0x2000, 0x2800
     - ``HIST_A`` .. ``HIST_D``
     - RO
     - not cleared
     - 512 words each: turn bits 7:0 in 31:24, gained amplitude in 23:0
   * - 0x3000
     - ``HIST_X``
     - RO
     - not cleared
     - 512 words: turn bits 11:0 in 31:20, x in 19:0
   * - 0x3800
     - ``HIST_Y``
     - RO
     - not cleared
     - 512 words: flags as in the link word (settling, division,
       polynomial, calibration) in 31:28, turn bits 7:0 in 27:20, y in 19:0

Bits that the table does not name read 0 and ignore writes, except that
signed fields are read sign-extended to 32 bits. Coefficient reads return
the pending set. A ``GAIN`` read returns the gain that calibration holds
now, which the next turn boundary takes. A ``GAIN`` write sets the
channel's integrator to the value times ``2**16``, clearing its fraction.

Writes with some byte strobes low change only the strobed bytes.

Refused accesses
~~~~~~~~~~~~~~~~

These writes get SLVERR and change nothing:

* ``TABLE`` and ``NCO_STEP`` while ``STATUS`` bit 2 is 0 (review R4)
* ``GAIN_A`` .. ``GAIN_D`` while ``CAL_ENABLE`` is 1
* a coefficient of a set whose ``APPLY`` bit is still 1
* any read-only register and the history

Where requests meet
-------------------

Read and write of one register at once
   When a read and a write reach the register file in the same cycle, the
   write is done first and the read returns the new value.

History read in the cycle its word is written
   The read waits one cycle and returns the word just written. A record is
   six words written in one cycle, so a host that reads a record while
   turns run can see words of two turns. The turn bits in each word show
   this. Setting ``HIST_FREEZE`` stops the writes between records, and
   ``HIST_LAST`` then gives the newest record.

Table write while the adc domain runs
   Refused with SLVERR, table unchanged.

Coefficient or gain write against the turn boundary
   A write completes before or after a boundary, never during one. An
   ``APPLY`` that completes before a boundary is taken at it. ``COEF_TURN``
   and ``POLY_TURN`` tell which turn first used the new set. A gain write
   is taken at the next position boundary, like a calibration update.

Soft reset in the middle of a transfer
   An adc reset during a turn discards its half-turn entries. Only a half
   that the sequencer holds counts as a gap. An entry still in the adc
   pipeline or in the FIFO is discarded uncounted. A link reset while a
   word is offered withdraws it, counts it and the queued words as dropped,
   and the link offers nothing until the reset is cleared. With link_clk
   stopped, the withdrawal waits for the restart. AXI transfers
   are not affected by either.
