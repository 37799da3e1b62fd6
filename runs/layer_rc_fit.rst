Layer RC fitted to extraction
=============================

The routed base broke the 1.5 ns transition limit on 72 pins and the SRAM
read-data limit of 64 fF on 9 pins, although the repair after global route
kept 20% margins on both. The worst pin was driven by ``place11414``, a
``sg13g2_buf_1`` in the training channel at (995, 276) driving three loads
up to 510 um away. The global-route estimate gave its net 61.8 fF, and the
extraction of the routed base 257 fF (287 fF at the slow corner)::

    *D_NET net11414 0.0618024          (global-route estimate, 5_cts.odb)
    *D_NET *41636 0.256798             (extraction, slow corner, C_UNIT 1.12 PF)

The flow read the platform's layer values, which give Metal5 0.086 fF/um.
The router lifts long horizontal nets to Metal5, so the repair judged them
against well under half their load.

Fit
---

``scripts/fit_layer_rc.py`` reads the routed DEF and the nominal SPEF of a
database and fits each net's extracted capacitance and summed resistance to
its wire length on each layer by least squares. On the routed base
(``make fit-layer-rc OUT=build/rev2``), 6,179 nets of 100 um or more::

    6179 nets of 100 um or more; median error 11.1% on capacitance, 21.4% on resistance
    layer         kohm/um       pF/um
    Metal2      1.777e-03   1.272e-04
    Metal3      8.090e-04   1.560e-04
    Metal4      7.460e-04   1.441e-04
    Metal5      6.527e-04   1.875e-04
    TopMetal1   1.228e-04   1.023e-04

.. list-table:: platform values against the fit (nominal RC)
   :header-rows: 1

   * - layer
     - platform pF/um
     - fitted pF/um
     - platform kohm/um
     - fitted kohm/um
   * - Metal2
     - 1.69e-4
     - 1.27e-4
     - 2.54e-3
     - 1.78e-3
   * - Metal3
     - 1.83e-4
     - 1.56e-4
     - 1.54e-3
     - 0.81e-3
   * - Metal4
     - 1.66e-4
     - 1.44e-4
     - 0.63e-3
     - 0.75e-3
   * - Metal5
     - 0.86e-4
     - 1.88e-4
     - 0.68e-3
     - 0.65e-3
   * - TopMetal1
     - none
     - 1.02e-4
     - none
     - 0.12e-3

``read_corners`` in ``flow/kit.tcl`` now sets the fitted values, with the
capacitance scaled by 1.12 at the slow corner and 0.88 at the fast corner
as the finishing stage scales its SPEF, and the cut resistances of the
technology LEF (20 ohm for Via1 to Via4), which the extraction also uses.
The platform's 2 ohm cuts were a tenth of that.

The flow's own extraction uses the same rules file as the sign-off, and
the clock report on either SPEF gave the same figures on the routed base
(slow skew 1.262 ns, insertion 3.069 ns).

Not checked
-----------

The fit rests on one database. Its per-net term (0.68 fF and 205 ohm)
stands for pins and cuts and is not set anywhere. The placement estimate
(``set_wire_rc``) keeps the platform's single value for every layer.
