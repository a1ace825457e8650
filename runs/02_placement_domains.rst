Placement of the always-on paths
================================

Run: the trial netlist through the floorplan and placement with the
constraint fixes of the first run, first without and then with timing repair.

Without repair the worst path was the asynchronous ``rst_n`` to the east
clamps, 1,351 ps late: repair had strung ``BUFx3`` cells 200 um apart along
the south band, each driving 60 fF. With setup repair after placement the
worst path became the east handshake enable, still 201 ps late, because its
register had been placed in the west strip beside the rest of the controller:

::

  u_aon/u_power_ctrl.handshake_open_east$_SDFF_PP0_/CLK ... 0.0
  u_clamp_east/u_hs_dec_valid/u_and/Y (AND2x4_ASAP7_75t_SL)  471.7
  dec_valid (out)                                            589.5
  data required time                                         388.7
  slack (VIOLATED)                                          -200.8

The core reset fanned out from one register in the west strip to every
control flop of the core, 830 ps to the output packer at the east end.

Fixes: the floorplan puts the east clamp bank and the east handshake register
in an inclusive region over the east strip, beside the decoded-stream pins;
the core gets a reset register per unit (RTL); the polynomials are
registered in the core (RTL).

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
   * - no repair
     - -1350.6
     - -28347
   * - setup repair, east register in the west
     - -200.8
     - -702
   * - with the grid and the east region
     - -28.1
     - -96
