Sign-off of the third layout pass
=================================

These are the whole sign-off runs of the four configurations after the third
layout pass (record "Top third layout pass: tap bits, extraction and the
last repair"), and the project's own checks on them. The base slice's layout
is the one built at ``3f382f9``; the pass changed only its hand-off views
(the vias' resistance in their extraction).

.. list-table:: Whole runs
   :header-rows: 1

   * - Configuration
     - Commit
     - Verdict
     - Open
   * - ``smf_slice``
     - ``efff0b7``
     - SIGNOFF OPEN, 27 passed
     - goals: die area 24,121.15 um2 against the locked 24,121
   * - ``smf_top``
     - ``b2e71f8`` (run at ``a0d903d``, which adds the crossing entry
       below)
     - SIGNOFF OPEN, 27 passed
     - electrical (3 pins over the slew limit), levels (the slice's
       verdict)
   * - ``smf_slice-eco``
     - ``a96e054``
     - SIGNOFF FAIL on goals alone, 28 passed; OPEN with the pending row
       added at ``8655f95``
     - goals, as the base slice's
   * - ``smf_top-eco``
     - ``6af3035``
     - see below
     - slack, electrical, clocks, levels

Top, base revision
------------------

Setup and hold pass at every corner in both modes, with DRC, LVS, IR drop,
routing, equivalence, bench, coverage, mutants and the clock checks::

   PASS  slack        42 of 42 items passed, 217 s
   PASS  ir           2 of 2 items passed, 701 s
   PASS  lvs          7 of 7 items passed, 831 s
   PASS  drc          3 of 3 items passed, 2412 s
           note: the deck ran on 471 of the die's 2354 windows; --seed draws others
   OPEN  electrical   7 of 13 items passed, 216 s
           fail slew/func/SS: 3 pins over; worst load_slew157294/A 0.3562 ns (at most 0.32), load_slew161246/A 0.3435 ns (at most 0.32)
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF OPEN smf_top (not signed off): 27 passed; open: electrical, levels

The recorded figures: setup +0.01 ps at SS, hold +3.1 ps at FF, 34,788
timed endpoints, 65,120 placed cells (22,617 synthesized), 9,955 um2 of
cells, 2.66 m of wire, 0 router and 0 DRC violations beyond a stock
block's rules, IR drop 1.76% (12.3 mV), clock latency 824 ps at SS.

A first whole run of the same layout failed the crossing check, since
``scan_in``, timed in mode shift alone since this pass, became an untimed
input into the slices' chains in mode func::

   FAIL  crossings    7 of 8 items passed, 83 s
           fail unlisted/func: 8 crossings with no [[crossing]] entry: scan_in[7] (asynchronous) to u_slice7.scan_in[0] (core_clk).

The configuration now lists it as static in mode func, with its reason, and
the run above passes the check (9 of 9 items).

Own checks, base revision
-------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - scan shift
     - pass
     - slice: 4 chains of 2,071 flops; top: 8 x 8,284, 5,677 and 54
   * - four-state reset
     - pass
     - RTL, synthesized and routed netlists
   * - SLVT share
     - pass
     - 0% at both levels
   * - strip utilization and pins
     - pass
     - 90.7%, every pin on its place
   * - slice floorplan
     - pass
     - 47.2% at placement
   * - flat timing
     - fail
     - setup misses by under 0.005 ps on one crossbar path into
       ``u_tap0``, which the top's run passes by 0.01 ps; hold +1.2 ps
   * - clock skew
     - fail
     - 92 registers of the top's port paths at up to 49.8 ps and 27 of the
       walker broadcast at up to 52.1 ps at SS, 44 crossbar registers at up
       to 54.1 ps at FF, against 47.2 ps

ECO revision
------------

The slice's ECO passes every check but the outline goal that it shares with
the base: setup +26.0 ps, hold +3.4 ps, 51 cells added and 10 removed
(0.21% of 24,492), frozen placement, clock tree and pins kept, and its
netlist proved equal to the patched RTL. Its scan shift (chain 3 now 2,074
flops), four-state reset check and SLVT share pass.

The top's ECO adds 136 cells and removes 7 (0.21% of 65,128), and is
proved equal to the patched RTL in two steps (RTL to the ECO synthesis, then
register by register to the ECO netlist). Its scan shift, four-state reset
check and SLVT share pass; flat timing misses setup by 55.6 ps on the same
path as below, and the clock skew check finds the base's groups. A first
whole run at ``a0d903d`` passed 26 checks, DRC, LVS, IR drop, frozen,
equivalence and bench among them, and failed the clock check::

   FAIL  clocks       14 of 16 items passed, 962 s
           fail slew/func/TT: 76.624 ps (at most 60), u_apb/request_data[6]$_DFFE_PP_/CLK; 2 of 5737 pins over

Its configuration still held the bump points of the grid before the last
change, so its IR drop (1.12% and 1.23%) did not describe the layout; it now
takes the base's, and the run was made again at ``6af3035``. Sign-off's
slack and electrical checks on the ECO top found::

   fail setup/func/SS: -0.052095 ns (at least 0), u_apb/request_index[0]$_DFFE_PP_/QN to u_regs/response[6]$_DFFE_PP_/D; 5 of 15278 endpoints miss
   fail slew/func/SS: 37 pins over; worst eco_cell_3/B2 0.3789 ns (at most 0.32), eco_cell_12/B1 0.3771 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_wdata[6]

ECO 2's cells went into the control strip beside ``u_regs``, which has no
free site near it, and the legalizer put some of them up to 97 um away. The
ECO stage repairs on estimated wires with every base cell held, so the
inverter after ``u_apb/request_index[0]``, which now drives the new cells
too, kept its size. ``apb_wdata[6]``, unread in the base, reaches its new
flop without a port buffer. None of these was repaired in this pass.

The run at ``6af3035`` ends SIGNOFF OPEN, 26 checks passed (DRC in 471
windows, LVS, frozen, equivalence, bench, coverage, mutants, routing), with
slack, clocks, electrical and levels open as listed. Its IR drop (0.97% on
VDD and 1.04% on VSS) left out the slices' own power::

   PASS  power        4 of 4 items passed, 475 s
           note: the power of smf_slice is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

The ECO slice's report that the configuration names is of an earlier build
of the same layout, whose DEF is the same but whose GDS was written again,
so sign-off did not take its power (75.3 mW a slice, against 0 here). The
base top's 1.76% with the same grid and slices is the better estimate; a
run of the ECO slice on the current GDS, then of the top, would give the
figure. That was not done.
