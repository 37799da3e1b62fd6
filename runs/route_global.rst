First global route of the six-class design
==========================================

The database was the six-class placement with the clock tree of the record
"Clock tree: gated branches and the skew budget" (1158 clock gates, setup WNS
-1.289 ns after repair). ``flow/route.tcl`` ran with ``GLOBAL_ONLY=1`` on three
threads, with layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15
above, signals on Metal2 to TopMetal1, and every clock net above the leaves
held to Metal5 and TopMetal1.

Result
------

The router stopped after 61 extra iterations and 36 minutes, when the
overflow would no longer fall (GRT-0230), and the script stopped on it::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          165263         85240           51.58%             1 /  2 / 60
    Metal3          286464        159225           55.58%             3 /  1 / 82
    Metal4          409253         75337           18.41%             1 /  4 / 1747
    Metal5          578172        119029           20.59%             8 /  1 / 924
    TopMetal1          58078         11031           18.99%             1 /  2 / 1189
    Total          1497230        449862           30.05%            14 / 10 / 4002
    [ERROR GRT-0116] Global routing finished with congestion.

The congestion report lists 2946 hot spots, most of them between x = 700 and
1000 um and y = 0 and 360 um, over and between the training banks. Over a
bank only Metal5 and TopMetal1 are free, and both carry supply straps. The
tree has 1792 clock nets, and holding the upper ones to those two layers
leaves TopMetal1 as the only vertical layer across the banks.

On the earlier eight-class placement with 400 gate copies, the same settings
routed with no overflow after 72 extra iterations (11 minutes), once the tool
had dropped the tree's spacing rule on one net (GRT-0273).

Fix under test
--------------

The clock layer range was widened to the signal layers, so the trunk no
longer keeps to Metal5 and TopMetal1. The second run, on four threads, was
stopped at its 48th extra iteration after 26 minutes, before it reported an
overflow, so whether the wider range cures the congestion is not known.

=======================  ================  ===============
figure                   clock on M5, TM1  clock on M2-TM1
=======================  ================  ===============
total overflow           4002              not reached
router time (min)        36                stopped at 26
=======================  ================  ===============

Second run, clock on Metal2 to TopMetal1
----------------------------------------

The same database was routed again with the clock nets free to use every
signal layer (``flow/route.tcl`` at commit dd84a61, ``GLOBAL_ONLY=1``, six
threads). The overflow fell only to 3,652 and the router stopped the same
way::

    Metal2          165263         86432           52.30%             1 /  2 / 31
    Metal3          286464        161632           56.42%             4 /  0 / 98
    Metal4          409253         78816           19.26%             1 /  4 / 1768
    Metal5          578172        117290           20.29%             5 /  1 / 915
    TopMetal1          58078          7357           12.67%             1 /  2 / 840
    Total          1497230        451527           30.16%            12 /  9 / 3652

So the clock layer range is not the cause. The congestion report puts the
hot spots over the training banks (x = 670 to 1,800 um, y = 0 to 420 um),
where a tile has a capacity of 2 to 4, and in the channel between the two
rows, where nets of the factor engine (``u_factor_engine.acc``) and the
training accumulator's write data (``u_train_accum.op_wdata``) meet. The
placer has spread factor-engine logic into the channel and south of the
upper row, and every net from there to the spine crosses a bank.

Next run: a soft placement blockage over the channel except the bank
register rows, a region for the factor engine in the spine, and wider gaps
between the training banks for north-south nets. Judged at global route.

Not run
-------

No antenna repair, fill, detailed route or extraction was reached on the
six-class design, so no DRC count or extracted slack exists yet. Setup after
the tree (-1.289 ns) is not near closure, which would have held back detailed
routing in any case. A trunk routed in advance on Metal5 and TopMetal1, and
fewer clock gate copies, are the next steps. (The upper clock levels were
later held to Metal5 and TopMetal1: record "Clock upper levels on Metal5 and
TopMetal1".)
