Top second layout pass: source registers, chains and the clock trunk
=====================================================================

The second pass puts the crossbar's source registers, the fill port at
mid-strip, the registered outputs and the reset copies of the RTL into the
layout, with the designed repeater chains and clock trunk derived in
*Conversano-SMF specification*, section "Second layout pass". Each layout
below was judged at global route, on the global routes' parasitics at SS and
FF, with the slices' views built from the RTL of ``13778a0``. None went on
to detailed routing until the last rows.

.. list-table:: Layouts at global route
   :header-rows: 1

   * - Layout
     - Setup WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow (tracks)
     - Worst path and cause
   * - first RTL of the pass, trunk, chains, no control fence
     - -580.2
     - -151.9
     - -204.1
     - 1,050
     - ``u_slice7`` raw bus into ``u_tap0``; the gated nets of the source
       registers were marked dont_touch with the chains and got no tree
       (slew 610 ps), so those registers came 200 ps late
   * - gated nets free, one leaf per channel balanced by its mean
     - -333.4
     - -49.6
     - -40.4
     - 1,050
     - ``u_xbar_source6`` into ``u_tap0`` with 135 ps of skew against it:
       the gates' branches came 100 to 200 ps after the channels' free
       registers; the control units had drifted 400 um east, so the
       register crossing missed by 201 ps
   * - leaves split into free registers and gates, every group balanced,
       control units fenced into the control strip
     - -5,267
     - -222.3
     - -68.9
     - 
     - the walker's adder to the step registers in channel 4: 500 um of
       wire without a repeater (slew 3.9 ns), now that the walker sat in
       the control strip
   * - every net across two slices or more chained
     - -520.2
     - -157.3
     - -170.8
     - 
     - ``u_xbar_source6`` into ``u_tap0``: the flop, moved to its bit's
       height after the scan chains were stitched, drove 32 fF of scan
       link (slew 416 ps); the reset copies' fence pattern matched nothing
   * - source bits placed before the scan stitch, reset copies fenced
     - -198.7
     - -21.4
     - -27.3
     - 390
     - the reset copy of ``u_slice7``, 7 hops from the synchronizer in the
       control strip; the walker's adders 4 hops from the step registers
       (-190); the crossbar's tap mux (255 ps for an AO32x1 and an OR3)
   * - issue units and the core synchronizer in channel 4, top glue in
       the control strip
     - -706.7
     - -192.4
     - -172.1
     - 959
     - the top's own glue cells, inverters between channel registers and
       slice pins, were dragged into the control strip, so pops and
       resets ran west and back east
   * - glue back out of the fence, step and pop registers and the core
       synchronizer in channel 3
     - -304.5
     - -110.3
     - -185.4
     - 321
     - the descriptor queue's count; the slices' clock pins spread over
       133 ps, because crowded rows had pushed trunk buffers 100 um off the
       trunk (``clock_trunk_pair1`` at the north edge)
   * - trunk and delay buffers fixed on the nearest free site
     - -201.3
     - -28.2
     - -18.8
     - 208
     - the descriptor queue and the barrier update in the control strip,
       through glue cells with 30 fF wires, and the tap's select; the
       slices' clock pins within 30 ps of each other
   * - the same, routed and repaired on extracted wires
     - -126.0 (repair's estimate)
     - -11.1
     - -19.7
     - 0 violations
     - 5,890 pins over their limits: the scan enable's tree had been
       chained like a point-to-point net, one repeater for up to 400 scan
       enables
   * - trees of more than 24 loads left out of the chains, routed and
       repaired
     - -94.8 (repair's estimate)
     - -6.0
     - -17.5
     - 0 violations
     - 120 pins over their limits; this layout went to sign-off

The trunk of the designed clock distribution is within 30 ps at the slices'
clock pins on global routes, and all register groups within 10 ps of each
other on placement estimates, at a latency of about 780 ps at SS. The
figures of the sign-off run are in record "Top sign-off of the second layout
pass".
