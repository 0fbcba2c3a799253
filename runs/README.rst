Runs
====

Each row is one run of the slice or top flow that decided something. Setup
is the worst slack at the slow corner and hold the worst at the fast corner,
on estimated wires before routing and on extracted parasitics after it. Overflow is that of the global route after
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
     - Slice with three transpose sets
   * - slice, three sets, rows above the banks
     - final
     - +33.7
     - 0
     - +2.1
     - 3
     - 0
     - 4,612
     - Slice with three transpose sets
   * - top, slew repair only at placement
     - placement
     - -503
     - -563,557
     - not judged
     - not run
     - not run
     - 5,026
     - Top placement without buffering in global placement
   * - top, timing repair at placement, command registers in the middle
     - placement
     - -19.9
     - -148.6
     - not judged
     - not run
     - not run
     - 7,320
     - Top placement timing
   * - top, clock tree without data-path timing, first global route
     - clock tree (global route fails)
     - -21.9
     - -1,342.9
     - +6.4
     - 634,086
     - not run
     - 7,186
     - Top clock tree and first global route
   * - top, M6 and M7 at 0.10, edge bands blocked
     - clock tree (global route fails)
     - -120.9
     - -12,309.7
     - -88.5
     - 112,388
     - not run
     - 7,603
     - Top global route: M6 capacity and the edge bands
   * - top, M6 and M7 at 0.10, edge bands blocked but under ``u_slice0``
     - placement (M6 budget fails)
     - -180.0
     - -47,672.0
     - not judged
     - not run
     - not run
     - 7,640
     - Top global route: M6 capacity and the edge bands
   * - top, M6 and M7 at 0.10
     - clock tree (global route fails)
     - -54.4
     - -3,174.2
     - -44.8
     - 159,907
     - not run
     - 8,218
     - Top global route: M6 capacity and the edge bands
   * - slice, whole sign-off at ``d3ef6a7``
     - SIGNOFF PASS
     - +33.7
     - 0
     - +2.1
     - 3
     - 0
     - 4,612
     - Slice sign-off
   * - top, whole sign-off on the clock-tree database at ``fa41818``
     - SIGNOFF FAIL (no routed layout)
     - not extracted
     - not extracted
     - not extracted
     - 634,086
     - no GDS
     - 7,186
     - Top sign-off on the clock-tree database
   * - top, slice pins spread, crosstalk repair off
     - global route
     - +0.2 (after the tree)
     - 0
     - +5.0
     - 562
     - not run
     - not recorded
     - Top global route: spread crossbar pins and repeaters in the channels
   * - top, one repeater per channel, no repair at global route
     - detailed route (0 violations)
     - -391.1 (extracted, sign-off ``--only slack``)
     - -100,000
     - -18.3 (extracted)
     - 433
     - 0
     - 8,344
     - Top global route: spread crossbar pins and repeaters in the channels
   * - top, repeaters locked in their channels, routed repair
     - final (GDS)
     - -322.3 (extracted, sign-off ``--only slack``)
     - -33,430
     - +3.9 (extracted)
     - 433
     - 0
     - not recorded
     - Top global route: spread crossbar pins and repeaters in the channels
   * - slice, whole sign-off at ``1edb425``
     - SIGNOFF PASS
     - +44.5
     - 0
     - +1.4
     - 146, all within free tracks
     - 0
     - 4,709
     - Sign-off of both levels after the first routed top
   * - top, whole sign-off at ``4406641``
     - SIGNOFF FAIL (DRC; setup, slew and IR open)
     - -353.5
     - -28,620
     - -1.5
     - 193, all within free tracks
     - 0 (router); 2,073 deck markers in 4 rules
     - 8,348
     - Sign-off of both levels after the first routed top
   * - slice, supply bar ends of the macros off the M5 stripes, at ``9a9c4e2``
     - final; sign-off ``--only drc`` (16 seeds before, 4 after) and ``--only timing`` pass
     - +38.6
     - 0
     - +1.1
     - 120, all within free tracks
     - 0 (router); no deck rule beyond stock; M4.W.3 and M4.S.2 in the top's view 0 (614 and 68 before)
     - 4,626
     - Slice DRC at the macros' supply bars
   * - slice ECO on the base of ``355681b``, first patch (count compare in the grant)
     - final
     - -277.0 (extracted)
     - not taken
     - -1.0 (extracted)
     - not run (incremental)
     - 0
     - not recorded
     - ECO revision: first layout pass on the routed base
   * - slice ECO on the base of ``355681b``
     - final; sign-off by groups passes all but the die-area goal, as the base
     - +45.1
     - 0
     - +1.4
     - not run (incremental)
     - 0
     - 4,712
     - ECO revision: first layout pass on the routed base
   * - top ECO on the base of ``355681b``, first patch (gate on the reset register)
     - final
     - -404.4 (extracted)
     - not taken
     - +5.2 (extracted)
     - not run (incremental)
     - 0
     - not recorded
     - ECO revision: first layout pass on the routed base
   * - top ECO on the base of ``355681b``
     - final; sign-off ``--only`` frozen passes, slack and electrical miss as the base
     - -351.3
     - -28,490
     - -0.7
     - not run (incremental)
     - 0
     - 8,355
     - ECO revision: first layout pass on the routed base
   * - top, second layout pass, trunk and delay buffers fixed, at global route
     - global route
     - -201.3
     - -28,168
     - -18.8
     - 208, all within free tracks
     - not run
     - 8,257
     - Top second layout pass: source registers, chains and the clock trunk
   * - top, second layout pass, chains without trees of many loads, routed and repaired
     - final
     - -94.8 (repair's estimate)
     - -6,000
     - -17.5 (repair's estimate)
     - 0
     - 0 (router)
     - 8,941
     - Top second layout pass: source registers, chains and the clock trunk
   * - slice, whole sign-off at ``3f382f9``
     - SIGNOFF FAIL (die-area goal alone)
     - +40.5
     - 0
     - +3.4
     - within free tracks
     - 0 (router); no deck rule beyond stock
     - 4,638
     - Top sign-off of the second layout pass
   * - top, whole sign-off at ``3f382f9``
     - SIGNOFF FAIL (slack, electrical open; stale pending rows of IR and DRC)
     - -166.6
     - -21,150
     - -36.0
     - 208, all within free tracks
     - 0 (router); no deck rule beyond stock in 471 windows
     - 8,941
     - Top sign-off of the second layout pass
   * - top, grid with bump columns every 20 um and short stacks, grid of ``c745b7a`` on the ``2b4d27d`` design
     - final; sign-off ``--only ir`` 1.77% and 1.74%, ``--only drc`` no marker of the grid
     - not signed off
     - not signed off
     - not signed off
     - 34, all within free tracks
     - 0 (router); M4.W.3 1,197 and M4.S.2 20, in the slices
     - 8,534
     - Top power grid: IR drop and the stacks' DRC
   * - top, third pass: tap bits on their registers, vias' resistance,
       end taps 60 ps later, repair rounds on OpenROAD's extraction
       (``b2e71f8``)
     - final; whole sign-off SIGNOFF OPEN (electrical, levels)
     - +0.01
     - 0
     - +3.1
     - 17, all within free tracks
     - 0 (router); no deck rule beyond stock in 471 windows
     - 9,955
     - * Top third layout pass: tap bits, extraction and the last repair
       * Sign-off of the third layout pass
   * - slice, whole sign-off at ``efff0b7`` (layout of ``3f382f9``)
     - SIGNOFF OPEN (die-area goal alone)
     - +40.5
     - 0
     - +3.4
     - within free tracks
     - 0 (router); no deck rule beyond stock
     - 4,638
     - Sign-off of the third layout pass
   * - top, fourth pass: a fifth routed round that routes the detoured
       slew misses again (``a0c66d1``)
     - final; whole sign-off SIGNOFF OPEN (levels alone)
     - +0.6
     - 0
     - +3.1
     - 17, all within free tracks
     - 0 (router); no deck rule beyond stock in 471 windows
     - 9,955
     - Fourth layout pass: detoured hops and the ECO's placement
   * - ECO slice, fourth pass: new cells settled among their peers, hold
       checked at the new flops' scan inputs (``2a73d76``)
     - final; whole sign-off SIGNOFF OPEN (die-area goal alone)
     - +38.9
     - 0
     - +3.4
     - not run (incremental route)
     - 0 (router); no deck rule beyond stock
     - 4,641
     - Fourth layout pass: detoured hops and the ECO's placement
   * - ECO top, fourth pass: new cells in their peers' fence, repair
       margins, base cells held in place, detours routed again
       (``9999d6c``)
     - final; whole sign-off SIGNOFF OPEN (levels alone)
     - +0.7
     - 0
     - +3.1
     - not run (incremental route)
     - 0 (router); no deck rule beyond stock in 471 windows
     - 9,964
     - Fourth layout pass: detoured hops and the ECO's placement
   * - top, fifth pass: the tree balanced on global routes, hold buffers
       taken off paths that miss setup (``af1286b``)
     - final; whole sign-off SIGNOFF OPEN (levels alone)
     - +5.6
     - 0
     - +3.0
     - 80, all within free tracks
     - 0 (router); no deck rule beyond stock in 471 windows
     - 9,590
     - Fifth layout pass: the clock tree balanced on global routes
   * - ECO top, fifth pass: new loads on short-slack base nets behind a
       buffer, lengthened base nets routed again (``ae90ee7``)
     - final; whole sign-off SIGNOFF OPEN (levels alone)
     - +5.7
     - 0
     - +3.1
     - not run (incremental route)
     - 0 (router); no deck rule beyond stock in 471 windows
     - 9,597
     - Fifth layout pass: the clock tree balanced on global routes
   * - ECO slice, fifth pass: laid out again by the fifth pass's ECO stage,
       the fourth pass's DEF byte for byte (``ae90ee7``)
     - final; whole sign-off SIGNOFF OPEN (die-area goal alone)
     - +38.9
     - 0
     - +3.4
     - not run (incremental route)
     - 0 (router); no deck rule beyond stock
     - 4,641
     - Fifth layout pass: the clock tree balanced on global routes
   * - release 1.0: one ``make signoff`` from a clean clone, both levels of
       both revisions (``b1e1d22``); the top's row, with the layouts byte
       for byte the fifth pass's
     - final; all four whole runs SIGNOFF OPEN (the slices' die-area goal,
       the tops' levels)
     - +5.6 (ECO +5.7)
     - 0
     - +3.0 (ECO +3.1)
     - as the fifth pass
     - 0 (router); no deck rule beyond stock in 471 windows
     - 9,590
     - Release 1.0: one make signoff from a clean checkout
   * - release 1.1: one ``make signoff`` from a clean clone (``cac6b15``),
       GDS written without dates; the top's row, every recorded figure
       release 1.0's
     - final; all four whole runs SIGNOFF OPEN (the slices' die-area goal,
       the tops' levels)
     - +5.6 (ECO +5.7)
     - 0
     - +3.0 (ECO +3.1)
     - as the fifth pass
     - 0 (router); no deck rule beyond stock in 471 windows, and in 471
       more of seed 5
     - 9,590
     - Release 1.1: the release run again, with GDS written without dates
   * - top laid out again for the mended register crossing, after the timing ECO stage
     - final
     - -1.3
     - -1.3
     - +1.3
     - 0
     - 0
     - not measured
     - Register crossing mended: the top laid out again
   * - top laid out again for the crossing's APB-reset mend, after the timing ECO stage
     - final
     - +0.6
     - 0
     - +3.5
     - 0
     - 0
     - 9,867
     - Register crossing across APB resets: the top laid out again
   * - the same with a clock ECO on the crossbar copies in channel 7 (not kept)
     - final
     - -1.1
     - -1.1
     - +3.7
     - 0
     - 0
     - not measured
     - Register crossing across APB resets: the top laid out again
   * - the same layout with the flavour ECO: 13 RVT clock delay buffers, 4 SLVT cells on the decode's inputs
     - final
     - +19.3
     - 0
     - +3.7
     - 0
     - 0
     - 9,867
     - Flavour ECO on the top: flat timing and port-register skew
