Footing-PCD design review
=========================

The plan was read against the requirements by readers who took no part in
it, each working concrete cases through it. Every fault below was shown with
its failing case, and every fix is in the specification. The last column
names the bench run or flow result that must show the fix holds.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - With one in-order input and a single ``tready``, a stream stopped on
       overflow keeps a full buffer, its next beat holds the bus and its
       reopen packet queues behind it. All streams deadlock. A stream waiting
       for the shared parser stalls the others the same way.
     - serious
     - Four credits per stream on ``s_axis_credit``, so the top never holds
       the bus. A stopped stream discards data beats and returns their
       credits until its configuration packet arrives.
     - ``+test=overflow`` (an overflowing stream and a long header build on
       one slice while the others decode, then a reopen)
   * - DR-02
     - The throughput figure counted every symbol, but each literal waits on
       two dependent reads and each distance on two more, so 0.98 symbols a
       cycle could not be met.
     - serious
     - Command and distance descriptors of the current block types held in
       registers. Literal bytes forwarded in the slice. Throughput measured
       on literal-free meta-blocks with root-table codes, and the literal
       rate reported on its own.
     - ``+test=workload`` (``slice_symbols_per_cycle``, ``literal_cycles``)
   * - DR-03
     - The stop record gave only the header offset, so software resumed with
       the initial distance ring and a later distance code 0 copied from the
       wrong place.
     - serious
     - The stop sequence carries the header offset, the byte count and the
       four last distances at the start of the failing meta-block.
     - ``+test=overflow`` (a stop after a copy with an explicit distance)
   * - DR-04
     - 25 macros with their pins on one 42 um edge need about 1,050 um of
       edge facing logic, which a slice of about 180 x 190 um cannot give.
       Far banks would lie about 190 um from the one-cycle loop.
     - serious
     - Macros in columns of four, R0 and MY in facing pairs across channels
       of about 25 um, the 16 banks in two column pairs on either side of
       the lookup datapath.
     - placed slice: floorplan check and the placed slow-corner timing of the
       lookup loop
   * - DR-05
     - A two-deep skid buffer at the east edge lost two to four records a
       lane at every stall, because ``sym_ready`` takes three to five cycles
       to stop the slice.
     - serious
     - An eight-record FIFO per lane at the east edge, filled against
       credits.
     - ``+test=stalls`` (random and long stalls on every lane)
   * - DR-06
     - BIST could start on a live slice, whose lookups then read SRAMs under
       the March pattern and sent wrong records. A TAP reset ended BIST
       mid-pattern and input resumed on overwritten tables. A level request
       restarted BIST after a core reset.
     - serious
     - BIST starts as a one-shot on the instruction update and stops both
       streams with one TEST record. Only ``rst_n`` ends that state. A core
       reset during a run ends it and sets the aborted bit.
     - ``+test=tap`` (BIST in mid-traffic, a core reset during a run) and
       ``+test=resets``
   * - DR-07
     - The 15-cycle literal loop was exceeded (17 cycles) when block-switch
       lookups of the same stream with second-level codes were still running
       when the return arrived.
     - serious
     - The loop is measured on a literal whose stream has no other lookup
       pending when the return arrives.
     - ``+test=literal_loop`` (``literal_loop_cycles``)
   * - DR-08
     - Without a write mask, a table of one or two entries packed at entry
       granularity is overwritten by the next table's word write.
     - serious
     - Every root and second-level table starts on a four-entry boundary,
       and the padding counts in the overflow check.
     - ``+test=directed`` (one- and two-symbol codes side by side)
   * - DR-09
     - Taking the slice count nearest 316,000 cells could give 5 or 7, which
       two equal rows cannot hold.
     - minor
     - Only 6 or 8 slices are used.
     - the sizing note of the first synthesis
   * - DR-10
     - The code-length buffer has one port, so the parser cannot write one
       half while the builder reads the other in the same cycle.
     - minor
     - The builder is served first, and the parser holds its packed word
       until a free cycle.
     - ``+test=directed`` (back-to-back complex codes)
   * - DR-11
     - A chain stitched by location can end on a synchronizer's first stage
       near the port edge, which the crossing check fails.
     - minor
     - Every synchronizer stage stays out of the chains.
     - the crossing check and the scan shift simulation
   * - DR-12
     - A static-dictionary reference produces the transformed word's length,
       not the copy length. With MLEN = 5, insert 0, copy 4 and distance
       1025 as the first command, the slice counted 4 bytes, read the next
       header as a command, reported a wrong byte count and pushed 1025 into
       the ring.
     - serious
     - A distance beyond the window or the bytes produced stops the stream
       with DICTIONARY before any record of that command. The stop reports
       the state at the start of the meta-block and software decodes it.
     - ``+test=overflow`` (that dictionary reference)
   * - DR-13
     - With copy A, then insert 0 and copy B, then insert 1, A's return could
       arrive first and the literal take A's bytes. The plan did not say how
       many returns the engine sends.
     - serious
     - Exactly one return per copy record, in order per slot. The slice
       counts outstanding copies, and a literal after a copy uses only the
       return that clears the count. The count survives a reopen.
     - ``+test=returns``
   * - DR-14
     - A stream whose data stopped in mid-header kept the shared parser
       waiting, its reopen packet was never taken and the slice's other
       stream waited forever.
     - serious
     - A configuration packet at the head of a running stream's buffer, or
       an early ``tlast``, ends its data. A unit that then needs more bits
       stops the stream with TRUNCATED, freeing the parser, builder and
       lookup slot, and the packet reopens it.
     - ``+test=overflow`` (truncation by ``tlast`` and by a packet in
       mid-header)
   * - DR-15
     - In serial scan through the TAP, free-running ``tck`` clocked the chains
       in Exit1-DR, Update-DR, Select-DR-Scan and Capture-DR, losing bits
       whenever the TAP left Shift-DR.
     - serious
     - A clock gate on the ``tck`` branch of the test clock mux passes
       ``tck`` only in Shift-DR and, with ``scan_en`` low, once in
       Capture-DR.
     - ``+test=tap`` (separate load and unload visits)

Checked and held: the cell and macro totals, the lane widths, the table-store
address map and memory capacities, the spine's horizontal tracks (about 850
wires in a spine of about 55 um), the port pin counts, the port budgets of
40% and 65% with registers next to the pins, one-cycle distribution across
about 700 um, the skew shares, the IR split of 0.6% and 1.8% with each bump
modelled at its pad width, and the SLVT share of the lookup loop.

Amended floorplan, grid and shift clocking
------------------------------------------

The layouts up to run route-2 stood six slices three to a row, which gave
a top of 1.31:1, and their grid missed the IR split at both levels. The plan was
amended with a wider and lower slice that brings the top to about 1.7:1, a
grid planned from a drop budget for each layer, and a balance between the
``clk`` and ``wrck`` branches in shift. The amended plan was read in the
same way against the budgets. The last column gives each case's state at
run signoff-4, the clean-checkout ``make signoff`` of 9ace186, and at run
signoff-6, the recorded clean-checkout ``make signoff`` of e0d6040 in which
both levels passed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-16
     - Six columns of four hold 24 of the 25 macros. A slice about 180 um
       tall has no room for a fifth macro in a column, and no port strip
       deep enough to stand it in.
     - serious
     - The code-length buffer stands at the far end of the third channel,
       away from the spine, with its pins facing into the channel. The
       floorplan document gives the slot of every macro.
     - Floorplan check of the slice (all 25 macros placed, orientations,
       free space in front of the pins). Passed on the final slices of runs
       route-3 and signoff-4.
   * - DR-17
     - A 233 x 180 um slice under a die goal of 42,300 um2 holds the frozen
       content at 63.5 to 64.1%, which leaves about 21 um2 for every later
       repair.
     - serious
     - The die goal is taken from the largest measured content (26,300 um2)
       at 63%, at most 42,700 um2, and the channels are sized from the cell
       area with its measured growth through repair. The spine is sized
       again for the wires of six slices, so the top at 1.7:1 stays inside
       its 330,000 um2 goal.
     - Floorplan check (outline against each goal, utilization, aspect
       ratio, channels) and the ``die_area_um2`` goals of both whole
       sign-off runs. The check passed at both levels on the final layouts
       of run route-3 (42,645 um2 at 63.0%, 317,448 um2 at 1.72:1) and
       failed on those of route-2. In run signoff-4 it passed again with the
       same figures (slice 42,645 um2 at 63.0%, top 317,448 um2 at
       1.720:1, widest channel 11.33 um), and the whole runs passed both
       ``die_area_um2`` goals (slice 42,645 against 42,700 um2, top 317,448 against 330,000 um2).
   * - DR-18
     - A budget per layer drawn from the average current gives back the old
       slice grid, because at that average it drops only 0.2 to 0.35%, so
       the 0.79% hot spot at the clock buffers of run signoff-2 remains. At
       the top almost all of that run's 2.57% lies in the M9 and M8 mesh
       and the feed from the
       pads, where each pad met a single 1.6 um M9 strap and M8 can be no
       wider than 2.0 um.
     - serious
     - The slice grid is sized from the average current with a denser
       region over the clock buffer rows, or the buffers are spread. The
       top's budget starts with the mesh, and a same-net M9 pitch of 7 um
       puts every pad on two straps or more.
     - IR check of each level on the first routed layout of the new grid,
       with drop maps, then each local repair with maps before and after.
       Run ir-1 found the slice's hot spots at row ends beside macro
       halos (0.774% and 0.723%), and straps there met the share (0.37%)
       but cost the lookup loop's setup, so they were taken out again
       (ir-4); added after the tree instead, they met it at 0.395% and
       0.402% with setup held (ir-5). The top dropped 1.06%
       and 1.74% with the slices at their virus power (ir-2), and 1.33% and
       1.50% once the VSS pads took the outer columns (ir-3). Maps of ir-1
       and ir-2 are in doc/images. In the whole runs of signoff-4 the
       slice dropped 0.531% on VDD and 0.626% on VSS, before the straps
       of ir-5, and the top 1.332% on VDD and 1.501% on VSS, inside its 1.8%.
       In those of signoff-6 the slice dropped 0.395% and 0.402% and the
       top 1.334% and 1.503%, and both ir checks passed; maps of ir-5 are
       in doc/images.
   * - DR-19
     - In shift the ``clk`` and ``wrck`` branches to a slice share only the
       ``tap_tck`` port. With the 5% derate on two unshared branches of
       about 140 ps at FF, a balance of 20 ps without derate still leaves
       about -14 ps of the -29 ps hold miss that flat timing of the route-2
       layouts showed.
     - serious
     - The top balances the derated arrivals at each slice's ``clk`` and
       ``wrck`` pins within 20 ps at SS and FF, and the slice's shift
       constraints carry 50 ps each way between the two pins.
     - Flat timing in shift at SS and FF on the final layouts. Met in run
       signoff-8: the slice's tree stage balances its wrapper tree to its
       core tree (run clock-balance-1), so that the top, which balances
       registers through the view, reaches the two pins together; the
       derated arrivals lie -1.1 to 10.7 ps apart at SS and 1.0 to 8.0 ps
       at FF, and hold into each wrapper is +121.53 ps at SS and +42.99 ps
       at FF. Two earlier approaches are in the run records: a balance step
       after the top's tree (shift-balance-1 to shift-balance-3, route-6)
       and a copy of the views for the top's tree builder (tree-view-1).
       In run signoff-9 the balance missed at SS on two slices (24.1 ps on
       ``g_slice[4]``), after the slice's tree stage gained its clock-reach
       buffers behind the balance. The tree stage now moves those far clock
       pins onto the nearest leaf (run clock-reach-1), and in run signoff-10
       the arrivals lie -15.7 to 3.9 ps apart at SS and -11.7 to 6.7 ps at
       FF, with hold into each wrapper +120.32 ps at SS and +48.84 ps at FF.
       Not met in run signoff-12, after the slice was laid out again:
       -24.6 to -3.8 ps at SS and -20.6 to 1.1 ps at FF, since the top's
       test clock tree reached the ``wrck`` pins of slices 0 and 3 early.
       The top's ECO now puts a buffer on each early ``wrck`` pin (from
       be2f6a5), and in run signoff-14 the arrivals lie -9.6 to -0.6 ps
       apart at SS and -9.1 to 1.1 ps at FF, with hold into each wrapper
       +97.62 ps at SS and +54.41 ps at FF.
   * - DR-20
     - Neither level's IR run counts the stretch of each slice's M6 supply
       pins between the top's M7 landings, so the sum of the two levels can
       fall short of the real drop.
     - minor
     - The slice's run is fed only where the top's M7 straps land on its M6
       pins, so that stretch falls in the slice's drop. The slices step at
       a multiple of the M7 pitch, so all six meet the same landings.
     - IR sum of the two levels. The slice's runs are fed at the 1,599 VDD
       and 1,596 VSS landings of the top's M7 straps. With the planned
       slice grid and the bump map of ir-3 the sum at 1.25 times virus
       power is 2.84% on the worse rail (runs ir-1 and ir-3). The whole
       runs of signoff-4 give 2.33% on VDD and 2.66% on VSS at 1.25 times virus power, inside
       3%, with the slice fed at the same landings, and those of signoff-6
       2.16% and 2.38%.

Checked and held: the crossbar's M6 tracks over the back-to-back columns,
the slice's pin and track counts, the channel widths and the arithmetic of
the 1.7:1 top.
