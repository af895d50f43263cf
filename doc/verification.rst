Verification
============

The testbench checks the decoder against a reference model in Python. The model
(``model/pcd_model.py``) takes the beats of the host stream and returns, for every
stream, the exact sequence of symbol records that the slice must send. A generator
(``tests/gen/make_cases.py``) builds the streams of each bench run, runs the model on
them and writes the case files into ``tests/cases/<run>/``. The testbench reads those
files, drives the beats, plays the copy engine and compares every record it receives
with the next expected record of the same stream. The interleaving of the two streams
of a slice on one lane, and all timing, are left to the testbench.

Every file in ``tests/cases/``, except the inputs of the slack and flat-timing
checks in ``tests/cases/checks/``, is generated. It is rebuilt with
``python3 tests/gen/make_cases.py`` from the repository root (or
``make_cases.py RUN ...`` for some runs only). The generator uses fixed seeds, Python
3.11 and the ``brotli`` package, and writes the same files on every run.
``--slices N`` sets ``NUM_SLICES`` (6 or 8, default 6), and every run then uses
streams 0 to ``2N-1`` only. The committed files are made for the design's default of
6 slices, so a change of ``NUM_SLICES`` needs a new set of cases. The ``real``
run holds streams made by the package's encoder, so a different package version can
change those files (the committed ones were made with version 1.2.1).
``python3 model/pcd_model.py tests/cases/RUN`` prints the expected records of a run.

Reference model
---------------

The model decodes RFC 7932 streams exactly: prefix codes (simple, and complex with
repeat codes 16 and 17), meta-block headers, block types and block counts in the three
categories, context modes and context maps (zero runs and inverse move-to-front),
commands, the distance ring, NPOSTFIX and NDIRECT, uncompressed and metadata
meta-blocks. Around the decoder it models the top's dispatch and the stream states:
configuration packets, OPEN, STREAM_END, the stop sequence, CONFIG_ERROR and
DROPPED. TEST records are not modelled, because their place depends on when the
testbench starts memory BIST.

The copy engine is an object with ``literal(byte)``, ``copy(length, distance)``
(returns the last byte and the byte before it) and ``last_two()``. The default is the
plain LZ77 stage in ``model/lz77.py``, and the returned bytes go into the ``ret``
field of each copy record. Literal context IDs are formed from the bytes that the copy
engine holds, so a wrong return in the testbench shows up as wrong literals.

``model/check_model.py`` checks the model end to end. It writes its own text and
binary inputs, compresses them with the ``brotli`` package at qualities 0 to 11 and
window sizes 10 to 24, decodes them with the model and the LZ77 stage and compares the
output with the input. Streams that use a static-dictionary reference stop with
DICTIONARY, and for those the output up to the stop is compared. It also truncates
streams, checks that the model stops with TRUNCATED and that a software decoder
started from the reported stop state produces the rest of the input.
``check_model.py --selftest-bad`` flips one byte of a stream and must fail.

Rules the model applies
~~~~~~~~~~~~~~~~~~~~~~~

These rules fix the outcome wherever the record formats leave a choice.

* The reported stop state is that of the meta-block in which the fault lies. For the
  first meta-block the bit offset is 0, because the host needs WBITS too.
* When several faults lie in a stream, the first in stream order is reported.
* TRUNCATED is reported only when a field or a prefix code uses bits past the end of
  the data. A lookup that peeks past the end is no fault.
* The table store count of a meta-block covers every prefix code read in its header
  in stream order, block-type, block-count and context-map codes included. Code-length
  codes are not counted, because the parser reads them and never stores them. The code
  whose entries take the count past 8,192 stops the stream with TABLES.
* NBLTYPESL > 64 stops the stream with BLOCK_TYPES as soon as NBLTYPESL is read.
* A complex code stops with MALFORMED as soon as its code space goes negative, or
  when a repeat code runs past the alphabet. A simple code stops with MALFORMED at the
  first symbol that repeats an earlier one or lies beyond the alphabet.
* Padding bits before an uncompressed or metadata meta-block body must be zero
  (MALFORMED otherwise). Bits after the last meta-block are not checked.
* A command whose insert length exceeds the bytes left in the meta-block stops with
  MALFORMED before any of its literals. For a copy the checks run in this order after
  its distance is decoded: a ring-derived distance below 1 (MALFORMED), a distance
  above min((1 << WBITS) - 16, bytes produced) (DICTIONARY), a copy length above the
  bytes left (MALFORMED), a copy length above 2,097,151 (LENGTH). No copy record is
  sent for a copy that fails.
* A configuration packet that reaches the head of a running stream's buffer (HDR_WAIT,
  HDR or DECODE) ends the stream's data, like tlast, whether the packet is good or bad.
  The stream stops with TRUNCATED if it still needs bits. A good packet then reopens
  the stream from STOPPED. A bad packet is dropped with CONFIG_ERROR after the stop
  sequence, and the stream stays STOPPED, so its remaining data beats are discarded up
  to the next configuration packet.
* In IDLE and STOPPED a bad packet gives CONFIG_ERROR and leaves the state unchanged.
  Data beats after tlast, up to the next configuration packet, are discarded.
* A beat whose ``tid`` is ``2*NUM_SLICES`` or more is dropped by the top. It gives no
  record and no credit.

Symbol counts
~~~~~~~~~~~~~

Each expected record carries ``nsym``, the prefix-code symbols that the slice decodes
for it. A copy record counts its command symbol, its distance symbol (none for an
implicit distance) and the block-switch symbols before each of them (two per switch).
A literal record counts its literal symbol and the literal block-switch symbols before
it. The last command of a meta-block that ends after its literals has no copy record,
so its command and command block-switch symbols are counted on its last literal.
Status records and the bytes of uncompressed meta-blocks count 0. Header symbols
(code lengths, context maps and first block counts) are not counted.

Stream writer
-------------

Directed streams come from the project's own bit writer (``model/brotli_writer.py``),
so that codes, block types and context maps are exactly as a test needs them. A
meta-block is described by its commands (literals, copy length, distance and, where a
test needs it, the distance code or the implicit distance), the block type of every
literal, command and distance, the context modes and maps, NPOSTFIX and NDIRECT, and
for each prefix code either its code lengths or none (Huffman lengths from the symbol
counts), simple or complex form, repeat codes on or off and the HSKIP value. Random
complete codes with 15-bit codes (``random_lengths``) give the maximal-length trees.
Faulty streams are written bit by bit from the same primitives.

The generator decodes every stream it writes with the model. A stream that the model
decodes to its end must decode to the same bytes in the ``brotli`` package. A stream
that stops must stop for the reason the test intends. It must also fail in the package
when the reason is MALFORMED or TRUNCATED, and decode there when the reason is a limit
of the decoder (TABLES, BLOCK_TYPES, DICTIONARY, LENGTH), with the model's output up
to the stop matching.

Case files
----------

All files are plain hexadecimal text for ``$readmemh``. Line 0 holds the number of
entries, in the width of one entry, and every further line holds one entry.

.. list-table::
   :header-rows: 1

   * - file
     - entry
     - fields, most significant first
   * - ``beats.hex``
     - 296 bits, 74 digits
     - ``tid[3:0]``, ``user``, ``last``, two zero bits, ``keep[31:0]``, ``data[255:0]``
   * - ``records.hex``
     - 72 bits, 18 digits
     - ``stream[3:0]``, ``nsym[3:0]``, ``record[47:0]``, ``ret[15:0]``
   * - ``marks.hex``
     - 64 bits, 16 digits
     - ``stream[7:0]``, ``first[23:0]``, ``last[31:0]``
   * - ``literals.hex``
     - 64 bits, 16 digits
     - ``stream[7:0]``, ``first[23:0]``, ``last[31:0]``
   * - ``drop.hex``
     - 32 bits, 8 digits
     - ``kind[3:0]``, ``count[11:0]``, ``beat[15:0]``

Beats are in the order in which the host sends them. Byte 0 of a beat is
``data[7:0]`` and holds the first stream bits. A beat whose ``tid`` names no stream is
sent by the testbench without a credit, once as many stream beats have been sent as
stand before it in the file. The model leaves it out, so any record or credit that it
caused would fail the run. A configuration packet has
``user = 1``, ``last = 1``, ``keep = 1`` and the opcode in byte 0.

Records are grouped by stream in ascending stream order, and each stream's records
are in the order in which the slice sends them. ``ret`` holds the last byte
(``ret[15:8]``) and the byte before it (``ret[7:0]``) that the copy engine returns for
a copy record, and 0 for other records.

``marks.hex`` (workload) gives for each stream the index range, first and last
inclusive, counted from 0 within that stream's records, of its literal-free
meta-block whose codes all fit the root table. ``slice_symbols_per_cycle`` is
measured over the cycles in which both streams of a slice are inside their ranges.
For each slice the testbench prints the window and its rate, and the figure is the
lowest rate.

``marks.hex`` (literal_loop) names the copies over which ``literal_loop_cycles`` is
measured, one entry per copy with first equal to last. A copy is named when the next
record of its stream is a literal of the same meta-block, so its command has an insert
of at least one and that literal's context comes from the copy's return. A copy that
ends a meta-block is never named, because the literal after it waits for the next
header. The testbench checks that every named record is a copy followed by a literal.
It measures a named copy only when its return is the last one outstanding for the
stream and arrives at least 24 cycles after the copy record, so the stream's own
command lookups have finished.
``literals.hex`` (workload) gives in the same form the range of each stream's run of
literals, over which ``literal_cycles`` is measured.

``drop.hex`` (stalls) names beats by their index in ``beats.hex``, counted from 0 after
the count line. Each entry gives its kind and the number of beats that must be dropped.

.. list-table::
   :header-rows: 1

   * - kind
     - named beat
     - count
     - testbench
   * - 0
     - configuration packet
     - 1
     - From the cycle in which it sends the packet, it holds ``sym_ready`` low on the
       stream's lane and goes on sending the stream's beats against credits. Once the
       stream holds no credit and none has come back for 64 cycles, it sends a copy of
       the stream's next beat without a credit, then releases ``sym_ready`` and sends
       the beat itself when a credit returns.
   * - 1
     - data beat holding the first byte of a stream, without ``tlast``
     - 0
     - It sends no further beat of the stream until the bursts of its slot-mate are
       over, so the stream holds the slice's parser in its first header.
   * - 2
     - configuration packet of the slot-mate of the held stream
     - burst length
     - It sends copies of the stream's next beat without credits, one a cycle, with the
       lane ready.
   * - 3
     - as kind 2
     - burst length
     - As kind 2, with ``sym_ready`` held low from 16 cycles before the burst until
       1,000 cycles after the stall began.
   * - 4
     - configuration packet
     - beats to drop
     - As kind 0, but the stall begins when the first record of the new stream is
       taken, and the copies follow once the stream holds no credit and none has come
       back for 64 cycles, counted from the stall. It sends that many copies, starts
       memory BIST on the stream's slice alone through the TAP and releases
       ``sym_ready`` 100 cycles after the update of MBIST_RUN, once BIST has started.

The stream after a kind 0 or kind 4 packet carries enough short literal codes that its
buffer fills while the lane is stalled. The slot-mate of a held stream gets its packet once
the held stream holds all its credits and none has come back for 64 cycles. Its
bursts follow in file order once it holds no credit and none has come back for 300
cycles. Its lane is ready from the start of the run to the end of the last burst,
except during a kind 3 burst. A burst is judged once the lane is ready again and no
DROPPED record of the stream has come for 100 cycles, and the DROPPED records since
the burst began must equal its length. The testbench prints each burst's count and
fails after the last burst if any count differs, so that one run shows them all. The
held stream then goes on, and both streams must decode to the end.

The stall of a kind 4 entry begins once its stream decodes, so that the stream stops
behind the stalled lane and not in a header, and its drops are still waiting for their
DROPPED records when memory BIST starts. They are never reported, and the entry has no
DROPPED record in ``records.hex``. The lane must send its TEST record and nothing after
it, and no DROPPED record of the stream may come at all. The records of both streams of
the slice up to the TEST record are checked as usual, and the rest never come.

A kind 0 entry's DROPPED record stands in ``records.hex`` after the records decoded
from the stream's first four data beats, and a burst's records stand ahead of every
record of the slot-mate's stream. Their true place depends on timing, so the testbench
matches a DROPPED record against the first DROPPED record still expected for its
stream, wherever it stands, and checks that exactly one arrives for each dropped beat.

A run reads ``tests/cases/RUN`` unless ``+case=NAME`` names another folder, as
``reset_timing`` reads ``resets``. With ``+ram_stuck_cell`` the model of every
fakeram7_256x32 (macros 22 to 24 of each slice) reads bit 0 of word 255 as 1. Memory
BIST finds that cell, and the ``resets`` streams never read it.

Runs
----

Beats of the streams are interleaved one at a time in stream order. Every stream is
opened with its own OPEN packet. The sizes below are those of the committed files.

.. list-table::
   :header-rows: 1

   * - run
     - contents
     - beats
     - records
   * - ``workload``
     - Every stream carries three meta-blocks: a run of 64 literals (UTF8 context mode,
       two literal trees), a literal-free meta-block of 512 copies whose command and
       distance codes are at most 8 bits long (implicit distances, ring codes and
       explicit distances mixed), and mixed traffic to the end. ``marks.hex`` and
       ``literals.hex`` give the ranges. The second stream of a slice waits one header
       build for the parser, so its literal-free meta-block starts about 400 cycles
       after the first stream's. The 512 copies leave every slice a window of more
       than 1,100 cycles with both streams inside it.
     - 290
     - 8,092
   * - ``virus``
     - Every stream carries two meta-blocks back to back, each with 8 or 9 literal
       trees, two command trees and two distance trees, all complex codes over the
       whole alphabet with random lengths up to 15 bits, and two literal and two
       command block types. Literals are random bytes, and the command symbols in use
       have the longest codes of their tree. The table store of a stream fills to
       7,300 to 7,600 entries for each meta-block.
     - 1,039
     - 2,376
   * - ``literal_loop``
     - One stream a slice, in slot 0 and slot 1 by turns (streams 0, 3, 4, 7, 8 and
       11): a first meta-block that ends in a copy, then 40 commands of one literal and
       one copy, LSB6 context mode over four literal trees, and every literal has a
       15-bit code in the tree that its context selects, so each literal needs the
       return of the copy before it. ``marks.hex`` names the 40 copies of the second
       meta-block of each stream.
     - 117
     - 882
   * - ``real``
     - Sixteen streams from the ``brotli`` package at qualities 0 to 11 and windows
       10 to 24, from text and binary data that the generator writes. Stream ``n``
       goes to stream ``n`` mod 12, so streams 0 to 3 are reopened once. Stream 13,
       the second on stream 1, uses common words and stops with DICTIONARY.
     - 133
     - 4,231
   * - ``directed``
     - Stream 0: one-, two-, three- and four-symbol simple codes (both four-symbol
       shapes) side by side. 1: complex codes with and without repeat codes, HSKIP 0,
       2 and 3, a code-length code of one symbol, 15-bit codes. 2: ten literal, three
       command and four distance trees, all complex, back to back. 3: up to 64 literal
       and 256 command and distance block types with switches in all three categories.
       4: context maps with zero runs, RLEMAX 0, 1, automatic and 16, with and without
       inverse move-to-front. 5: uncompressed and metadata meta-blocks, an empty last
       meta-block and a last metadata meta-block. 6: the four context modes. 7: six
       NPOSTFIX and NDIRECT pairs with every ring code and direct code. 8: WBITS 10,
       16, 17 and 24 with distances up to the window. 9: copy lengths of 70,000 and
       2,097,151 and a 200-literal insert. 10: every ring code in turn. 11: a random
       mixture. Four more random mixtures follow on streams 0 to 3. Streams 1, 2, 5,
       6, 9 and 10 then each carry a features stream: block-count codes 5 to 7 bits
       deep, literal codes 9 to 12 bits deep, 256 four-symbol simple trees over an
       identity map with inverse move-to-front, and 256 two-symbol trees over eight
       block types, mapped ascending and then descending. The testbench gives these
       six streams their next beat only once their buffer is empty, after a random
       100 to 700 cycles, so that the header parser runs out of bits inside its codes.
       Streams 0, 3, 4, 7, 8 and 11 each end with a stream whose last meta-block has
       two distance block types, and the first distance block count is 2,097,153 to
       2,097,160 (bit 21 set), far more than the meta-block's 24 distances. Its
       block-type and block-count codes have one symbol each. The generator writes
       this meta-block field by field, because its stream writer derives every count
       from the symbols in use.
     - 1,184
     - 12,966
   * - ``overflow``
     - Stream 0: explicit-distance copies, then a meta-block of 8,196 table entries
       (TABLES, with the ring changed from its initial value), the rest of its data,
       a reopen, and a stream whose meta-block takes exactly 8,192 entries. 1: a long
       header build of 7,592 entries next to stream 0. 2: NBLTYPESL = 65
       (BLOCK_TYPES). 3 and 4: thirteen MALFORMED streams, each reopened (code
       over-subscribed, code incomplete, duplicate simple-code symbol, simple-code
       symbol beyond the alphabet, context-map run past the map, ring distance below
       1, metadata reserved bit, WBITS 0x11, MLEN with a zero last nibble, insert and
       copy beyond MLEN, uncompressed padding not zero, code-length code
       over-subscribed). 5: TRUNCATED by an early tlast. 6: TRUNCATED by the next
       OPEN in the middle of the second meta-block's header. 7: DICTIONARY in the first
       meta-block (MLEN 5, insert 0, copy 4, distance 1025). 8: a copy of 2,097,152
       bytes (LENGTH). 9: data beats before any OPEN, a packet with opcode 0x02, an
       OPEN without tlast and a bad packet after STREAM_END (CONFIG_ERROR), then two
       streams whose data is cut after two beats by a bad packet (opcode 0x03, and
       OPEN without tlast), with the rest of their data behind it (TRUNCATED, then
       CONFIG_ERROR, and the rest is discarded). 10 and 11: ordinary streams. In this
       part every stream that stops is opened again by the next OPEN on the same
       stream. Four beats with tids 12 to 15 (an OPEN, a data beat, a bad packet and a
       data beat with tlast) stand at a fifth, two fifths, three fifths and four
       fifths of the host stream. Every stream then carries two streams that stop on a
       copy, the first on a four-byte static-dictionary word (DICTIONARY) and the
       second on a copy of 2,097,152 bytes (LENGTH), whose OPEN reopens the stream
       after the first stop. In the same meta-block each stopping copy is followed at
       once by four insert-0 copies with distance code 0 and a last literal, none of
       which may give a record. They check that a copy decoded behind a stopping copy
       of the same slot is dropped. Streams 0, 3, 4, 7, 8 and 11 then carry a stream
       with an early tlast inside an uncompressed meta-block (TRUNCATED) and a short
       ordinary stream after it. Streams 1, 2, 5, 6, 9 and 10 stay stopped after
       their LENGTH stop to the end of the run.
     - 483
     - 5,881
   * - ``stalls``
     - Stream 7 opens with one byte of a 180-byte stream and holds the parser of
       slice 3, while stream 6 fills its buffer from a 359-byte stream and takes
       bursts of 2, 3 and 11 uncredited beats with its lane ready and one of 36 with
       its lane stalled. Every stream carries an ordinary stream, streams 6 and 7
       after these, stream 5 then a 900-literal stream of short codes named in
       ``drop.hex`` (kind 0), and stream 11 a 600-literal stream named there
       (kind 4), which drops three beats and then meets memory BIST on slice 5.
       The testbench adds ``sym_ready`` stalls, outside slice 3 until the bursts
       are over, and the uncredited beats. A data beat with tid 12 and an OPEN with
       tid 15 stand in the host stream.
     - 109
     - 3,358
   * - ``resets``
     - Short ordinary streams, one a stream.
     - 44
     - 679
   * - ``tap``
     - Short ordinary streams, one a stream. The testbench also checks the core clock
       in test mode: with ``test_mode`` high, ``s_axis_tready`` stays low in
       Run-Test/Idle under serial scan and rises on exactly the eighth gated edge over
       Capture-DR and Shift-DR, and on the eighth ``tck`` edge in Test-Logic-Reset.
     - 42
     - 671
   * - ``returns``
     - Streams 0 to 7, one context mode each pair: 20 times a copy A, a copy B with
       no literal between, and one literal whose literal tree differs between the
       context of A's bytes and that of B's bytes, so a literal formed from A's bytes
       decodes wrong.
     - 232
     - 2,256
   * - ``backlog``
     - Streams 1, 3 and 5: 100 commands of four literals from a one-symbol literal
       tree (0xca), each with an implicit distance and a copy of 14 at distance 6, so
       the last literal step of every command gives two records. Stream 4 carries the
       same with 0x35, and streams 0 and 2 ordinary streams. ``sym_ready`` is high in
       5% of cycles on lane 0, in every tenth cycle on lane 1 and in 15% on lane 2,
       with stalls of 500 to 3,000 cycles, so these slices run out of lane credits.
       Streams 6 to 11: 64, 65, 128, 200, 127 and 256 copies with no literal between,
       all but the first in a meta-block of insert-0 copies with one command symbol
       each, then a meta-block whose first literal has a tree of its own only in the
       context of the last copy's bytes (LSB6 mode). The copy engine of lanes 3 to 5
       holds every return until its lane has sent no record for 600 cycles, then sends
       one every 20 cycles until none is left, so the design may hold copies back. A
       decoded literal whose record follows a copy must leave after that copy's return
       was sent. Streams 6 to 11 then carry twelve streams that stop, each reopened by
       the next. Five stop in a header after metadata meta-blocks: TRUNCATED at 592
       after metadata at 232, 392 and 440 (cut at bit 712), TRUNCATED at 360 after a
       first metadata meta-block, MALFORMED and TRUNCATED after a decoded meta-block
       and metadata, and BLOCK_TYPES. Seven end with the last bit of a MALFORMED field:
       a metadata reserved bit (a one-byte stream, and a later header without and with
       ISLAST) and a repeated simple-code symbol (the fourth, before the tree-select
       bit, in the first and a later literal code and a command code, and the second).
     - 124
     - 4,700
   * - ``reset_timing``
     - The ``resets`` streams, with ``+ram_stuck_cell``. Four times in mid-traffic,
       ``rst_n`` falls 0.3 ns after a ``clk`` edge after which ``s_axis_tready`` is
       high, a lane holds a record and a credit pulse stands. All three must be low
       0.1 ns before each of the next four edges. The traffic then ends without a
       reset. Memory BIST follows with the stuck cells, and a run without a reset must
       read done 1, aborted 0 and fail bits 22 to 24 in slice 5. The end of a run is
       found to within 1.5 ns by bisection on the time of a 48-cycle reset after the
       update of MBIST_RUN, between runs that abort and runs that finish. Then 17 runs
       take the reset from 1 ns before that point to 23 ns after it, in steps of
       1.5 ns. Every run that reads done 1 must read exactly those fail bits, one that
       reads done 0 must read aborted 1, and one whose reset came more than three
       cycles after the end must read done 1.
     - 44
     - 679

Testbench
---------

The testbench (``tb/pcd_tb.sv``, top ``pcd_tb``) holds ``NUM_SLICES`` as a local
parameter equal to the design's default of 6 and instantiates ``pcd_top`` without a
parameter override. It sees the design only at its ports. Sign-off builds it with the
simulator (``verilator --binary --timing``) and runs every entry of the bench list in
``designs/pcd_top.json`` from the repository root. A run ends in ``BENCH PASS`` or
stops at its first mismatch with ``BENCH FAIL``, which names the stream, the record
index, the line of ``records.hex``, the expected and the received record and the
cycle.

Results of the sign-off bench check on the RTL with ``NUM_SLICES = 6``, from the
slice's release run signoff-13 (the RTL of f27b0d7 and the bench of 74ab599):

.. list-table::
   :header-rows: 1

   * - run
     - result
     - simulation time (s)
     - figures
   * - ``test=workload``
     - pass
     - 0.2
     - ``slice_symbols_per_cycle`` 1.000 (windows of 1,157 to 1,251 cycles on all six
       slices), ``literal_cycles`` 6.00
   * - ``test=virus``
     - pass
     - 1.1
     -
   * - ``test=literal_loop``
     - pass
     - 0.2
     - ``literal_loop_cycles`` 12 (240 copies measured, none over 15)
   * - ``test=real,seed=2``
     - pass
     - 0.2
     -
   * - ``test=directed``
     - pass
     - 14.4
     -
   * - ``test=overflow,seed=4``
     - pass
     - 2.2
     -
   * - ``test=stalls,seed=3``
     - pass
     - 0.4
     - bursts of 2, 3, 11 and 36 dropped beats, each with as many DROPPED
       records; 3 beats dropped behind a stalled lane before memory BIST on
       slice 5, and no record after its TEST record
   * - ``test=resets,seed=5,...``
     - pass
     - 1.1
     -
   * - ``test=tap``
     - pass
     - 2.3
     -
   * - ``test=returns``
     - pass
     - 0.4
     -
   * - ``test=backlog``
     - pass
     - 1.2
     -
   * - ``test=reset_timing,case=resets,ram_stuck_cell``
     - pass
     - 2.8
     -

The twelve runs take 26.4 s of simulation together (beside other runs on the machine),
against the limit of 40 s; under a heavier load they have taken 36 s (run mutants-4).
The symbols counted in a slice's window can
exceed its cycles by one at the window edges, so a slice can show 1.001. The figure is
the lowest slice's rate.

The sign-off command also runs the bench on the synthesized and the final netlists,
from random starts and from all ones. Three rules of the bench serve those runs. Both
resets fall just after time zero, so that a reset synchronizer, which asserts at the
falling edge, holds the design in reset before its first clock edge whatever state it
starts in. The serial scan path of a slice is found in either polarity, because a chain
of scan flops with only an inverted output inverts when its length is odd (11,491 flops
a slice). While ``scan_en`` is high, and until a reset after it has taken, outputs are
not judged, because the chains then hold shifted data.

Netlist simulations
-------------------

Four testbenches in ``tests/netlist/`` run on the netlists of both levels, which are
written from the final databases (``build/LEVEL/6_final.v``, or the stage that
``NETSIM_STAGE`` names). The top's netlist holds six instances of the slice's netlist,
and the macros run on the project's SRAM models. Cells come from the kit's Verilog
models without their specify blocks. The kit has models of the RVT cells only, so the
LVT and SLVT cells are renamed copies of them, made under ``build/netsim/`` at run time.
Every run is in four states and starts from unknown values. The simulator's command
stands in ``tools/``.

.. list-table::
   :header-rows: 1

   * - target
     - testbench
     - passes when
   * - ``make scan-sim``
     - ``scan_tb``
     - every chain, at the ports and through the TAP, gives its input back after
       exactly its length in shifts
   * - ``make capture-sim``
     - ``capture_tb``
     - every chain shifts out, after each of three capture cycles, exactly the
       values that a zero-delay model of the netlists expects
   * - ``make mbist-sim``
     - ``mbist_tb``
     - every slice reads done = 1, aborted = 0 and the fail bits of exactly the
       macros with a planted fault, in four runs, and the status, records and
       credits are as the specification states in a run with a core reset and in
       one with a TAP reset during BIST
   * - ``make xcheck``
     - ``xcheck_tb``
     - no control output is unknown at any sample after reset, on the RTL and on
       the netlists

Each run ends in ``SCAN PASS``, ``CAPTURE PASS``, ``MBIST PASS`` or ``XCHECK PASS``, or
stops with the matching ``FAIL`` line and a non-zero exit. A run without its pass line
fails, as does one whose simulator does not start. ``make signoff`` runs all four
targets.

Scan shift
~~~~~~~~~~

The chain lengths are read from ``build/LEVEL/scan_chains.txt``. The chains are
stitched from QN to SI, so each flop inverts, and a chain of odd length gives its input
back inverted. The testbench expects that polarity. Port scan comes first: with
``test_mode`` and ``scan_en`` high and the TAP held in Test-Logic-Reset, so that the
scan clock gate is open, all 14 chains shift a random pattern at once for the longest
chain's length plus 64 cycles. Each output must equal its input delayed by exactly the
chain's length.

Serial scan then loads SERIAL_SCAN into every slice's wrapper instruction register
through WSP_WIR and selects WSP_WDR. The path runs from ``tap_tdi`` through chain 0 and
chain 1 of slice 0 up to slice 5 and out on ``tap_tdo``. The pattern is shifted in five
visits to Shift-DR, which is left for eight cycles in Pause-DR, for Update-DR and a new
Capture-DR, for an instruction scan and for 40 cycles in Run-Test/Idle. Bits are
counted only on Shift-DR edges. An edge that reaches the chains outside Shift-DR moves
the output off the expected delay and fails the run.

Scan capture
~~~~~~~~~~~~

``tests/netlist/capture_model.py`` reads both netlists and the kit's typical Liberty
and simulates the whole design in three values (0, 1 and unknown) without delays. Each
cell's output function and each flop's next state are taken from the Liberty. An
output is known only when every value of its unknown inputs gives the same result.
The model traces every chain from its ``scan_in`` port to its ``scan_out`` port
through the one sensitized input of each cell on the path. It fails when a scan flop
lies on no chain, when two flops follow one, when a chain's order differs from
``build/LEVEL/scan_chains.txt``, or when a cell or a netlist statement cannot be read.

The model then writes three patterns. Each is a random load of every chain followed by
one capture cycle with ``scan_en`` low. The first holds ``rst_n`` high and loads the
local reset flops on the chains inactive, the second holds ``rst_n`` low and loads
them active, and the third holds ``rst_n`` high with random values throughout.
Registers outside the chains start unknown four shifts before the capture, and macro
outputs are unknown, so a captured bit that depends on them is not judged. The model
fails when a chain has no pattern in which the capture changes a known bit from its
loaded value.

``capture_tb`` holds ``test_mode`` high and ``tap_trst_n`` low, so that the scan clock
gate is open and every wrapper is in reset. It shifts each pattern in through the 14
scan ports, lowers ``scan_en`` for one ``tck`` cycle, and compares every judged bit at
the ports while the next pattern shifts in. A chain with no judged bit in a pattern
fails the run. The capture is at the ``tck`` rate, so it checks the capture paths and
the test clock in function only, not timing at speed.

Memory BIST
~~~~~~~~~~~

After ``rst_n`` (64 cycles) and ``tap_trst_n``, the testbench reads every slice's status
(done must be 0), loads MBIST_RUN into every wrapper instruction register, reads the
status again at once (done must still be 0) and reads it a third time 600 ``tck``
cycles later. The status registers leave slice 5 first, 27 bits each, least
significant bit first.

.. list-table::
   :header-rows: 1

   * - run
     - planted fault
     - fail bits expected
   * - ``+case=run +fault=0``
     - none
     - none
   * - ``+case=run +fault=1``
     - read bit 37 of table bank 13 of slice 4 held at 1
     - bit 13 of slice 4
   * - ``+case=run +fault=2``
     - read bit 5 of the code-length buffer of slice 1 held at 0
     - bit 24 of slice 1
   * - ``+case=run +fault=3``
     - read bit 0 of every macro held at 1
     - all 25 bits of every slice

A fault is a held output bit of the macro's model, so it stands for a stuck column. The
fourth run shows that the compare and the fail bit of each of the 150 macros reach the
status register.

Two more runs take a reset 40 ``tck`` cycles after the update of MBIST_RUN, each reset
at its minimum length from the specification. Throughout both, the testbench counts
the records on every lane, which must be exactly one TEST record for each run started
and no other record. Before and after each step it sends one data beat to every
stream and counts the credits that come back within 64 ``clk`` cycles. A running
stream must return one, and a stream stopped for test none.

``+case=core_reset +fault=2`` lowers ``rst_n`` for 48 cycles between two ``clk`` edges.
``s_axis_tready``, ``sym_valid`` and ``s_axis_credit`` must stay low from the fourth
edge of the reset to the eighth cycle after its release, and the beats follow in the
first cycle in which ``s_axis_tready`` is high. Every stream must then return one
credit, every wrapper instruction must still read MBIST_RUN, and every slice must read
aborted = 1 and done = 0, again 600 ``tck`` cycles later, so the aborted run never
completes. A new run then ends with done = 1, the planted fail bit and a second TEST
record on every lane. The aborted bit stays 1 through that run. The specification
does not say whether a new run clears it, and the testbench expects the wrapper's
behaviour, in which only ``tap_trst_n`` clears it. After ``tap_trst_n`` the TAP must
read its IDCODE and every slice must read aborted = 0 with the done and fail bits of
the last run.

``+case=tap_reset +fault=1`` lowers ``tap_trst_n`` for three ``tck`` cycles with
``tap_tms`` low, and ``tap_tdo`` must be low throughout. The TAP must then read its
IDCODE and every wrapper instruction must read WS_BYPASS, while no stream returns a
credit. The run goes on to its end. After 600 ``tck`` cycles every slice must read
done = 1 with the planted fail bit and aborted = 0, the streams must still return no
credit, and no lane may send a second TEST record. A core reset then restarts the
streams, each returning one credit, and the status must be kept over it.

Unknown outputs after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the unknown start, ``rst_n`` is held low for 64 ``clk`` cycles and ``tap_trst_n``
for four ``tck`` cycles, with ``test_mode`` and ``scan_en`` low and every input low
except ``sym_ready``. After both resets, ``s_axis_tready``, ``s_axis_credit``,
``sym_valid`` and ``scan_out`` are sampled at every falling ``clk`` edge for 603
cycles, and ``tap_tdo`` at every falling ``tck`` edge while the TAP walks once through
Shift-DR and Shift-IR. The RTL run takes the files that ``designs/pcd_top.json`` lists.

Results
~~~~~~~

The figures come from the netlists written from the final databases (``6_final``) of
run signoff-4, the clean-checkout ``make signoff`` of 9ace186 (``make scan-sim capture-sim
mbist-sim xcheck THREADS=6`` in that checkout). The wall time is each target's, with the netlists
already written, on a machine shared with a sign-off run. In run signoff-6, the clean-checkout
``make signoff`` of e0d6040, the same targets passed on its final netlists with the same chain
lengths (5,745 and 5,746 in every slice, 1,399 and 1,399 at the top, 68,946 through the TAP), the
same 3 capture patterns on all 14 chains, four BIST runs of 12,230 ``clk`` cycles with the planted
faults reported, the core and TAP reset runs, and 603 cycles of the unknown-output check.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
     - wall time
   * - ``scan-sim``
     - pass
     - port chains of 5,745 and 5,746 flops (every slice) and 1,399 and 1,399
       (top), 68,946 flops from ``tap_tdi`` to ``tap_tdo`` over five Shift-DR visits,
       74,951 ``tck`` cycles
     - about 1 minute
   * - ``capture-sim``
     - pass
     - 72,217 registers and 411,809 cell outputs in the model, 3 patterns of 5,754
       shifts on all 14 chains (23,023 ``tck`` cycles), 213,815 captured bits known
       and judged, of which 30,962 differ from the loaded value (at least 160 in any
       chain and pattern)
     - about 1 minute
   * - ``mbist-sim``
     - pass
     - four runs of 12,230 ``clk`` cycles from the run's update to the last status
       capture, and the core reset and TAP reset runs, in which ``s_axis_tready``
       rose 9 cycles after the release of ``rst_n``
     - 2 minutes
   * - ``xcheck``, RTL and netlists
     - pass
     - 603 cycles
     - 10 s

Each check was seen to fail on a bad input. A copy of the slice netlist in which one
flop of chain 1 is bypassed failed on chain 1 of every slice, whose output matched a
delay of 5,745, and on the TAP path, which matched 68,940. A wrong length given for one
chain failed on that chain. The table-bank fault of ``+fault=1`` with ``+fault_hidden``,
which leaves the fault out of the expected bits, failed on slice 4 (fail bits
0x0002000). A copy of the RTL without the reset of the lane FIFO's
``sym_valid`` register failed on ``sym_valid[0]`` to ``sym_valid[5]``. The unknown-output
check also failed on the placed netlists of 0ce5d95, where each top chain ended on a
lane FIFO storage flop without a reset, so ``scan_out[12]`` and ``scan_out[13]`` stayed
unknown. The stitcher now ends every chain on its last register with a synchronous reset.

The new runs were seen to fail on copies of the route-2 slice netlist. With the D input
of ``in_data_q[108]``, the first flop of chain 0, tied to 1, and the expected values of
the unchanged netlists, ``capture-sim`` failed on chain 0 of every slice in patterns 1
and 2, one bit each at the last shift, and passed on every other chain. With the data
input of the first stage of the wrapper's core reset synchronizer tied to 1, the core
reset run failed in every slice. The aborted bit read 0 after the reset, and the new
run never started, so done stayed 0 and no second TEST record came. With the
asynchronous reset of the three wrapper instruction flops tied inactive, the TAP reset
run failed in every slice on a wrapper instruction of 1 where WS_BYPASS was expected.

Not covered here: chain timing and at-speed capture (the runs have no delays), captured
bits that depend on macro outputs or on registers outside the chains, a reset of each
domain in every cycle of a crossing, both resets together during a BIST run, and a BIST
run in mid-traffic with streams that decode.
Mutant check
------------

The sign-off command draws 30 mutants over all modules and 20 more in control
logic at each level, and a mutant is caught when a bench run fails or hangs with
it. The bars are 85% and 70%. A mutant that a proof shows to change no output is
redrawn. At the slice level each mutant is present in all six slices, and at the
top level in one slice. The figures below come from run mutants-4, on the RTL
and bench of f27b0d7 with the kind 4 entry of ``stalls`` added, and the case
files described here.

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
     - redrawn
   * - ``pcd_top``
     - 29 of 30 (96.7%)
     - 19 of 20 (95%)
     - two proved equivalent, one set aside without proof as an idle RAM pin
   * - ``pcd_slice``
     - 28 of 30 (93.3%)
     - 20 of 20 (100%)
     - one proved equivalent

Four mutants survive, and each stands as a miss. The check's proof did not
decide any of them. The two BIST survivors change logic that no port can
observe, and the other two change a case that no input reaches, so no bench run
can catch them. The specification's memory BIST section gives the purpose of
the two BIST registers.

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - cause
   * - top 4
     - bit 5 of the reset value of the BIST address register (``u_mbist.addr_q``)
       inverted
     - The register is loaded at the first clock edge after reset, and the SRAM
       wrappers take the BIST address only while ``bist_en`` is high, which rises
       only after a start request has crossed the synchronizer.
   * - slice 2
     - bit 1 of the BIST element counter (``u_mbist.element_q``) toggles in every
       cycle outside a run
     - Outside a run the counter reaches only the address and data registers, while
       chip enable is low and compare follows it one cycle later, so no macro access
       and no fail bit changes.
   * - top 97 (control)
     - the builder's ``job_slot`` follows the parser's ``hdr_slot`` in every state,
       not only while the builder is idle
     - The parser changes ``hdr_slot`` only in its idle state. It reaches that state
       after the builder has finished its last job, or in the same cycle in which
       both abort on that slot, so the two slots are equal whenever the builder
       is busy. This was reviewed in the RTL and not proved.
   * - slice 28
     - bit 0 of the builder's shortest code length forced to 0 when that length is
       13 or 15 bits
     - The parser stops a stream at an incomplete code before it requests the build,
       and a complete code over at most 704 symbols has a shortest code of at most 9
       bits, so no stream reaches the changed case. This was reviewed in the RTL and
       not proved.

Top mutant 95 (control) holds the TEST condition of the lookup unit's DROPPED
request at 1, so that drops still waiting for their DROPPED records when memory
BIST starts are reported after the TEST record. The kind 4 entry of ``stalls``
catches it in slice 5, where the top level places it (run mutants-4).

Slice mutants 24 (bit 21 of the first distance block count) and 103 and 105 (the
drop of a copy decoded behind a stopping copy) survived run mutants-2 and are
caught by the distance block counts of ``directed`` and the copy stops of
``overflow``. In the whole runs of signoff-4 the mutant check caught all three
again (24 by ``directed``, 103 and 105 by ``overflow``), and the gate-level check
passed every test on the synthesized and the final netlists. The four survivors
above survived in those runs too, the element counter as slice 1 and the builder's
``job_slot`` as top 96, and again in the whole runs of signoff-6, where the figures
were the same (slice 28 of 30 and 20 of 20, top 29 of 30 and 19 of 20).

Checks and known limits
-----------------------

``model/check_model.py`` passes. It decodes 432 streams from the ``brotli`` package end
to end (90 of them stop at a static-dictionary reference and match up to it, all from
the two inputs in which the encoder may use the dictionary, where any such stop fails
for the others), checks 129 truncations with their resume from the stop state, and 12
interleaved streams on the host stream together with beats for tids 12 to 15, which
must give no record. It also sends three configuration packets into a running
stream: two bad ones, after which the stream must stop with TRUNCATED, give
CONFIG_ERROR and discard the rest of the data, and an OPEN, which must stop the
stream and start a new one. A model in which a bad packet leaves a running stream
running fails two of these three. ``check_model.py --selftest-bad`` flips one byte of
a stream and fails as it must.

The model has no independent check of ``nsym``, of the TABLES count or of the stop
rules listed above beyond the generator's own streams. They follow from the rules in
this document, and the RTL must apply the same rules. The position of TEST records,
all timing, the behaviour during and after a reset and the DROPPED position are left
to the testbench. A DICTIONARY stop inside a stream from the ``brotli`` package is
accepted when the output up to it matches, so a fault that ends in a false dictionary
reference inside those two inputs would pass ``check_model.py``.
