Clock upper levels on Metal5 and TopMetal1
==========================================

The trunk, the H-tree and the tap nets, ten nets and about 4,500 um of
wire from the root buffer beside the ``clk`` pin to the four taps, were
routed wherever the routers put them. On the present placement the global
router put most of them on Metal2 and Metal3, and the detailed router on
Metal3 to Metal5. The plan in the floorplan reference
(section Clock layers) holds them to Metal5 and TopMetal1, with Metal5 at
twice its minimum width and spacing, and leaves the local trees on the
signal layers.

Every trial started from the placement of ``build/r1`` (present flow of
main, read-data registers beside their banks), copied to the trial's own
build folder, on two or four threads. The stage scripts ran as the
Makefile runs them (``env IN=... OUT=... REPORTS=... openroad -exit
-no_init -threads N flow/STAGE.tcl``), since the copied placement has no
stamps of its own. The reference figures are those of
``build/r1`` itself, whose clock report on global-route parasitics gave::

    PASS slow insertion 2.597 ns, limit 3.00
    PASS slow skew 0.414 ns, limit 0.60
    PASS slow clock transition 0.327 ns at clkbuf_leaf_8_clk_tap_east_south_net/A, limit 0.50
    PASS fast skew 0.191 ns, limit 0.60

How the router restricts a net's layers
---------------------------------------

This OpenROAD build has no per-net layer range. ``set_routing_layers
-clock`` is stored in the block and applied by the global router to every
net it takes for a non-leaf clock, that is a net marked CLOCK with no
register or macro clock pin on it. Before each full route the router marks
every net of the timer's clock network CLOCK. ``create_ndr`` and
``assign_ndr`` give a net its width and spacing, and the global router
drops a net's rule when it cannot remove overflow otherwise (GRT-0273).
The detailed router follows the global routes of each net (its guides).
``clock_tree_synthesis -apply_ndr`` covers the tool's own trees only, not
the trunk that the stage places.

Attempts
--------

The first three were run by hand on ``build/r1``'s ``5_cts.odb`` (global
route only, no repair). The fourth is the flow's.

1. Every non-leaf clock net held to Metal5 and TopMetal1, which is what
   ``set_routing_layers -clock Metal5-TopMetal1`` does, with the rule on
   the ten upper nets at twice the spacing on both layers. With 30 extra
   iterations allowed, the router needed two passes, dropped the rule on
   one net and ended without overflow after 11 minutes::

       [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_branch_east_net
       Total          1493019        376952           25.25%             0 /  0 /  0
       [INFO GRT-0018] Total wirelength: 3793636 um
       [INFO GRT-0303] Global routing runtime = 00:10:58

   Every level of the local trees above the leaves was held as well
   (TopMetal1 use rose from 0.2% to 5.1%), and the total wire length grew
   by 6% (from 3,578,529 um). Not taken, because the local trees leave the
   lower layers and the rule was dropped.

2. A full route at the present settings with the rule set, then an
   incremental one with the clock range at Metal5 and TopMetal1. The incremental route reroutes
   only nets whose pins changed tile. Reconnecting a pin of each upper net
   rerouted none, and moving each driver by one site rerouted one. Each
   upper net was then rebuilt as a new net with the same pins and rule,
   and all ten were rerouted, but against the finished routes of every
   other net::

       [INFO GRT-0009] rerouting 10 nets.
       [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_trunk_2_net
       [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_branch_east_net
       [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_tap_east_north_net
       grt: clk_trunk_1_net 648 2 8 0 0 561.6 86.4 0 0 0

   ``clk_trunk_1_net`` stayed on Metal3 and Metal4 in the training
   channel, outside the range, and three nets lost the rule.

3. Only the upper nets held: the first route runs before the SDC is read,
   so the router marks no net CLOCK itself, and every clock net other
   than the ten is marked as a signal for that route and marked back
   after it. The rule kept twice the spacing on TopMetal1 as well. After
   100 extra iterations the overflow remained, the router dropped the
   rule on ``clk_trunk_2_net`` and started a second pass, which was
   stopped by hand at its 12th iteration after about 7 minutes in all.
   TopMetal1 has about one free track in each 7.2 um tile in the router's
   model (58,078 units of capacity over about 50,000 tiles after the
   supply straps), and a net at twice the spacing needs two, so every
   vertical leg of the trunk overflowed.

4. As the third, with the rule on Metal5 only (width 0.40 um, spacing
   0.42 um) and TopMetal1 at its minimum rule. This is the flow
   (``flow/cts.tcl`` sets the rule, ``flow/global_route.tcl`` holds the
   nets). The first route took 13 extra iterations and 47 seconds::

       Total          1493019        359877           24.10%             0 /  0 /  0
       global_overflow 0
       upper_clock_nets 10
       upper_clock_below_metal5_um 0.0
       upper_clock_rule_dropped 0

Result at global route
----------------------

Attempt 4 through the whole global-route stage (repair, antennas, fill)
into ``build/gunnison``, and ``scripts/clock_report.tcl`` on its
parasitics, as ``make clock-report-grt`` runs it::

    slow corner, extracted (build/gunnison/5_1_grt_slow.spef): 1277 registers, 3731 gated registers, 248 clock gates, 12 SRAM clock pins
    insertion_ns 2.078 to 2.476 (u_label_out.skid_data\[1\]_reg/CLK to u_factor_engine.logdet\[3\]_reg/CLK)
    PASS slow insertion 2.476 ns, limit 3.00
    PASS slow skew 0.398 ns, limit 0.60
    PASS slow clock transition 0.315 ns at clkbuf_leaf_8_clk_tap_east_south_net/A, limit 0.50
    PASS fast skew 0.179 ns, limit 0.60

.. list-table:: global route, the same placement
   :header-rows: 1

   * - figure
     - trunk on any layer (``build/r1``)
     - upper levels on Metal5 and TopMetal1
   * - overflow
     - 0
     - 0
   * - insertion, slow (ns)
     - 2.597
     - 2.476
   * - skew, slow / fast (ns)
     - 0.414 / 0.191
     - 0.398 / 0.179
   * - clock transition, slow (ns)
     - 0.327
     - 0.315
   * - balancing buffers
     - 359
     - 359
   * - upper-level wire, Metal2 / Metal3 / Metal4 (um)
     - 1,649 / 2,599 / 216
     - 0 / 0 / 0
   * - upper-level wire, Metal5 / TopMetal1 (um)
     - 216 / 0
     - 2,837 / 1,850
   * - total wire length (um)
     - 3,574,008
     - 3,581,589
   * - setup WNS after the stage's repair (ns)
     - +0.001
     - -0.040

The upper-level wire of the reference column is that of the first route
of attempt 2 on the same tree, with the clock range at Metal2 to
TopMetal1 as in the present flow (the rule was already set there, and it
acts on Metal5 and TopMetal1 only). Insertion fell by 0.121 ns against
the 0.2 ns expected in the floorplan reference, and the slow skew by
16 ps. The tree stage builds the same tree in both columns, because its
placement estimate gives every clock net one wire value and so does not
see the upper layers, and its leaf balancing added 359 buffers in three
rounds in both. The skew comes from the local trees
and the gated branches, which the upper levels do not touch, so the
balancing is still needed as it stands.

Routed
------

The global-routed database of attempt 4 was routed by ``flow/route.tcl``
into ``build/gunnison`` on four threads (0 router violations, 0 antenna
violations, setup WNS +0.371 ns and hold WNS +0.009 ns on its own
extraction). The clock report ran on that extraction, with the slow and
fast SPEFs made from it by the finishing stage's scaling of ``C_UNIT``
(1.12 and 0.88). ``build/r1``'s routed database got the same treatment::

    build/gunnison, 5_route.odb:
    PASS slow insertion 2.344 ns, limit 3.00
    PASS slow skew 0.447 ns, limit 0.60
    PASS slow clock transition 0.228 ns at clkbuf_leaf_8_clk_tap_east_south_net/A, limit 0.50
    PASS typ skew 0.276 ns, limit 0.60
    PASS fast skew 0.178 ns, limit 0.60

    build/r1, 5_route.odb:
    PASS slow insertion 2.543 ns, limit 3.00
    PASS slow skew 0.500 ns, limit 0.60
    PASS slow clock transition 0.269 ns at clkbuf_leaf_8_clk_tap_east_south_net/A, limit 0.50
    PASS typ skew 0.314 ns, limit 0.60
    PASS fast skew 0.206 ns, limit 0.60

Clock wire per layer comes from ``scripts/clock_wires.tcl``, which takes
the clock nets of the timer's clock network and the router's own length
report of each (``env DB=... openroad -exit -no_init -threads 1
scripts/clock_wires.tcl``)::

    build/gunnison:
    upper clock nets 10:  Metal1 0  Metal2 30  Metal3 80  Metal4 55  Metal5 2602  TopMetal1 1679  TopMetal2 0
    local clock nets 1985:  Metal1 0  Metal2 52271  Metal3 58403  Metal4 11470  Metal5 8472  TopMetal1 0  TopMetal2 0
    upper clock nets on Metal5: 2602 um under a rule, 0 um at the default width

    build/r1:
    upper clock nets 10:  Metal1 0  Metal2 76  Metal3 910  Metal4 1619  Metal5 1771  TopMetal1 0  TopMetal2 0
    local clock nets 1985:  Metal1 0  Metal2 52591  Metal3 58002  Metal4 11294  Metal5 8705  TopMetal1 0  TopMetal2 0
    upper clock nets on Metal5: 0 um under a rule, 1771 um at the default width

.. list-table:: detailed route, extraction, the same placement
   :header-rows: 1

   * - figure
     - trunk on any layer (``build/r1``)
     - upper levels on Metal5 and TopMetal1
   * - insertion, slow (ns)
     - 2.543
     - 2.344
   * - skew, slow / typical / fast (ns)
     - 0.500 / 0.314 / 0.206
     - 0.447 / 0.276 / 0.178
   * - clock transition, slow (ns)
     - 0.269
     - 0.228
   * - upper-level wire, Metal2 / Metal3 / Metal4 (um)
     - 76 / 910 / 1,619
     - 30 / 80 / 55
   * - upper-level wire, Metal5 / TopMetal1 (um)
     - 1,771 / 0
     - 2,602 / 1,679
   * - local clock wire, Metal2 / Metal3 / Metal4 / Metal5 (um)
     - 52,591 / 58,002 / 11,294 / 8,705
     - 52,271 / 58,403 / 11,470 / 8,472
   * - setup WNS / hold WNS, route stage's extraction (ns)
     - +0.412 / -0.008
     - +0.371 / +0.009

In ``build/r1`` the detailed router had put the trunk higher than the
global routes above show (mostly Metal4 and Metal5 rather than Metal2 and
Metal3). Even so, on extraction the planned layers gained 0.199 ns of insertion at the slow
corner, as the floorplan reference expects, and 53 ps of slow skew. Every
Metal5 wire of the upper levels was drawn under the rule.

Of the upper levels' 4,446 um, 165 um lie below Metal5. Most of it is the
pin access at each buffer, but two short tap nets left the range:
``clk_tap_west_north_net`` (27 um) runs wholly on Metal2 and Metal3, and
``clk_tap_east_north_net`` (93 um) has 73 um on Metal3 and Metal4. The
detailed router follows each net's global route but has no layer range of
its own for a net, and a net that spans two or three tiles is routed from
its pin access. Neither the global-route stage's figures nor any check
stops the flow on this; ``scripts/clock_wires.tcl`` only reports it.

ECO and finish
--------------

Two rounds of ``flow/eco.tcl`` and ``flow/finish.tcl`` followed on two
threads. Both rounds ended with 0 router and 0 antenna violations and no
frozen miss, and the clock report on the final database's extraction, as
``make clock-report`` runs it, gave::

    PASS slow insertion 2.302 ns, limit 3.00
    PASS slow skew 0.420 ns, limit 0.60
    PASS slow clock transition 0.228 ns at clkbuf_leaf_8_clk_tap_east_south_net/A, limit 0.50
    PASS typ skew 0.261 ns, limit 0.60
    PASS fast skew 0.169 ns, limit 0.60

against, on ``build/r1``'s final database::

    PASS slow insertion 2.534 ns, limit 3.00
    PASS slow skew 0.492 ns, limit 0.60
    PASS slow clock transition 0.269 ns at clkbuf_leaf_8_clk_tap_east_south_net/A, limit 0.50
    PASS typ skew 0.308 ns, limit 0.60
    PASS fast skew 0.203 ns, limit 0.60

The ECO rounds rerouted clock wire that they are meant to leave alone.
They report 16 and 5 clock nets with changed wires (``build/r1``'s first
round reported 2), and three of the upper nets are among them::

    upper clock nets 10:  Metal1 0  Metal2 30  Metal3 213  Metal4 127  Metal5 2444  TopMetal1 1610  TopMetal2 0
    upper clock nets on Metal5: 2444 um under a rule, 0 um at the default width

``clk_trunk_1_net`` now has 132 um on Metal3 in place of Metal5,
``clk_tap_west_south_net`` 77 um on Metal4 and no longer any TopMetal1,
and ``clk_trunk_2_net`` a few um more on Metal3 and Metal4. The rule still
holds on all Metal5 wire. The ECO stage sets the clock range to Metal2 to
TopMetal1 and its detailed routing is free to rip up any net in a repaired
region, so the upper levels are not protected there. Why the ECO touches
more clock nets than in ``build/r1`` was not traced, and ``flow/eco.tcl``
was not changed.

.. list-table:: final database, extraction, the same placement
   :header-rows: 1

   * - figure
     - trunk on any layer (``build/r1``)
     - upper levels on Metal5 and TopMetal1
   * - insertion, slow (ns)
     - 2.534
     - 2.302
   * - skew, slow / typical / fast (ns)
     - 0.492 / 0.308 / 0.203
     - 0.420 / 0.261 / 0.169
   * - clock transition, slow (ns)
     - 0.269
     - 0.228
   * - upper-level wire, Metal2 / Metal3 / Metal4 (um)
     - 76 / 910 / 1,619
     - 30 / 213 / 127
   * - upper-level wire, Metal5 / TopMetal1 (um)
     - 1,771 / 0
     - 2,444 / 1,610
   * - clock nets with changed wires, ECO rounds
     - 2 / 0
     - 16 / 5
   * - setup WNS / hold WNS at the fast corner, ECO judging session after the second round (ns)
     - +0.285 / +0.059
     - +0.153 / +0.051

Setup lost 0.13 ns against ``build/r1`` after the ECO, and 0.04 ns at
the route stage. The worst paths of the two databases were not compared,
so the cause is not traced.

Power
-----

The sign-off's power check ran on both final databases, each into a
folder of its own (``signoff run signoff/gunnison.toml --only power``,
with ``-D build=r1`` for the reference), with its own workload run and
extraction at the typical corner::

    build/so_power_r1:  figures: power_mw=48.171     clock_power_mw 13.757
    build/so_power:     figures: power_mw=48.105     clock_power_mw 13.707

The upper levels' ten drivers, summed from the check's ``instances.tsv``,
switch 0.145 mW in ``build/r1`` and 0.105 mW with the planned layers,
which is about 880 fF and 630 fF of switched capacitance at 1.2 V and
115 MHz. The clock group fell by 0.050 mW of its 13.7 mW.

Not done in the trial
---------------------

This section describes the trial above; the release 1.2 run below
replaces its open points where it says so. Nothing in the flow failed on the upper levels. The global-route stage
reports their wire below Metal5 and any dropped rule in ``5_1_grt.txt``,
and ``scripts/clock_wires.tcl`` reports the routed wire, but neither is a
check with a failing run of its own. The two short tap nets off the range
after detailed routing and the 205 um that the ECO rounds moved below
Metal5 stay as found. The tree stage's leaf balancing still works on the
placement estimate, which gives every clock net one wire value, so it
added the same 359 buffers, and no balancing on the routed tree was tried.
The flight revision was not built on this tree, ``make signoff`` was not
run, and no sign-off check other than ``power`` ran on the trial. The
setup loss after the ECO is not traced. All figures rest on one placement.

Release 1.2 run
---------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean checkout of
commit dca0cde into an empty build folder, eight threads. Since the trial,
the flow widens the training channel to 160 um, repairs to the flight's
1.0 ns transition limit before routing (record "Flight transition at
placement"), routes the ten upper nets afresh from their guides in every
ECO round, and fails on the upper levels in ``make clock-layers`` (at most
10% of their wire below Metal5, and no Metal5 wire at the default width),
whose ``-bad`` run counts the roots of the local trees as upper levels
and fails. The before column is release 1.1 (``make signoff`` at aed1de2,
the tree on any layer); both columns are final databases on extraction.

The global route decided before detailed routing, on its own parasitics
(``scripts/clock_report.tcl`` as ``make clock-report-grt`` runs it, on
the run's ``5_1_grt.odb``), with no overflow::

    Total          1496670        354234           23.67%             0 /  0 /  0
    PASS slow insertion 2.447 ns, limit 3.00
    PASS slow skew 0.364 ns, limit 0.60
    PASS slow clock transition 0.268 ns at clkbuf_leaf_0_clk_tap_east_north_net/A, limit 0.50
    PASS fast skew 0.174 ns, limit 0.60

The global router kept every upper net on Metal5 and TopMetal1
(``5_1_clock_upper.txt``: 0 um below Metal5, no rule dropped). On the
final base, ``make clock-layers`` and ``make clock-report``::

    upper clock nets 10:  Metal1 0  Metal2 21  Metal3 37  Metal4 74  Metal5 2723  TopMetal1 2040  TopMetal2 0
    local clock nets 2011:  Metal1 0  Metal2 53892  Metal3 60840  Metal4 10485  Metal5 9080  TopMetal1 249  TopMetal2 0
    PASS upper clock wire below Metal5 132 of 4896 um, 2.7%, limit 10%
    PASS upper clock wire on Metal5 at the default width 0 um, limit 0
    PASS slow insertion 2.334 ns, limit 3.00
    PASS slow skew 0.405 ns, limit 0.60
    PASS slow clock transition 0.247 ns at clkbuf_leaf_9_clk_tap_west_south_net/A, limit 0.50
    PASS typ skew 0.250 ns, limit 0.60
    PASS fast skew 0.163 ns, limit 0.60

.. list-table:: final databases, extraction
   :header-rows: 1

   * - figure
     - release 1.1, tree on any layer
     - release 1.2, upper levels on Metal5 and TopMetal1
   * - insertion, slow (ns)
     - 2.534
     - 2.334
   * - skew, slow / typical / fast (ns)
     - 0.492 / 0.308 / 0.203
     - 0.405 / 0.250 / 0.163
   * - clock transition, slow (ns)
     - 0.269
     - 0.247
   * - balancing buffers
     - 359
     - 375
   * - clock nets
     - 1,995
     - 2,021
   * - upper-level wire, Metal2 / Metal3 / Metal4 (um)
     - 76 / 910 / 1,619
     - 21 / 37 / 74
   * - upper-level wire, Metal5 / TopMetal1 (um)
     - 1,771 / 0
     - 2,723 / 2,040
   * - local clock wire, Metal2 / Metal3 / Metal4 / Metal5 / TopMetal1 (um)
     - 52,591 / 58,002 / 11,294 / 8,705 / 0
     - 53,892 / 60,840 / 10,485 / 9,080 / 249
   * - clock group of the power report, workload activity, typical corner (mW)
     - 13.757
     - 14.005
   * - switching power of the ten upper drivers (mW)
     - 0.145
     - 0.119

The release 1.1 wire figures are those of ``build/r1``, whose placement
and routed tree the release 1.1 run reproduced (record "Base closure on
the present netlist", section Release 1.1 run); its local clock wire is
that of ``build/r1`` at detailed route, before the ECO rounds. Its power figures are
those of the sign-off's power check on ``build/r1`` (section Power above). The
release 1.2 power figures are the sign-off's ``clock_power_mw`` of the
base in this run and the sum of the ``switching_w`` column of its
``instances.tsv`` over the ten upper drivers, about 716 fF at 1.2 V and
115 MHz. The clock group rose by 0.25 mW on a different placement (the
160 um channel), with 16 more balancing buffers, whose own total is
4.34 mW in this run; the part of the rise that each cause carries was not
separated.

The tree stage still balances on its placement estimate, which does not
see the upper layers, so the leaf balancing stays as the estimate asks
(375 buffers, the fifth round finding no leaf net left early); balancing on the routed tree was not tried.
Of the upper levels' 4,896 um, 132 um lie below Metal5, most of it pin
access; no upper net left the range as in the trial. The ECO rounds
destroy and reroute the ten upper nets from their guides in every round
(``upper_clock_nets_rerouted 10``); after them 132 um lie below Metal5,
against 370 um after the trial's rounds. The flight revision keeps
the tree: ``make flight-clock-layers`` gives the same 132 of 4,896 um, and
``make flight-clock-report`` 2.334 ns of slow insertion and skew of
0.404, 0.250 and 0.163 ns.
