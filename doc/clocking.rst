Clocking
========

Each level has one clock tree for the core clock and one for the test clock. The slice is clocked
on ``clk`` (the functional clock, or ``tck`` in shift) and ``wrck`` (always ``tck``). The top's core
tree starts at the ``clk`` pin on the west edge, passes the test clock mux (``u_clock_mux``) and
reaches the six slices' ``clk`` pins and the top's own registers. Its test clock tree starts at
``tap_tck`` and reaches the TAP, the scan clock gate and the slices' ``wrck`` pins. Both levels take
their trees from ``flow/cts.tcl`` after placement, with the settings in ``flow/pcd_slice/settings.tcl``
and ``flow/pcd_top/settings.tcl``. Figures below come from run route-1 and are estimates wherever an
SRAM's typical-only timing or the slice's timing view enters them.

Tree
----

Trees are built of ``BUFx12_ASAP7_75t_SL`` alone. Clock wires are estimated at M5's resistance
before routing, because the platform's default (51 ohm/um) is almost three times M5's, and the tree
would be built for wires far slower than those it gets. Nets that reach no register route on M4 to
M6 in the slice and M4 to M7 at the top.

The SRAM clock pins are sinks of the register tree and are balanced with the registers by the tree
builder. Taking them off the clock net before the tree and hanging each on a buffer of its own, fed
from the net above the nearest leaf, left them 65 to 95 ps later than the registers and cost 60 ps of
setup on the table-bank reads, so that was dropped.

A slice's timing view carries its own tree as minimum and maximum clock tree delay from ``clk`` to
its registers. The top's tree builder counts that delay, so the top's registers are balanced to the
slices' registers rather than to the slices' clock pins. Each slice is thus reached about 200 ps
before the top's registers at SS.

The lane FIFOs are held in a region during placement only. Clock and repair buffers join no
placement group, so the legalizer kept them out of the region and strung the FIFOs' leaf nets and
hold buffers from its edge (up to 144 ps of slew at a register and 83 ps of skew in one trial). The
tree stage therefore removes every region before it builds the tree.

Skew
----

The specification allows 120 ps of core clock skew across the hierarchy. It is shared out as
follows, and the tree builder is given 30 ps at each level, which includes its own reserve for
legalization and routing.

.. list-table::
   :header-rows: 1

   * - share
     - limit (ps)
     - builder limit (ps)
   * - registers and SRAMs inside a slice
     - 40
     - 30
   * - between the slices' ``clk`` pins
     - 20
     - 30 (whole top tree)
   * - between top and slice registers
     - 60
     - 30 (whole top tree)

Measured on the routed levels (route-1), without derates, latency from the clock port:

.. list-table::
   :header-rows: 1

   * - figure
     - SS (ps)
     - FF (ps)
   * - slice registers and SRAMs on ``clk``
     - 205.8 to 231.5 (25.7)
     - 134.2 to 153.6 (19.3)
   * - slice registers on ``wrck``
     - 122.2 to 140.3 (18.0)
     - 80.5 to 94.9 (14.4)
   * - slice ``clk`` pins at the top
     - 269.8 to 283.2 (13.4)
     - 181.1 to 193.1 (12.0)
   * - top registers and slice registers together, the latter from the slice's view
     - 458.1 to 511.4 (53.2)
     - 307.4 to 345.5 (38.1)

The last row spans the whole core clock domain as the top sees it from the slice's view. Flat timing
of the final layouts of route-2, with every slice from its netlist and parasitics, gives the skew
across the hierarchy directly:

.. list-table::
   :header-rows: 1

   * - clock sinks on ``clk`` (route-2, flat)
     - SS (ps)
     - FF (ps)
   * - top registers (2,800)
     - 456.3 to 467.4 (11.1)
     - 306.7 to 313.5 (6.8)
   * - slice registers (68,958)
     - 462.1 to 490.8 (28.7)
     - 306.7 to 332.6 (25.9)
   * - SRAM clock pins (150)
     - 464.3 to 494.0 (29.7)
     - 310.4 to 333.8 (23.4)
   * - all together
     - 456.3 to 494.0 (37.7)
     - 306.7 to 333.8 (27.1)

In shift the test clock reaches each slice's ``clk`` pin through the scan clock gate and the test
clock mux, and so earlier than its ``wrck`` pin. Flat timing shows hold misses of up to 29.5 ps at
FF on the paths from slice core registers into the wrapper serial port, which the slice's own shift
timing, with both pins on one edge, cannot show. They stand as pending.

The test clock tree at the top is not small: it shares the scan clock gate and the mux with the core
tree, and the builder balances the TAP registers with the slices' ``wrck`` trees, which puts them
about 520 ps from ``tap_tck``. This is harmless at 100 MHz.

Port budgets and hold
---------------------

Port budgets count from the mean clock arrival at the registers. After the tree is built, each stage
reads the SDC again with ``clock_tree_built`` set, so every port delay is referred to the register
nearest that mean, and repair sees the budgets that sign-off will check.

Hold is repaired at SS and FF together, with a margin of 8 ps in the slice and 4 ps at the top. The
slice's margin covers the 4 to 6 ps by which hold inside a block reads worse in flat timing than
alone. The SRAM inputs need about 50 ps of hold at every corner, which repair meets with buffers in
the channels in front of the macros. Repair at global route can leave ends short of the margin
although their setup has slack to spare. Each such end with at least 25 ps of setup slack then gets
a ``BUFx2_ASAP7_75t_R`` of its own in front of its pin, in two rounds (145 at the top in route-1,
2 in the slice), and the repair on extracted wires after detailed routing takes it from there.

A port path at the top starts at the reference register's clock and ends at another register's
clock, with no common path credit between them. With the top's registers about 480 ps down the tree
at SS, the 5% derates take about 50 ps from both setup and hold of each such path. The lane FIFOs'
``sym_ready`` inputs reach their state and output registers through a few gates, so their window is
the narrowest in the design. At route-1 they set the top's worst setup slack (1.4 ps at SS,
``sym_ready[2]`` to ``g_lane[2].u_lane_fifo.sym_data[41]``) and its worst hold slack (4.1 ps at FF,
against a margin of 4 ps).
