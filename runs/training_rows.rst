Training rows: routing passages and channel height
==================================================

The first global route of the six-class design ended with 3,652 overflows
over and between the training banks (record "First global route of the
six-class design"). A bank blocks Metal1 to Metal4, so across the upper
training row only TopMetal1 runs north and south over the banks, and the
25 um gaps between banks and the open area west of the rows were the only
passages on Metal2 and Metal4 between the channel and the spine.

Fix
---

``flow/floorplan.tcl`` now sets the gaps of both training rows to 60 um
(``train_gap``), which moves the rows' west end from 668.64 um to
598.56 um. The gaps keep their hard placement blockage, so they stay free
for routing. The factor row keeps its 24.8 um gaps.

Both runs below used the clock tree of ``flow/cts.tcl`` with a gate copy
for every 32 registers (record "Clock tree: gate copies and the skew
budget"), layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15
above, and four threads for the router.

With 60 um gaps and the 100 um channel, the router stopped after 71 extra
iterations with 106 overflows, nearly all horizontal::

    Metal2          164946         75807           45.96%             0 /  0 /  0
    Metal3          286866        140151           48.86%             2 /  0 / 28
    Metal4          408720         54805           13.41%             1 /  1 /  6
    Metal5          578293         78856           13.64%             2 /  0 / 69
    TopMetal1          58078           455            0.78%             1 /  1 /  3

The congestion report put the hot spots between x = 684 and 706 um and
y = 230 and 266 um, in the channel just east of its west end, where the
training accumulator's write data and addresses for all six banks enter
from the logic west of the rows. The channel was then raised to 120 um,
which adds about 47 horizontal tracks on each of Metal3 and Metal5 there
and takes 20 um from the spine.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 25 um gaps, 100 um channel
     - 60 um gaps, 100 um channel
     - 60 um gaps, 120 um channel
   * - setup WNS after placement (ns)
     - +0.169
     - -0.072
     - -0.495
   * - setup WNS after the tree and repair (ns)
     - -1.289 (1158 gate copies)
     - -1.617
     - -0.126
   * - global route overflow
     - 3,652
     - 106
     - 0
   * - setup WNS after global route and repair (ns)
     - not reached
     - not reached
     - -0.213

The 60 um, 120 um floorplan is the flow's (``make global-route``, build
``build/gunnison``). The placed setup figures differ by up to 0.66 ns from
run to run, always on factor-engine paths (``m2_valid`` to ``acc``,
``op_b`` to ``product``, ``dividend`` to ``largest``) that come within
0.2 ns of the period after synthesis. The floorplan change did not move
them in any consistent way.

Not checked
-----------

Whether 80 or 100 um channels would also route was not tried. The first
row's global route used a different clock tree, so its overflow also
includes the 1,158 gate copies of that tree.
