Flight transition at placement
==============================

In release 1.1 the flight revision missed its 1.0 ns transition limit on
113 pins of 24 nets, worst 1.317 ns (``_68289_/A1``), all in the channel
between the two training-bank rows. The flight ECO keeps every placed cell
where it is, and it undid 32 and 34 of its resizes because no free site lay
within 50 um of them (record "ECO legalization"). This record finds where
the room went and makes it at placement.

Every trial below started from release 1.1's power-grid database, or from
its synthesized netlist where the floorplan changed, in a build folder of
its own, and ran the stage scripts as the Makefile runs them
(``env IN=... OUT=... REPORTS=... openroad -exit -no_init -threads 7
flow/STAGE.tcl``) with the flow of main after the upper clock levels.

Where the room went
-------------------

Cell area against row area in 40 um windows along the channel (x from
600 um in steps of 40 um, the window row from y = 240 to 280 um, which is
the middle of the 120 um channel between the two 20 um half-density bands
in front of the bank pins), on release 1.1's databases::

    placement        47 82 76 76 60 70 80 77 75 63 61 67 81 67 54 48 59 77
    global route     73 97 93 93 80 98 95 92 94 88 70 79 100 85 74 63 76 102
    flight, final    73 97 93 93 81 98 96 92 93 91 85 86 100 85 74 64 78 102

The logic there is the training accumulator's: of the 3,255 cells whose
origin lies in the middle band (227.68 to 297.68 um) at placement, 1,281
carry the name ``u_train_accum`` (443 of them registers), 33 are
factor-engine accumulator registers, 1,399 are unnamed gates, and the rest
are repair buffers. It belongs between the
rows it serves. The pin bands stayed at 30 to 35%, as their 50% partial
blockages at the placer's 0.65 density allow. The tree, the balancing
buffers, the hold buffers and the repairs then add about 20 points in the
middle band, and leave the flight nothing.

Attempts
--------

1. **Repair for the flight's limit in the base, 120 um channel.** The
   repair at placement, after the tree and at global route aims at 1.0 ns
   (``repair_transition_limit`` in ``flow/kit.tcl``) in place of the base
   SDC's 1.5 ns. Placement found few nets over 1.0 ns on its estimates
   (utilization 58.5% before and after). At global route the repair found
   340 slew violations against 45 and inserted 183 buffers, and its
   legalization moved cells up to 98.3 um and then 160.8 um (release 1.1:
   53.1 um), since the middle band had no free site. A second electrical
   repair on the finished global routes then left::

       repaired_setup_wns_ns -0.988
       _63841_/A                               1.00    1.91   -0.91 (VIOLATED)

   Taken forward (the aim stays), but not on this channel.

2. **A partial blockage over the middle band** (598.56 to 1,968.48 um by
   227.68 to 297.68 um) at 80% and at 70%. The placer emptied the whole
   channel, pin bands included, in both, as the 60% blockage over the whole
   channel had done in release 1.1::

       80%: middle and pin bands 0%, placed setup -6.265 ns
       70%: middle and pin bands 0%, placed setup -10.673 ns

3. **Routability-driven global placement** (``-routability_driven``). The
   placer's inflation stayed at 0.00% of the cell area over two passes, and
   the middle band kept 60 to 85%. Stopped after placement.

4. **A taller channel.** The upper row moves up, the outline and the
   lower row stay. The windows from y = 240 to 280 um and from 280 to
   320 um now both lie in the middle band. At placement::

       160 um, 240 to 280:  58 65 63 63 57 61 60 56 55 51 40 42 47 51 45 53
       160 um, 280 to 320:  53 57 55 59 54 51 55 58 63 62 54 45 60 63 58 66
       200 um, 240 to 280:  59 81 81 88 88 81 73 81 63 59 40 43 58 54 57 50

At 200 um the logic gathered at the lower row and setup after the tree
   was -0.215 ns (160 um: -0.077 ns). The 160 um channel is taken. The
   space between the upper row and the lanes shrinks from 602 to 562 um.
   One feed point of the IR run, at (1,031.56, 529.20), is no longer under
   the upper row and joins ``signoff/gunnison.power.toml``.

On the 160 um channel the global-route stage stopped twice in its removal
of rebuffer chains (about 50 ``sg13g2_buf_1`` stacked on one site, 84
buffers in chains in all): ``remove_buffers`` grew to 47 GB and was killed
by the kernel, and the same removal outside the incremental route crashed
in ``grt::GlobalRouter::removeNet``; taking the buffers out by hand crashed
in ``rsz::RepairDesign::repairDriver``. The stage's first setup repair now
adds no buffer (``-skip_buffering``), no chain forms, and the chain removal
is gone. The second electrical repair is followed by a setup repair that
removes no buffer, and then the hold repair.

Global route, 160 um channel
----------------------------

.. list-table:: global-route stage, release 1.1 against the 160 um channel
   :header-rows: 1

   * - figure
     - release 1.1
     - 160 um channel, repair aim 1.0 ns
   * - overflow
     - 0
     - 0
   * - setup WNS before / after the repair (ns)
     - -0.963 / +0.001
     - -1.003 / +0.039
   * - hold WNS after the repair (ns)
     - +0.051
     - +0.048
   * - slew violations found by the first repair
     - 45
     - 387
   * - violators in the stage's electrical report (limit)
     - 0 (1.5 ns)
     - 0 (1.0 ns)
   * - largest legalization move (um)
     - 53.1
     - 94.5, then 28.9
   * - middle band after the stage, windows from x = 600 um (%)
     - 63 to 102
     - 50 to 87 (280 to 320), 42 to 77 (240 to 280)

Routed, and the base's ECO rounds
---------------------------------

The global-routed database of the 160 um channel, routed by
``flow/route.tcl`` on seven threads: 0 router and 0 antenna violations,
setup WNS +0.529 ns and hold WNS +0.035 ns on the stage's extraction. Against
the flight's limit, on the first ECO round's extraction at the slow corner,
16 pins were over 1.0 ns, worst 1.048 ns (``_58646_/A2``); in release 1.1
the flight ECO still left 113 pins over after two rounds.

Two things stopped the first runs of the base's ECO rounds, and both are
now handled by ``flow/eco.tcl``:

* The second round's detailed route stopped in its last step with
  ``[ERROR DRT-0206] checkConnectivity error`` on the trunk net
  ``clk_trunk_3_net`` (``1 pin not visited #guides = 17``), the same on
  seven and on eight threads. The stage now catches that error, takes the
  wires off the nets under the rule ``clock_upper`` (the router prints the
  broken net's name on its own output, which the stage cannot read), and
  routes again from the stored guides, at most twice. On the trial's
  database the second route ended with 0 violations, and the stage
  reports ``router_retries 1``.
* The first round left ``u_train_accum.bank[4].u_sram.u_macro/A_MEN`` at
  0.622 ns against its limit of 0.595 ns, and the second round at
  0.617 ns. Its driver, ``_73010_`` (``sg13g2_nor2b_1``), takes its input
  from a 168 fF enable net on one ``sg13g2_buf_1`` (``fanout17739``, six
  gates and two antenna diodes over 500 um), whose own slew stayed under
  the base SDC's 1.5 ns. The base's ECO rounds now repair to the flight's
  limit as the earlier stages do.

A third fault showed only at sign-off. With the two changes above, the
base's first round ended without a router error, but ``signoff run`` on the
finished base failed ``routing`` (``opens: clk_trunk_3_net
(clk_branch_west/A on Metal1 at 510.530 663.185 um does not reach
clk_trunk_3/X)``, and Metal5 minimum area at (993.12, 662.76) and
(1296.00, 662.76)), ``parasitics`` (the net partly extracted) and ``lvs``
(the net in three pieces). The stage's own extraction shows the same: on
the route stage's parasitics the net's three pins form one piece, and after
the first round two. The router had ripped up the trunk's wide Metal5 wire
around new cells and not joined it again. So every round now takes the
wires off the ten nets under the rule ``clock_upper`` and routes them afresh
from their stored guides, as the retry above does; after the first round
of the next run all ten nets were whole on the stage's extraction, and the
stage reports ``upper_clock_nets_rerouted 10``. The base's clock wires
changed in every round are therefore at least ten.

Flight reach
------------

On the base built so (the sign-off run of release 1.2), the flight's two
rounds at the ECO's 50 um bound left 3 pins on one net over 1.0 ns::

    gunnison_flight_func.slew_pins 3 3
    gunnison_flight_func.slew_worst_ns 1.035 1.034
    legalization: largest move 41.43 um within 50.0 um, 6 resizes undone, 0 added buffers removed, 3 passes
    legalization: largest move 0.00 um within 50.0 um, 6 resizes undone, 1 added buffers removed, 3 passes

The net is ``u_train_accum.bank[0].rdata_q[12]``: the read-data register
at (752, 247) drives the scan input of the next register beside it and a
``sg13g2_mux4_1`` at (1289, 247), 163 fF on an ``sg13g2_sdfrbpq_1``. Its
repair wanted a larger register or a buffer at the register's end of the
net, where no free site lay within 50 um. A trial of the first flight
round on the same base with the bound at 100 um (``MAX_DISPLACEMENT=100``,
four threads) kept every change::

    legalization: largest move 84.00 um within 100.0 um, 0 resizes undone, 0 added buffers removed, 1 passes
    gunnison_flight_func.slew_pins 3 0
    gunnison_flight_func.setup_wns_ns 0.495 0.386
    gunnison_flight_func.hold_wns_fast_ns 0.037 0.058

A move of 100 um adds at most about 20 fF to a net at the fitted Metal2 to
Metal5 capacitance; the read-data pins keep 38 fF of margin under the
58 fF aim (worst 20.07 fF on the base). The flight's ECO now allows
100 um (``eco/flight.tcl``) and the base keeps 50 um. In release 1.1 the
same 100 um bound did not close the flight, with 113 pins over the limit in
a channel whose rows were full.
