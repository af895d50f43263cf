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

The tree builder can hang a register on a leaf buffer far from it, whose edge then reaches its clock
pin slowly (88 ps of slew at TT on one table bank's BIST register in the scratch build before run
signoff-9). The slice's tree stage therefore moves each register clock pin farther than 30 um from
its driver onto the nearest leaf net of the same tree, and gives it a ``BUFx4_ASAP7_75t_SL`` beside
it only where no leaf of its tree lies within 30 um (``clock_reach`` in the slice's settings). In run
signoff-10 it moved 13 pins onto leaves 1.8 to 12.3 um away and buffered one, a ``wrck``
synchronizer stage 30.1 um from its driver. An earlier form of the step buffered every such pin
(run signoff-9); those buffers made their registers later after the wrapper tree had been balanced
to the core tree, which put the slice's two clock pins up to 24.1 ps apart in flat timing (section
Shift).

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
of the final layouts, with every slice from its netlist and parasitics, gives the skew across the
hierarchy directly. The table gives route-2 and the final layouts of signoff-4 (``make
flat-timing``, func mode):

.. list-table::
   :header-rows: 1

   * - clock sinks on ``clk`` (flat)
     - route-2 SS (ps)
     - route-2 FF (ps)
     - signoff-4 SS (ps)
     - signoff-4 FF (ps)
   * - top registers (2,800)
     - 456.3 to 467.4 (11.1)
     - 306.7 to 313.5 (6.8)
     - 544.0 to 557.9 (13.9)
     - 364.2 to 377.6 (13.4)
   * - slice registers (68,958)
     - 462.1 to 490.8 (28.7)
     - 306.7 to 332.6 (25.9)
     - 547.3 to 577.6 (30.4)
     - 364.9 to 392.3 (27.5)
   * - SRAM clock pins (150)
     - 464.3 to 494.0 (29.7)
     - 310.4 to 333.8 (23.4)
     - 548.2 to 576.6 (28.4)
     - 365.4 to 390.0 (24.6)
   * - all together
     - 456.3 to 494.0 (37.7)
     - 306.7 to 333.8 (27.1)
     - 544.0 to 577.6 (33.6)
     - 364.2 to 392.3 (28.2)

The insertion grew by about 90 ps at SS from route-2 to signoff-4, whose top is 92 um wider; the
cause was not analysed. The spread, which the 120 ps limit judges, stayed within 34 ps.

Flat timing reads the top's constraints as the top's own timing reads them, with each slice by its
timing view, so that every port budget counts from the same top register. Read over the flat design,
the mean clock arrival would take in the slices' registers and could land on one of them.

Shift
-----

In shift each slice's ``clk`` pin takes ``tck`` through the scan clock gate, the test clock mux and
the core tree, and its ``wrck`` pin takes ``tck`` on the test clock tree. The two branches share only
the ``tap_tck`` port, so the tree builder never compares them, and the 5% derates move them apart by
about a tenth of their insertion delay. Paths between the slice's core registers and its wrapper
serial port see the difference of the two arrivals as skew, which the slice's own shift timing, with
both pins on one clock, cannot show.

The slice's shift constraints therefore give ``wrck`` a window of -50 ps early and +50 ps late
against ``clk``. The specification's ``tck`` is taken as two clocks of its period: ``tck`` on ``wrck``,
with the window as its source latency, and ``tck_core`` on ``clk``, as the top's clock mux passes
``tck`` to the core clock pin; the port budgets count from ``tck_core``, and sign-off takes the two
as related clocks with the limits of ``tck`` (run sdc-split-1; before it, the window was a source
latency on the ``wrck`` port, which the sdc check refuses). Paths between the core and the wrapper
registers are timed and repaired over a window of 50 ps each way. Paths inside the wrapper lose nothing, because the common path credit removes the
window where both ends hang on ``wrck``. On the routed slice of route-2 the window moved the worst hold
and setup slack between the two groups by exactly 50 ps in each direction and left the wrapper's own
paths as they were. In the trials below the slice's shift round inserted 51 hold buffers, against
29 without the window in route-3.

Why the two pins came apart: the top's tree builder balances a slice's registers to the top's own
through the insertion delay that the slice's timing view gives each clock pin, and it balances
``tck`` the same way through the scan clock gate. The slice's wrapper tree was about 111 ps
shallower than its core tree at SS and 71 ps at FF, so the top reached each ``wrck`` pin that much
after its ``clk`` pin. The gap was the slice's own, and the slice closes it: its tree stage puts a
chain of buffers at the root of the wrapper tree until the middles of the two clocks' latency ranges
meet within 10 ps at SS and FF (``flow/clock_balance.tcl``, with ``clock_balance`` in the slice's
settings). Eight ``BUFx2_ASAP7_75t_SL`` did it in trial clock-balance-1, and the view then gives the
two pins nearly the same insertion, so the top reaches them together and the slice's window of 50 ps
each way covers what is left.

The top's test clock tree does not reach the six ``wrck`` pins together. It is built with the skew
that the tree builder allows a tree, and in run signoff-12 it reached the pins of slices 0 and 3,
the two nearest the TAP, 13 to 17 ps before the other four, while the core tree reached the six
``clk`` pins within 6 ps. The top's ECO therefore reads each slice's gap at its pins in shift on
extracted wires, where it equals that of flat timing, and puts one ``BUFx2_ASAP7_75t_SL`` on the
``wrck`` pin of a slice for each 18 ps by which it leads the latest slice (``flow/wrck_balance.tcl``,
with ``wrck_balance`` in the top's settings). Placement estimates put the gaps twice as far apart,
so the tree stage cannot do it.

Two earlier approaches are in the run records. A step after the top's tree that put buffers on the
test clock mux's ``tck`` input and on each early slice's ``wrck`` net met 20 ps in trials
shift-balance-1 to shift-balance-3, but in the full flow of run route-6 it left the top at -48.6 ps
of setup at SS in the functional mode and -10.6 ps of hold at FF in shift, so it was taken out. A
copy of the slice's views for the top's tree builder alone, in which ``wrck`` took the insertion of
``clk`` (trial tree-view-1), left the slice as it was and met the balance at five slices of six, but
put one slice's pins 24.0 ps apart at FF and 28.2 ps at SS.

.. list-table::
   :header-rows: 1

   * - flat timing in shift
     - gaps SS (ps)
     - gaps FF (ps)
     - hold into the wrapper SS (ps)
     - hold into the wrapper FF (ps)
   * - route-2, no balance, no window
     - 86.6 to 106.2
     - 56.9 to 71.2
     - -24.11
     - -29.45
   * - shift-balance-1
     - -9.0 to 20.1
     - 5.0 to 19.2
     - 80.98
     - 20.43
   * - shift-balance-2
     - -4.9 to 25.0
     - 7.0 to 23.5
     - 73.89
     - 15.05
   * - shift-balance-3
     - -12.3 to 16.3
     - 1.1 to 16.3
     - 84.79
     - 23.42
   * - signoff-6, window, no balance
     - 104.0 to 130.4
     - 70.3 to 91.5
     - -27.56
     - -36.07
   * - tree-view-1
     - 0.7 to 28.2
     - 4.8 to 24.0
     - 74.61
     - 31.36
   * - clock-balance-1, and signoff-8 (279be42)
     - -1.1 to 10.7
     - 1.0 to 8.0
     - 121.53
     - 42.99
   * - signoff-9 (421add5)
     - 4.5 to 24.1
     - 4.9 to 19.6
     - 90.90
     - 35.79
   * - clock-reach-1, and signoff-10 (871c480)
     - -15.7 to 3.9
     - -11.7 to 6.7
     - 120.32
     - 48.84
   * - signoff-12 (f27b0d7)
     - -24.6 to -3.8
     - -20.6 to 1.1
     - 101.74
     - 54.41
   * - wrck-balance-1, and signoff-14 (be2f6a5)
     - -9.6 to -0.6
     - -9.1 to 1.1
     - 97.62
     - 54.41

Flat timing judges the balance and the hold into each slice's wrapper on the final layouts. In run
signoff-12, with the slice laid out again for a change of the RTL, the balance missed 20 ps on
``g_slice[0]`` (24.58 ps at SS, 20.59 ps at FF) and on ``g_slice[3]`` (20.45 ps at SS), with
``wrck`` the earlier; the hold into every wrapper and flat hold in every mode were met. The ECO's
``wrck`` buffers, added to the flow at be2f6a5, met the balance on those layouts in trial
wrck-balance-1, and the whole run of be2f6a5 (signoff-14), whose layouts are byte for byte those of
the trial, meets it on every slice at both corners. In run signoff-10 the balance was met on every
slice at both corners. In run signoff-9 the balance missed 20 ps at SS on two slices
(24.1 ps on ``g_slice[4]``): the slice's tree stage then gave each far clock pin a buffer of its own
after balancing the wrapper tree to the core tree, which made those registers later, so the top
brought ``clk`` to each slice's pin earlier. Moving the far pins onto the nearest leaf instead (run
clock-reach-1, taken into the flow for signoff-10) met the balance and took the skew of ``clk``
across the hierarchy from 72.4 to 47.4 ps at SS.

Clock slew
----------

``make clock-slew`` reads the slew at every pin that carries a clock as a clock, in one session for
each level, mode and corner of the final layouts. That covers the clock ports, the tree's buffers and
inverters, the clock gates and the test clock mux, and the clock pins of registers, SRAMs and, at the
top, the slices, each slice by its timing view. The slews are those of the late path, the larger of
rise and fall. A pin over the clock-path limit of its SDC (``set_max_transition -clock_path``, or a
limit on the whole design) fails the check. None of the SDCs sets such a limit at present, so the
check measures every pin and judges none, and it says so for each session. TT is measured where the
flow has written both levels' typical parasitics, which it does not at present.

Measured on the final layouts of trial shift-balance-2, with typical parasitics extracted by hand
for the trial:

.. list-table::
   :header-rows: 1

   * - largest clock slew (shift-balance-2)
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - slice, 12,290 pins, every mode
     - 62.3 (``clkbuf_4_2__f_clk/A``)
     - 55.3
     - 52.5
   * - top, 3,254 pins in func and mbist, 3,250 in shift
     - 56.7 (``clkbuf_6_0_0__0804_/A``)
     - 50.8
     - 48.5

The largest slews are at the inputs of the trees' upper levels, where one buffer drives a long net.
Register clock pins stay at 38.4 ps in the slice and 36.6 ps at the top at SS, and at 32.0 ps
and 28.1 ps at TT.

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
