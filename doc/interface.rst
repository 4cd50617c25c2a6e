Gwydir-RX lane interface
========================

This document gives what is seen at the ports and registers of the lane
``rx_lane``. Data formats and the processing of a symbol are given in the
Gwydir-RX receive lane specification.

Ports
-----

Every port is on the north edge, west to east in this order: ADC, FEC, AHB,
test. Inputs are driven by BUFx4_ASAP7_75t_R and outputs loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``rx_clk``
     - in
     - 1
     -
     - main clock, 625 ps (1.6 GHz) or 680 ps (1.47 GHz) by grade, delivered with the ADC data
   * - ``rx_rst_n``
     - in
     - 1
     - async
     - rx domain reset, active low
   * - ``adc_data``
     - in
     - 64
     - rx_clk
     - eight samples, sample i in bits 8i+7 to 8i, sample 0 first
   * - ``adc_valid``
     - in
     - 1
     - rx_clk
     - word valid
   * - ``host_clk``
     - in
     - 1
     -
     - FEC clock, 1 ns
   * - ``host_rst_n``
     - in
     - 1
     - async
     - host_clk domain reset, active low
   * - ``fec_data``
     - out
     - 64
     - host_clk
     - head word of the FIFO
   * - ``fec_valid``
     - out
     - 1
     - host_clk
     - head word present
   * - ``fec_ready``
     - in
     - 1
     - host_clk
     - pop the head word
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 2.5 ns
   * - ``hresetn``
     - in
     - 1
     - hclk
     - AHB reset, active low, asynchronous
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
       ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 10 ns
   * - ``scan_mode``
     - in
     - 1
     - static
     - selects scan_clk and opens every clock gate
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - shift enable
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16
     - scan_clk
     - chain heads and tails, connected when the chains are stitched

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Budget
     - Counted from
   * - ADC
     - data valid 306 ps after the edge, held 30 ps
     - the rx_clk edge at the pin
   * - FEC outputs
     - 400 ps output delay
     - the mean arrival of host_clk at the port registers
   * - ``fec_ready``
     - 450 ps input delay
     - the mean arrival of host_clk
   * - AHB inputs
     - 1.375 ns input delay
     - the mean arrival of hclk
   * - AHB outputs
     - 1.25 ns output delay
     - the mean arrival of hclk
   * - scan ports
     - 40% of the scan period each way
     - scan_clk

ADC port
--------

A word is the value of ``adc_data`` and ``adc_valid`` launched at one rising
edge of rx_clk. Every word with ``adc_valid`` high is taken, and there is no
back-pressure. A gap in ``adc_valid`` only delays the symbols. The first word
taken after an rx reset is the one launched at the second rising edge at which
``rx_rst_n`` is high. Samples launched earlier are ignored and do not advance
the sample count.

FEC port
--------

``fec_valid`` and ``fec_data`` come from flops. The head word is popped at a
rising edge of host_clk at which ``fec_valid`` and ``fec_ready`` are both
high, and the next word (if any) is presented after that edge, so one word
can be popped in every cycle. ``fec_ready`` while ``fec_valid`` is low has no
effect. ``fec_data`` is held while ``fec_valid`` is high and not popped.

AHB-Lite port
-------------

The slave takes 32-bit word transfers. A transfer starts in an address phase
in which ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high (NONSEQ
or SEQ, each served as a single transfer). ``ahb_hburst`` and ``ahb_hprot``
are ignored. IDLE and BUSY transfers get a zero-wait OKAY.

The slave holds ``ahb_hreadyout`` low in the data phase while the access
crosses into rx_clk and back, which takes a variable number of hclk cycles
(typically 4 to 8, up to 40 while a single-port table is busy). Write data is
taken in the first cycle of the data phase. A transfer is answered ERROR, in
the usual two cycles, when:

* ``ahb_hsize`` is not 2 (word), or ``ahb_haddr[1:0]`` is not 0
* the address is not in the register map, or names a tap at or above
  ``TAPS``
* it writes a read-only register, or writes ``OFFSET`` with a value above 287
* the rx domain is in reset, as seen in the hclk domain (see Resets)
* an rx reset cuts off its access before the access is performed

An ERROR transfer has no effect, and a transfer whose access was performed
is answered OKAY, also when an rx reset falls in its data phase.
``ahb_hrdata`` is 0 except in the last cycle of a read's data phase.

The slave leaves reset two hclk cycles after ``hresetn`` rises, but an
address phase in either of those cycles is accepted as usual. Its data phase
begins with OKAY wait states until the slave has left reset and then runs as
above, so it is one or two cycles longer. Its write data is taken in the
fourth cycle after ``hresetn`` rises, so you must hold ``ahb_hwdata`` through
the wait states, as AHB requires. The ERROR case for an rx reset applies as
seen at the address phase. The slave also relies on the master driving IDLE
while ``hresetn`` is low. Around an hclk reset, ``ahb_hreadyout`` is as
follows, counting the cycle in which ``hresetn`` rises as the first after it.

.. list-table::
   :header-rows: 1

   * - Cycles
     - ``ahb_hreadyout``
   * - from ``hresetn`` falling to the third rising edge of hclk at which it
       is low
     - as before the reset; a data phase under way can hold it low
   * - from that edge to the first cycle after ``hresetn`` rises
     - high, with OKAY
   * - second cycle after ``hresetn`` rises
     - low if an address phase to the slave was accepted in the first cycle,
       otherwise high
   * - third cycle after ``hresetn`` rises
     - low if an address phase to the slave was accepted in the first or
       second cycle, otherwise high
   * - later
     - as in normal operation

Registers
---------

Addresses are byte addresses on ``ahb_haddr``. Unlisted bits read 0 and are
ignored on write.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Function
   * - 0x0000
     - ``LANE_CTRL``
     - 0 enable, 1 freeze
     - RW
     - 0
     - lane enable; freeze of the w and b updates
   * - 0x0004
     - ``OFFSET``
     - 8:0
     - RW
     - 0
     - symbol offset in samples, 0 to 287; every write restarts alignment
   * - 0x0008
     - ``STEP``
     - 3:0 mu_w, 7:4 mu_b
     - RW
     - 0x88
     - LMS step sizes as right shifts, rounded to nearest
   * - 0x000C
     - ``BIT_SWAP``
     - 0 pending, 1 active page
     - W1S, RO
     - 0
     - writing 1 to bit 0 requests a page swap at the next symbol start
   * - 0x0010
     - ``STATUS``
     - 0 overflow
     - W1C
     - 0
     - a FIFO word was dropped; a drop in the cycle of the clear sets it
       again
   * - 0x0014
     - ``DROPPED_WORDS``
     - 15:0
     - RC
     - 0
     - FIFO words dropped since the last read, saturating
   * - 0x0018
     - ``DROPPED_SYMBOLS``
     - 15:0
     - RC
     - 0
     - symbols dropped by the schedule since the last read, saturating
   * - 0x001C
     - ``SYMBOL_COUNT``
     - 31:0
     - RC
     - 0
     - symbol starts since the last read, wrapping
   * - 0x0020
     - ``CONFIG``
     - 2:0
     - RO
     - TAPS
     - tap count of this build

The three counters are cleared by reading them (RC). The register unit
takes the count and clears the counter in the same rx_clk cycle, the cycle
in which it answers the read, so no event between two reads is lost: the
values returned by the reads of a counter, plus its value at the end, add up
to its events since reset (the dropped counters below saturation), whatever
the phase of the reads and whatever is written. A read that the bridge
withdraws before the register unit answers it, after an ``hresetn`` in
mid-transfer, clears nothing. A read whose answer is lost to an ``hresetn``
after the register unit has answered it has cleared its count, and that
count is lost. The next read returns the events after it.

Release 2.0 cleared the counters on any write and ``STATUS.overflow`` on a
write of 1, with the clear winning over an event in the same cycle, so the
usual sequence of a read followed by a write lost every event between the
two accesses. Software written for 2.0 still works, since the write that
follows the read does not clear, and it loses no event.

Memory map
~~~~~~~~~~

L is the tone lane (0 to 3), c the tone index (0 to 31), i the tap (0 to
TAPS - 1). The tone of each (L, c) is given in the specification's section
on tone lanes.

.. list-table::
   :header-rows: 1

   * - Range
     - Contents
     - Address of a word
     - Word
   * - 0x1000 to 0x13FF
     - bit and gain tables
     - 0x1000 + 0x100·L + 4·(32·page + c)
     - 21 bits: gain 20:3, bit count 2:0
   * - 0x2000 to 0x23FF
     - tone state
     - 0x2000 + 0x100·L + 8·c, high half at + 4
     - 46 bits: b, previous decision
   * - 0x2800 to 0x2BFF
     - error power
     - 0x2800 + 0x100·L + 8·c, high half at + 4
     - 46 bits, unsigned
   * - 0x4000 to 0x7FFF
     - coefficients
     - 0x4000 + 0x1000·L + 0x100·i + 8·c, high half at + 4
     - 46 bits: w

Every memory address can be read and written while the lane runs and while
it is disabled. The bridge enables the clock of the addressed region for the
access.

46-bit words
~~~~~~~~~~~~

A 46-bit word W is reached as a low half (W[31:0]) and a high half
(W[45:32] in bits 13:0). Reads and writes of a word are both whole:

* Reading a low half reads the whole word, returns W[31:0] and keeps
  W[45:32] in a read holding register.
* Reading a high half returns the read holding register, which holds the
  high half of the word whose low half was read last, and reads no memory.
* Writing a low half stores the data in a write holding register and writes
  no memory.
* Writing a high half commits {data[13:0], write holding register} to the
  addressed word as one write.

Software therefore reads the low half first and writes the high half last.
Both holding registers are shared by all 46-bit words and are cleared by
an rx reset; ``hresetn`` keeps them. A
commit to tone state while the lane is enabled writes b only (bits 37:0),
and the decision keeps the lane's value. With the lane disabled it writes
the whole word. Error power is cleared by committing 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - host read of a word that the lane writes back in the same cycle
     - the read is deferred one cycle and returns the written value
   * - host read of a tone in flight (read by the lane, not yet written back)
     - returns the value before the update; never a mix of two updates
   * - host commit to a tone in flight, or to a tone that the lane reads in
       the cycle of the commit
     - held as an override that replaces the tone's next write-back, also
       when freeze stops the update; the transfer completes once the word
       holds the host's value, so no seed or clear is lost
   * - host commit to a tone not in flight
     - written at the next cycle in which the write port is free
   * - host access to a bit and gain table (single port) while the slicer
       reads it
     - the host waits for a cycle in which the slicer does not use the
       port; a written word is used from the slicer's next read of it
   * - bit swap against the slicer and the packer
     - the page changes at a symbol start only; every tone of a symbol, in
       the slicer and in the packer, uses one page
   * - bit swap requested while one is pending
     - no further effect; one swap is made
   * - freeze
     - stops the w and b updates; decisions and error power are still
       written
   * - write to ``OFFSET`` while a symbol is assembled
     - the symbol is discarded, assembly restarts at the new offset, the
       next completed symbol is processed with adaptation frozen
   * - lane disabled while a symbol is assembled
     - the symbol is discarded; symbols already started are processed to
       the end
   * - FIFO full
     - the new word is dropped, ``STATUS.overflow`` set, ``DROPPED_WORDS``
       counted
   * - FIFO empty
     - ``fec_valid`` low
   * - push and pop in the same period
     - both take effect; the write side sees the pop 2 to 4 rx_clk cycles
       late
   * - counter event in the cycle in which a read of the counter is answered
     - the read returns the count before the event, and the counter holds 1
       after it
   * - FIFO word dropped in the cycle of a write of 1 to ``STATUS``
     - ``STATUS.overflow`` stays 1
   * - write to ``DROPPED_WORDS``, ``DROPPED_SYMBOLS`` or ``SYMBOL_COUNT``
     - answered OKAY, no effect

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
     - First transfer after release
   * - ``rx_rst_n``
     - discards the symbol being assembled and every symbol in flight,
       restarts the sample count, clears registers and counters to their
       reset values, discards the packer's partial word, empties the FIFO on
       both sides and clears both halves of the bridge. An AHB transfer
       in its data phase is answered OKAY if its access was performed and
       ERROR if not, and an ERROR transfer has no effect. Memory contents
       are kept, and no write in flight can corrupt a word.
     - the ADC word launched at the second rising edge at which
       ``rx_rst_n`` is high. AHB transfers are answered ERROR until the
       release is seen in the hclk domain. Both edges of ``rx_rst_n`` pass
       two rx_clk flops and then two hclk flops, so the hclk domain sees a
       change at the second hclk edge after the second rx_clk edge that
       samples it. An address phase sampled after that edge is answered by
       the new state. At either grade, one sampled at the 2nd hclk edge
       after the pin or earlier sees the old state, and one at the 5th or
       later sees the new state.
   * - ``host_rst_n``
     - empties the FIFO on both sides and clears the FEC port.
       ``fec_valid`` is low. Words that the packer completes while the FIFO
       is in reset are dropped without being counted. The write side enters
       and leaves reset at the second rx_clk edge after the second host_clk
       edge that samples ``host_rst_n``. A word found without room before
       then is dropped and counted.
     - ``fec_valid`` rises with the first word written after the FIFO
       leaves reset
   * - ``hresetn``
     - clears the AHB slave and both halves of the bridge from two hclk
       cycles after it falls to two cycles after it rises. An access that
       has not been performed in rx_clk is dropped; one that has been
       performed stays performed, so no access runs twice.
       ``ahb_hreadyout`` is high from the third hclk edge at which hresetn
       is low (see AHB-Lite port).
     - an address phase in the first or second cycle after hresetn rises is
       accepted, held in wait states until the slave leaves reset, and then
       completes normally, with wait states until the rx half of the bridge
       has left reset

Each reset input must be held low for at least 40 ns with all three clocks
running. Shorter pulses may be ignored or may reset only part of the lane.
