Clock tree: gate copies and the skew budget
===========================================

The earlier tree (record "Clock tree: gated branches and the skew budget")
copied each clock gate once for every four registers, 1,158 copies in all,
because it counted each gate's clock pin as a sink that had to fall within
the 0.6 ns window. The copies and 561 hold buffers moved cells by up to
306 um and left setup at -1.289 ns.

A clock gate is a node of the tree, not a sink: the timing of its enable
against its clock pin is the gating check of the timing analysis.
``scripts/clock_report.tcl`` now takes the skew over the register and SRAM
clock pins only and reports the gate inputs apart. With that, the gate
copies need only keep the tree behind each gate shallow.

Trees tried
-----------

All on the placed database with 60 um training-row gaps and a 100 um
channel, four or five threads, placement parasitics. Skew and insertion
are at the slow corner unless marked, setup after the flow's repair.

.. list-table::
   :header-rows: 1

   * - tree
     - gates
     - skew slow
     - skew fast
     - gated registers (ns)
     - setup WNS
   * - a copy for every 32 registers at its group's centroid, on the tap trees
     - 150
     - 0.709
     - 0.332
     - 2.195 to 2.663
     - -1.617
   * - a copy for every 8 registers, no tree behind the copies
     - 582
     - 0.871
     - 0.413
     - 2.212 to 2.835
     - -1.739
   * - as the first, with the copies on a second tree from each tap
     - 150
     - 0.817
     - 0.443
     - 2.255 to 2.608
     - -1.621
   * - one copy for each gate and quadrant, beside the tap
     - 18
     - 0.942
     - 0.410
     - 1.938 to 2.879
     - -1.467
   * - as the third, with two buffers ahead of the free registers
     - 144
     - 0.808
     - 0.400
     - 2.333 to 2.771
     - -2.775

The copy for every 8 registers drove its registers directly and broke the
0.5 ns clock transition limit (0.723 ns at ``u_factor_engine.product[36]``).
The copies beside the taps put every gated register behind a tool tree
that spans its quadrant, and those trees spread by up to 0.94 ns. A first
attempt at it also showed that the tool removes a clock gate's clock pin
from a buffered net when the gate's own output net is a root too, which
left five copies unclocked. ``flow/cts.tcl`` now stops when any gate is
left without a clock.

Result
------

The first tree is the flow's. On the flow's own placement (60 um gaps,
120 um channel, ``make cts``)::

    slow corner, placement estimate: 1277 registers, 3461 gated registers, 150 clock gates, 12 SRAM clock pins
      registers        1.947 to 2.256
      gated registers  2.260 to 2.737
      clock gates      1.796 to 1.996
      SRAM clock pins  2.002 to 2.171
    PASS slow insertion 2.737 ns, limit 3.00
    FAIL slow skew 0.790 ns, limit 0.60
    PASS fast skew 0.344 ns, limit 0.60
    PASS slow clock transition 0.242 ns at clkbuf_leaf_9_clk_tap_west_south_net/A, limit 0.50

.. list-table::
   :header-rows: 1

   * - figure
     - gate every 4 registers
     - gate every 32 registers
   * - gate copies
     - 1158
     - 150
   * - skew slow / fast (ns)
     - 0.698 / 0.315 (gate inputs counted)
     - 0.790 / 0.344
   * - insertion slow (ns)
     - 2.656
     - 2.737
   * - setup WNS after repair (ns)
     - -1.289
     - -0.126
   * - hold WNS after repair (ns)
     - +0.024
     - +0.034

Two more trees were tried on the flow's placement (120 um channel), after
the routed base had shown that the factor engine's gated registers spread
over 1 ns with extraction and carry its worst setup paths:

.. list-table::
   :header-rows: 1

   * - tree
     - skew slow
     - skew fast
     - gated registers (ns)
     - setup WNS
   * - the flow's tree (reference)
     - 0.790
     - 0.344
     - 2.260 to 2.737
     - -0.126
   * - gates as plain sinks of the register clusters (``-no_insertion_delay``)
     - 0.833
     - 0.379
     - 2.428 to 2.768
     - -0.167
   * - as above, with the gate copies on their own tap tree and two buffers
       ahead of the free registers
     - 0.642
     - 0.296
     - 2.261 to 2.685
     - -0.193

The last tree comes nearest the skew target but costs setup after repair,
so neither was taken into the flow.

Open
----

The slow-corner skew misses 0.6 ns by 0.19 ns. The gated registers trail
the free ones by the gate and the small tree behind it, about 0.3 ns, and
the tool's own trees spread by 0.3 to 0.45 ns over a quadrant. Neither a
shallower gated tree nor delaying the free registers closed it. None of
these figures was measured with extracted parasitics.
