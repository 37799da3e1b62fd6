Post-route ECO stage
====================

``flow/eco.tcl`` runs between detailed routing and finishing. It reads
``5_route.odb``, repairs slew, capacitance, setup and hold on the routed
database, places only the new and resized cells, takes the wires off the
nets whose pins changed or moved, and routes those nets again while the
router keeps every other wire. It writes ``5_2_eco.odb``, which
``flow/finish.tcl`` then reads. Its figures before and after come from
judging sessions of their own, each with the flow's extraction scaled to
the slow and fast corners as in the hand-off views.

The run recorded here was made on a copy of the routed base's
``5_route.odb`` (``build/eco1``, two threads)::

    env IN=build/eco1/5_route.odb OUT=build/eco1/5_2_eco.odb REPORTS=build/eco1/reports THREADS=2 \
        openroad -exit -no_init -threads 2 flow/eco.tcl

DRT-1010 on untouched nets
--------------------------

The earlier trial on the routed base stopped in detailed routing on 44
nets, among them port nets that no repair had touched::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(41.28, 0.42) end=(40.8, 0.84), layer Metal2 on net reg_rdata[0]

The stored wires are not diagonal. The router turns each stored wire into
segments and, at the end of a segment, looks ahead for a turn only when
the next point is a plain point. When the next point carries a wire
extension, the segment is not ended at the turn, and the point after the
turn becomes its end, which gives a diagonal. The router's own wires never
have such a turn, because it writes each segment as a path of its own.
``extract_parasitics`` does: it reorders every net's wire into one tree
from the driver, with turns inside a path. The trial extracted the routed
database in the routing session, to judge its repair, and the router then
read the reordered wires.

``scripts/wire_walk.tcl`` reads every wire the way the router does.
On the routed base it finds none, and after an extraction in the same
session it finds the trial's nets, for example ``net13506`` at the same
two points as the trial's DRT-1010 on that net (``make wire-walk`` and
``make wire-walk-bad`` with ``WIRE_DB=build/eco1/5_route.odb``)::

    PASS wire walk: 48646 routed nets, no segment reads as diagonal

    diagonal: net13506 (513.120, 1114.680) to (515.700, 1116.670)
    FAIL wire walk: 1511 segments on 1511 of 48646 routed nets read as diagonal

The stage therefore never extracts in the session that routes. Each
judging session reads the database, extracts, writes the SPEFs and
reports, and the routing session reads those SPEFs. With that, detailed
routing reported no DRT-1010, kept the wires of every untouched net and
started its first pass with 1,381 violations, all near the new cells,
where the trial's reroute of the whole block started with 11,525.

repair_timing on extracted parasitics
-------------------------------------

``repair_timing`` on the routed database with the SPEFs read crashes at
its first resize, with or without the fill, and whether the SPEFs come
from this session or another::

    Signal 11 received
    Stack trace:
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
     4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin
     5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*) in /usr/local/bin/openroad.bin

The resize calls the global router's callback while the router holds no
routes. With ``global_route -start_incremental`` ahead of the repair, the
router loads the stored guides and the same call ran to its end on the
same database (setup -0.438 ns to +0.022 ns in that session, with five
resizes and four pin swaps).

Parasitics of the repair
------------------------

Nets keep their extracted parasitics during the repair. Nets that the
repair creates or changes need estimates, and without a source the tool
gives them none (``EST-0027 no estimated parasitics. Using wire load
models``). The first full run of the stage, on the same input, went that way: ``repair_design``
put a ``sg13g2_buf_1`` on a fanout split of ``u_factor_engine.product[74]``
as if its wire were free, and after routing that buffer drove 136 fF with a
0.70 ns edge, so setup fell from -0.438 ns to -0.561 ns at the flow's
extraction. That run also stopped at its own frozen check, which then
compared the registers on each clock net too, on 15 resized registers. Global-route estimates were tried as the source, but
``repair_design`` then stops on nets whose stored guides miss a pin::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place14157/X' and net 'net14157' at grid (1947600, 637200): found route to 6 pins, expected 8

The stage now estimates every net from placement, then reads the SPEFs
over the estimates, so unchanged nets are timed on extraction and changed
nets on placement estimates. The fill must be removed before the
estimates, or the repair stops with ``EST-0104 inconsistent parasitics
state``.

Frozen objects
--------------

Clock nets and the cells that drive them are set dont_touch, except the
clock gates, whose enable inputs must stay open to buffering (a dont_touch
gate stopped ``repair_design`` with RSZ-3006); the gate cells are on the
dont_use list, so nothing resizes them. Pins, macros, the power grid, the
clock nets' connections and the masters and sites of the clock cells are
compared before and after, and the stage stops and renames its output on
any difference. Registers on a clock net may be resized.

Results
-------

The stage resized 37 cells (15 of them registers, ``sg13g2_sdfrbpq_1`` to
``_2``) and added 41 buffers and 44 delay cells before routing. 25 of the
resized cells moved in legalization and every other cell kept its site. 291 nets lost their wires. Detailed routing started with
1,381 violations and ended with 0, and two rounds of antenna repair added
54 diodes and routed again to 0 (0 antenna violations at the end). The
frozen check found no difference in pins, macros, grid, clock cells or
clock connections. The router did redraw parts of 52 of the 1,284 clock
nets near the new cells. The added and resized cells come to 1,675 um2, 0.22% of the cell
area. The stage took 47 minutes on two threads, most
of it in the three detailed routing runs.

The output was finished with ``flow/finish.tcl`` into ``build/eco1`` and
judged with ``signoff run signoff/gunnison.toml -D build=eco1 --only
slack,electrical --out build/so-eco1 -j 2``::

    FAIL  slack        39 of 40 items passed, 161 s
            fail pending/*: nothing fails under the pending row gunnison:slack: remove the row
    OPEN  electrical   13 of 19 items passed, 161 s
            fail slew/func/slow_1p08V_125C: 3 pins over; worst _58315_/B 1.729 ns (at most 1.5), _58320_/B 1.729 ns (at most 1.5)
            fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_train_accum.bank[3].u_sram.u_macro/A_DOUT[7] 74 fF (at most 64), ...
            fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_train_accum.bank[3].u_sram.u_macro/A_DOUT[7] 66.69 fF (at most 64)
    figures: period_ns=8.7 setup_slack_ns=0.20266 hold_slack_ns=0.0089

.. list-table:: routed base and ECO stage, flow extraction (judging sessions, func)
   :header-rows: 1

   * - figure
     - routed base
     - after the ECO stage
   * - setup WNS, slow corner
     - -0.438 ns, 5 endpoints
     - +0.002 ns, 0 endpoints
   * - setup TNS, slow corner
     - -1.440 ns
     - 0
   * - hold WNS, fast corner
     - -0.020 ns
     - -0.003 ns
   * - hold WNS, slow corner
     - +0.001 ns
     - +0.095 ns
   * - hold endpoints under 0, either corner
     - 18
     - 1
   * - pins over 1.5 ns
     - 75 (worst 1.860 ns)
     - 3 (worst 1.742 ns)
   * - pins over their capacitance limit
     - 9 (worst 93 fF)
     - 6 (worst 74 fF)

.. list-table:: routed base and ECO stage, sign-off (slack and electrical)
   :header-rows: 1

   * - figure
     - routed base (``-D build=rev2``)
     - after the ECO stage (``-D build=eco1``)
   * - setup WNS, slow corner
     - -0.241 ns, 4 endpoints
     - +0.203 ns
   * - hold WNS
     - +0.010 ns
     - +0.009 ns (func, fast corner)
   * - pins over 1.5 ns, slow corner
     - 72 (worst 1.856 ns)
     - 3 (worst 1.729 ns)
   * - SRAM pins over 64 fF, slow corner
     - 9 (worst 92.7 fF)
     - 5 (worst 74.0 fF)

The flow's extraction reads setup about 0.2 ns worse than sign-off on the
same database (-0.438 against -0.241 ns on the routed base). Sign-off
takes the platform's Liberty and its own extraction rules with cut
resistances, where the flow takes the kit's Liberty and the platform's
rules. The repair therefore works against the stricter figure.

Slack now passes sign-off, so the pending row for slack is removed. The
three slew pins are on the net of ``_58314_`` (``sg13g2_xor2_1`` at
y = 529 um), whose wire crosses the upper training row to two loads at
y = 280 um, and the SRAM pins are read-data outputs of
``u_train_accum.bank[3]``. Five registers of the training read path
(``u_train_accum.return_data``) were resized to ``sg13g2_sdfrbpq_2``, found
no free site beside the banks and were moved by 59 to 235 um
(``return_data[25]`` from x = 1279.7 to 1514.9 um). That is the likely
reason why those nets stayed long, but it was not traced net by net. Both misses stay in
the pending row for electrical. A limit on the legalizer's displacement,
or keeping those registers at their size, is the next step and was not
tried.

Not checked
-----------

The stage ran on a copy of the routed base's ``5_route.odb``, not from
``make`` on a fresh base: the base's stamps predate the last change to
``constraints/gunnison_func.sdc``, so ``make eco`` would rebuild it from
placement. The Makefile rule itself was not run. Only slack and electrical
were judged by sign-off on the result. DRC, LVS, antennas, equivalence,
gate simulation and the clock report were not run on it, and the router's
changes to 52 clock nets were not measured for skew. The trial's 44 refused nets
were not routed again with the old scripts.
