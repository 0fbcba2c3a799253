Top third layout pass: tap bits, extraction and the last repair
================================================================

The second pass's sign-off (record "Top sign-off of the second layout pass")
left the crossbar 167 ps short at SS, hold 36 ps short at FF on the read
data into the source registers, and 184 pins over the slew limit. The causes
and their fixes are derived in *Conversano-SMF specification*, section
"Third layout pass". Each layout below went from placement to GDS with
``make top-handoff`` (eight pinned threads) and was judged by sign-off's
slack and electrical checks alone
(``signoff run signoff/smf_top.toml --only slack,electrical``), which time
the routed top with sign-off's own extraction. None of these is a sign-off
run.

.. list-table:: Layouts of the pass, sign-off's slack and electrical checks
   :header-rows: 1

   * - Layout
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Slew
     - Worst path and cause
   * - tap bits on their registers, unchained nets free (``5d62d6d``)
     - -147.4 (46 endpoints)
     - -12.2 (224)
     - 5 pins, worst 407 ps
     - ``scan_in[6]`` into ``u_slice6`` in mode func; the crossbar's worst
       -50.8 ps into ``u_tap0``, six hops; the flow had read the crossbar
       about 50 ps faster, since its extraction gave the vias no resistance
   * - vias' resistance in the flow, end taps 60 ps later, ``scan_in``
       timed in mode shift (``a940c92``)
     - -48.8 (26)
     - -3.9 (40)
     - 2 pins, worst 401 ps
     - the walker's step command into ``u_slice0``; a gate in the south
       edge row under ``u_slice0`` hung on the repeater of channel 2
   * - edge-row loads on the nearer channel's repeater, repair margins
       raised
     - -38.4 (17)
     - -11.2 (215)
     - pass
     - ``u_xbar_source7`` into ``u_tap0``; the router's repair read
       +43 ps and +8.7 ps where sign-off read -38 and -11
   * - a repair round on parasitics extracted by OpenROAD from the routed
       DEF (one round, tried by hand)
     - -8.7 (2)
     - -0.9 (1)
     - pass
     - hold on a scan link hung on a chained net, which repair could not
       pad
   * - two such rounds in the flow, scan links on chains padded
     - -52.7 (6)
     - +3.1
     - pass
     - a hold buffer on ``u_tap0``'s D net for a near source's hold delayed
       the far sources by 100 ps
   * - taps' D nets kept from hold repair in the routed repair and the round
     - +1.6
     - +3.1
     - 11 pins at FF, worst 327 ps
     - the scan enable into ``u_tap0``
   * - limits repaired in the round
     - -28.3 (5)
     - +3.0
     - 2 pins, worst 322 ps
     - hold buffers from the tree's stage on ``u_tap7``'s D nets (three,
       240 ps)
   * - taps' D nets kept from hold repair at the tree's stage too, three
       rounds
     - -2.5 (2)
     - -8.1 (3)
     - 2 pins, worst 329 ps
     - the last hop of a chain into ``u_tap0``, which repair may not
       buffer; ``fill_valid`` into ``u_fill``
   * - slew and load repaired with the chains' nets released, hold margin
       10 ps
     - not judged
     - not judged
     - not judged
     - 9,457 hold buffers; the route kept 227 markers over ``u_slice0``
   * - hold margin 3 ps again, constraints read again on the extracted
       parasitics in each round, routing called again on markers left
     - +0.008
     - +3.1
     - 7 pins, worst 357 ps
     - rerouted chain hops into ``u_tap0`` went round congestion over
       ``u_slice0`` (a 127 um hop routed as about 230 um)
   * - a fourth round for slew and load alone, 10% margin (by hand, then
       by the flow at ``b2e71f8`` with the same result)
     - +0.01
     - +3.1
     - 3 pins, worst 356 ps
     - two of the same detoured hops, one a repair's own net
   * - the same with a 30% margin (by hand)
     - -78.8 (20)
     - +2.4
     - not judged
     - 278 nets buffered, which cost the crossbar's end taps their margin

The layout of ``b2e71f8`` went to the whole sign-off run (record "Sign-off
of the third layout pass"): setup +0.01 ps at SS and hold +3.1 ps at FF in
both modes, the three slew pins open. The last repair rounds are sensitive:
between the rows above, changes that touched few nets moved the crossbar's
end taps by up to 30 ps either way. The flow's rebuild at ``b2e71f8``, at
eight threads, gave the same figures as the round run by hand. The three
slew pins were left: a wider margin buffered 278 nets and cost the end taps
79 ps.
