Register crossing across APB resets: the top laid out again
===========================================================

The Gray count of core resets followed the APB reset from both sides at
once. An APB reset cleared the APB side's acknowledged count at its first
edge, while the core brought its count to that value only after two
synchronizers, so a short APB reset could end with the APB side still
showing the old count, which it then took for a new core reset. And the
core counted resets only once its copy of the registered APB reset had
risen, a core cycle or two into the APB side's R0, so a core reset in that
gap was never reported. The bench cases ``crossing_apb_read`` and
``crossing_apb_release`` (commit ``22e2192``, run at the end of ``apb``)
show both on the RTL before the mend, in the simulator with seed 1::

   crossing APB read: 67 of 160 reads in the APB side's R0 failed: APB
   resets of 0.4 ns falling 0.25 to 9.25 ns after an edge; ... First APB
   reset of 0.4 ns falling 0.25 ns after an edge: ended 1, apb_slverr 1,
   apb_rdata 00000000, expected 0000c825
   crossing APB release: 9 of 60 writes failed: APB resets of 10 ns with
   core resets 0.10 ns after R0's edge; ... the write ended with
   apb_slverr 0, ERROR reads 00000000 ..., expected 00000001
   crossing APB release: 10 of 60 reads failed: ... the read ended with
   apb_slverr 0

Only APB resets that fell and rose between two ``apb_clk`` edges failed
the read case. The release case failed for core resets falling up to about
0.5 ns (writes) and 0.8 ns (reads) after the edge that begins the APB
side's R0.

Commit ``6d0b1fd`` makes the APB side take every count that its
synchronizer shows as seen, in reset too, and mask new counts only while in
reset and for the first two edges of its R0. The core steps the count in
every core reset that falls outside its copy of the APB reset, which it now
takes from the APB side's synchronizer, one ``apb_clk`` edge ahead of the
registered reset, and clears the count only while both sides are in reset.
An APB reset alone therefore never changes the count, the clear reaches the
APB side before its R0, and a core reset that falls from R0 on is counted,
while three ``core_clk`` periods are shorter than one ``apb_clk`` period.
On that RTL both cases pass (``0 of 160 reads failed``, ``0 of 60 writes
failed``, ``0 of 60 reads failed``), as do the ``apb`` run with seeds 1
and 3, ``reset_apb`` and ``reset_core``, and both cases with ``core_clk``
at 3 ns and 10 ns. The four-state reset check passes on the RTL, the
synthesized and the final netlists; the clear is what makes the count
known there.

The ECO revision's ``reset_core`` run had failed on the previous base
because it compared an ``ERROR`` read that waited for the core's R0 with
flags that the ECO sets after the read. Commit ``33b69d4`` accepts a read
that lacks a flag raised after it, and still fails a read that shows a flag
the model does not hold (seen once on a copy of the RTL whose ``ERROR``
read sets bit 5).

Layouts
-------

Both mends are in the top, so the top was laid out once more from
synthesis (``make top-final CPUS=0-7 THREADS=8``); the slice did not
change. The ECO 2 patches applied to the mended RTL with line offsets only,
and the ECO revision was built on the new base (``make eco``).

.. list-table:: Top, worst slack on each repair round's own parasitics, and at sign-off
   :header-rows: 1

   * - Layout
     - Repair rounds 1, 2, 3, 4 (setup / hold, ps)
     - Sign-off setup at SS
     - Sign-off hold at FF
   * - previous layout, commit ``a23e638``
     - -61.5/+4.5, -74.6/+3.1, -7.9/+2.6, +1.0/-1.7
     - -1.3 ps, ``u_desc/arm_count_valid``
     - +1.3 ps
   * - this layout, commit ``6d0b1fd``
     - +2.1/+3.2, -0.3/+3.8, +2.4/+3.8, -0.5/+2.2
     - +0.6 ps
     - +3.5 ps
   * - ECO revision on it
     -
     - +0.7 ps
     - +3.1 ps

The timing ECO stage found no run of hold buffers on a path below its
setup margin, and took one hold buffer off a fill-port path. The
descriptor decode register ``u_desc/arm_count_valid`` keeps its narrow
window between setup at SS and hold at FF (see the record of the previous
relayout), and this layout falls inside it by 0.6 ps. The ECO slice changes
37 cells (0.15% of 24,492) and the ECO top 97 (0.15% of 64,263), and both
are proved equal to the patched RTL.

Flat timing and clock skew
--------------------------

The project's flat timing and port-register skew checks, which link the
top's final netlist with the slice's for all eight instances on sign-off's
parasitics (``make flat-timing clock-skew``), both fail on this layout::

   FAILED: func slow: setup slack -9.3 ps, desc_data[7] ->
   u_desc/arm_count_valid$_DFF_P_/D
   FAILED: slow core_clk: 37 registers on crossbar paths lie more than
   47.2 ps from the mean arrival 814.0 ps, worst
   u_xbar_copy6/b_data[53]$_DFF_P_ at 51.7 ps

Every other group passes: flat hold is at least +2.4 ps at FF, the top
ports' registers lie within 40.5 ps of the mean and the walker broadcast
within 47.0 ps. Flat timing sees the slices' clock later than their timing
views do, by about 9 ps on the mean, and unevenly: the slices' mean
arrivals at SS range from 790.8 ps (``u_slice7``) to 836.1 ps
(``u_slice2``). The port budgets and the skew limit count from the mean of
all registers, which the slices' 66,336 registers set. The descriptor
registers at the west end (mean 797.6 ps) and the crossbar copies in
channel 7 (774.1 and 773.2 ps) then sit early against it.

A clock ECO on the routed top was tried and not kept:

- One BUFx2 ahead of each of the four clock gates of ``u_xbar_copy6`` and
  ``u_xbar_copy7`` moved their registers 19 ps later at SS, enough for the
  skew limit. But the port budgets of the top count from the mean arrival
  of the top's own registers, which moved 1.7 ps with them, and sign-off's
  setup at SS on ``u_desc/arm_count_valid`` fell from +0.6 to -1.1 ps
  (``--only slack,electrical,parasitics``).
- A delay buffer ahead of that register's own clock pin, with hold cells
  on the input branches that then missed hold, did not fit either. The
  register's 20 inputs each have a window of a few picoseconds between
  setup at SS and hold at FF (bits 8 to 13: setup +2 to +6 ps, hold +8 to
  +11 ps in a session of its own on sign-off's parasitics). The smallest
  clock delay (BUFx6f, about 12 ps of setup) left six bits short of hold,
  and the smallest hold cell (BUFx2) cost those bits more setup than the
  delay gave. The stage ended at -2.2 ps of setup.

The layout that the runs below judge is the one without the clock ECO; it
was built again from its saved timing-ECO database, and its DEF and GDS are
the same files as those that sign-off read (sha256 ``95c66f465b40...`` and
``0b3456b63fed...``). Both checks stay open. Closing them needs the
descriptor decode to leave its register a wider window, or the top's clock
tree balanced against the slices' flat insertion rather than their views,
and a new layout. (A later flavour ECO on this same routed layout closed
both: record "Flavour ECO on the top: flat timing and port-register
skew".)

Sign-off
--------

One whole run at a time, each pinned (``taskset``), with ``--record``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Commit
     - Verdict
     - Setup at SS / hold at FF
   * - ``smf_slice``
     - the RTL of ``6d0b1fd`` (layout unchanged since release 1.1)
     - SIGNOFF PASS, 28 checks
     - +40.5 / +3.4 ps
   * - ``smf_top``
     - ``0dbba28``
     - SIGNOFF PASS, 29 checks
     - +0.6 / +3.5 ps
   * - ``smf_slice-eco``
     - ``5096da2``
     - SIGNOFF PASS, 29 checks
     - +38.9 / +3.4 ps
   * - ``smf_top-eco``
     - ``b14dbc4``
     - SIGNOFF PASS, 30 checks
     - +0.7 / +3.1 ps

The first ECO slice run failed sign-off's design check, because the burst
case read the core's ``owed`` flag for a statistic (``bench/inside: 1
places where the bench reaches inside the design``); commit ``5096da2``
keeps the case at the ports. The first ECO top run failed its frozen check
on seven removed cells of ``u_regs`` that the list named by an earlier
base's synthesis; commit ``b14dbc4`` names this base's. The function checks
of both base levels (lock, design, bench, coverage, mutants) ran again at
``5096da2`` with ``--only`` and pass: on the top 534 of 534 lines and 187
of 187 branches are covered and 30 of 30 mutants caught, where the whole
run at ``0dbba28``, before the burst case, had let a mutant of the
outstanding-count logic survive (29 of 30). The top's last lines::

   PASS  drc          3 of 3 items passed, 3520 s
         note: the deck ran on 471 of the die's 2354 windows
   SIGNOFF PASS smf_top: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

The ECO top's last lines (``b14dbc4``)::

   PASS  frozen       7 of 7 items passed, 240 s
   PASS  drc          3 of 3 items passed, 1758 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS smf_top-eco: 30 passed; not applicable: antenna, rebuilt,
   faults, record

The project's scan shift (8 x 8,284, 5,686 and 62 flops), four-state
reset, SLVT share (0%), slice floorplan and strip checks pass on the base,
and their ECO runs on the ECO revision. Flat timing and the port-register
skew fail on both revisions, as above (ECO: setup -9.1 ps, the same
crossbar registers). DRC is judged on the 471 windows that each top run
draws, not on the whole die.

Corrections to the interface
----------------------------

Two statements of the interface about this crossing were corrected later,
with no change to the RTL (unchanged since ``6d0b1fd``) or to any layout.
The cases that showed them were run in the simulator outside the bench.
They were not run again for this record, and the bench holds no case for
them.

- "APB reset" gave one ``core_clk`` cycle before the edge that begins the
  APB side's R0 as the window in which a core reset may or may not be
  reported. With ``core_clk`` at 943 ps and ``apb_clk`` at 10 ns, core
  resets falling 0.95 to 1.80 ns before that edge were reported, and reads
  of ``CREDIT`` and W1C writes to ``ERROR`` whose setup phase began 150 ps
  after the edge ended with ``apb_slverr`` = 1 and no effect (31 in one
  run). No reset falling 1.89 ns or more before the edge gave an error. The
  core's synchronizer clears at once, the registered reset follows at the
  first rising edge of ``core_clk``, and the count steps at the second, so
  a reset falling less than two cycles before the APB side's edge can step
  the count after it. The window is now two ``core_clk`` cycles, and a
  reset reported in it ends an access as "Crossing and resets" states.
- "Crossing and resets" gave its figures in ``apb_clk`` cycles without the
  clock condition, which stood only in "APB reset". With ``core_clk`` at
  10.1 ns and ``apb_clk`` at 10 ns, a read of ``BARRIER[10]`` whose setup
  phase began 3.36 ``apb_clk`` cycles after a short core reset fell, after
  R0 and after the third edge, ended with ``apb_slverr`` = 1, because the
  count stepped up to two slow core cycles after the fall and the APB side
  saw it at the fourth edge. The condition, three ``core_clk`` periods
  shorter than one ``apb_clk`` period, now stands once in "Crossing and
  resets" and covers the bounds of "APB reset" too. The rated clocks meet
  it.
