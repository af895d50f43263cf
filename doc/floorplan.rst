Floorplan
=========

Footing-PCD is laid out in two levels. The decoder slice (``pcd_slice``) is hardened once and placed
``NUM_SLICES`` times in the top (``pcd_top``), in two rows of three on either side of a horizontal
spine that carries the top's own logic and its east-west buses. Both levels are placed from the
scripts in ``flow/``, with the sizes below set in ``flow/pcd_slice/settings.tcl`` and
``flow/pcd_top/settings.tcl`` and worked out from the netlist and the slice's abstract by each level's
``outline.tcl``. Figures marked as measured come from the layouts of run route-3, which the run record
floorplan-1 describes.

Slice
-----

Macros
~~~~~~

The slice holds 22 ``fakeram_256x64`` (16.72 x 42.0 um) and 3 ``fakeram7_256x32`` (8.36 x 42.0 um).
Every pin of these macros lies on the left edge on M4, so each macro stands with that edge towards a
channel of logic. Twenty-four of them form six columns of four in three facing pairs. The west column
of a pair is mirrored (MY), the east one is not (R0), and their pin edges face the pair's channel.
Between two pairs the macros stand back to back.

.. list-table::
   :header-rows: 1

   * - column (west to east)
     - orientation
     - macros, from the spine edge up
   * - 1
     - MY
     - table banks 0 to 3
   * - 2
     - R0
     - table banks 4 to 7
   * - 3
     - MY
     - table banks 8 to 11
   * - 4
     - R0
     - table banks 12 to 15
   * - 5
     - MY
     - slot 0: descriptors, literal maps 0 and 1, distance map
   * - 6
     - R0
     - slot 1: descriptors, literal maps 0 and 1, distance map
   * - third channel, far end
     - R0
     - code-length buffer

The first two channels hold the lookup datapath and the bank crossbar. Each bank's address pins face
one of these two channels, so no bank lies more than one channel from the one-cycle lookup loop.
The crossbar joins the two channels on M6 over columns 2 and 3, which stand back to back. The macros
block M1 to M4 and M5 runs north to south, so M6 is the lowest layer that crosses the columns. The
third channel holds the parser, the table builder and the context-map decoder beside the per-stream
memories of columns 5 and 6. A 256x32 macro in a column is placed flush with the column's channel
side.

Six columns of four give 24 slots for 25 macros, and at 183 um of height a column has no room for a
fifth macro. The code-length buffer therefore stands at the far end of the third channel, away from
the spine, centred in the channel's width with its top edge at the end of the columns' 168.96 um
span. Its pins face west, into the channel, where the parser and the table builder reach it. In run route-3 its pin edge stands 16.1 um from
column 5 and its back 16.3 um from the pins of column 6, so both keep more than the 8 um of free space
that the floorplan check asks in front of macro pins. Below the buffer and its halo, about 125 um of
the channel's length holds logic.

Outline
~~~~~~~

The height follows from the columns and two gaps. Macros in a column stand at a pitch of 42.24 um, so
a column spans 168.96 um of pitch. The lowest macro of each column stands on a 2.16 um grid in y,
which meets both the 0.27 um rows and the 0.048 um M4 tracks on which the pins lie, and every macro
stands on a 0.432 um grid in x. The pitch leaves five M4 tracks between two macros, because each
macro's lowest pin (``rd_out[0]``) lies 0.048 um above its edge and the router could reach it only by
breaking the spacing to an abutting macro below.

.. list-table::
   :header-rows: 1

   * - part, spine edge up
     - height (um)
   * - gap on the spine side
     - 5.40
   * - four macros at 42.24 um
     - 168.96
   * - gap at the far side
     - 6.48
   * - core height
     - 180.84 (180.90 on the row grid, 670 rows)

Each gap holds the 2.16 um macro halo and a few rows of cells, so the three channels also meet along
both edges. Rows are cut 2.16 um around every macro, so no cell stands within that halo. Taps stand
every 25 um in each row.

The width is set by the target utilization of 63%, counted as cells and macros over the core. The
channels take whatever width the cells need at that utilization, and all three are made equal.
Scan flops, taps, the clock tree and repair buffers grow the synthesized cell area by a factor of
1.24, measured from synthesis to the routed slice of run route-2. Run route-3 synthesized 7,880 um2 of
cells, so the core needs (7,880 x 1.24 + 16,503) / 0.63 = 41,705 um2, which at 180.90 um of height is
230.54 um wide. The columns and gaps take the fixed part of that width, and the rest is shared by the
three channels.

.. list-table::
   :header-rows: 1

   * - part, west to east
     - width (um)
   * - edge gap, twice
     - 4.32
   * - six columns of 16.72
     - 100.32
   * - back-to-back gap, twice
     - 4.32
   * - three channels of (230.54 - 108.96) / 3 = 40.53, taken on the 0.432 um grid
     - 121.82 (3 x 40.608)
   * - core width
     - 230.78 (230.80 on the site grid)

The floorplan step repeats this calculation on the netlist that it reads, so the channels follow the
cell area as the RTL changes. The core is 1.08 um inside the die on every side.

.. list-table::
   :header-rows: 1

   * - figure
     - route-2
     - route-3
   * - die
     - 201.15 x 208.98 um
     - 232.96 x 183.06 um
   * - die area (goal at most 42,700 um2)
     - 42,036 um2
     - 42,645 um2
   * - core area
     - 41,155 um2
     - 41,751 um2
   * - logic
     - port strip 35.64 um deep
     - three channels of 40.608 um
   * - utilization of the final layout (measured)
     - 63.9%
     - 63.0%

The die goal is the specification's. It was set from the largest content measured at RTL freeze,
26,300 um2 of cells and macros, at 63% utilization with the core margins. The growth factor already
counts the repairs of route-2, so the final route-3 slice stands at 63.0%. Later repairs that add a
few tenths of a point stay inside the floorplan check's tolerance of two points.

Spine edge and pins
~~~~~~~~~~~~~~~~~~~

The port edge is the bottom edge in R0, and the top turns every slice so that this edge faces the
spine. It carries all 379 signal pins on M5, at least two tracks apart. The pins stand only at the
mouths of the three channels, where the boundary registers sit, and none stands under a column. The
floorplan step gives the pin placer the stretch of edge under each column, widened by 1.08 um on each
side, as excluded. Each mouth is about 38.4 um wide, or about 800 M5 tracks, so the 300 pins of the
first mouth take 600 of its tracks.

.. list-table::
   :header-rows: 1

   * - mouth
     - pins (measured, run route-3)
     - ports
   * - first channel
     - 300
     - input beat and keep, ``in_config``, scan and wrapper serial port
   * - second channel
     - 18
     - ``clk``, ``rst_n``, input controls and credits, ``sym_credit``, ``ret_valid``, four symbol
       bits and one return bit, one scan output, wrapper reset and update
   * - third channel
     - 61
     - the rest of the symbol lane (45) and of the return lane (16)

The input bus meets the slice at the west mouth and the symbol and return lanes mostly at the east
mouth, which matches the order in which the buses run along the spine. In run route-3 the pin nearest a column stands 0.80 um
from its edge. The M5 straps end at the core boundary, 1.08 um short of the pins, because pins beside
straps that reach the die edge break the end-of-line spacing on M5.

Power and routing
~~~~~~~~~~~~~~~~~

Signals route on M2 to M6, and M1 carries only cell pins and rails.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54
   * - M5
     - straps, over the macros too
     - 0.12
     - 4.32
   * - M6
     - straps over the whole slice, which are the slice's supply pins
     - 0.288
     - 4.32

The SRAMs' supply pins on M4 join the M5 straps that cross them.

Top
---

Rows and spine
~~~~~~~~~~~~~~

The slices stand in two rows of three. The top row is placed R0 and the bottom row is mirrored about
the x axis (MX), so every slice has its port edge on the spine.

The spine's height is set by the horizontal tracks that its buses need on M4 and M6. With six slices
the buses hold these wires:

.. list-table::
   :header-rows: 1

   * - bus
     - wires
   * - input beat, keep and control (292), and a valid for each slice
     - 298
   * - stream credits
     - 12
   * - symbol lanes with their valid
     - 294
   * - symbol credits
     - 6
   * - return lanes with their valid
     - 108
   * - total
     - 718

Not all of them cross one cut of the spine. The input bus leaves the spine at each slice's west
mouth, while the lanes join it mostly at each slice's east mouth and run to the lane FIFOs at the
east end.
The busiest cut lies between the second and third slice columns, where the input bus and credits of
the third column (298) cross the lanes, symbol credits and return lanes of the first four slices
(272), 570 wires in all.

M4 has 20.8 tracks per um and M6 15.6, of which the M6 straps take 18%. With half of the tracks given
to the buses and the rest left for the spine's own logic, the busiest cut needs
570 / (0.5 x (20.8 + 0.82 x 15.6)) = 34 um. The spine is 41.04 um, 19 steps of 2.16 um, so that cut
takes 41% of its tracks. Were a pin placement to bring all 718 wires through one cut, they would take
52%. The spine's area is far more than the top's cells need (3,047 um2 in the final route-3 layout),
so the tracks decide it. The spine was 54 um in run route-2, sized for the 860 wires of eight slices.

Slice step and channels
~~~~~~~~~~~~~~~~~~~~~~~

The slices of a row repeat at a multiple of the M7 strap pitch of 6.048 um. Every slice then meets
the top's M7 straps at the same places on its M6 supply pins, which the slice's own drop analysis
takes as its feed points (see Power grid). The step is the smallest such multiple that leaves at
least 5.9 um between two slices. A gap from 5.9 um grows by less than one M7 pitch, so it can never
exceed 11.95 um, inside the specification's 12 um channel limit.

.. list-table::
   :header-rows: 1

   * - figure
     - value (um)
   * - slice width
     - 232.96
   * - step, 40 M7 pitches: ceil((232.96 + 5.9) / 6.048) x 6.048
     - 241.92
   * - gap between two slices of a row
     - 8.964
   * - gap from a slice to the die edge, with the core margin of 1.08
     - 11.08, plus up to 0.43 of rounding to the placement grids
   * - widest channel (measured, run route-3)
     - 11.33

Outline and aspect ratio
~~~~~~~~~~~~~~~~~~~~~~~~

The top's outline follows from the slice's, the step and the spine.

.. list-table::
   :header-rows: 1

   * - part
     - width (um)
     - height (um)
   * - slices
     - 3 x 232.96 = 698.87
     - 2 x 183.06 = 366.12
   * - gaps between slices
     - 2 x 8.964 = 17.93
     -
   * - spine
     -
     - 41.04
   * - edge channels with core margins
     - 2 x 11.08 = 22.16
     - 2 x 11.08 = 22.16
   * - die
     - 738.96 (738.99 on the site grid)
     - 429.32 (429.57 on the row grid)

.. list-table::
   :header-rows: 1

   * - figure
     - route-2
     - route-3
   * - die
     - 647.24 x 494.37 um
     - 738.99 x 429.57 um
   * - die area (goal at most 330,000 um2)
     - 319,978 um2
     - 317,448 um2
   * - aspect ratio (about 1.7:1, at least 1.6:1)
     - 1.31:1
     - 1.72:1
   * - spine
     - 54.0 um
     - 41.04 um
   * - widest channel (at most 12 um)
     - 11.33 um
     - 11.33 um

With three slices a row the aspect ratio is set by the slice's own shape. The square slice of
route-2 gave 1.31:1, and the wider, lower slice of three channels gives 1.72:1. The die goal and the
aspect ratio are the specification's.

Pins and lane FIFOs
~~~~~~~~~~~~~~~~~~~

The host stream, the TAP, the scan ports, ``test_mode``, ``clk`` and ``rst_n`` have their pins on the
west edge, and the copy-engine lanes on the east edge, all within the spine's 41.04 um, on M4 and M6.
The lane FIFOs are held in a region 90 um wide at the east end of the spine, beside the lane pins.
Synthesis keeps their module borders so that all their cells carry the module's path and join the
region, and the scan swap puts each new scan flop into its plain flop's group. The region holds
during placement only, for the reason given in Clocking, section Tree.

Power
~~~~~

The top routes signals on M2 to M7. Its grid:

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch of one net (um)
   * - M1, M2
     - rails in the spine and channels
     - 0.018
     - 0.54
   * - M5, M6
     - straps in the spine and channels, the M6 straps ending at the core boundary beside the pins
     - 0.12, 0.288
     - 4.32
   * - M7
     - straps over the whole die, which cross the slices' M6 straps
     - 0.544
     - 6.048
   * - M7
     - local straps at the ends of the slices' M6 pins (Feed points)
     - 0.544
     - three for each column of slices
   * - M8
     - mesh over the whole die
     - 2.0
     - 7.0
   * - M9
     - mesh over the whole die, under the bumps
     - 1.6
     - 7.0

VDD and VSS straps of a layer alternate at half the pitch of one net. M6 and M8 both run
horizontally, so the slices' M6 straps reach the mesh through the M7 straps, and each crossing of an
M7 strap over a slice strap of its net gets a via array. The vias on V6 are cut at a pitch of
0.078 um and those on V8 at 0.114 um, because the default arrays break the cut spacing there. M8 is
2.0 um wide, the widest that the kit allows on that layer.

Power grid
----------

Feed points
~~~~~~~~~~~

The bumps stand on one array with a pitch of 50 um in both directions, centred on the die, and VDD and
VSS alternate along every row and column, so that neighbouring bumps of either rail are 50 um apart.
VSS takes the corners. On the 739 x 430 um die that gives 15 columns and 9 rows, 67 VDD and 68 VSS
pads. Each bump is a 16 um pad. At a same-net M9 pitch of 7 um, every pad lies over at least two M9
straps of its net. Sign-off feeds each rail at five points, 3 um apart, along every M9 strap of its
net that lies wholly under a pad, as ``signoff/pcd_top.bumps.toml`` lists it. ``scripts/bump_map.py``
writes that file from the placed grid and fails if any pad lands on fewer than two straps.

The top lands on each slice's M6 supply pins only where one of its M7 straps crosses a pin of the same
net. The slice's drop analysis is fed at exactly those landings, as ``signoff/pcd_slice.feeds.toml``
lists them, so the stretch of each M6 pin between two landings is counted in the slice and the drops
of the two levels add without a gap. ``scripts/slice_feeds.py`` writes that file from the two placed
grids and fails if the six slices do not meet the same landings.

Sign-off places a slice's current at the two ends of each of its M6 supply pins, so the stretch of
M6 from a pin's end to its first landing carries a pin's whole share. The planned M7 straps land
3.5 um (VSS) and 0.4 um (VDD) inside a slice's west edge and 5.7 um (VSS) and 2.7 um (VDD) inside
its east edge. Three local M7 straps of 0.544 um run the full height of each column of slices, VSS
at 1.44 um from the west edge and VSS and VDD at 231.3 and 232.25 um, so that every pin end has a
landing of its net within 1.7 um.

.. list-table::
   :header-rows: 1

   * - net
     - M7 straps over a slice
     - M6 pins
     - landings per slice (run ir-6)
   * - VDD
     - 40
     - 41
     - 1,640
   * - VSS
     - 40
     - 42
     - 1,680

Power grid budget
~~~~~~~~~~~~~~~~~

Static IR drop is judged on the power virus at 1.25 times its power, with a limit of 3% per rail.
Static drop scales with the current, so at the virus power itself the limit is 2.4%, or 15.1 mV of
the 0.63 V supply. The specification's share is 0.6% (3.78 mV) inside a slice and 1.8% (11.34 mV)
from the bumps to the slice pins and the top's cells.

Each level's share is divided over the layers and via levels that carry a rail's current, and each
strap's width and pitch follow from its row. A row's drop is that of the worst path through that
layer or via level alone. It is found from the current that the layer carries where it is most
loaded, the layer's sheet resistance or the via's resistance in the kit, and the strap's length,
width and pitch. The current comes from the virus run's power. The SRAMs count 1.2 mW for each
256x64 and 0.7 mW for each 256x32, so a slice's 25 macros draw 28.5 mW, or 45 mA at 0.63 V, before
the logic is added.

The slice's rows are sized from the average current density outside the macros, with a denser
region over the clock buffer rows taken at their own measured density. At the average density the
earlier slice grid works out at a drop of only 0.2 to 0.35%, while run signoff-2 measured 0.79% at
the fourth level of the clock tree, where the buffers draw two to four times the average. At the top the budget starts with the M9 and M8 mesh and the feed from the pads,
where almost all of the top's drop lay in run signoff-2, and the M7 straps and the via stacks onto
the slices take the rest.

The measured columns come from run ir-1, on the slice with the row-end straps, at its worst VDD
point (2.61 mV, 0.373% of the 0.7 V that the drop analysis takes), split by a resistance model of the
run's own segments that reproduced the analysis's pin voltages within 0.3 mV. Each rail carries
202.7 mA in the slice, 42.4 mA of it for the cells through the via stacks and about 160 mA for the
SRAMs through their M4 pins. At the top only the largest current in each layer was read from the
analysis, and no split of the top's drop by layer was measured.

.. list-table::
   :header-rows: 1

   * - level
     - layer or via level
     - width (um)
     - pitch of one net (um)
     - largest current in one element
     - measured share of the worst drop
   * - slice
     - M1 and M2 rails
     - 0.018
     - 0.54
     - 28 uA a rail segment
     - 1.01 mV (38%)
   * - slice
     - via stack M2 to M5
     -
     -
     - about 50 uA (42.4 mA in 11,047 stacks)
     - 0.84 mV (32%)
   * - slice
     - M5 straps, with the SRAM pins on M4
     - 0.12
     - 4.32
     - 319 uA
     - 0.26 mV (10%)
   * - slice
     - V5, M5 to M6
     -
     -
     - 606 uA, at a 256x32 SRAM
     - 0.15 mV (6%)
   * - slice
     - M6 straps and supply pins between the top's landings
     - 0.288
     - 4.32
     - 480 uA (1,599 landings, 127 uA each on average)
     - 0.40 mV (15%)
   * - top
     - V6, M6 to M7 landings
     -
     -
     - 4.38 mA
     - not measured
   * - top
     - M7 straps
     - 0.544
     - 6.048
     - 3.1 mA
     - not measured
   * - top
     - V7, M7 to M8
     -
     -
     - 1.49 mA
     - not measured
   * - top
     - M8 mesh
     - 2.0
     - 7.0
     - 6.7 mA
     - not measured
   * - top
     - V8, M8 to M9
     -
     -
     - 1.02 mA
     - not measured
   * - top
     - M9 mesh, fed from the pads
     - 1.6
     - 7.0
     - 2.8 mA; 9.2 mA a VDD pad and 11.1 mA a VSS pad
     - not measured

The rails and the via stacks take 70% of the slice's drop, so the worst points are the cells farthest
along a rail from a stack of their own net. These were clock buffers at row ends beside macro halos,
where the nearest M5 strap of one net fell inside the halo. Straps at those row ends met the slice's
share (ir-1), but built with the grid they moved the placement and cost the lookup loop its setup
(ir-4). The tree stage now adds them after its last legalization, so that placement and the tree
read the planned grid alone: the placement and tree came out as before, and the slice dropped
0.395% on VDD and 0.402% on VSS with setup met at sign-off (ir-5). At the top the pad arrays set the drop:
the VSS pads take the outer columns and the VDD pads the outer rows (ir-3). The analysis places each
slice's current at the west end of each M6 supply pin (the first landing's via carries 4.4 mA, the
next 0.37 mA), so the top's figure rests on that placement of the current.

Once the grid of this floorplan is analysed, it stays in place. Hot spots are then cleared with
local straps, via stacks and spread clock buffers, each repair with a drop map before and after it
and with setup and hold closed.

Scan
----

Muxed-D flops (``SDFHx1`` to ``SDFHx3``) replace the plain ones after the floorplan. The stages of
every ``pcd_sync`` instance, the TAP's registers, the wrapper serial port's registers and the top's
host and lane port registers (``s_axis_tready``, ``s_axis_credit``, ``sym_valid``), which ``rst_n``
clears asynchronously, stay plain.
After a first global placement each level's scan flops are split west to east into two chains of equal
length, and each chain runs up and down stripes of equal count from its head stub
(``u_chain_head0``, ``u_chain_head1``) to its tail stub (``u_chain_tail0``, ``u_chain_tail1``).

.. list-table::
   :header-rows: 1

   * - level
     - chain 0
     - chain 1
     - kept plain
   * - slice (measured)
     - 5,747
     - 5,747
     - 77
   * - top (measured)
     - 1,389
     - 1,390
     - 72

Checks
------

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on each level's layout of the stage
that ``CHECK_STAGE`` names (placement by default). It holds the layout to these targets:

- the slice's die at most 42,700 um2 and the top's at most 330,000 um2
- the top at least 1.6:1 wide
- slice utilization within 2 points of 63%
- an SLVT share of at most 25%
- no cell inside a macro's halo
- every pin on its planned edge, and no slice pin under a macro column
- all 25 slice macros placed, every column in R0 or MY with at least 8 um of free space in front of
  its pins, and 16 table banks
- the top's rows in R0 and MX on the spine, and top channels of at most 12 um
- two scan chains traced from head to tail stub through the layout, with every scan flop in one of
  them and no synchronizer stage in either
- the planned routing layers and supply pin layers

On the final layouts of run route-3 every item passed at both levels. On those of run route-2 the
slice failed on 151 pins under macro columns and the top on its 1.31:1 aspect ratio.

Not yet covered
---------------

The levels are carried through the clock tree and detailed routing, as Clocking describes, and
``make gds`` writes each routed level's GDS with the kit's layer map. The platform has no layout for
the SRAMs, so they stand in the GDS as empty cells of their names. The IR analysis of the route-3
grid, and with it the power grid budget above, has not been run.
