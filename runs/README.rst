Runs
====

Figures at placement come from placement parasitics, and figures after
routing from extraction. Setup is at the slow corner, hold at the fast
corner (with ideal clocks before the tree), and area is the utilization of
the core by cells and macros. The DRC column gives the router's own count,
and the sign-off decks for the routed base.

``gunnison_routed.png`` and ``gunnison_flight_routed.png`` are the
pictures that ``flow/finish.tcl`` writes of each revision's final
database (``save_image``) in the run ``make signoff`` at a00c310,
reduced to 800 pixels wide and 128 colours by ImageMagick
(``convert -resize 800x -colors 128``). ``gunnison_eco1_routed.png`` and ``gunnison_flight_eco1_routed.png`` are
the same pictures of both revisions with ECO 1, from release 1.5's run
(record "ECO 1"). ``gunnison_eco1_spares.png`` is the spare array on
ECO 1's final database in release 1.6's run, drawn by ``make spare-map``
(``scripts/spare_map.py``) and reduced in the same way (record "Spare
cells and ECO 2"). ``gunnison_eco3_routed.png`` and ``gunnison_eco4_routed.png`` are the same
picture of the base with ECO 3 and with ECO 4, the latter from the databases of ff928c4 (records "ECO 3" and "ECO 4"). ``gunnison_fast_placed.png`` and
``gunnison_fast_congestion.png`` are the speed grade's placed picture and
congestion map of its trial at placement, drawn by ``make fast-map`` and
``make fast-congestion``, and ``gunnison_fast_routed.png`` is the picture
that ``flow/finish.tcl`` writes of the grade's second closing trial, all
reduced in the same way (record "Speed grade at 7.50 ns").
``gunnison_placed.png`` is the
placement picture of the six-class placement at a density of 0.65, from
an early run of the flow, and ``channel_blockage_placed.png`` belongs to
the record "Channel blockage trial".

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - stage reached
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area
   * - :doc:`pdn_floating_rails`
     - 42,019 cells
     - power grid, failed
     -
     -
     -
     -
     -
     -
   * - :doc:`place_lane_read_path`
     - 42,019 cells
     - placement
     - -2.859
     - -311.5
     - -0.183
     - 0.100
     - not run
     - 57.2%
   * - :doc:`place_scan_enable`, test controls held
     - 71,627 cells
     - placement
     - +0.844
     - 0
     - -0.197
     - 0.099
     - not run
     - 56.7%
   * - :doc:`place_scan_enable`, test controls free
     - 71,627 cells
     - placement
     - +0.677
     - 0
     - -0.202
     - 0.100
     - not run
     - 56.9%
   * - south ports closed up to the clock pin
     - 71,627 cells
     - placement
     - +0.807
     - 0
     - -0.205
     - 0.099
     - not run
     - 56.9%
   * - :doc:`ci_supply_pins`, full stage
     - 62,906 cells
     - placement
     - +0.963
     - 0
     - -0.201
     - 0.100
     - not run
     - 57.1%
   * - :doc:`ci_supply_pins`, CI entry after the fix
     - 71,627 cells
     - global placement
     - +0.978
     - 0
     - -0.209
     - 0.099
     - not run
     -
   * - :doc:`place_divergence`, density 0.60
     - 38,816 cells
     - placement
     - -0.239
     - -0.239
     - -0.202
     - 0.156
     - not run
     - 57.3%
   * - :doc:`place_divergence`, density 0.65
     - 38,816 cells
     - global placement
     - +0.190
     - 0
     - -0.208
     - 0.099
     - not run
     -
   * - :doc:`ir_feed_pitch`
     - 71,627 cells
     - IR-drop estimate after placement
     -
     -
     -
     -
     -
     -
   * - :doc:`place_divergence`, density 0.65, full stage (``make place``)
     - 38,816 cells
     - placement
     - +0.169
     - 0
     - -0.205
     - 0.099
     - not run
     - 57.3%
   * - :doc:`clock_tree`
     - 38,816 cells
     - clock tree and repair
     - -1.289
     - -18.807
     - +0.024
     -
     - not run
     - 60%
   * - :doc:`route_global`
     - 38,816 cells
     - global route, failed
     -
     -
     -
     - 4002
     - not run
     -
   * - :doc:`route_global`, clock on all signal layers
     - 38,816 cells
     - global route, failed
     -
     -
     -
     - 3652
     - not run
     -
   * - :doc:`first_synthesis`, eight classes, delay script
     - 62,906 cells
     - synthesis
     -
     -
     -
     -
     -
     - 770,759 um2 of cells
   * - :doc:`first_synthesis`, six classes, mapped at 8,700 ps
     - 38,816 cells
     - synthesis
     -
     -
     -
     -
     -
     - 584,923 um2 of cells
   * - :doc:`channel_blockage`
     - 38,816 cells
     - placement; global route not finished
     - -0.203
     - -1.011
     - -0.180
     -
     - not run
     - 57.4%
   * - :doc:`clock_tree_gates`, a gate copy every 32 registers, 60 um gaps, 100 um channel
     - 38,816 cells
     - clock tree and repair
     - -1.617
     - -8.765
     - +0.044
     -
     - not run
     - 59%
   * - :doc:`clock_tree_gates`, a copy every 8 registers
     - 38,816 cells
     - clock tree and repair
     - -1.739
     - -9.573
     - +0.032
     -
     - not run
     -
   * - :doc:`clock_tree_gates`, copies on a second tap tree
     - 38,816 cells
     - clock tree and repair
     - -1.621
     - -8.270
     - +0.034
     -
     - not run
     -
   * - :doc:`clock_tree_gates`, one copy a gate and quadrant at the taps
     - 38,816 cells
     - clock tree and repair
     - -1.467
     - -6.692
     - +0.036
     -
     - not run
     -
   * - :doc:`clock_tree_gates`, two buffers ahead of the free registers
     - 38,816 cells
     - clock tree and repair
     - -2.775
     - -16.711
     - +0.035
     -
     - not run
     -
   * - :doc:`training_rows`, 60 um gaps, 100 um channel
     - 38,816 cells
     - global route, failed
     -
     -
     -
     - 106
     - not run
     -
   * - :doc:`training_rows`, 60 um gaps, 120 um channel, placement
     - 38,816 cells
     - placement
     - -0.495
     - -2.286
     - -0.204
     - 0.099
     - not run
     - 57.5%
   * - :doc:`training_rows`, clock tree and repair
     - 38,816 cells
     - clock tree and repair
     - -0.126
     - -0.438
     - +0.034
     -
     - not run
     -
   * - :doc:`training_rows`, global route and repair
     - 38,816 cells
     - global route
     - -0.213
     - -2.120
     - +0.050
     - 0
     - not run
     -
   * - :doc:`routed_base`, first routed base, flow extraction
     - 38,816 cells
     - detailed route, stopped at antenna repair
     - -0.100
     - -0.209
     - -0.020
     - 0
     - 0 (router)
     -
   * - :doc:`routed_base`, first routed base, sign-off
     - 38,816 cells
     - GDS, signoff run
     - -0.269
     - -0.777
     - met
     - 0
     - 0 (router)
     -
   * - :doc:`routed_base`, routed base, flow extraction
     - 38,816 cells
     - detailed route, antennas repaired
     - -0.070
     - -0.098
     - -0.031
     - 0
     - 0 (router)
     - 58%
   * - :doc:`routed_base`, routed base, sign-off
     - 38,816 cells
     - GDS, signoff run
     - -0.241
     - -0.583
     - met
     - 0
     - see record
     - 58%
   * - :doc:`eco_stage`, ECO stage on the routed base, flow extraction
     - 38,816 cells
     - ECO stage, routed again
     - +0.002
     - 0
     - -0.003
     -
     - 0 (router)
     -
   * - :doc:`eco_stage`, ECO stage on the routed base, sign-off
     - 38,816 cells
     - GDS, signoff run (slack and electrical only)
     - +0.203
     -
     - +0.009
     -
     - 0 (router)
     -
   * - :doc:`flight_eco`, flight trial on the routed base, flow extraction with the flight SDC
     - 38,816 cells
     - flight ECO, routed again
     - -0.012
     - -0.012
     - -0.021
     -
     - 0 (router)
     -
   * - :doc:`flight_eco`, flight trial on the routed base, sign-off with the base's limits
     - 38,816 cells
     - GDS, signoff run (slack and electrical only)
     - +0.191
     -
     - +0.011
     -
     - 0 (router)
     -
   * - :doc:`clock_balance`, balanced tree on the routed base's placement
     - 38,816 cells
     - clock tree, placement estimate
     - -0.191
     - -1.082
     - +0.036
     -
     - not run
     - 60%
   * - :doc:`fanout_trees`, buffer trees in place of placement chains
     - 40,218 cells
     - clock tree, placement estimate
     - -0.071
     - -0.316
     - +0.032
     - 0.157
     - not run
     - 59.5% placed
   * - :doc:`closure_base`, balanced tree and fitted layer RC (``build/n1``), sign-off
     - 40,218 cells
     - GDS, signoff run (slack and electrical only)
     - +0.201
     -
     - -0.014 (slow corner)
     - 0
     - 0 (router)
     - 58.6% placed
   * - :doc:`closure_base`, rebuffer chains taken out (``build/n3``), sign-off
     - 40,218 cells
     - GDS, signoff run (slack and electrical only)
     - +0.253
     -
     - -0.017 (slow corner)
     - 0
     - 0 (router)
     - 58.6% placed
   * - :doc:`closure_base`, one ECO round on ``build/n3`` (``build/e3``), sign-off
     - 40,218 cells
     - GDS, signoff run (slack and electrical only)
     - +0.024
     -
     - +0.060
     - 0
     - 0 (router)
     - 58.6% placed
   * - :doc:`closure_base`, final run, base (``make signoff`` at d7335cb)
     - 40,218 cells
     - GDS, signoff run
     - +0.245
     - 0
     - +0.060
     - 0
     - 0 (sign-off decks)
     - 61.0%
   * - :doc:`flight_eco`, final run, flight revision (``make signoff`` at d7335cb)
     - 40,218 cells and 131 added
     - GDS, signoff run
     - +0.278
     - 0
     - +0.062 (60 ps uncertainty)
     - 0
     - 0 (sign-off decks)
     - 61.1%
   * - :doc:`timer_correlation`, judging session on the final base's ``6_final.odb``, kit Liberty
     - 40,218 cells
     - judging session only
     - +0.027
     - 0
     - +0.051
     -
     -
     -
   * - :doc:`timer_correlation`, same database, judging session on the platform's Liberty
     - 40,218 cells
     - judging session only
     - +0.245
     - 0
     - +0.060
     -
     -
     -
   * - :doc:`read_data_placement`, read-data registers beside their pins (``build/r1``), global route
     - 40,218 cells
     - global route, repaired
     - +0.001
     - 0
     - +0.051
     - 0
     -
     - 58.5% placed
   * - :doc:`read_data_placement`, the same run routed with two ECO rounds, ``signoff run --only slack,electrical``
     - 40,218 cells
     - GDS, two checks
     - +0.285
     - 0
     - +0.059
     - 0
     - 0 (router)
     -
   * - :doc:`closure_base`, release 1.1 run, base (``make signoff`` at aed1de2)
     - 40,218 cells
     - GDS, signoff run
     - +0.285
     - 0
     - +0.059
     - 0
     - 0 (sign-off decks)
     - 61.0%
   * - :doc:`flight_eco`, release 1.1 run, flight revision (``make signoff`` at aed1de2)
     - 40,218 cells and 93 added
     - GDS, signoff run
     - +0.162
     - 0
     - +0.040 (60 ps uncertainty)
     - 0
     - 0 (sign-off decks)
     - 61.1%
   * - :doc:`eco_legalization`, flight revision of ``build/r1`` with the 50 um bound, flow extraction
     - 40,218 cells and 93 added
     - GDS
     - +0.162
     - 0
     - +0.040 (60 ps uncertainty)
     - 0
     - 0 (router)
     -
   * - :doc:`clock_upper_layers`, upper clock levels on Metal5 and TopMetal1 on the placement of ``build/r1``, two ECO rounds and finished, ECO judging session
     - 40,218 cells
     - GDS
     - +0.153
     - 0
     - +0.051
     - 0
     - 0 (router)
     -
   * - :doc:`flight_transition_placement`, repair aim 1.0 ns on the 120 um channel, global route (trial ``g3``)
     - 40,218 cells
     - global route
     - -0.988
     - -4.811
     - +0.050
     - 0
     - not run
     -
   * - :doc:`flight_transition_placement`, 160 um channel, first setup repair without buffering, global route
     - 40,218 cells
     - global route
     - +0.039
     - 0
     - +0.048
     - 0
     - not run
     -
   * - :doc:`flight_transition_placement`, the same routed (route stage's extraction)
     - 40,218 cells
     - detailed route
     - +0.529
     - 0
     - +0.035
     - 0
     - 0 (router)
     -
   * - :doc:`closure_base`, release 1.2 run, base (``make signoff`` at dca0cde)
     - 40,218 cells
     - GDS, signoff run
     - +0.495
     - 0
     - +0.061
     - 0
     - 0 (sign-off decks)
     - 61.2%
   * - :doc:`flight_eco`, release 1.2 run, flight revision (``make signoff`` at dca0cde)
     - 40,218 cells and 33 added
     - GDS, signoff run
     - +0.252
     - 0
     - +0.041 (60 ps uncertainty)
     - 0
     - 0 (sign-off decks)
     - 61.3%
   * - :doc:`timer_correlation`, diodes out of the fanout count, flight rounds on the release 1.2 base (four threads)
     - 40,218 cells and 29 added
     - second ECO round
     - +0.386
     - 0
     - +0.060 (60 ps uncertainty)
     -
     - 0 (router)
     -
   * - :doc:`eco_legalization`, clock wires held as FIXED, flight first round on the release 1.2 base (four threads)
     - 40,218 cells and 29 added
     - first ECO round, six clock nets without a wire
     - +0.386
     - 0
     - +0.054 (60 ps uncertainty)
     -
     - 0 (router)
     -
   * - :doc:`closure_base`, run at a00c310, base (``make signoff``)
     - 40,218 cells
     - GDS, signoff run
     - +0.484
     - 0
     - +0.061
     - 0
     - 0 (sign-off decks)
     - 61.2%
   * - :doc:`flight_eco`, run at a00c310, flight revision (``make signoff``)
     - 40,218 cells and 27 added
     - GDS, signoff run
     - +0.400
     - 0
     - +0.041 (60 ps uncertainty)
     - 0
     - 0 (sign-off decks)
     - 61.2%
   * - :doc:`eco1`, first trial at 9769abf, base with ECO 1 (``make signoff`` on release 1.3's base)
     - 40,218 cells, 366 added and 186 removed by the patch
     - signoff run: ``parasitics``, ``power`` and ``ir`` fail on the new registers' names; flight ECO stops with DRT-0352
     - +0.474
     - 0
     - +0.061
     - 0
     - 0 (sign-off decks)
     -
   * - :doc:`eco1`, second trial at e275247, base with ECO 1
     - 40,218 cells, 366 added and 186 removed by the patch
     - GDS, SIGNOFF PASS
     - +0.490
     - 0
     - +0.061
     - 0
     - 0 (sign-off decks)
     -
   * - :doc:`eco1`, second trial at e275247, flight revision with ECO 1
     - ECO 1's netlist and 23 added
     - GDS, signoff run: ``electrical`` fails (3 pins over 1.0 ns)
     - +0.392
     - 0
     - +0.043 (60 ps uncertainty)
     - 0 (first round GRT-0115)
     - 0 (sign-off decks)
     -
   * - :doc:`eco1`, release 1.4 run at 2d686c2, base with ECO 1 (``make signoff``)
     - 40,218 cells, 366 added and 186 removed by the patch
     - GDS, SIGNOFF PASS; ``--release`` SIGNOFF PASS
     - +0.490
     - 0
     - +0.061
     - 0
     - 0 (sign-off decks)
     -
   * - :doc:`eco1`, release 1.4 run at 2d686c2, flight revision with ECO 1
     - ECO 1's netlist and 23 added
     - GDS, SIGNOFF OPEN (``electrical``, 3 pins over 1.0 ns); ``--release`` SIGNOFF FAIL (``electrical``)
     - +0.392
     - 0
     - +0.043 (60 ps uncertainty)
     - 0 (first round GRT-0115, one track on Metal2)
     - 0 (sign-off decks)
     -
   * - :doc:`eco1`, release 1.5 run at 1bf2380, base with ECO 1 and its repeater (``make signoff``)
     - 40,218 cells, 366 added and 186 removed by the patch
     - GDS, SIGNOFF PASS; ``--release`` SIGNOFF PASS
     - +0.483
     - 0
     - +0.061
     - 0
     - 0 (sign-off decks)
     -
   * - :doc:`eco1`, release 1.5 run at 1bf2380, flight revision with ECO 1
     - ECO 1's netlist and 23 added
     - GDS, SIGNOFF PASS; ``--release`` SIGNOFF PASS
     - +0.380
     - 0
     - +0.042 (60 ps uncertainty)
     - 0 (first round GRT-0115, one track on Metal2 at GCell 47 129)
     - 0 (sign-off decks)
     -
   * - :doc:`eco2`, first trial, ECO 1 with the array
     - ECO 1's netlist, 80 clusters (1,520 cells)
     - GDS; sign-off 28 checks pass, ``grid`` and ``ir`` fail (spare supply pins on no net)
     - +0.339
     - 0
     - +0.063
     - 0
     - 0 (sign-off decks)
     -
   * - :doc:`eco2`, first trial, flight revision with ECO 1 and the array
     - ECO 1's netlist and the flight's cells
     - GDS; 3 pins at 1.023 ns after the second round
     - +0.339
     - 0
     - +0.064 (60 ps uncertainty)
     -
     - 0
     -
   * - :doc:`eco2`, third trial, ECO 1 with the array
     - ECO 1's netlist, 84 clusters (1,596 cells)
     - GDS; sign-off 29 checks pass, ``parasitics`` fails on one tie net, ``record`` on the cell area
     - +0.502
     - 0
     - +0.057
     - 0
     - 0 (sign-off decks)
     -
   * - :doc:`eco2`, third trial, flight revision with ECO 1 and the array
     - ECO 1's netlist and the flight's cells
     - GDS; 3 pins at 1.025 ns after the second round
     - +0.402 (stage report)
     - 0
     - +0.064 (stage report)
     -
     - 0
     -
   * - :doc:`eco2`, fourth trial, ECO 1 with the array
     - ECO 1's netlist, 80 clusters (1,600 cells)
     - GDS; sign-off 30 checks pass, ``record`` fails on release 1.5's recorded figures
     - +0.492
     - 0
     - +0.065
     - 0
     - 0 (sign-off decks)
     -
   * - :doc:`eco2`, fourth trial, flight revision with ECO 1 and the array
     - ECO 1's netlist and the flight's cells
     - GDS; sign-off 30 checks pass, ``record`` fails on release 1.5's recorded figures
     - +0.399
     - 0
     - +0.045 (60 ps uncertainty)
     -
     - 0 (sign-off decks)
     -
   * - :doc:`eco2`, fourth trial, ECO 2 on ECO 1's revision
     - ECO 1's netlist, 10 reconnections and 2 spares
     - GDS; sign-off 30 checks pass, ``record`` has no row yet
     - +0.492
     - 0
     - +0.065
     -
     - 0 (sign-off decks)
     -
   * - :doc:`eco2`, fourth trial, ECO 2 on the flight with ECO 1
     - the flight's netlist, 10 reconnections and 2 spares
     - GDS; sign-off 30 checks pass, ``record`` has no row yet
     - +0.399
     - 0
     - +0.045 (60 ps uncertainty)
     -
     - 0 (sign-off decks)
     -
   * - :doc:`eco2`, release 1.6 run, ECO 1 with the array
     - ECO 1's netlist, 80 clusters (1,600 cells)
     - GDS; SIGNOFF PASS
     - +0.492
     - 0
     - +0.065
     - 0
     - 0 (sign-off decks)
     -
   * - :doc:`eco2`, release 1.6 run, flight revision with ECO 1 and the array
     - ECO 1's netlist and the flight's cells
     - GDS; SIGNOFF PASS
     - +0.399
     - 0
     - +0.045 (60 ps uncertainty)
     - 0
     - 0 (sign-off decks)
     -
   * - :doc:`eco2`, release 1.6 run, ECO 2 on ECO 1's revision
     - ECO 1's netlist, 10 reconnections and 2 spares
     - GDS; SIGNOFF PASS
     - +0.492
     - 0
     - +0.065
     -
     - 0 (sign-off decks)
     -
   * - :doc:`eco2`, release 1.6 run, ECO 2 on the flight with ECO 1
     - the flight's netlist, 10 reconnections and 2 spares
     - GDS; SIGNOFF PASS
     - +0.399
     - 0
     - +0.045 (60 ps uncertainty)
     -
     - 0 (sign-off decks)
     -
   * - :doc:`eco3`, first design, ECO 3 on ECO 2's revision
     - ECO 2's netlist, 6 reconnections and 9 spares
     - ECO stage, stopped
     -
     -
     -
     -
     - 36 to 52 (router, 58 iterations)
     -
   * - :doc:`eco3`, ECO 3 on ECO 2's revision
     - ECO 2's netlist, 6 reconnections and 5 spares
     - GDS; SIGNOFF PASS (a first run failed ``record`` alone, for want of a row)
     - +0.492
     - 0
     - +0.065
     -
     - 0 (sign-off decks)
     -
   * - :doc:`eco3`, ECO 3 on the flight with ECO 2
     - the flight's netlist, 6 reconnections and 5 spares
     - GDS; SIGNOFF PASS (a first run failed ``record`` alone, for want of a row)
     - +0.399
     - 0
     - +0.045 (60 ps uncertainty)
     -
     - 0 (sign-off decks)
     -
   * - :doc:`eco4`, first sign-off, ECO 4 on the flight with ECO 3
     - the flight's netlist, 8 spares
     - GDS; SIGNOFF FAIL, ``electrical`` alone (3 pins at 1.008 ns)
     - +0.399
     - 0
     - +0.045 (60 ps uncertainty)
     -
     - 0 (sign-off decks)
     -
   * - :doc:`eco4`, ECO 4 on ECO 3's revision, ``clear_issued`` off the chains (7526860)
     - ECO 3's netlist, 8 spares
     - GDS; SIGNOFF PASS
     - +0.492
     - 0
     - +0.065
     -
     - 0 (sign-off decks)
     -
   * - :doc:`eco4`, ECO 4 on the flight with ECO 3, ``clear_issued`` off the chains (7526860)
     - the flight's netlist, 8 spares
     - GDS; SIGNOFF PASS
     - +0.399
     - 0
     - +0.045 (60 ps uncertainty)
     -
     - 0 (sign-off decks)
     -
   * - :doc:`eco4`, ECO 4 on ECO 3's revision, ``clear_issued`` on chain 1 (ff928c4)
     - ECO 3's netlist, 8 spares
     - GDS; SIGNOFF PASS
     - +0.492
     - 0
     - +0.065
     -
     - 0 (sign-off decks)
     -
   * - :doc:`eco4`, ECO 4 on the flight with ECO 3, ``clear_issued`` on chain 1 (ff928c4)
     - the flight's netlist, 8 spares
     - GDS; SIGNOFF PASS
     - +0.399
     - 0
     - +0.045 (60 ps uncertainty)
     -
     - 0 (sign-off decks)
     -
   * - :doc:`speed_grade`, trial at placement, released synthesis at 7.50 ns
     - 40,320 cells
     - placement and its repair
     - -0.372
     - -4.69
     -
     -
     - not run
     -
   * - :doc:`speed_grade`, first trial, Booth multipliers
     - 38,694 cells
     - GDS after two rounds by sizing
     - -0.093
     - -0.326
     - +0.067
     - 0
     - 0 (router)
     -
   * - :doc:`speed_grade`, flight trial on the first trial's base
     - the base's netlist and 26 added
     - GDS after two rounds
     - -0.093
     - -0.326
     - +0.060 (60 ps uncertainty)
     -
     - 0 (router)
     -
   * - :doc:`speed_grade`, first closing trial, the grade's RTL
     - 40,225 cells
     - GDS; sign-off 27 checks pass, ``equiv`` and ``rtl`` fail
     - +0.059
     - 0
     - +0.061
     - 0
     - 0 (sign-off decks)
     - 63.0%
