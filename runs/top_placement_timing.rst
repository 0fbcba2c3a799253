Top placement timing
====================

The first placement of the top (record "Top placement without buffering in
global placement") missed setup at the slow corner by 503 ps on the crossbar
and by 338 ps on the walker broadcast. Its placement stage had only repaired
slew and load, so every long net was a chain of BUFx2 and BUFx3 cells spaced
for slew. The runs below were made on the RTL in which each tap takes its
crossbar mask and valid from the slice beside it, synthesized again (17,355
cells, 3,098 registers).

What the slice view says about the clock
----------------------------------------

The slice view's arcs count from its clock pin, so they contain the slice's
own clock insertion: the read register sits at about 260 ps (A) and 251 ps
(B) at SS, the step queue registers at up to 282 ps. The view also gives
that insertion as clock tree paths, 204.7 ps (the clock pin of ``u_bank0``,
its earliest sink) to 281.8 ps (a step queue register, its latest). With
ideal clocks the timer takes the late value off every launch from a slice
and the early value off every capture in a slice::

   -281.82 -281.82   clock network delay (ideal)      launch at u_slice7/clk
   -204.74  738.26   clock network delay (ideal)      capture at u_slice7/clk

A tree that puts the top's registers B ps after the slice clock pins makes
launches from the slices 281.8 - B ps later and captures in them B - 204.7
ps earlier than the ideal analysis says. Both errors are optimistic, and
they add up to the 77 ps spread of the view. A trial tree on the placed top
(default settings, insertion taken from the view) put the slice clock pins
at 390 to 450 ps and the top's registers at a mean of 686 ps, so B is about
250 ps, near the middle of the range. The placement steps now give the top's
own registers -38.5 ps early and +38.5 ps late latency
(``flow/top/placement_latency.tcl``, which reads both values from the slow
view). The first figures, without it, were 27 to 50 ps optimistic on the
walker broadcast.

Causes and fixes
----------------

The crossbar path from ``u_slice7`` to ``u_tap0`` ran through 14 slew
buffers, 1,073 ps of wire and buffers for about 1 mm. A timing repair after
the slew repair (``flow/top/after_resize.tcl``) rebuilds these chains with
BUFx6f to BUFx16f cells, one a channel, and the path now takes 515 ps from
the slice pin to the tap's mux. No cell was barred for this: the platform's
list already allowed every buffer from BUFx4 up. Wire estimates stay on M6
and M7, where the long nets run.

The step, pop and fill command registers each drive all eight slices, but
global placement left them in the control strip beside their inputs, since
their output nets span the strip wherever they sit. They are now fenced in
the middle of the strip (step and pop, channel west of ``u_slice4``) and one
channel west of it (fill command, whose inputs come from the fill pins within
the fill port's 380 ps budget). A first try with the fill command in the
middle channel too left its input path at -87 ps after the tree.

A repair on the legal placement was added (``flow/top/after_detail_place.tcl``):
global placement left a few ``u_port_b`` cells over ``u_slice0``, and the
legalizer split them to both sides of it, so one path crossed the slice four
times and missed by 111 ps. That step first missed the list of barred cells,
and its repair turned 8,000 cells into HB1xp67 and other barred sizes; it now
sets the list before it repairs.

The top's registered reset (``u_reset/core_reset_n``) gates ``desc_ready``
and ``fill_ready``, but its loads span the strip, and placement put it about
600 um from those pins, so that ``desc_ready`` missed its 500 ps budget by
53 ps after the tree. It is now fenced at the west edge beside ``core_rst_n``.

Mode ``both`` of the constraints timed ``scan_en``, ``test_mode`` and the
scan ports at the functional period, which no mode of the chip does. A trial
repair after the tree stopped at -161 ps on ``test_mode`` to the clock gates
of ``u_tap7`` and gave up on the rest. These ports now have their setup
check removed in mode ``both`` alone, with the reason in the constraints, and
the same trial repair then closed setup at +5.2 ps and hold at +6.2 ps (fast).

Results
-------

Slacks are at placement on estimated wires, ideal clocks with the latency
above, and the 5% derates and 28 ps uncertainty. Cells count without the
14,162 taps and end caps.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - This placement
   * - Setup WNS, slow (ps)
     - -503
     - -19.9
   * - Setup TNS, slow (ps)
     - -563,557
     - -148.6
   * - Setup WNS, fast (ps)
     - +25
     - +208.2
   * - Standard cells (buffers)
     - 46,718 (29,535)
     - 44,376 (26,675)
   * - M6 at the worst cut
     - 78%
     - 80.7%

.. list-table:: Paths of the known risks, slow corner
   :header-rows: 1

   * - Path
     - First placement (ps)
     - This placement (ps)
   * - crossbar, ``u_slice7`` read register to ``u_tap0``
     - -503
     - -5.4
   * - walker broadcast to ``u_slice7``
     - -338
     - +60.4
   * - fill command to ``u_slice7``
     - not reported
     - +36.5
   * - pop commands to ``u_slice7``
     - not reported
     - +203.3
   * - barrier update
     - +95
     - +46.2

Sixteen endpoints still miss, by 19.9 ps at most, in ``u_desc`` (queue
count and read pointer), the walker's ``at_last`` registers and the
crossbar, which the repair after the tree takes on. Hold is not repaired
before the tree. Placement takes about 8 minutes on 8 threads, 6 of them in
global placement. The crossbar margin moves by about 30 ps between runs
whose only difference is elsewhere in the floorplan (+26.7 ps in the run
before the reset fence).
