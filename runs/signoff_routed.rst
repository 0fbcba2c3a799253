Sign-off of both levels after the first routed top
===================================================

Both levels were built from commit ``1edb425`` (slice) and ``4406641`` (top)
with ``THREADS=8`` on eight pinned cores, and each whole ``signoff run``
was made with ``--record``, one after the other, on the layouts and views
of those builds.

Slice
-----

The slice's pins now run over its whole edge height, its M5 stripes are
0.408 um wide every 2.16 um per net, its IR check is fed only at the top's
drop straps, and a port buffer is put back wherever placement removed one.
The first whole run on this slice failed ``electrical`` on one item::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: fill_cmd_row[7]

With ``flow/slice/port_buffers.tcl`` the next run passed::

   PASS  electrical   13 of 13 items passed, 587 s
   PASS  ir           2 of 2 items passed, 1675 s
   PASS  drc          3 of 3 items passed, 1828 s
   SIGNOFF PASS smf_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``d3ef6a7``
     - ``1edb425``
   * - setup at SS (ps)
     - +33.7
     - +44.5
   * - hold at FF (ps)
     - +2.1
     - +1.4
   * - static IR drop
     - 0.447%, pins fed along their length
     - 0.393%, fed at the 20 drop straps
   * - power (mW, macros counted twice)
     - 74.9
     - 75.6
   * - cell area (um2)
     - 4,612
     - 4,709

Top
---

The top's first whole run on a routed layout. Every check that reads the
layout, its GDS or its parasitics now runs. The lines of the report::

   PASS  routing      6 of 6 items passed, 765 s
   PASS  parasitics   3 of 3 items passed, 300 s
   PASS  power        4 of 4 items passed, 655 s
   OPEN  slack        34 of 42 items passed, 301 s
     fail setup/func/SS: -0.35351 ns (at least 0), fill_mask[4] to u_fill/mirror[4][1]$_DFFE_PP_/D; 522 of 10006 endpoints miss, by 28.62 ns in all
     fail output_setup/func/SS: -0.24292 ns (at least 0), u_reset/core_reset_n$_DFF_P_/QN to opa_valid; 16 of 2116 endpoints miss, by 2.072 ns in all
     fail hold/func/FF: -0.001504 ns (at least 0), fill_data[588] to u_slice4/fill_data[76]; 31 of 10002 endpoints miss, by 0.0165 ns in all
   OPEN  electrical   7 of 13 items passed, 301 s
     fail slew/func/SS: 44 pins over; worst u_slice3/step_b_row[1] 0.3921 ns (at most 0.3197)
   OPEN  ir           0 of 2 items passed, 891 s
     fail drop/VDD: 3.2586 % (at most 2.5), 22.8 mV at clkbuf_leaf_86_core_clk (271.296, 87.75)
     fail drop/VSS: 3.3433 % (at most 2.5), 23.4 mV at clkbuf_leaf_86_core_clk (271.296, 88.02)
   PASS  lvs          7 of 7 items passed, 1303 s
   FAIL  drc          3 of 7 items passed, 3792 s
     fail rule/M4.S.2: 12 of 'Min. horizontal spacing between M4 : 40nm' at (44.32, 188.27) in smf_top and 11 more
     fail rule/M4.W.3: 1208 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (158.38, 39.17) and 1207 more
     fail rule/M6.W.2: 711 of 'Max. vertical width of M6 : 640nm' at (792.92, 31.09), (795.08, 31.09) and 709 more
     fail rule/V7.M7.EN.1: 142 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (276.68, 145.06) and 141 more
     note: the deck ran on 471 of the die's 2354 windows; --seed draws others
   SIGNOFF FAIL smf_top (not signed off): 25 passed; failed: drc; open: ir, slack, electrical

Failures by class, with the figures of this run:

.. list-table::
   :header-rows: 1

   * - Class
     - Failures
     - Worst
   * - setup
     - 522 endpoints at SS (-28.6 ns in all), of which 397 are crossbar taps;
       16 output ports
     - -353.5 ps, ``fill_mask[4]`` to ``u_fill/mirror[4][1]``; crossbar
       -198 ps; outputs -242.9 ps from the top's reset register
   * - hold
     - 31 endpoints at FF
     - -1.5 ps, ``fill_data`` inputs to ``u_slice4``
   * - electrical
     - 44 pins over the slew limit at SS
     - 392 ps against 320 ps, the walker's broadcast into ``u_slice3``
   * - routing
     - none
     - 0 router violations, no open or short
   * - IR
     - both supplies
     - 3.34% on VSS (23.4 mV) against 2.5%
   * - DRC
     - 4 rules beyond a stock block's, 2,073 markers in the 471 windows drawn
     - M6.W.2 and V7.M7.EN.1 at the top's M5-to-M8 via stacks in the
       channels, every 2.16 um under the M8 straps; M4.W.3 in the slices'
       pin columns; M4.S.2 beside ``u_bank0``'s pins
   * - LVS
     - none
     - traced to the cells' pins (no deck for ASAP7)

The M6 and V7 markers come from the top's grid: each stack from the
channels' M5 stripes to an M8 strap 2 um wide lands an M6 pad as tall as the
strap, over the 640 nm that M6 allows across its direction. The M4 markers
lie inside the slice instances, in the column that carries the spread pins
beside the macros and at a bank's pins. The slice's own whole run passed DRC
because its sampled windows missed them. Both need layout changes that
were not made in this run. Flat timing and the port-register skew across
the levels read both levels' sign-off parasitics and fail, because 46
drivers are left without parasitics; where annotated, flat setup is
-363.3 ps at SS and hold -19.7 ps at FF.


A first whole run of the top on this layout was stopped during DRC, after
it had shown that the old pending rows of routing, LVS, parasitics,
corners, clocks, SDC, constrained, exceptions and power now fail the run,
since their checks pass ("nothing fails under the pending row"). The rows
were removed and the run repeated with more cores.
