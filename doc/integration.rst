Integration notes
=================

``gunnison`` is delivered as one hardened block with its layout, netlist,
abstract, timing views and constraints. These notes give what the chip
must provide around it. The ports and registers are specified in the
interface reference, and the floorplan, grid and clock tree in the
floorplan reference.

The figures below come from one ``make signoff`` from a clean checkout of
commit a00c310, which built both revisions, wrote their views and signed
them off (the final run). The IR-drop figures are those of that run's
sign-off of the base.

Hand-off views
--------------

``make views`` finishes the base in ``$(OUT)`` and the flight revision in
``$(FLIGHT_OUT)`` (default ``build/flight``, which ``make flight`` makes from
the base's final database), copies the views of each into
a ``views/`` folder of its build folder, and runs ``make check-views``. That
check fails unless every view below exists, is not empty and is read
without error: the GDS by KLayout with ``gunnison`` as its only top cell,
the abstract and the timing models by OpenROAD, and at each corner the
netlist, linked against the kit's cells and SRAMs, with that corner's SPEF
and SDC. ``make check-views-bad`` shows it failing on a Liberty file that is
cut short.

.. list-table::
   :header-rows: 1

   * - file in ``views/``
     - contents
   * - ``gunnison.gds``
     - layout, with the kit's cell and SRAM layouts merged
   * - ``gunnison.lef``
     - abstract, with the TopMetal1 straps as supply pins
   * - ``gunnison.v``
     - netlist without fill cells
   * - ``gunnison_slow.lib``, ``gunnison_typ.lib``, ``gunnison_fast.lib``
     - timing models at 1.08 V and 125 C, 1.20 V and 25 C, 1.32 V and -40 C
   * - ``gunnison_slow.spef``, ``gunnison_typ.spef``, ``gunnison_fast.spef``
     - parasitics at nominal extraction, with capacitance scaled by 1.12,
       1.0 and 0.88
   * - ``gunnison_slow.sdc``, ``gunnison_typ.sdc``, ``gunnison_fast.sdc``
     - ``func`` constraints of each corner, standing alone

The build folder itself keeps the routed database (``6_final.odb``,
``6_final.def``) beside the views under their flow names.

Each timing model is written in an OpenROAD session with only its own
corner loaded, with the SRAMs' Liberty of the same corner (-55 C at the
fast corner). The constraints are read without their driving cells, the
clock port's included, so that the chip's own drivers are not counted
twice, and with the source latency of every clock at 0. The models carry no
clock uncertainty, which the chip applies itself.

The committed SDC states each port delay against the clock pin of a
register near the mean clock arrival, which a helper outside the
repository picks. The delivered SDC of each corner holds numbers instead:
a ``-max`` delay adds the late arrival at that pin and a ``-min`` delay
the early one, so an input delay grows by the arrival and an output delay
shrinks by it. The SDC names the pin and both arrivals in its first lines,
and sources no file. ``make compare-sdc``, which ``make views`` runs too,
times each port group (``pix``, ``lbl``, ``reg`` and ``scan``, inputs and
outputs) with the delivered netlist and SPEF, once with the committed SDC
and once with the delivered one, and fails on a difference in worst setup
or hold slack above 1 ps. In the final run both revisions were within
1 ps at every corner, and ``make compare-sdc-bad`` shows the check
failing on pixel inputs delayed by 0.1 ns more.

Supplies
--------

VDD and VSS are the block's only supplies, and its supply pins are its
vertical TopMetal1 straps: 2.2 um wide at a pitch of 75.6 um, VSS 37.8 um
east of VDD. The SRAM supplies ``VDD!``,
``VDDARRAY!`` and ``VSS!`` are joined inside the block and have no pins of
their own.

TopMetal2 is left to the chip, which must cross the straps with horizontal
TopMetal2 strap pairs and join them by vias. The block's IR-drop sign-off
feeds each strap only where a TopMetal2 row is assumed to cross it: at a
pitch of 151.2 um, twice the block's strap pitch, the first row 75.6 um
above the die's south edge (``signoff/gunnison.power.toml``, written by
``scripts/power_sources.tcl``). That pitch feeds every strap at nine points
over the die height, so no strap rests on a single crossing. A chip grid
with a wider pitch, or rows at other heights, must repeat the analysis.

The limit of 3% a rail is shared, since the chip's drop adds to the
block's. The sign-off of the base in the final run, with the workload's
activity at the typical corner (48.4 mW), gave the block's share below.

.. list-table:: static drop of the base, final run, fed at the assumed crossings
   :header-rows: 1

   * - rail
     - feed points
     - worst drop
     - share of the supply
   * - VDD
     - 234
     - 1.06 mV
     - 0.09%
   * - VSS
     - 237
     - 3.36 mV
     - 0.28%

The worst VSS drop lies at the ends of the rows on the east edge, near
(1962, 609) um, among leaf balancing buffers of the clock tree; its cause
was not traced. The chip grid and the package may therefore take about
2.9% of VDD and 2.7% of VSS.

Clocks
------

``clk`` enters on Metal2 on the south edge, about 10 um east of the core's
south-west corner. ``rclk`` is asynchronous to ``clk``, enters on the same
edge with the register port, and has its own small tree. The chip balances
``clk`` against the other blocks on the same clock pad with the insertion
delays below, measured by ``scripts/clock_report.tcl`` with the extracted
parasitics of each corner (``make clock-report`` on the base of the final
run).

.. list-table:: clock insertion delay of the base, final run (ns)
   :header-rows: 1

   * - sinks
     - slow
     - typical
     - fast
   * - ``clk``, every register and SRAM clock pin
     - 1.933 to 2.335
     - 1.226 to 1.477
     - 0.834 to 0.997
   * - ``clk``, free registers
     - 1.941 to 2.067
     - 1.226 to 1.311
     - 0.834 to 0.897
   * - ``clk``, registers behind clock gates
     - 1.948 to 2.335
     - 1.237 to 1.477
     - 0.836 to 0.997
   * - ``clk``, SRAM clock pins
     - 1.933 to 2.087
     - 1.237 to 1.312
     - 0.838 to 0.884
   * - ``rclk``, registers on the ``reg_*`` ports
     - 0.540 to 0.549
     - 0.334 to 0.341
     - 0.219 to 0.225

The specification allows 3.0 ns of insertion at the slow corner and 0.6 ns
of skew at every corner. The base keeps 0.67 ns of the insertion limit and
0.20 ns of the skew limit at the slow corner (skew 0.402, 0.251 and
0.163 ns at the slow, typical and fast corners). The trunk, the H-tree and
the tap nets run on Metal5 and TopMetal1 (floorplan reference, section
Clock layers): 136 of their 4,895 um lie below Metal5, where
``make clock-layers`` allows 10%. The flight revision keeps the base's
tree. Its own clock report, on its own extraction and with its own
constraints, gives 2.335 ns of insertion at the slow corner and skew of
0.395, 0.251 and 0.163 ns (``make flight-clock-report``), and
``make flight-clock-layers`` gives the same 136 of 4,895 um below Metal5.

Port timing
-----------

The port budgets count from the mean clock arrival at the block's
registers. The delivered SDCs turn them into delays against the clock edge
at the clock pin, as the table gives for the ``-max`` delays (``make views``
on the base of the final run). An input delay is the latest arrival that the chip may
give the pin, and an output delay is the part of the period that the chip
keeps after the pin.

.. list-table:: ``-max`` port delays of the delivered SDCs (ns)
   :header-rows: 1

   * - ports
     - clock
     - budget
     - slow
     - typical
     - fast
   * - ``pix_valid``, ``pix_data``
     - ``clk``
     - 3.5
     - 5.588
     - 4.821
     - 4.393
   * - ``pix_ready``
     - ``clk``
     - 3.5
     - 1.412
     - 2.179
     - 2.607
   * - ``lbl_ready``
     - ``clk``
     - 4.35
     - 6.438
     - 5.671
     - 5.243
   * - ``lbl_valid``, ``lbl_data``
     - ``clk``
     - 4.35
     - 2.262
     - 3.029
     - 3.457
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``rclk``
     - 18
     - 18.545
     - 18.338
     - 18.222
   * - ``reg_ack``, ``reg_rdata``
     - ``rclk``
     - 18
     - 17.455
     - 17.662
     - 17.778

The ``-min`` delays are the early arrival of the same pin: 1.847, 1.161
and 0.782 ns on ``clk`` and 0.479, 0.296 and 0.193 ns on ``rclk`` at the
slow, typical and fast corner, negated on outputs. Every input is driven in
the SDC by ``sg13g2_buf_4`` and every port is loaded with 20 fF. The scan
ports keep a quarter of the core period in ``func`` and 10 ns in
``shift``.

Resets
------

``rst_n`` resets the core and ``rrst_n`` the register port. Both are
asynchronous, active low, and synchronised inside the block in assertion
and release, and both clocks must run while either is low.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
   * - ``rst_n``
     - 8 ``clk`` cycles
   * - ``rrst_n``
     - 4 ``rclk`` cycles and 8 ``clk`` cycles

At power-up both resets are asserted together while both clocks run, for
at least 8 ``clk`` and 4 ``rclk`` cycles, and released together. That is the
order that the testbench applies (its ``resets`` run at exactly these
lengths), and no other order is tested at power-up. Afterwards either reset
can be asserted alone, which the testbench does at every ``clk`` offset of
a register-port transfer. ``pix_ready`` and ``lbl_valid`` stay low until
three ``clk`` cycles after ``rst_n`` rises, and the master must ignore the
register port while it holds ``rrst_n`` low.

The functional ports keep their budgets in ``shift``. In ``func`` the scan
ports carry nothing, but keep a quarter of their clock's period (2.175 ns
on ``clk``, 10 ns on ``rclk``) so that no endpoint is left unconstrained.

Test
----

The design has full scan in eight chains between ``scan_in[i]`` and
``scan_out[i]``. Chains 0 to 6 are clocked by ``clk`` and chain 7 by
``rclk``, so no chain crosses clocks. The tester shifts both clocks at
25 MHz (40 ns) and holds ``test_mode`` and ``scan_en`` high while the
chains shift, which also holds every SRAM's ``A_MEN`` low. In
``test_mode`` the reset synchronisers are bypassed and ``rst_n`` and
``rrst_n`` drive the register clears directly, so the tester holds them
high while the chains shift.

Scan leaves every flop at random, the SRAM pin flops and the register
port's access state included. The chip leaves test mode in this order
(specification, Test):

#. Lower ``scan_en``.
#. Assert ``rst_n`` and ``rrst_n`` while ``test_mode`` is still high, for at
   least three edges of each clock.
#. Lower ``test_mode``.
#. Release both resets once their minimum lengths (Resets) have passed.

Lowering ``test_mode`` before the resets can let the first ``clk`` edge
write a bank, and a core reset alone leaves a scan-loaded register access to
be performed. Outside that sequence, in functional operation the chip holds
``test_mode`` and ``scan_en`` low at all times, through every reset, and
ignores ``scan_out``. In the final run chain 7 ends on a register without a
reset, so ``scan_out[7]`` stays unknown after reset in simulation
(``make four-state-routed``), and chains 0 to 6 end on registers with one.
The chain ends follow placement and can change with every run.

.. list-table:: chains of the base, final run (5,088 scan flops)
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - 0 to 2
     - ``clk``
     - 716 each
   * - 3 to 6
     - ``clk``
     - 715 each
   * - 7
     - ``rclk``
     - 80

``reports/scan_chains_order.txt`` in the build folder lists every flop of
every chain in shift order, one a line, with its chain and position, and
``reports/scan_chains.txt`` the first and last flop of each chain.
``make scan-shift`` flushes every chain through the final netlist.

Base and flight revisions
-------------------------

The flight revision is made from the base's final database by adding and
resizing cells only, to meet a hold uncertainty of 0.06 ns and a transition
limit of 1.0 ns (``constraints/gunnison_flight_func.sdc`` and
``gunnison_flight_shift.sdc``, sign-off configuration
``signoff/gunnison_flight.toml``). Its views differ from the base's as
follows.

.. list-table::
   :header-rows: 1

   * - view
     - flight against base
   * - ``gunnison.lef``
     - the same outline, pins and supply straps
   * - ``gunnison.gds``, ``gunnison.v``
     - added hold buffers and resized cells, with their routing; the
       macros, the power grid and the clock tree are unchanged
   * - ``gunnison_*.spef``
     - parasitics of the changed nets
   * - ``gunnison_*.lib``
     - arcs through the changed paths
   * - ``gunnison_*.sdc``
     - hold uncertainty 0.06 ns instead of 0.04 ns on both clocks, and a
       transition limit of 1.0 ns instead of 1.5 ns

The sign-off compares the flight with the base's final database under
``[frozen]``: clock tree, pins, pin order, outline and logic. It bounds the
moved cells at 3% of the placed cells and the added area at 10% of the
cell area, counting each added cell at the area of
``sg13g2_dlygate4sd3_1``. ``make flight-checks`` runs the project's own
checks of the flight against the base, each with a damaged copy that must
fail.

.. list-table::
   :header-rows: 1

   * - target
     - check
   * - ``flight-moves``
     - base cells moved, turned or removed, by name and place, at most 3%
       of the placed cells
   * - ``flight-hold-area``
     - area of the added cells at most 10% of the base's cell area
   * - ``flight-clock-transition``
     - transition of every clock net of both trees at most 1.0 ns, with
       extracted parasitics at the slow and the fast corner
   * - ``flight-frozen``
     - every macro's master, place, orientation and status, and every wire
       and via of the supply nets, as in the base
   * - ``flight-clock-report``
     - insertion and skew of the flight's tree at three corners on its own
       extraction and constraints, as ``clock-report`` for the base
   * - ``flight-read-data``
     - every SRAM read-data pin at most 58 fF on the flight's extraction,
       as ``read-data`` for the base (no damaged copy)

ECO 1
-----

ECO 1 adds ``REJECT_COUNT`` at address 0x0A and sets the revision in ``ID``
to 2 (interface reference, section Registers). It changes no port, no clock
and no timing budget, so the SDCs, the abstract's pins and the supply
connections of both revisions are as in release 1.3. Software that reads
``ID`` can tell the two apart by its low byte.

``make eco1`` builds the base with ECO 1 in ``build/eco1`` from release
1.3's final base database, and ``make flight-eco1`` the flight revision with
ECO 1 in ``build/flight_eco1`` from ECO 1's final database. ``make views
ECO_LEVEL=1 OUT=build/eco1 FLIGHT_OUT=build/flight_eco1`` writes the views
of both into their ``views`` folders under the same names as release 1.3's.
Their sign-off configurations are ``signoff/gunnison_eco1.toml`` and
``signoff/gunnison_flight_eco1.toml``, with the limits of release 1.3.

Against release 1.3 the layout gains the reject count beside the read
data registers of the register file, in the south-west, and the reject
event beside the label output register at the east edge. The event's net
crosses the die to the register file through repeaters. Four new clock
leaf buffers drive 31 of the new registers, and the other two hang on
leaves that had room. Scan chains 0, 1 and 6 are longer by 26, 6 and 1
flops (742, 722 and 716), and the tester's patterns must follow the new
order, which ``build/eco1/reports/scan_chains_order.txt`` lists.


The views and figures of both revisions with ECO 1 come from release 1.5's
run (``make signoff`` at 1bf2380), and both revisions with ECO 1 are signed
off in it. ECO 1's stage there adds one repeater on an internal net of the
training accumulator, which the change does not need, so that the flight
revision meets its 1.0 ns transition limit (run record "ECO 1", sections
Flight transition with ECO 1 and Repeater in the ECO stage). It changes no
port, clock or constraint. Release 1.4's views of the flight revision with
ECO 1 missed that limit on three pins inside the block.

.. list-table:: clock insertion delay of the base with ECO 1, release 1.5's run (ns)
   :header-rows: 1

   * - sinks
     - slow
     - typical
     - fast
   * - ``clk``, every register and SRAM clock pin
     - 1.935 to 2.334
     - 1.233 to 1.477
     - 0.837 to 0.997
   * - ``clk``, free registers
     - 1.946 to 2.070
     - 1.233 to 1.313
     - 0.838 to 0.898
   * - ``clk``, registers behind clock gates
     - 1.951 to 2.334
     - 1.239 to 1.477
     - 0.837 to 0.997
   * - ``clk``, SRAM clock pins
     - 1.935 to 2.089
     - 1.238 to 1.313
     - 0.839 to 0.885
   * - ``clk``, the 33 new registers
     - 2.000 to 2.012
     - 1.265 to 1.274
     - 0.858 to 0.872
   * - ``rclk``, registers on the ``reg_*`` ports
     - 0.541 to 0.550
     - 0.335 to 0.341
     - 0.219 to 0.225

Skew is 0.399, 0.244 and 0.160 ns at the slow, typical and fast corners
(release 1.3: 0.402, 0.251 and 0.163 ns), and insertion at the slow corner
2.334 ns against release 1.3's 2.335 ns (``make eco1-clock-report``). The
flight revision with ECO 1 gives the same figures within 1 ps, and skew
0.400 ns at the slow corner (``make flight-eco1-clock-report``).

ECO 3
-----

ECO 3 changes no port, pin, clock or constraint of the block.
A clear command that waits for a training pixel is kept through a core reset
and cancelled by a register-port reset, and ``STATUS.ENGINE_BUSY`` falls in
the cycle in which the outcome of a run is loaded (:doc:`interface`). ``ID``
still reads revision 3, so software cannot tell ECO 3's revision from ECO
2's by that register. ``make eco3`` builds the base with ECO 3 in
``build/eco3`` from ECO 2's final database, and ``make flight-eco3`` the
flight revision in ``build/flight_eco3`` from the flight's final database
with ECO 2. ``make flight-eco3-views`` writes the flight revision's views.
Their sign-off configurations are ``signoff/gunnison_eco3.toml`` and
``signoff/gunnison_flight_eco3.toml``, with the limits of release 1.3.

ECO 4
-----

ECO 4 changes no port, pin, clock or constraint of the block. Once a
``COMMAND`` clear has been acknowledged, a reset of either side alone no
longer loses it: it is written after the reset, ahead of the next training
pixel. Both resets together cancel a clear that waits, as at power-up
(:doc:`interface`, Requests that meet). A clear takes one ``clk`` cycle more
than before. ``ID`` still reads revision 3. ``make eco4`` builds the base
with ECO 4 in ``build/eco4`` from ECO 3's final database, and
``make flight-eco4`` the flight revision in ``build/flight_eco4`` from the
flight's final database with ECO 3. ``make flight-eco4-views`` writes the
flight revision's views. Their sign-off configurations are
``signoff/gunnison_eco4.toml`` and ``signoff/gunnison_flight_eco4.toml``,
with the limits of release 1.3. The new register ``clear_issued`` is a
spare flop on a leaf of the accumulator's gated clock and a scan flop on
chain 1, between ``state[0]`` and ``state[2]`` of the accumulator. Chain 1
is one flop longer than with ECO 1 (742, 723, 716, 715, 715, 715, 716 and
80 flops), and the tester's patterns must follow the order that
``build/eco4/reports/scan_chains_order.txt`` and
``build/flight_eco4/reports/scan_chains_order.txt`` list.

Speed grade
-----------

The speed grade ``gunnison_fast`` and its flight ``gunnison_flight_fast``
drop into the same slot as the block. The die (1978.83 x 1319.22 um), the
pins and their order, the supply straps and the abstract are those of
release 1.6, and ``ID`` reads revision 3 as with ECO 2. ``make signoff-fast``
writes their views into ``build/fast/views`` and
``build/flight_fast/views`` under the same names as the block's. What
changes for the chip is below, from the sign-off of the grade's first
closing trial (run record *Speed grade at 7.50 ns*). That sign-off failed
on the bank clocks, whose fix has not yet been signed off in full, so the
figures are preliminary.

.. list-table::
   :header-rows: 1

   * - item
     - block, release 1.6 with ECO 2
     - speed grade
   * - ``clk``
     - 115 MHz (8.70 ns)
     - 133.3 MHz (7.50 ns)
   * - port budgets
     - pixel input 3.5 ns, label output 4.35 ns, register port 18 ns,
       scan ports 2.175 ns in ``func``
     - the same, with the scan ports at a quarter of 7.50 ns (1.875 ns)
   * - ``clk`` insertion at the slow corner (sign-off, registers)
     - 1.970 ns
     - 2.001 ns
   * - SRAM clock pins
     - clocked with the registers
     - each bank's ``A_CLK`` ahead of its read-data registers at every
       corner, up to about 0.3 ns ahead of the other registers (floorplan
       reference, section Bank clocks)
   * - power at the workload
     - 48.64 mW
     - 58.23 mW
   * - static IR drop, worst rail, at the workload
     - 0.282%
     - 0.116%

The chip balances ``clk`` to the grade as to the block, with the insertion
above. Because the banks' clock pins lead the registers, a chip that times
the grade flat must read the grade's own SPEF and netlist, as it does the
block's.
