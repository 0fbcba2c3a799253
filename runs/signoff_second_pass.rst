Top sign-off of the second layout pass
======================================

Both levels were built from the RTL and flow of commit ``3f382f9`` (the
slice's layout is the one built from ``13778a0``, which the later flow
commits place and route the same) and each was signed off in one whole
run, the slice first.

Slice
-----

Every check passes except the die-area goal::

   FAIL  goals        0 of 1 items passed, 0 s
           fail die_area_um2: 24121 (at most 24121)
   SIGNOFF FAIL smf_slice (not signed off): 27 passed; failed: goals, record

The outline is 118.8 x 203.04 um, 24,121.15 um2, the outline derived at
RTL freeze; the locked goal of 24,121 rounds it down. The record check
failed only on the bench's new figures (issue to staging write, the rates
of short tiles, the longer run), which ``--only bench --record`` then wrote.
Setup is +40.5 ps at SS and hold +3.4 ps at FF, on 36,078 endpoints.

Top
---

::

   OPEN  slack        33 of 42 items passed, 423 s
           fail setup/func/SS: -0.16663 ns, u_xbar_source5/a_data[58]$_DFF_P_/QN to
             u_tap1/a_data[58]$_DFF_P_/D; 447 of 15284 endpoints miss, by 21.15 ns in all
           fail output_setup/func/SS: -0.15376 ns, u_slice7/scan_out[3] to scan_out[7]
           fail hold/func/FF: -0.036002 ns, u_slice3/rd_a_data[69] to
             u_xbar_source3/a_data[69]$_DFF_P_/D; 2150 of 15280 endpoints miss, by 12.8 ns in all
   OPEN  electrical   7 of 13 items passed, 421 s
           fail slew/func/SS: 184 pins over; worst u_tap1/_2449_/A2 0.4024 ns (at most 0.32)
   FAIL  ir           2 of 3 items passed, 768 s
           fail pending/*: nothing fails under the pending row smf_top:ir:*: remove the row
   FAIL  drc          3 of 4 items passed, 2834 s
           fail pending/*: nothing fails under the pending row smf_top:drc:*: remove the row
   SIGNOFF FAIL smf_top (not signed off): 24 passed; failed: ir, drc, levels, record;
     open: slack, electrical

IR drop and DRC now pass; their rows in ``signoff/pending`` were stale and
are gone. The DRC deck drew 471 of 2,354 windows and found no rule beyond a
stock block's: the grid's new stacks keep their M6 pads 0.522 um tall and
the slices' macros keep their supply bar ends off the M5 stripes. The
levels check fails because the slice's run does; the record check because
every main figure moved, which a run of those checks with ``--record``
wrote again.

.. list-table:: Before and after, top at SS and FF
   :header-rows: 1

   * - Figure
     - ``4406641``
     - ``3f382f9``
   * - setup, SS
     - -353.5 ps (fill port inputs)
     - -166.6 ps (crossbar from channel 6)
   * - endpoints missing setup
     - 522 of 10,006
     - 447 of 15,284
   * - hold, FF
     - -1.5 ps
     - -36.0 ps
   * - pins over the slew limit, SS
     - 44
     - 184
   * - IR drop
     - 3.26% and 3.34%
     - passes
   * - DRC beyond a stock block's
     - 4 rules, 2,073 markers
     - none
   * - power (sign-off's reading)
     - 678 mW
     - 683 mW

The fill port's inputs, the output ports and the walker broadcast no longer
appear among the misses. The crossbar's worst path starts at a source
register of channel 6, whose scan flop drives 32 fF through an inverter
before the first repeater, then crosses five slices westward at 90 to
120 ps a hop, and ends in the tap's select (an AO332 and an OR3, about
250 ps). The hold misses sit on the zero-hop path from a slice's read pins
into the source register in the same channel: the slice's clock to output
at FF is shorter than the channel's clock lead, and the routed repair,
which could not size or move the fixed source bits, left them.

Left unchecked in this run: the scan_out ports in mode func are now
timed in mode shift alone (``constraints/smf_top.sdc``), a change made
after this run; the routed repair with the fixed cells freed for sizing
(``tools/routed_repair.tcl``) ran on a copy of this layout after it and
reached -85.8 ps of setup and -17.5 ps of hold on its own estimate, which
no sign-off run has judged.
