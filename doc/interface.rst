Footing-PCD interface
=====================

This document gives what is seen at the ports and registers of ``pcd_top``
and ``pcd_slice``, fully enough to verify the design from. Timing is in
``clk`` cycles unless a ``tck`` port is named. ``NUM_SLICES`` is written N.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 1.2 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - selects ``tap_tck`` as the core clock
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - host beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - high except in reset and the 8 cycles after it
   * - ``s_axis_tdata``
     - in
     - 256
     - clk
     - beat data, byte 0 in bits 7:0
   * - ``s_axis_tkeep``
     - in
     - 32
     - clk
     - byte valid, contiguous from byte 0
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - last beat of a compressed stream, or of a configuration packet
   * - ``s_axis_tid``
     - in
     - 4
     - clk
     - stream
   * - ``s_axis_tuser``
     - in
     - 1
     - clk
     - 1 for a configuration packet
   * - ``s_axis_credit``
     - out
     - 2N
     - clk
     - one-cycle pulse: one input credit returned for that stream
   * - ``sym_valid``
     - out
     - N
     - clk
     - record valid on lane i
   * - ``sym_ready``
     - in
     - N
     - clk
     - copy engine takes the record of lane i
   * - ``sym_data``
     - out
     - 48N
     - clk
     - lane i in bits 48i+47:48i
   * - ``ret_valid``
     - in
     - N
     - clk
     - return on lane i (no ready)
   * - ``ret_data``
     - in
     - 17N
     - clk
     - lane i in bits 17i+16:17i: {slot, last byte, byte before it}
   * - ``tap_tck``
     - in
     - 1
     - 
     - test clock, 100 MHz
   * - ``tap_tms``, ``tap_tdi``
     - in
     - 1
     - tck
     - sampled on the rising edge
   * - ``tap_tdo``
     - out
     - 1
     - tck
     - launched on the rising edge
   * - ``tap_trst_n``
     - in
     - 1
     - async
     - TAP reset, active low
   * - ``scan_en``
     - in
     - 1
     - tck
     - scan enable in ``shift``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2N+2
     - tck
     - chains 2i and 2i+1 belong to slice i, chains 2N and 2N+1 to the top

Lane i belongs to slice i and carries both of its streams, so stream
``2i + slot``.

Records
-------

Every transfer on a symbol lane is one 48-bit record.

.. list-table::
   :header-rows: 1

   * - bits
     - literal (kind 0)
     - copy (kind 1)
     - status (kind 2)
   * - 47
     - slot
     - slot
     - slot
   * - 46:45
     - 0
     - 1
     - 2
   * - 44:24
     - 0
     - copy length (2 to 2,097,151)
     - code (44:40), payload (39:24)
   * - 23:8
     - 0
     - distance (23:0, 1 to 16,777,200)
     - payload
   * - 7:0
     - byte
     - distance
     - payload

Kind 3 is never sent.

.. list-table::
   :header-rows: 1

   * - code
     - name
     - payload (bits 39:0)
   * - 1
     - STREAM_END
     - [31:0] bytes that the stream produced, modulo 2^32
   * - 2
     - STOP
     - [39:32] reason, [31:0] bit offset of the header of the meta-block at
       which the host resumes, counted from the first bit after OPEN
   * - 3
     - STOP_BYTES
     - [31:0] bytes produced before that meta-block
   * - 4
     - STOP_DIST
     - [33:32] ring index (0 = last distance), [23:0] distance
   * - 5
     - DROPPED
     - 0: a beat arrived with its stream's buffer full and was dropped
   * - 6
     - TEST
     - 0: the slice is stopped for memory BIST (slot 0)
   * - 7
     - CONFIG_ERROR
     - [7:0] opcode byte of a bad configuration packet, which was dropped

A stop is always six records of one slot in this order: STOP, STOP_BYTES and
STOP_DIST for ring index 0, 1, 2 and 3. The reasons are listed in the
Footing-PCD specification, section Stops.

Ordering and shared resources
-----------------------------

.. list-table::
   :header-rows: 1

   * - where requests meet
     - outcome
   * - two streams of one slice on one symbol lane
     - each stream's records keep their order; the order between the two
       streams is free
   * - a lookup and a builder access on one table bank in one cycle
     - the lookup is served; the builder repeats the access in the next
       cycle, so tables are complete before the stream decodes
   * - the parser and the builder on the code-length buffer
     - the builder is served; the parser holds its packed word and writes it
       in the next free cycle
   * - two streams waiting for the parser
     - served in the order in which they asked; a tie goes to the slot not
       served last; a stream in HDR holds the parser and builder until its
       header is read, its data ends or a configuration packet reaches its
       buffer head, so the other stream's next header waits that long
   * - host beats of different streams
     - each beat goes to its own stream's buffer; streams do not wait on each
       other
   * - a beat that arrives with its stream's buffer full
     - dropped and, outside TEST, reported by DROPPED; the other streams are
       unaffected
   * - a configuration packet behind a running stream's data
     - waits at the buffer head; the stream stops with TRUNCATED if it needs
       more bits, and the packet is then taken (a bad packet is then dropped
       with CONFIG_ERROR and the stream stays STOPPED)
   * - returns on one lane
     - one per copy record, in record order per slot; a return is never
       refused

Input credits
~~~~~~~~~~~~~

After reset the host holds four credits per stream. Each beat, data or
configuration, uses one. The slice returns one pulse on ``s_axis_credit[s]``
when it frees a buffer entry: a data beat whose bits have all entered the
window, a configuration packet taken, or a discarded beat. A stream in TEST
returns no credits.

Lane credits
~~~~~~~~~~~~

Each lane's FIFO holds eight records. The slice starts with eight lane credits
after reset and sends a record only against one. The FIFO returns a credit
for every record that the copy engine takes. When the FIFO is empty, a record
reaches the port register one cycle after the slice's output register.

Slice ports
-----------

All ``clk`` inputs are registered at the slice edge, and every ``clk``
output comes from a register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock (``tck`` in shift), synchronous reset from the top
   * - ``in_valid``, ``in_slot``
     - in
     - 1
     - a beat for this slice and its slot
   * - ``in_data``, ``in_keep``, ``in_last``
     - in
     - 256, 32, 1
     - beat fields
   * - ``in_config``, ``in_config_bad``
     - in
     - 1
     - configuration packet, marked bad by the top
   * - ``credit``
     - out
     - 2
     - input credit pulse per slot
   * - ``sym_valid``, ``sym_data``
     - out
     - 1, 48
     - record to the lane FIFO
   * - ``sym_credit``
     - in
     - 1
     - one lane credit returned
   * - ``ret_valid``, ``ret_data``
     - in
     - 1, 17
     - return lane
   * - ``wrck``, ``wrstn``
     - in
     - 1
     - wrapper clock (``tck``) and asynchronous wrapper reset
   * - ``selectwir``, ``shiftwr``, ``capturewr``, ``updatewr``
     - in
     - 1
     - IEEE 1500 controls
   * - ``wsi``, ``wso``
     - in, out
     - 1
     - wrapper serial data
   * - ``serial_scan``
     - out
     - 1
     - the wrapper instruction is serial scan
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - scan

TAP registers
-------------

.. list-table::
   :header-rows: 1

   * - instruction
     - IR (4 bits)
     - data register
   * - IDCODE
     - ``0x1`` (after reset)
     - 32 bits, ``0x1000_0001``
   * - WSP_WIR
     - ``0x2``
     - the slices' wrapper instruction registers in a chain, ``selectwir``
       high
   * - WSP_WDR
     - ``0x3``
     - the slices' selected wrapper data registers in a chain,
       ``selectwir`` low
   * - BYPASS
     - ``0xF`` and every other code
     - 1 bit

The IR captures ``0001`` in Capture-IR. The chain runs from ``tap_tdi``
through slice 0 to slice N-1 and then to ``tap_tdo``, so the register of
slice N-1 leaves first.

Wrapper serial port registers
-----------------------------

.. list-table::
   :header-rows: 1

   * - WIR (3 bits)
     - instruction
     - data register between ``wsi`` and ``wso``
   * - 0 and unused codes
     - WS_BYPASS
     - WBY, 1 bit
   * - 1
     - MBIST_RUN
     - WBY; only the first update of this instruction after ``rst_n`` starts
       a run, and a later one starts none, sends no TEST record and leaves the
       first run's result in the status
   * - 2
     - MBIST_STATUS
     - 27 bits {aborted, done, fail[24:0]}, captured in Capture-DR
   * - 3
     - SERIAL_SCAN
     - the slice's chain 0 then chain 1

The WIR resets to WS_BYPASS. The status register is shifted out least
significant bit first. A fail bit is valid once done reads 1. Macro index
for the fail bits: 0 to 15 table banks, 16 and 17 the literal maps of slot 0,
18 and 19 those of slot 1, 20 and 21 the descriptor stores, 22 and 23 the
distance maps, 24 the code-length buffer.
