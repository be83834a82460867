Runs
=====

One row a run that decided something. WNS and TNS are setup slack at SS in
mode ``func``, in ps. Placement rows have ideal clocks and placement
parasitics; the back-end rows are the flow's own figures after the final
extraction, and the sign-off rows are the ``signoff`` command's. Area is the
flow's design area (cells and macros). The record of each run is in the file
named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-64-48
     - 9b56a6c
     - synthesis
     - -131, -128
     - -24,863, -20,108
     -
     -
     -
     - 23,376, 20,829
     - ``first_synthesis.rst``
   * - place-1
     - 2b3fef0
     - placement
     - -91.7
     - -778
     -
     -
     -
     -
     - ``placement.rst``
   * - place-2
     - 29df397
     - placement
     - -47.5
     - -255
     -
     -
     -
     -
     - ``placement.rst``
   * - place-3
     - 940766c
     - placement
     - -127.8
     - -18,666
     -
     -
     -
     -
     - ``placement.rst``
   * - place-4
     - dbaa09f
     - placement
     - -105.5
     - -749
     -
     -
     -
     -
     - ``placement.rst``
   * - place-5
     - ca024b4
     - placement
     - -40.0
     - -204
     -
     -
     -
     - 21,613 (46.0%)
     - ``placement.rst``
   * - route-1
     - 90e96c6
     - GDS
     - +22.9
     - 0
     - +3.7
     - 16 (global), 0 after detailed
     - 0
     - 24,205
     - ``route_signoff.rst``
   * - signoff-1
     - 90e96c6
     - whole sign-off on route-1
     - +33.6
     - 0
     - +2.1
     -
     - 0 (deck)
     -
     - ``route_signoff.rst``
   * - route-2
     - 7c70959
     - GDS
     - +23.1
     - 0
     - +4.4
     - 18 (global), 0 after detailed
     - 0
     - 24,130
     - ``route_signoff.rst``
