Floorplan and clocking
======================

``gunnison`` is laid out as one flat block. The factor banks form a row
along the north edge with each lane directly below its bank, the training
banks form two rows along the south edge around a shared channel, and the
spine between them carries ``pixel_in`` and ``score_seq`` at the west end,
the factor engine in the middle and ``label_out`` at the east end. The core
clock enters at the south-west corner, which is kept free of macros for the
clock entry, ``reg_port``, ``reg_file`` and the scan ports. The drawing
shows eight classes.

::

   +-----------------------------------------------------------------+
   | F0  | F1  | F2  | F3  | F4  | F5  | F6  | F7    factor banks, R0  |
   | L0  | L1  | L2  | L3  | L4  | L5  | L6  | L7    lanes, W to E     |
  pix   pixel_in, score_seq    factor_engine         label_out      lbl
   |             | T4 (R0)   | T5 (R0)   | T6 (R0)   | T7 (R0)   |     |
   | reg_port    |   channel: training accumulator bank registers    |
   | reg_file    | T0 (MX)   | T1 (MX)   | T2 (MX)   | T3 (MX)   |     |
   +-clk-reg-scan----------------------------------------------------+

The scripts are ``flow/floorplan.tcl``, ``flow/scan_swap.tcl``,
``flow/pdn.tcl`` and ``flow/place.tcl``. They find every macro, port and
flip-flop by query, so they serve any ``NUM_CLASSES`` from 6 to 8 without
change.

Outline
-------

The die is a 3:2 rectangle, wider than tall. The core holds the synthesized
standard-cell area and the macro area at 53% utilization, and the die adds
a margin for the pins of 10.08 um on the east and west sides (21 sites) and
11.34 um on the north and south sides (three rows). With a die height *h*,
the core area is (1.5 *h* - 20.16) (*h* - 22.68), which is set equal to the
required core area. The core height is then rounded up to whole rows of
3.78 um and the die width set to 1.5 times the die height.

The outline follows each new synthesis until RTL freeze. From then on
``CELL_AREA`` gives the frozen cell area and the outline no longer moves.
The figures below are those of the current netlist (38,816 cells) with
``NUM_CLASSES`` at 6.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells, synthesized
     - 595,492 um2
   * - factor banks, 6 x 236.8 x 191.34 um
     - 271,857 um2
   * - training banks, 6 x 416.64 x 191.34 um
     - 478,318 um2
   * - core needed at 53%
     - 2,538,994 um2
   * - core, after rounding to rows and sites
     - 1958.40 x 1296.54 um (2,539,144 um2), from (10.08, 11.34)
   * - die
     - 1978.83 x 1319.22 um

Placement adds scan flops, buffers and tie cells to the synthesized cells,
which brought the placed utilization of the current netlist to 57.3%.

Macros
------

Every bank is placed on the site grid (0.48 um in x) and on the
manufacturing grid, and is locked.

The factor banks stand in one row flush with the north edge of the core,
in R0, so that their pins, which all lie on the bottom edge, face the lanes.
They are ordered by lane index from west to east. The gaps between them are
the spread of the row across the core width, at most 25 um, and the pitch
is rounded down to the site grid. A core wider than the row at 25 um gaps
leaves the row centred. With the current outline the gaps are 24.8 um and
the row leaves about 207 um free at each end.

The training banks stand in two rows flush with the south and east edges of
the core. Banks 0 to ceil(``NUM_CLASSES``/2) - 1 form the lower row in MX,
with their pins facing north, and the rest form the upper row in R0, with
their pins facing south. Both rows therefore face a channel 160 um high
that holds the training accumulator's bank registers and its per-bank
logic. With seven classes
the upper row has one bank fewer and ends at the same east edge.

The gaps in the training rows are 60 um wide. Over a bank only Metal5 and
TopMetal1 can be routed, so the gaps and the open area west of the rows
are the only passages on Metal2 to Metal4 between the channel and the
spine. With 25 um gaps and a 100 um channel, global routing ended with
3,652 overflows over and between the training banks, and with 60 um gaps
and a 100 um channel with 106, all of them horizontal, at the west end of
the channel. The 120 um channel routed without overflow (runs record
"Training rows: routing passages and channel height"). It held the
training accumulator's logic at 62 to 84% of the rows' area between the two
pin bands after placement and at 93 to 100% after the tree and the repair,
so that the repairs at global route and in the flight ECO found no free
sites within reach. At 160 um the same placement gives 50 to 65%, and the
upper row stands 40 um higher (record "Flight transition at placement").

Macros stay in R0 or MX because their supply pins run upright on Metal4
and the grid crosses them on Metal5.

.. list-table:: macro origins for the current outline (um)
   :header-rows: 1

   * - bank
     - orientation
     - x
     - y
   * - factor banks 0 to 5
     - R0
     - 216.96 + 261.6 *k*
     - 1116.54
   * - training banks 0 to 2
     - MX
     - 598.56 + 476.64 *k*
     - 11.34
   * - training banks 3 to 5
     - R0
     - 598.56 + 476.64 (*k* - 3)
     - 362.68

Keep-outs and repair room
-------------------------

Rows are cut 5 um around every bank, which gives each bank a 5 um halo, and
row pieces narrower than 30 um are dropped. The gaps between banks of a row
are covered by a hard placement blockage over the full bank height, so that
they stay free for routing.

Free sites are kept for hold and transition repair in the base flow and for
the flight ECO. In front of the pin edge of every bank, a band 20 um deep
beyond the halo is a partial placement blockage at 50% density, so the
read-data flops and the delay cells of the SRAM inputs sit beside the pins
with room between them. Global placement alone put the read-data registers
up to 352 um from their pins, so the placement stage moves each of them in
front of its pin before legalization (runs record "Read data at
placement"). Everywhere else, global placement aims at a density
of 0.65, which its timing-driven passes may raise a little, so every lane
keeps about a third of its sites free.

The flight revision may not move a placed cell, and its ECO found no free
site for 32 and 34 of its resizes in the channel between the training rows,
where cells cover 93% of the rows (record "ECO legalization"). So the base's
own repair at placement, after the tree and at global route aims at the
flight's transition limit of 1.0 ns, with the margin of each stage, and not
at the base's 1.5 ns: there the legalizer still moves any cell, and the
repeaters and larger drivers find their sites before the routes are drawn.
The base's ECO rounds aim at it as well. The sign-off of the base still
reads the base SDC's 1.5 ns (record "Flight transition at placement").

Spare cells
-----------

ECO 1's revision carries an array of spare cells, so that a later fix
changes only the metal and via masks. ECO 1's stage places the array once
its own cells hold their sites (``eco/spares.tcl``, settings in
``eco/spares.mk``). Every cell of the array is named
``spare_<cluster>_<kind>_<n>``, with clusters numbered ``c00`` upwards.

Each cluster holds the cells below.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - count
     - area (um2)
   * - ``inv``
     - ``sg13g2_inv_1``
     - 2
     - 10.9
   * - ``nand2``, ``nor2``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - 29.0
   * - ``a21oi``, ``o21ai``
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - 18.1
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 1
     - 18.1
   * - ``xor2``
     - ``sg13g2_xor2_1``
     - 1
     - 14.5
   * - ``buf``
     - ``sg13g2_buf_2``
     - 1
     - 9.1
   * - ``delay``
     - ``sg13g2_dlygate4sd3_1``
     - 1
     - 16.3
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - 1
     - 63.5
   * - ``diode``
     - ``sg13g2_antennanp``
     - 1
     - 5.4
   * - ``tiehi``
     - ``sg13g2_tiehi``
     - 1
     - 7.3
   * - ``tielo`` (tie cells)
     - ``sg13g2_tielo``
     - 5
     - 36.3
   * - cluster
     -
     - 20
     - 228.7

The buffer and the delay cell let a metal fix repair its own setup or hold,
and the diode its own antenna, since a metal-only change cannot add a cell.
The ``tiehi`` gives such a fix a constant 1. Every input of a cluster, 29
in all, is tied low through the cluster's five tie cells, and every output
is open. No two inputs of one cell share a tie cell, because the router can
join two such pins by a jog inside the cell, which the extraction then
leaves without parasitics, and no tie cell takes more than eight inputs,
the kit's fanout limit. Every
spare and tie cell is ``dont_touch``, so that no repair resizes, moves or
uses it.

The spare flop is the design's scan flop with reset. Its clock, data, scan
and reset pins are tied, so it stays off the clock tree and off the scan
chains, and their lengths do not change. A fix that uses one joins it to a
leaf of the tree nearby and to a chain of its clock, with its ``SCE`` on
``scan_en``. The floorplan and scan check and the scan shift simulation
leave out a spare flop whose inputs are all on tie-low cells, and print
their count. A spare flop with any input elsewhere is in use and is judged
like every other flop: it must be on a chain of its clock with its ``SCE``
on ``scan_en``, and the scan order must list it. The sign-off of ECO 1's
revision lists the spare flops as exceptions to its frozen clock tree.

The clusters follow a grid over the core. Grid rows are 125 um apart, a
target stands every 250 um along a row, and every second row is offset by
125 um, so that every point of the core lies within 125 um (Manhattan) of a
target. Targets on a bank or without room move out in steps of 20 um. Late
changes are likeliest in the register file at the south-west corner, the
label output at the east edge and the row control (``score_seq``), so each
of these units gets a cluster of its own at the median of its cells, and a
grid target within 62.5 um of such a cluster is left out. A cell
that is still more than 140 um from a cluster gets one of its own. The
margin of 10 um under the reach of 150 um is left for the cells that ECO 1's
repair rounds add after the array.

A cluster's cells take the free sites nearest to its target, within 40 um.
A site is used only where the row's fill over 80 um around it stays at or
below 80% and where no placement blockage lies. The bands held in front of
the SRAM pins (section Keep-outs and repair room) are kept clear 40 um
deeper than their own 20 um, away from the bank, because the read-data
registers stand there. Every other cell is locked while the array is
placed, and the array's cells go straight into free sites, so that no
existing cell moves.

The channel between the training rows in front of bank 0 (x 598 to
1015 um, y 202 to 362 um) takes no spare at all. Its rows are 88 to 98%
full except between y 257 and 295 um, and the flight ECO resizes bank 0's
read-data registers there and moves them into those middle rows, because
their nets run about 550 um east to the read mux and sit near the flight's
1.0 ns transition limit. Release 1.5's flight moved seven of them to
x 702 to 907 um, y 238 to 276 um. With clusters in that stretch, two trials
of the flight left three pins at 1.023 and 1.025 ns (record "Spare cells
and ECO 2", sections First trial and Third trial), so the array is thinned
there. A cell in the stretch is then up to about 276 um from a cluster,
against 150 um elsewhere, and is held to 300 um instead.

.. list-table::
   :header-rows: 1

   * - quantity
     - target
     - release 1.6's run
   * - clusters
     -
     - 80
   * - spare and tie cells
     -
     - 1,600
   * - spare area, share of the standard-cell area
     - 1 to 3%
     - 18,289 um2, 2.26%
   * - largest distance from a standard cell to a cluster
     - 150 um
     - 138.9 um
   * - the same, in the channel in front of bank 0
     - 300 um
     - 275.7 um
   * - register file, label output, row control to their nearest cluster
     - 50 um
     - 8.1, 3.8, 5.0 um

The figures are those of ``make spare-report`` on ECO 1's final database in
release 1.6's run (record "Spare cells and ECO 2", section Release 1.6
run), which then measured a unit from the median of its registers. The
report now measures it from the median of all the unit's cells, as the
array script places the unit's cluster. The fourth trial gave the same
array.

Pins
----

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - position
   * - ``clk``
     - south, south-west corner
     - Metal2
     - about 10 um east of the core edge, on the site grid
   * - ``rclk``, ``rrst_n``, ``reg_*``, ``rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
     - south
     - Metal2
     - in this order from 20 um east of the core edge, within 1.2 um a
       pin, west of the lower training row
   * - ``pix_*``
     - west
     - Metal3
     - between 40 and 240 um above the upper training row
   * - ``lbl_*``
     - east
     - Metal3
     - between 40 and 240 um above the upper training row

Signals are routed on Metal1 to TopMetal1. TopMetal2 belongs to the chip
grid and carries nothing of the block.

Power grid
----------

VDD and VSS are the only supplies. The SRAM pins ``VDD!`` and
``VDDARRAY!`` join VDD and ``VSS!`` joins VSS.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - direction
     - width
     - pitch of each net
     - offset
   * - Metal1
     - rails on the rows
     - horizontal
     - 0.44 um
     - 7.56 um
     - row edges
   * - Metal5
     - straps over each SRAM
     - horizontal
     - 2.0 um
     - 20.0 um
     - 4.0 um from the bank edge
   * - TopMetal1
     - core straps and block supply pins
     - vertical
     - 2.2 um
     - 75.6 um, VSS 37.8 um from VDD
     - 13.6 um from the core edge

Via stacks join the Metal1 rails to every TopMetal1 strap that crosses
them. The SRAM supply pins run upright on Metal4 and the core grid never
reaches them, so each bank carries its own Metal5 straps, joined to the
Metal4 pins below and to the TopMetal1 straps above. ``VDD!`` covers only
the bottom 38.8 um of a bank (its periphery) and ``VDDARRAY!`` the rest,
so the 20 um pitch puts at least one VDD strap over each.
``check_power_grid`` must find every shape of VDD and VSS connected.

The block's supply pins are its TopMetal1 straps. The chip is expected to
cross them with horizontal TopMetal2 strap pairs every 151.2 um, and the
IR-drop analysis feeds each TopMetal1 strap only at those crossings. The
limit of 3% per rail is shared between the block and the chip, since their
drops add, and the block aims to keep its own drop under 1% so that the
chip grid and the package keep the rest. The block's own drop is almost
all in its Metal1 rails and via stacks, so the TopMetal2 pitch hardly
moves it.

.. list-table:: estimated static drop of the placed 71,627-cell netlist (36 mW, default activity)
   :header-rows: 1

   * - TopMetal2 pitch
     - VDD
     - VSS
   * - 151.2 um
     - 0.66%
     - 0.43%
   * - 604.8 um
     - 0.67%
     - 0.45%

The pitch of 151.2 um, twice the block's own strap pitch, is the one
assumed because it feeds every strap at nine points or more over the core
height, so a strap never depends on a single crossing. The figures above are
estimates with default activity. The sign-off run of the routed base, with
the workload's activity (43.8 mW at the typical corner) and the crossings
as its sources, gave 0.08% on VDD and 0.09% on VSS.

Clock tree
----------

``clk`` enters at the south-west corner and is distributed by a trunk to
the die centre, an H-tree to four quadrant taps and a local tree under
each tap. The trunk, the H-tree and the tap nets route on Metal5 and
TopMetal1 under a rule of their own, and the local trees route on the
signal layers (section Clock layers). The layer resistance and capacitance
that the flow estimates with are fitted to the extraction of a routed
database (record "Layer RC fitted to extraction"), so the tree is judged
on figures that match the routed wires. No tap lies over a macro.

The taps stand at the quarter points of the core width, on the two
vertical legs. Each tap lies at the height of the centroid of its
quadrant's sinks, moved off any macro, so the south taps fall in the spine
just above the upper training row. The trunk runs from the root buffer
beside the pin north to the training channel, east along it and north to
the die centre, with a buffer at most every 600 um.

.. list-table:: clock buffers of the trunk and H-tree for the current outline (um)
   :header-rows: 1

   * - buffer
     - x
     - y
   * - ``clk_trunk_1``, ``clk_trunk_2`` (channel)
     - 314.3, 850.3
     - 262.7
   * - ``clk_trunk_3`` (die centre)
     - 989.4
     - 659.6
   * - ``clk_branch_west``, ``clk_branch_east``
     - 499.7, 1478.9
     - 659.6
   * - ``clk_tap_west_north``, ``clk_tap_west_south``
     - 499.7
     - 891.2, 385.3
   * - ``clk_tap_east_north``, ``clk_tap_east_south``
     - 1478.9
     - 857.1, 552.0

Clock layers
~~~~~~~~~~~~

The upper levels are the nets driven by the root, trunk, branch and tap
buffers, ten nets of 30 to 1,000 um and about 4,500 um in all. They route
on Metal5 (horizontal) and TopMetal1 (vertical) under the rule
``clock_upper``, and every other clock net routes on Metal2 to TopMetal1
at the default rule.

.. list-table:: layers and rule of the clock nets
   :header-rows: 1

   * - nets
     - layers
     - width
     - spacing
   * - trunk, H-tree and tap nets
     - Metal5
     - 0.40 um (minimum 0.20 um)
     - 0.42 um (minimum 0.21 um)
   * - trunk, H-tree and tap nets
     - TopMetal1
     - 1.64 um (minimum)
     - 1.64 um (minimum)
   * - local trees, gated branches and leaf nets
     - Metal2 to TopMetal1
     - minimum
     - minimum

Double width halves the resistance of Metal5, and double spacing halves
its coupling to the neighbouring tracks. TopMetal1 keeps its minimum rule.
Its minimum spacing is already eight times that of Metal5, and with the
2.2 um supply straps the global router sees about one free TopMetal1 track
in each 7.2 um tile, so a wider rule cannot be placed there (record "Clock
upper levels on Metal5 and TopMetal1").

The tree stage sets the rule on the nets behind its own root, trunk,
branch and tap buffers, and the global-route stage finds them by the rule.
The router has no layer range for a single net. It holds every clock net
without a register or macro clock pin to the clock range, so the stage
routes once before the SDC is read, with every other clock net marked as a
signal for that route. ``5_1_grt.txt`` in the reports gives the number of
upper nets, their global-route wire below Metal5 and the number of nets
whose rule the router dropped (GRT-0273). The detailed router follows the
global routes and has no range of its own, so short tap nets can end up
below Metal5.

The values per um below are those of the fit at nominal RC, at the slow
corner with the capacitance 12% higher. For Metal5 under the rule, the
resistance is halved and the coupling part of the fitted capacitance is
halved. That part is the fitted value less the plate and fringe
capacitance of the technology LEF (0.089 fF/um at minimum width), which
leaves 0.099 fF/um of coupling. The fitted TopMetal1 capacitance is below
its LEF plate and fringe value, so no coupling part is taken off.

.. list-table:: wire values of the clock layers
   :header-rows: 1

   * - layer
     - resistance (ohm/um)
     - capacitance, nominal (fF/um)
     - capacitance, slow (fF/um)
   * - Metal5, rule ``clock_upper``
     - 0.33
     - 0.139
     - 0.156
   * - TopMetal1
     - 0.123
     - 0.102
     - 0.115
   * - Metal2, Metal3 (where the router put the trunk before)
     - 1.78, 0.81
     - 0.127, 0.156
     - 0.142, 0.175

The wire's part of the insertion delay on each upper net is the driver's
resistance times the wire capacitance, plus 0.38 *RC* of the wire itself
and 0.69 times its resistance times the load. The drivers are ``sg13g2_buf_16``
(0.27 kohm at the slow corner, from the slope of its Liberty table) and
``sg13g2_buf_8`` at the taps (0.55 kohm). Over the six nets from the root
to the south-west tap, each taken whole, this gives 0.43 ns on the layers
where the router put them on its own (mostly Metal2 and Metal3) and
0.22 ns on the planned layers. The insertion at the slow corner is
therefore expected about 0.2 ns below the 2.60 ns that the same placement
gave at global route with the trunk on the lower layers, at 2.4 ns (record
"Clock upper levels on Metal5 and TopMetal1"). The same sums from the
centre to each of the four taps differ by up to 79 ps on the lower layers
and by up to 41 ps on the planned layers, which is the wire-limited part
of the skew. The rest of the skew comes from the local trees and the
clock gates below the taps. On the finished trial of the record,
extraction gave an insertion of 2.302 ns at the slow corner against
2.534 ns with the trunk on the lower layers, and a slow skew of 0.420 ns
against 0.492 ns. In the release 1.2 run, on the placement with the
160 um channel, the global route gave 2.447 ns and the extraction of the
final base 2.334 ns, with a slow skew of 0.405 ns (record "Clock upper
levels on Metal5 and TopMetal1", section Release 1.2 run).

Below each tap the tool builds a local tree with a fanout of 8 and a
transition target of 0.4 ns. A clock gate ahead of a few hundred registers
would need three buffer levels behind it and put its registers about
0.4 ns after the free ones, so each gate is copied once for every 32 of its
registers within 120 um of each other, and each copy is placed at the
centroid of its group. The tool
builds a small tree behind each copy and, since it counts the insertion
delay of that tree, hangs the copies higher up the tap tree than the free
registers. The ten gates of the routed base's netlist became 150 copies.
Where the tool leaves a clock net with more than 8 loads (the root of the
``rclk`` tree drove 16), the loads are split behind buffers.

The tool balances the gated branches against the free ones only coarsely,
and the gated registers still came 0.3 to 0.5 ns after the free registers
and the SRAMs. After the tree is built, every leaf net whose sinks clock
more than 0.3 ns before the latest leaf at the slow corner therefore gets a
buffer of its driver's size ahead of those sinks, beside the driver, once a
round for up to five rounds. With the present netlist this added about 290
buffers in three rounds (record "Clock tree: leaf balancing"), and 375 in
the release 1.2 run on the 160 um channel, where the fifth round found no
leaf net left early.

The SRAM clock pins hang on the register tree of their tap, the factor
banks on the north taps and the training banks on the south taps, rather
than on a separate macro tree. Clock gates sit at each lane, the training
accumulator, the factor engine and each band buffer, with their test
enable on ``scan_en``. ``rclk`` has a small local tree of its own in the
south-west corner, next to its pins and ``reg_port``.

.. list-table:: clock tree limits
   :header-rows: 1

   * - quantity
     - limit
   * - transition on every clock net
     - 0.5 ns
   * - insertion delay at the slow corner
     - 3.0 ns
   * - skew at every corner, over every register and SRAM clock pin
     - 0.6 ns
   * - fanout of every tree buffer
     - 8

The transition limit is far below the base limit of 1.5 ns because the
SRAM clock pins allow 0.595 ns and because the flight revision, which
holds every net to 1.0 ns, may not change the tree.

The sinks are the clock pins of the registers and the SRAMs. A clock gate
is a node of the tree rather than a sink, and the timing of its enable
against its clock pin is the gating check of the timing analysis.
``scripts/clock_report.tcl`` measures insertion and skew over the sinks,
one corner a session, and reports the gate inputs apart.

Timing modes
------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``rclk``
     - ``test_mode``, ``scan_en``
     - constraints
   * - ``func``
     - 8.70 ns
     - 40 ns
     - 0
     - ``constraints/gunnison_func.sdc``
   * - ``shift``
     - 40 ns
     - 40 ns
     - 1
     - ``constraints/gunnison_shift.sdc``

Placement runs in ``func``. Setup is judged at the slow corner
(1.08 V, 125 C) and hold at the fast corner (1.32 V, -40 C for the cells,
-55 C for the SRAMs).

Scan flops
----------

Every flip-flop is replaced by its scan twin before the power grid is
built, so that placement and timing see the scan flops. The swap is an
odb script because ``scan_replace`` crashes on this kit once the grid
exists. Each flop keeps its name and connections, ``SCE`` joins
``scan_en``, and a flop without a reset keeps its tied ``RESET_B``.

.. list-table::
   :header-rows: 1

   * - flop
     - scan twin
   * - ``sg13g2_dfrbp_1``, ``sg13g2_dfrbp_2``
     - ``sg13g2_sdfrbp_1``, ``sg13g2_sdfrbp_2``
   * - ``sg13g2_dfrbpq_1``, ``sg13g2_dfrbpq_2``
     - ``sg13g2_sdfrbpq_1``, ``sg13g2_sdfrbpq_2``

Until the chains are stitched, each ``SCD`` is driven by the flop's own
``Q``. That loads every ``Q`` as a stitched chain will and needs no tie
cells. In ``func`` the pin is never selected.

Scan chains
-----------

The chains are stitched by ``flow/scan_stitch.tcl`` right after global
placement, from the cell locations. Every flop clocked from ``clk``,
directly or behind a clock gate, goes to chains 0 to 6, and every flop on
``rclk`` to chain 7, so no chain crosses clocks and none needs a lockup
latch. The ``clk`` flops are split from west to east into seven bands of
equal count, and each band is walked up and down in an even number of
columns, so that each chain starts and ends at the south side near the scan
ports. A chain never ends on a synchronizer register, which would then
feed a port besides its next stage. The tie
cells behind ``scan_out`` are removed and the last ``Q`` of each chain
drives its port. ``scan_chains.txt`` and ``scan_chains_order.txt`` in the
reports list the chains.

.. list-table:: chains of each level, from ``make check-floorplan``,
   ``make eco1-floorplan`` and ``make eco4-floorplan`` run at commit
   ff928c4; the flight revisions have the same chains
   :header-rows: 1

   * - chain
     - clock
     - base
     - ECO 1 to ECO 3
     - ECO 4
   * - 0
     - ``clk``
     - 716
     - 742
     - 742
   * - 1
     - ``clk``
     - 716
     - 722
     - 723, with ``clear_issued`` between ``state[0]`` and ``state[2]`` of
       the accumulator
   * - 2
     - ``clk``
     - 716
     - 716
     - 716
   * - 3 to 5
     - ``clk``
     - 715 each
     - 715 each
     - 715 each
   * - 6
     - ``clk``
     - 715
     - 716
     - 716
   * - 7
     - ``rclk``
     - 80
     - 80
     - 80
   * - all
     -
     - 5,088
     - 5,121
     - 5,122

ECO 1 joined its new registers to the chains of their bands, and ECO 4
links its one register into chain 1 in metal. The order of each level with
an ECO is in its build folder's ``reports/scan_chains_order.txt``; ECO 4's
is ECO 1's with the spare that holds ``clear_issued`` inserted
(``scripts/scan_order_eco.py``).

Placement
---------

The flow leaves ``test_mode`` and ``scan_en`` free, although ``func`` holds
them at 0 by case analysis. Held constant, their nets would get neither
port buffers nor repair, and ``scan_en`` drives every ``SCE`` pin.

Global placement is timing driven at a target density of 0.65, with one
site of padding on each side of every cell. Its timing-driven passes
already buffer and resize, and may raise the target density a little to
make room for that. CI stops after this step (``GLOBAL_ONLY``). The full
stage then buffers every port with ``sg13g2_buf_2``, repairs fanout above
8 and transition above 1.0 ns (section Keep-outs and repair room), splits the tie cells so that each drives
one pin from within 5 um, legalizes and reports.

.. list-table:: reports in ``build/gunnison/reports``
   :header-rows: 1

   * - file
     - contents
   * - ``3_global_place.txt``, ``3_place.txt``
     - overflow, setup WNS and TNS at slow, hold WNS and TNS at fast,
       utilization
   * - ``3_place_setup.rpt``, ``3_place_hold.rpt``
     - the worst paths at the slow and the fast corner
   * - ``3_place_electrical.rpt``
     - slew, capacitance and fanout violations
   * - ``3_place_area.rpt``
     - design area
   * - ``3_check_setup.rpt``
     - unconstrained endpoints and other faults of the constraints as read,
       before the test controls are freed
   * - ``3_place.png``
     - picture of the placed block

Speed grade
-----------

The speed grade (specification, section Speed grade) keeps the outline, the
macro places, the channels, the keep-outs, the pins and the grid of
release 1.6. It is built by the released stage scripts with its own
constraints (``constraints/gunnison_fast_*.sdc``), and by four stages of
its own, each restarted only when its inputs change.

.. list-table::
   :header-rows: 1

   * - stage
     - output
     - what it does
   * - repair on the placement
     - ``4_1_repair.odb``
     - ``grade/place_repair.tcl``: electrical repair and a setup repair
       that resizes and swaps pins but adds no buffer, against ideal clocks
       with every bank clock the planned 0.05 ns ahead
   * - spare array
     - ``4_2_spares.odb``
     - ``grade/spares.tcl``: the array of section Spare cells on the
       stitched and repaired placement, with release 1.6's settings
   * - bank clocks
     - ``5_0_clock.odb``
     - ``grade/bank_clock.tcl``: each bank's clock ahead of its read-data
       registers, and the spare flip-flops held again
   * - repair after the tree
     - ``5_0_repair.odb``
     - ``grade/tree_repair.tcl``: rows of rebuffer cells out, then setup
       repair without buffering and hold repair

The array goes in after the chains are stitched, so the stitcher never
meets a spare, and before the tree. Its cells are placed ``FIRM``, so no
later legalization moves them. The spare flip-flops are left without
``dont_touch`` while the tree is built, because the tree builder stops on a
``dont_touch`` register (ODB-0370), and the bank clock stage sets it again.
The channel in front of bank 0 keeps release 1.6's relief, since the
grade's floorplan does not shorten bank 0's read-data nets.

The tree stage's own setup repair adds buffers, and on the grade it strings
single-fanout rebuffer cells in rows of up to 40 on the multiplier and
factor-engine paths, each of which adds about 0.12 ns. The stage after the
bank clocks takes out every row of three or more and repairs setup by
sizing alone.

Bank clocks
~~~~~~~~~~~

An SRAM's clock to read data is 6.3 to 6.5 ns at the slow corner before
derate, 6.79 ns for a training bank with the 5% late derate. With 0.30 ns
of setup at the scan flop and 0.26 ns of uncertainty, a read-data register
beside its bank keeps about 0.15 ns at 7.50 ns with ideal clocks, 0.28 ns
for a factor bank. The tree can add to that or take it away, and nothing
else can. A bank clocked 0.2 ns after its registers fails, well within the
tree's skew limit of 0.6 ns, as the released tree clocks the factor banks
0.02 to 0.10 ns after their read-data registers at the slow corner, and
one training bank 0.13 ns after them at the fast corner.

Each bank's clock must therefore arrive no later than the earliest of its
read-data registers at every corner. The plan gives every bank a lead of
at least 0.05 ns at the slow corner and 0.02 ns at the fast corner. A lead
also spends the tree's skew, which ``make clock-report`` holds to 0.6 ns
over every sink, banks included, so a bank may lead by at most 0.30 ns and
come at most 0.40 ns ahead of the tree's latest sink on the placement
estimates. The routed tree of the first closing trial put a bank 0.16 ns
further ahead of the latest sink than its estimates had (0.672 against
0.515 ns), which sets that 0.40 ns.

The bank clock stage reaches the plan after the tree is built. The cell
that drives a bank's clock pin takes its clock from one level further up
the tree, a round at a time, until both leads are met, and only while the
net above has fewer than 8 loads. A climb never passes a clock gate, since
the bank would then be clocked ungated. Where a gate copy clocks the bank
alone, the copy climbs instead. A climb that makes the bank too early is
trimmed back by ``sg13g2_buf_4`` buffers ahead of the climbing cell, one at
a time, and undone if the trimmed lead falls short. Each corner's leads come
from the bank clock report in a session of its own, since two corners in one
session mix their arrivals. The placement's repair works against the plan's
least lead, and the trial's placed timing is judged with it
(``make fast-paths``).

``make fast-bank-clock`` reports every bank against its read-data registers
at each corner and fails on a bank clocked after them, from the first tree
on (``BANK_CLOCK_DB``). ``make fast-bank-clock-bad`` puts three buffers
ahead of bank 3's clock pin and must fail on that bank alone.
