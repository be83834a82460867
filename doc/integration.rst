Integration notes
=================

``pgd_top`` is a hard macro for the modem top. This page gives what the top
needs to place it, route over it, power it and time it. The ports and their
behaviour are in ``doc/interface.rst``.

Outline and pins
----------------

The die is 276.642 x 173.340 um, with the core 1.08 um inside it on every
side (core 274.482 x 171.180 um, frozen at RTL freeze). Signal pins are on
M4 at the die edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``clk``, ``rst_n``, ``fe_re_*``, ``fe_corr_*``, ``llr_*``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out`` (208 pins)
   * - east
     - ``dec_*``, ``pclk``, ``presetn``, ``apb_*`` (159 pins)

Routing over the block
----------------------

The block routes signals on M1 to M7 and keeps ten vertical bands of M7 free
for the top's front-end buses. The bands are routing blockages in the
block's LEF. They hold 1,450 of the 4,323 M7 tracks (33.5%), evenly spaced
at a pitch of 27.664 um, and run the full die height. ``flow/bands.tcl``
writes this list with every layout.

.. list-table::
   :header-rows: 1

   * - Band
     - x1 (um)
     - x2 (um)
   * - 1
     - 9.136
     - 18.416
   * - 2
     - 36.848
     - 46.128
   * - 3
     - 64.496
     - 73.776
   * - 4
     - 92.144
     - 101.424
   * - 5
     - 119.792
     - 129.072
   * - 6
     - 147.504
     - 156.784
   * - 7
     - 175.152
     - 184.432
   * - 8
     - 202.800
     - 212.080
   * - 9
     - 230.448
     - 239.728
   * - 10
     - 258.160
     - 267.440

Power
-----

VDD and VSS come in on M9 straps (1.6 um wide, 21.6 um pitch), which are the
block's power pins. M8 straps run under them, and M7 straps between the
bands connect M8 to the M5 and M6 straps of the core grid. The top must
connect every M9 strap. Static drop is judged with the stated SRAM power
(1.5 mW a large macro, 0.3 mW for the 64x28) on top of the macros' own
Liberty power, against 2% a rail for this level. The top's own drop adds to
it.

Clocks and resets
-----------------

``clk`` and ``pclk`` each have their own tree inside the block, rooted at
the pin. The mean arrival at the port registers, which the port budgets
count from, is given in the sign-off record of the release run in ``runs/``.
``rst_n`` and ``presetn`` are asynchronous at the pins and synchronised
inside, and each must stay low for at least 40 ns with both clocks running.

Port timing
-----------

Port budgets are counted from the mean clock arrival at the port registers:
380 ps for ``fe_*`` and ``llr_*``, 520 ps for ``dec_*`` and 5 ns for
``apb_*`` in mode ``func``, and 5 ns for every port in ``shift``. Every
input is registered next to its pin and every output comes from a register.

Hand-off views
--------------

``make views`` writes into ``build/back/views``: the GDS, the LEF, Liberty
timing models for SS and FF (each written in a session with that corner
alone, from constraints without the driving cell), the routed netlist, the
SPEF and the constraints of both modes.
