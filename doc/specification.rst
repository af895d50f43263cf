Footing-PCD specification
=========================

Footing-PCD is the prefix-code and context-map decoder of one web-offload
decompression engine. It takes compressed Brotli streams (RFC 7932) and
configuration packets from the host on one 256-bit AXI4-Stream, decodes the
prefix codes, context maps and commands, and sends literal, copy and status
records on one 48-bit symbol lane a slice (six in all) to an LZ77 copy engine. The copy engine
returns the last two output bytes of each stream after each copy, which the
decoder needs to form literal context IDs. The chip holds two such engines.

The design is built in ASAP7 for 1.2 GHz at the SS corner (0.63 V, 100 C).
Ports, records and registers are specified in the Footing-PCD interface
document. The floorplan is derived in the Footing-PCD floorplan document.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - contents
     - estimate (cells)
     - ceiling (cells)
     - synthesized (cells)
   * - partition
     - ``pcd_slice``
     - five decoder units, table store, 25 SRAMs, memory BIST, IEEE 1500
       wrapper serial port
     - 36,000
     - 72,000
     - 55,518
   * - top
     - ``pcd_top``
     - configuration-packet parser, stream dispatch, input and output
       distribution, TAP, reset and test clock logic, ``NUM_SLICES`` slices
     - 28,000
     - 56,000
     - 9,887

The estimates are the requirements'. The sign-off limits state twice the
estimate as each level's planned size, a ceiling rather than a plan, because
synthesis settings alone move the count by about half, and the size check
allows a synthesized netlist of up to 1.5 times that figure. The synthesized
counts are those of the whole runs of signoff-4 and signoff-6, whose size
checks gave the same counts, the top's without the slices; at the RTL freeze (run signoff-2)
they were 56,082 and 10,175. Six slices and the top hold 341,818 logic cells
over all levels at synthesis, against the requirements' estimate of about
316,000.

``NUM_SLICES`` is the sizing parameter of ``pcd_top``. Eight were planned, and
only 6 or 8 are used because the slices stand in two equal rows. The value is
set at the first full synthesis to whichever gives a total nearer 316,000
cells. That synthesis (run record ``synth-trial``) gave 50,268 cells for the
slice and 12,696 for the top's own logic, so six slices total 314,304 cells
against 414,840 for eight. ``NUM_SLICES`` is therefore 6: twelve streams, six
lanes and 150 SRAMs. The slice is hardened once and placed six times, in two
rows of three. Each slice
serves two streams, so stream ``s`` (0 to ``2*NUM_SLICES-1``) belongs to slice
``s/2`` and slot ``s%2``. A beat whose ``s_axis_tid`` names no stream is
dropped without a report.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - domain
   * - ``clk``
     - ``clk``
     - 833.3 ps (1.2 GHz)
     - every decoder register and memory, memory BIST
   * - ``tck``
     - ``tap_tck``
     - 10 ns (100 MHz)
     - TAP, wrapper serial ports, scan shift

The clocks are asynchronous. Setup uncertainty is 25 ps and hold uncertainty
8 ps on both.

.. list-table::
   :header-rows: 1

   * - mode
     - SDC name
     - conditions
   * - functional
     - ``func``
     - ``test_mode = 0``, ``scan_en = 0``
   * - scan shift
     - ``shift``
     - ``test_mode = 1``, ``scan_en = 1``; every scanned register is clocked
       by ``tck`` through the test clock mux
   * - memory BIST
     - ``mbist``
     - ``test_mode = 0``; the BIST inputs of every SRAM wrapper are selected

The test clock mux (``pcd_clock_mux``) sits at the root of the core clock tree
in the top and selects ``tap_tck`` while ``test_mode`` is high. A slice has one
core clock port ``clk`` and a wrapper clock port ``wrck``, which always carries
``tck``. ``test_mode`` is static in every mode and changes only while
``rst_n`` is asserted.

While serial scan is selected through the TAP, the ``tck`` branch of the mux
passes through a clock gate (``pcd_clock_gate``). The gate opens only in
Shift-DR and, with ``scan_en`` low, for the single edge of Capture-DR. The
chains therefore hold their contents while the TAP walks through Exit1-DR,
Update-DR, Pause-DR or an instruction scan. With the scan ports driven
directly by a tester, the gate stays open.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - kind
     - minimum length
     - clears
   * - ``rst_n``
     - asserted asynchronously, released through a two-stage synchronizer
       in the top, then sent to every slice as a registered synchronous
       reset
     - 48 ``clk`` cycles with ``clk`` running, and at least four ``tck``
       cycles with ``tck`` running
     - every decoder register, buffer, FIFO and credit counter, the memory
       BIST controller except the result of its last run
   * - ``tap_trst_n``
     - asynchronous
     - 3 ``tck`` cycles
     - TAP (to Test-Logic-Reset, IR = IDCODE) and, through ``wrstn``, every
       wrapper serial port; asserted together with ``rst_n``, also the BIST
       result, as is the TAP in Test-Logic-Reset during ``rst_n``

The ``rst_n`` length covers the synchronizer, the top's reset register, the
slice's local reset pipeline and four ``tck`` cycles, so that the ``tck``
domain samples a core reset for the BIST aborted bit. If ``tck`` runs for
fewer than four cycles within ``rst_n``, the wrapper serial ports can miss the
reset. A BIST run in progress is then not marked aborted, and the start
request of the last update of the BIST run instruction stays set, so no later
update starts a run until ``tap_trst_n`` or a core reset that the wrapper
serial ports see.

A core reset alone closes every stream, empties the input buffers and lane
FIFOs and ends a BIST run. The host restarts with four credits per stream.
The TAP state, the wrapper instruction and the BIST status bits are kept, and
the aborted bit is set if a run was in progress. A TAP reset alone leaves the
core running. A BIST run in progress continues to its end, and streams that
BIST stopped stay stopped until ``rst_n``.

No port accepts a transfer while the logic behind it is in reset. During
``rst_n`` and for the 8 ``clk`` cycles after its release ``s_axis_tready`` is
low, ``sym_valid`` is low, ``s_axis_credit`` is quiet and ``ret_valid`` is
ignored. The copy engine is reset by the same ``rst_n`` and holds no return
across it. During ``tap_trst_n`` the TAP ignores ``tap_tms`` and drives
``tap_tdo`` low.

Streams
-------

Host flow control
~~~~~~~~~~~~~~~~~

Input flow control is per stream. Each stream has an input buffer of four
beats in its slice, and the host holds four credits for it after reset. A
pulse on ``s_axis_credit[s]`` returns one credit for stream ``s``. The host
sends a beat (data or configuration) only against a credit it holds, so the
top never holds the bus for one stream and ``s_axis_tready`` falls only in
reset. A beat that arrives while its buffer is full is dropped and reported by
a DROPPED record. Up to 65,535 drops of a stream can wait for their DROPPED
records (while the lane is stalled, for example). A drop beyond that is not
reported, nor is one still waiting when memory BIST starts.

Data beats carry the compressed stream in byte order. Bytes are valid where
``s_axis_tkeep`` is set, contiguously from byte 0, and bit 0 of byte 0 is the
first bit of the beat in the stream's bit order. ``s_axis_tlast`` marks the
last beat of a compressed stream. A data beat may carry no bytes
(``s_axis_tkeep`` zero), and with ``s_axis_tlast`` it ends the data.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A configuration packet is one beat with ``s_axis_tuser = 1`` and
``s_axis_tlast = 1``. Byte 0 is the opcode and the other bytes are reserved
(zero). Only OPEN (``0x01``) is defined. The top's packet parser marks a
packet bad when the opcode differs or ``tlast`` is low, and the slice drops a
bad packet with a CONFIG_ERROR record. A packet travels on the same path as
its stream's data, so a stream's configuration and data stay in order.

Stream states
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - state
     - meaning
     - next
   * - IDLE
     - after reset or after the last meta-block; data beats are discarded and
       their credits returned
     - OPEN taken: HDR_WAIT
   * - HDR_WAIT
     - waits for the parser and builder, which serve one stream at a time
     - granted: HDR
   * - HDR
     - the parser reads the meta-block header and the builder writes the
       stream's tables, descriptors and context maps
     - header done: DECODE
   * - DECODE
     - the lookup unit decodes the meta-block's commands
     - meta-block end: HDR_WAIT, or a STREAM_END record and IDLE after the
       last meta-block
   * - STOPPED
     - after a stop sequence; data beats are discarded and their credits
       returned
     - OPEN taken: HDR_WAIT
   * - TEST
     - memory BIST has started
     - ``rst_n`` only

OPEN starts a new stream at the next data beat with a zero bit offset, a zero
byte count, the distance ring (last first) 4, 11, 15, 16 and zero literal
history. A configuration packet that reaches a running stream (HDR_WAIT, HDR
or DECODE) waits at the head of its buffer. No data bit can then reach the
window, so a unit that needs more bits than remain stops the stream as
TRUNCATED. That frees the parser, the builder and the lookup slot, and the
waiting packet is taken from STOPPED. An early ``tlast`` gives the same stop.
A stream abandoned in mid-header therefore never holds the shared parser. A
bad packet ends a running stream's data in the same way. It is dropped with a
CONFIG_ERROR record once the stream is IDLE or STOPPED, and the stream stays
in that state.

Where RFC 7932 and the record formats leave the outcome open (which fault is
reported when a stream holds several, when a peek past the end of the data is
a fault, the order of the checks on a copy), the rules are those of the
Footing-PCD verification document, section Rules the model applies.

Stops
~~~~~

A meta-block that does not fit the slice's memories, or that the slice does
not decode, is reported by a stop sequence and the stream stops until the
host reopens it. The host then decodes the stream in software from the
reported state.

.. list-table::
   :header-rows: 1

   * - reason
     - code
     - cause
   * - TABLES
     - 1
     - the stream's trees exceed its 8,192 table entries, padding included
   * - BLOCK_TYPES
     - 2
     - more than 64 literal block types
   * - MALFORMED
     - 3
     - any error that RFC 7932 defines, and the large-window WBITS code
   * - TRUNCATED
     - 4
     - the stream's data ended while bits were still needed
   * - DICTIONARY
     - 5
     - a distance beyond the window or beyond the bytes produced, which is a
       static-dictionary reference
   * - LENGTH
     - 6
     - a copy length over 2,097,151

The stop sequence reports the state at the start of the failing meta-block:
the bit offset of its header, the bytes produced before it and the four last
distances of the ring at its start. Every record of the failing meta-block
that is decoded before the fault is sent ahead of the stop sequence, and those
records stand. The host rewinds its output to the reported byte count before
it resumes. Static-dictionary references are left to software because
their output length depends on the transform, which the copy record cannot
carry. Taking them as DICTIONARY stops keeps the byte count, the end of the
meta-block and the distance ring correct.

Slice
-----

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - bit-window unpacker, one per stream
     - ``pcd_unpacker``
     - four-beat input buffer, a 128-bit window that is peeked and shifted in
       one cycle, bit offset, configuration packets at the buffer head
   * - code-description parser
     - ``pcd_code_parser``
     - stream header, meta-block header, simple and complex prefix codes with
       repeat codes 16 and 17, code lengths into the code-length buffer
   * - canonical table builder
     - ``pcd_table_builder``
     - two-level tables four entries a cycle, tree descriptors, symbol
       decoding for the header side
   * - context-map decoder
     - ``pcd_ctxmap_decoder``
     - zero-run expansion and inverse move-to-front over a 256-entry list in
       flops, literal and distance context maps
   * - symbol lookup unit
     - ``pcd_lookup``
     - stream states, interleaved lookups for both streams, command
       sequencing, block switches, literal context IDs, distances, records
       and credits

The table store (``pcd_table_store``, 16 banks and their crossbar), the memory
BIST controller (``pcd_mbist``) and the wrapper serial port (``pcd_wsp``) stand
beside them. Every SRAM is behind ``pcd_sram_256x64`` or ``pcd_sram_256x32``,
every clock gate behind ``pcd_clock_gate`` and every synchronizer behind
``pcd_sync``.

Stream flow
~~~~~~~~~~~

A stream alternates between building and decoding. When its meta-block ends,
the stream waits for the parser and builder, which serve one stream at a time
in request order. While they read one stream's header and write its tables,
the lookup unit decodes the other stream. When both streams decode, the lookup
unit alternates between them cycle by cycle (the slot is the cycle parity), so
a slice decodes one root-table symbol per cycle and each stream gets a lookup
every second cycle.

Metadata meta-blocks are skipped by the parser. An uncompressed meta-block is
byte-aligned by the parser and its bytes are sent by the lookup unit as
literal records.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - memory
     - macros
     - organisation
   * - table store
     - 16 x ``fakeram_256x64``
     - 16,384 16-bit entries. Entry address ``e[13:0]`` has slot ``e[13]``,
       bank ``e[5:2]``, word ``{e[13], e[12:6]}`` and lane ``e[1:0]`` (lane 0
       in bits 15:0).
   * - literal context maps
     - 4 x ``fakeram_256x64``
     - two per stream. Map index ``i = 64*blocktype + context``; macro
       ``i[11]``, word ``i[10:3]``, byte ``i[2:0]``. 64 block types.
   * - tree descriptors
     - 2 x ``fakeram_256x64``
     - one per stream. Word ``w`` holds the descriptors of literal tree
       ``w`` (bits 20:0), command tree ``w`` (41:21) and distance tree ``w``
       (62:42).
   * - distance maps
     - 2 x ``fakeram7_256x32``
     - one per stream. Word = block type (256), byte = context (4).
   * - code-length buffer
     - 1 x ``fakeram7_256x32``
     - eight 4-bit code lengths a word; two halves of 128 words (1,024
       symbols). The parser fills one half while the builder reads the other.

That is 25 macros per slice. The macros have no write mask, so every write
replaces a whole word. Each root and second-level table therefore starts on a
four-entry boundary, and the padding counts in the overflow check. The kit's
Liberty for these macros has a typical view only, so every SRAM timing figure
is an estimate. Their simulation models are the project's own, because the
kit's model ORs each write into the old word.

Tables
~~~~~~

A tree's root table has ``2^R`` entries with ``R = min(8, longest code
length)``, and one entry for a one-symbol tree (``R = 0``). The index is the
next ``R`` bits of the stream with the first bit read as the most significant
bit, so canonical code order is address order and the builder fills a table
front to back. Codes longer than ``R`` are reached through a pointer entry to
a second-level table of ``2^S`` entries, indexed the same way by the next
``S`` bits. Second-level tables follow their root table in prefix order, and
``S`` is chosen as RFC 7932 decoders do, growing until the remaining codes of
the prefix fill the table.

.. list-table::
   :header-rows: 1

   * - entry bits
     - direct (bit 15 = 0)
     - pointer (bit 15 = 1, root tables only)
   * - 14:11
     - code length (root), or code length minus ``R`` (second level)
     - ``S`` (1 to 7)
   * - 10:0
     - symbol
     - offset of the second-level table from the tree base, in four-entry
       units

A tree descriptor holds the base entry (bits 12:0, within the stream's
region, a multiple of four) and ``R`` (bits 16:13).

Lookup loop
~~~~~~~~~~~

The loop that sets the clock runs from a registered table entry to the next
lookup's bank address: entry select, window shift by the code length and the
symbol's extra bits, and base add. It is one cycle and ends at the address
pins of all 16 banks. The bank read, the 16-to-1 read mux and the entry
register fill the other cycle of each stream's pair. A builder write goes to
a bank that no lookup uses in that cycle. When both want one bank, the lookup
wins and the builder retries in the next cycle.

Each stream holds in registers the descriptor of its current command tree and
the four distance descriptors of its current distance block type, and
reloads them at a block switch. Commands and distances therefore need no
dependent read and keep the one-lookup-every-second-cycle rate. A literal's
tree depends on the two bytes before it. The slice forwards its own decoded
literals as those bytes, so a run of literals costs about six cycles a
literal for each stream. Only a literal whose context bytes come from a copy
waits for the return lane.

Return lanes
~~~~~~~~~~~~

The copy engine sends exactly one return per copy record, in order per slot,
and none for literal or status records. A return carries the slot and the
stream's last two output bytes after that copy. The lookup unit counts the
outstanding copies of each slot. At most 63 copies of a slot await their
returns. When 63 do, the slot's next copy record and the rest of its stream
wait until a return for that slot arrives. When the newest context source of a
stream is a copy, its next literal takes its context bytes from the return
that brings the count to zero, so a return for an older copy is never used.
The count survives a reopen, so returns for copies of the previous stream are
drained before they could reach the new one, whose literal history starts at
zero.

Literal context loop
~~~~~~~~~~~~~~~~~~~~

The loop starts when a return reaches the top's port and ends when that
stream's next literal leaves on its symbol lane. Without contention it takes
at most 15 cycles. It is measured on a literal whose stream has no other
lookup pending when the return arrives, because block-switch and command
lookups of the same stream that are still running are the stream's own
traffic.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - return-lane port register at the east edge
     - 1
   * - top distribution to the slice's input register
     - 1
   * - context ID and context-map address to the SRAM
     - 1
   * - context-map read, registered
     - 1
   * - tree index select and descriptor address to the SRAM
     - 1
   * - descriptor read, registered
     - 1
   * - wait for the stream's lookup slot
     - 0 or 1
   * - root-table address to the bank, entry registered
     - 2
   * - second-level lookup
     - 0 or 2
   * - record formatting into the slice's output register
     - 1
   * - top distribution to the symbol-lane register at the east edge
     - 1
   * - total
     - 10 to 13

Two cycles are left for a spine register in each direction if placed timing
asks for them.

Top
---

The configuration-packet parser marks each packet and sends it down the same
path as its stream's data. Stream dispatch sends each beat to the slice that
owns its stream on one 256-bit bus along the spine, with a valid for each
slice, and never waits for a slice. Each slice returns a credit pulse for each
beat that it frees, and the top passes it to ``s_axis_credit``.

Each symbol lane has a FIFO of eight records at the east edge, which the slice
fills against credits. Its depth covers the round trip from ``sym_ready`` back
to the slice's output register, so no record is lost when the copy engine
stalls. When the FIFO is empty, a record reaches the lane's port register in
the cycle after it leaves the slice. Every top port is registered next to its
pin, so no port has a combinational path through the block.

Test
----

The TAP has an IEEE 1149.1 controller with instruction, bypass and IDCODE
registers. Two instructions connect ``tap_tdi`` to ``tap_tdo`` through the
daisy chain of the slices' wrapper serial ports (slice 0 first): WSP_WIR
drives ``selectwir`` high and WSP_WDR low. Both drive ``wrstn``,
``shiftwr``, ``capturewr`` and ``updatewr`` from the TAP states.

Each slice's wrapper serial port has a wrapper instruction register, a one-bit
bypass register and a memory BIST data register. Its instructions are bypass,
memory BIST run, memory BIST status and serial scan, which links the slice's
two scan chains between ``wsi`` and ``wso``. No wrapper boundary register is
planned.

Memory BIST runs a March C- pattern at 1.2 GHz on all 25 macros of a slice at
once, through the BIST inputs of the SRAM wrappers. It keeps a sticky fail bit
for each macro, a done bit and an aborted bit. A run starts on the update of
the run instruction, as a one-shot request that crosses from ``tck`` to
``clk`` through a synchronizer. Only the first update after ``rst_n`` starts
a run. A later one starts none and sends no TEST record, and the status keeps
the result of the first run. The fail and done bits are read back once the
synchronized done is seen. Starting BIST stops both streams of the slice:
units drop their work, credits stop, beats are held, and one TEST record (slot
0) is sent before the lane goes quiet. Only ``rst_n`` ends that state. A core
reset during a run ends it for good and sets the aborted bit, and a TAP reset
does not restart the streams.

The controller keeps the done and fail bits of its last finished run over a
core reset and over a TAP reset, so a finished run reads its result whatever
the moment of a later reset. It clears done when a run starts, and both only
when ``rst_n`` is asserted while the wrapper serial ports are in reset
(``tap_trst_n`` asserted or the TAP in Test-Logic-Reset), as at power-up. The
wrapper serial port sees the assertion and the release of ``rst_n`` through a
synchronizer, one to four ``tck`` cycles late. An update of the run
instruction while ``rst_n`` is asserted, or before the port sees its release,
starts no run, sends no TEST record and sets the aborted bit. The first update
after that starts a run. A TAP reset clears the aborted bit, and afterwards
the port reads done and the fail bits of the last finished run again.

The controller drives chip enable, write enable, address, data and compare to
the SRAM wrappers from registers, and a wrapper takes them in place of its
functional inputs only while ``bist_en`` is high. ``bist_en`` rises with the
start of a run and stays high until ``rst_n`` is asserted. The address register
is reset so that the broadcast address is known from reset on. Its reset value
lasts only to the first clock edge after reset, and a run cannot start before
the start request has crossed the synchronizer, so that value never reaches a
macro. The element counter selects the march element, which sets the order of
reads and writes, the data and the direction of the address. It counts only
while a run is in progress, and its value outside a run reaches only the
address and data registers. Chip enable is low outside a run, and compare falls
one cycle after it, so no macro access and no fail bit depends on that value.
No port can therefore observe the reset value of the address register, or the
element counter outside a run.

Scan uses muxed-D flops, swapped in after the floorplan and stitched by
location after global placement. Each slice has two chains to its own ports,
and the top has two, so a chain never crosses a level. Every clock gate takes
``scan_en`` on its test enable. Synchronizer stages, the TAP and wrapper
registers, and the host and lane port registers that ``rst_n`` clears
asynchronously stay out of the chains.

Clock tree and power
--------------------

The core clock enters on the west edge at the spine, passes the test clock
mux and runs to the die centre. From there an H-tree along the spine reaches
every slice's ``clk`` pin and the top's register groups, which are balanced to
the slices' own insertion delay. Skew across the hierarchy must stay within
120 ps, shared as 40 ps inside a slice, 20 ps between slice clock pins and
60 ps between top and slice registers. ``tck`` has a small tree of its own.

IR drop is judged on the power virus (``+test=virus``), in which every slice
fills tables at full burst while it decodes random maximal-length codes. Each
256x64 macro counts 1.2 mW and each 256x32 macro 0.7 mW. The limit is 3% per
rail at 1.25 times that power, so 2.4% at the virus power itself, shared as
0.6% inside a slice and 1.8% from the bumps to the slice pins and top cells.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - figure
     - measured by
   * - clock
     - 1.2 GHz at SS with 5% OCV
     - sign-off
   * - throughput
     - ``slice_symbols_per_cycle`` at least 0.98: the lowest slice's
       root-table symbols per cycle while both of its streams decode
       literal-free meta-blocks whose codes fit the root table
     - ``+test=workload``
   * - literal rate
     - ``literal_cycles``, reported
     - ``+test=workload``
   * - literal context loop
     - ``literal_loop_cycles`` at most 15
     - ``+test=literal_loop``
   * - SLVT share
     - at most 25% of cells at each level
     - own script
   * - skew across the hierarchy
     - at most 120 ps
     - own flat-timing script
   * - slice utilization
     - 63%
     - own script
   * - top channels
     - at most 12 um
     - own script
   * - IR drop
     - 3% per rail at 1.25 times virus power
     - sign-off, own sum of the levels

RTL freeze
----------

The RTL is frozen at commit f2e9bda. From then on an RTL change needs a
reason from a report, a review or a failing test, and the commit that makes
it states that reason. The routed slice at freeze holds 9,563 um2 of standard
cells (9,787 um2 with the tap cells) and 16,503 um2 of SRAMs in a core of
41,155 um2 (run signoff-2), which sets the outline at 63% utilization.

Since the freeze, the lookup unit's block-type flags are declared with the
category index packed, for the slice's rtl check, which read the unpacked form
differently (at 55dbe8a, run record ``rtl-check``). Six repairs followed, each
with a bench run that failed before it (``backlog`` and ``reset_timing``): the
record queue's room for a literal that also reserves its copy, the limit of 63
outstanding copies, the header offset of a header stop after metadata, the
order of MALFORMED and TRUNCATED within one parser step, the host and lane port
registers cleared as ``rst_n`` is asserted, and the BIST result kept over a
core reset. The release build of run signoff-4 holds 9,574 um2 of
standard cells and 16,503 um2 of SRAMs in a core of 41,751 um2 (63.0%).

