Clock tree: leaf balancing
==========================

With extraction, the routed base's tree missed both clock targets at the
slow corner: skew 1.262 ns and insertion 3.069 ns. Its arrivals, per gate
copy, on the routed base's extraction::

    u_train_accum.u_clock_gate.u_cell_33   clk 1.672 gclk 1.854 regs   1 lev 0 0 arr 1.854 1.854
    g_lane[3].u_lane.u_datapath_gate.u_cell_2   clk 1.631 gclk 1.824 regs  23 lev 2 2 arr 2.113 2.120
    u_factor_engine.u_clock_gate.u_cell_24  clk 1.971 gclk 2.212 regs  29 lev 2 2 arr 2.566 2.638
    u_factor_engine.u_clock_gate.u_cell_16  clk 1.999 gclk 2.518 regs  29 lev 2 2 arr 3.013 3.069

Two causes showed. The free registers and SRAM clock pins arrive at 1.81
to 2.14 ns and the gated registers, two buffer levels behind their gate,
at 2.11 to 2.52 ns. And a few gate copies served registers far apart:
copy 16 of the factor engine's gate drove 26 registers at y = 234 to 253 um
and three at y = 525 um, over a leaf wire of 240 um, and its registers came
0.5 ns after the rest.

Fix
---

``flow/cts.tcl`` now splits a gate's registers into groups of at most 32
that also span at most 120 um, and after the tree is built it balances the
leaves. Every leaf net whose sinks clock more than 0.3 ns before the latest
leaf (slow corner, placement estimate) gets a buffer of its driver's size
ahead of those sinks, beside the driver, so that the leaf wire and its slew
are unchanged. Each round adds about 0.15 ns, and the rounds repeat until
no leaf is early, at most five.

On the routed base's placement (``4_place.odb``, four threads), the first
tree added 341 buffers in four rounds::

    balance round 1: 890 leaf nets, latest 2.534 ns, 217 earlier than 2.234 ns
    balance round 2: 890 leaf nets, latest 2.534 ns, 95 earlier than 2.234 ns
    balance round 3: 890 leaf nets, latest 2.534 ns, 29 earlier than 2.234 ns
    balance round 4: 890 leaf nets, latest 2.534 ns, 0 earlier than 2.234 ns

.. list-table:: clock report, slow corner unless marked
   :header-rows: 1

   * - figure
     - routed base tree
     - balanced tree
   * - skew, placement estimate
     - 0.790 ns
     - 0.345 ns
   * - insertion, placement estimate
     - 2.737 ns
     - 2.540 ns
   * - skew, global-route parasitics
     - 0.956 ns
     - 0.334 ns
   * - insertion, global-route parasitics
     - 2.684 ns
     - 2.247 ns
   * - skew at the fast corner, global-route parasitics
     - 0.407 ns
     - 0.149 ns
   * - clock transition, global-route parasitics
     - 0.326 ns
     - 0.246 ns
   * - setup WNS after the tree stage's repair, placement estimate
     - -0.126 ns
     - -0.191 ns

The global-route figures come from ``estimate_parasitics -global_routing``
after a global route of the tree stage's database, with the platform's layer
values (before the fit in record "Layer RC fitted to extraction"). The
global-route stage now writes these parasitics, and ``make clock-report-grt``
reads them.

Routed
------

The flow with the balanced tree and the fitted layer values, on the
present netlist (40,218 cells, four threads, ``build/n1``), placed, built
the tree (291 balancing buffers in three rounds), routed and extracted.
``scripts/clock_report.tcl`` on each stage::

    global route, slow:  PASS slow insertion 2.599 ns   PASS slow skew 0.431 ns
    extraction, slow:    insertion_ns 2.044 to 2.570
                           registers        2.044 to 2.226
                           gated registers  2.084 to 2.570
                           clock gates      1.662 to 2.066
                           SRAM clock pins  2.096 to 2.352
                         PASS slow insertion 2.570 ns, limit 3.00
                         PASS slow skew 0.526 ns, limit 0.60
                         PASS slow clock transition 0.250 ns at clkbuf_leaf_8_clk_tap_east_south_net/A, limit 0.50
    extraction, typical: PASS typ skew 0.333 ns, limit 0.60
    extraction, fast:    PASS fast skew 0.216 ns, limit 0.60

.. list-table:: extracted, routed base against the balanced tree
   :header-rows: 1

   * - figure
     - routed base
     - balanced tree
   * - slow skew
     - 1.262 ns
     - 0.526 ns
   * - slow insertion
     - 3.069 ns
     - 2.570 ns
   * - typical skew
     - 0.758 ns
     - 0.333 ns
   * - fast skew
     - 0.471 ns
     - 0.216 ns
   * - clock transition, slow
     - 0.459 ns
     - 0.250 ns

The same database signed off setup at +0.201 ns at the slow corner
(``signoff run --only slack,electrical``), where the routed base had
-0.241 ns with launch and capture 0.55 ns apart.

Not done
--------

In this run the trunk and legs still routed on every signal layer (the
upper levels have since been held to Metal5 and TopMetal1, record "Clock
upper levels on Metal5 and TopMetal1"), and a unit's gated registers may
hang on more than one tap. Neither was needed for the
targets. The slow-corner skew keeps 74 ps of margin, which the global-route
estimate (0.431 ns) understated by 95 ps.
