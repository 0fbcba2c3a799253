Runs
====

Each row is one run of the slice flow that decided something. Setup and hold
are the worst slacks at the slow corner, on estimated wires before routing and
on extracted parasitics after it. Overflow is that of the global route after
its repairs, and DRC counts the router's markers after detailed routing.
Area is that of the standard cells, taps and fill left out.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - slice, two transpose sets
     - placement
     - +3.5
     - 0
     - -0.1
     - not run
     - not run
     - 2,949
     - first flow, before this record
   * - slice, three sets, stock edges
     - global route
     - -65.5
     - -377.9
     - +14.1
     - 1,774
     - not run
     - 4,850
     - :doc:`slice_three_sets`
   * - slice, three sets, rows above the banks
     - final
     - +33.7
     - 0
     - +2.1
     - 3
     - 0
     - 4,612
     - :doc:`slice_three_sets`
