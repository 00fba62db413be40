.. ===========================================================================
.. README.rst
.. Table of DSU runs
.. ===========================================================================

==========
DSU runs
==========

Each run that decided something has a record in this folder. The table
gives the stage each reached and its main figures. Timing is at ss 1.60 V
100 C with 5% OCV and 0.4 ns setup uncertainty, on placement parasitics
and ideal clocks; a dash is a figure the run did not produce.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 9 9 8 9 6 12 12

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Record
   * - Sized mapping, F = 8
     - d5d1dc3
     - Synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 140,993
     - synthesis_mapping
   * - ``mixed8`` to ``mixed12``
     - d5d1dc3
     - Synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 98,499 to 119,867
     - synthesis_mapping
   * - CI, F = 10, timing-driven
     - d5d1dc3
     - Global placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - 109,216
     - ci_runtime
   * - CI, F = 8
     - 7fc3535
     - Global placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - 98,499
     - ci_runtime
   * - F10 placement
     - d5d1dc3
     - Detailed placement
     - -1.701
     - -24.24
     - +0.58
     - 114 (trial route)
     - \-
     - 109,216
     - placed_timing
   * - F8 placement
     - 0ebaf14
     - Detailed placement
     - -0.510
     - -11.99
     - +0.58
     - \-
     - \-
     - 98,499
     - placed_timing
   * - Function check
     - efac91f
     - RTL simulation
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutant_survivors

The trial global route of the F10 placement overflowed in 107 cells, 88 of
them over the delta E pipeline's T-weight table (``u_de2000/u_tw``). No
run has reached the clock tree, routing or extraction yet.
