Integration notes
=================

``gunnison`` is delivered as one hardened block with its layout, netlist,
abstract, timing views and constraints. These notes give what the chip
must provide around it. The ports and registers are specified in the
interface reference, and the floorplan, grid and clock tree in the
floorplan reference.

Hand-off views
--------------

``make finish`` writes every view into ``build/gunnison/``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``6_final.gds``
     - layout, with the kit's cell and SRAM layouts merged
   * - ``6_final.lef``
     - abstract, with the TopMetal1 straps as supply pins
   * - ``6_final.v``
     - netlist without fill cells
   * - ``6_final.def``, ``6_final.odb``
     - routed database
   * - ``6_final.sdc``
     - constraints of the ``func`` mode as the flow read them
   * - ``6_final_slow.spef``, ``6_final_fast.spef``
     - parasitics at nominal extraction, with capacitance scaled by 1.12
       and 0.88
   * - ``6_final_slow.lib``, ``6_final_fast.lib``
     - timing models, each written in a session of its own

The timing models are written without the SDC's driving cells, so that the
chip's own drivers are not counted twice, and with the source latency of
every clock at 0.

Supplies
--------

VDD and VSS are the block's only supplies, and its supply pins are its
vertical TopMetal1 straps: 2.2 um wide at a pitch of 75.6 um, VSS 37.8 um
east of VDD. TopMetal2 is left to the chip, which must cross the straps with
horizontal TopMetal2 strap pairs and join them by vias. The block's IR-drop
sign-off feeds each strap only where a TopMetal2 row is assumed to cross
it: at a pitch of 151.2 um, twice the block's strap pitch, the first row
75.6 um above the die's south edge (``signoff/gunnison.power.toml``,
written by ``scripts/power_sources.tcl``). That pitch feeds every strap at
nine points over the die height, so no strap rests on a single
crossing. A chip grid with a wider pitch, or rows at other heights, must
repeat the analysis. The limit of 3% a rail is shared, since the chip's
drop adds to the block's.

Clocks
------

``clk`` enters at the south-west corner and reaches its registers after an
insertion delay of at most 3.0 ns at the slow corner, which the chip
balances against the other blocks on the same clock pad. ``rclk`` is
asynchronous to ``clk`` and has its own small tree. The port budgets are
counted from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output budget
   * - ``pix_*``
     - ``clk``
     - 3.5 ns
   * - ``lbl_*``
     - ``clk``
     - 4.35 ns
   * - ``reg_*``
     - ``rclk``
     - 18 ns
   * - ``scan_in*``, ``scan_out*``
     - ``clk`` and ``rclk`` at 25 MHz, in ``shift``
     - 10 ns

The functional ports keep their budgets in ``shift``. In ``func`` the scan
ports carry nothing, but keep a quarter of their clock's period (2.175 ns
on ``clk``, 10 ns on ``rclk``) so that no endpoint is left unconstrained.

Test
----

The eight scan chains run between ``scan_in[i]`` and ``scan_out[i]``.
Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``rclk``. The tester
holds ``test_mode`` and ``scan_en`` high while the chains shift, which also
holds every SRAM's ``A_MEN`` low. Leaving test mode needs a core reset on
``rst_n``.
