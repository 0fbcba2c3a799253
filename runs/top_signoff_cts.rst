Top sign-off on the clock-tree database
=======================================

The top has no routed database, so its whole sign-off run was made on the
clock-tree DEF of commit ``fa41818`` (``signoff run signoff/smf_top.toml -D
layout=snapshot_4_cts``, a copy of ``4_cts.def``), to record what passes before
routing and what waits for it. It ended::

   SIGNOFF FAIL smf_top (not signed off): 14 passed; failed: structure, grid,
   routing, power, ir, drc, lvs, corners, parasitics, slack, clocks,
   electrical, sdc, constrained, exceptions, record

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
     - Cause
   * - lock, design, bench, coverage, mutants, gatesim, rtl, equiv, size,
       crossings, placement, macros, levels, goals
     - pass
     - the bench gives 2.00 operand rows per cycle against the goal of 2.0;
       all levels hold 129,227 cells (17,170 synthesized at the top)
   * - parasitics, corners, slack, clocks, electrical, sdc, constrained,
       exceptions, power, ir
     - error
     - "extraction found no routed net"
   * - drc, lvs
     - error
     - no GDS of the top
   * - routing
     - fail
     - 53,027 of 53,115 signal nets open
   * - structure
     - fail
     - 42 unread inputs: ``apb_wdata[31:6]`` and the descriptor bits that no
       kind uses, now listed under ``[[allow]]`` with their reason
   * - grid
     - fail
     - 8 supply pins of the chain 8 and 9 scan port buffers are on no supply
       net, because the stitch adds the buffers after the last global
       connection
   * - record
     - error
     - no row for the top in ``runs/signoff.csv``

The structure miss is closed in the configuration. The grid miss needs a
global connection after the scan stitch. Every other miss waits for a routed
top and stands in ``signoff/pending``.

After both fixes, a run of the structure and grid checks on the rebuilt
clock-tree database of commit ``b8d757b`` (``--only grid,structure``) passed
every item of both checks. Its only miss was the pending row of the mended
grid item, which is now removed.
