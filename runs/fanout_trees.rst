Fanout trees in place of placement chains
=========================================

After the clock tree was balanced, the worst setup path at the tree stage
ran from ``u_factor_engine.m2_pass_reg`` through eleven buffers that the
timing-driven placement had strung as a chain, seven loads a buffer::

     8    0.07    0.24    0.54    3.03 ^ u_factor_engine.m2_pass_reg/Q (sg13g2_sdfrbpq_2)
     7    0.04    0.06    0.23    3.26 ^ place11768/X (sg13g2_buf_8)
     8    0.04    0.14    0.21    3.47 ^ place11765/X (sg13g2_buf_2)
     ...
     7    0.03    0.18    0.29    6.19 ^ place11752/X (sg13g2_buf_1)

On the routed base's placement, 310 nets had 24 loads or more behind such
buffers: ``scan_en`` (4,828 loads, 63 deep), ``core_rst_n`` (4,252, 12
deep), ``u_factor_engine.m2_negate`` (259, 12 deep), ``m2_pass`` (180, 11
deep) and ``m2_valid`` (133, 11 deep) among them.

Trial
-----

A placement step removed the buffers of every net more than one level
deeper than a tree of 8 loads a buffer needs, and built such a tree by
bisecting the loads, with a ``sg13g2_buf_4`` at each group's centroid, for
repair to size. Both runs below start from the present netlist (40,218
cells) with the balanced clock tree, four threads each.

.. list-table::
   :header-rows: 1

   * - figure
     - placement's chains
     - fanout trees (236 nets rebuilt)
   * - setup WNS after placement repair, placement estimate
     - -0.184 ns
     - -1.374 ns
   * - setup WNS after the tree stage's repair
     - -0.036 ns
     - -0.071 ns
   * - utilization after placement
     - 58.6%
     - 59.5%

The trees hang every load two or three levels below a driver that now
drives up to eight buffers spread over the whole load area, so a weak
flop such as ``m2_valid_reg`` (``sg13g2_sdfrbpq_1``) drove 190 fF with a
1.21 ns edge, and the near loads that the chain had served first came
later. The tree stage's repair recovered most of it but not all, so the
trees were not adopted and the run with them was stopped after the tree
stage.
