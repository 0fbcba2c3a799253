Release 1.0: one make signoff from a clean checkout
====================================================

Release 1.0 is commit ``b1e1d22``. A clean clone of that commit, with the
locked limits beside it and an empty ``build/``, ran::

   make signoff CPUS=0-7 THREADS=8 SIGNOFF="taskset -c 0-7 signoff" SIGNOFF_RUN_ARGS="-j 8 --record"

It started at 07:31 and ended at 10:02 (UTC, 2026-12-21), on eight pinned
cores. It built the slice and the top from RTL to GDS with their hand-off
views, ran the whole sign-off of the slice and then the top, the project's
own checks, the ECO revision (patched sources, bench runs, both ECO layouts
on the routed base, cell counts and equivalence), the whole sign-off of the
ECO slice and then the ECO top, and the own checks of the ECO revision.

No configuration is signed off. Each ends SIGNOFF OPEN, the slices on
their die-area goal alone and the tops on their levels check alone, which
reads the slice's verdict. The goal's locked figure, 24,121 um2, rounds the
slice's outline (118.8 x 203.04 um, 24,121.15 um2) down. ``signoff/pending``
holds that row for both slices and the levels row for both tops, so no
pending list is empty and no ``signoff run --release`` was made.

Summary
-------

The summary that make printed at the end:

.. code-block:: text

   Summary
     smf_slice                SIGNOFF OPEN (not signed off)
     smf_top                  SIGNOFF OPEN (not signed off)
     scan-shift-slice         pass
     scan-shift-top           pass
     xcheck                   pass
     flat-timing              pass
     clock-skew               pass
     slvt-share               pass
     slice-floorplan-check    pass
     strip-utilization        pass
     eco                      pass
     smf_slice-eco            SIGNOFF OPEN (not signed off)
     smf_top-eco              SIGNOFF OPEN (not signed off)
     eco-scan-shift-slice     pass
     eco-scan-shift-top       pass
     eco-xcheck               pass
     eco-flat-timing          pass
     eco-clock-skew           pass
     eco-slvt-share           pass
   make signoff: not signed off, 4 of 19 failed

The four lines that make counts as failed are the four SIGNOFF OPEN
verdicts. The last line of each whole run:

.. code-block:: text

   SIGNOFF OPEN smf_slice (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN smf_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN smf_slice-eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN smf_top-eco (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

Figures
-------

Slack is the worst over both modes at the named corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
     - ECO slice
     - ECO top
   * - Setup at SS (ps)
     - +40.5
     - +5.6
     - +38.9
     - +5.7
   * - Hold at FF (ps)
     - +3.4
     - +3.0
     - +3.4
     - +3.1
   * - Placed cells
     - 24,484
     - 61,112
     - 24,511
     - 61,206
   * - ECO cells added, removed (share of the base)
     - 
     - 
     - 37, 10 (0.15% of 24,492)
     - 101, 7 (0.17% of 61,120)
   * - Power (mW)
     - 75.3
     - 679.1
     - 75.3
     - 679.2
   * - IR drop, VDD and VSS
     - 0.39%
     - 1.76%, 1.74%
     - 0.39%
     - 1.76%, 1.74%
   * - Clock slew (ps)
     - 42.1
     - 39.0
     - 52.3
     - 39.0
   * - Port skew (ps)
     - 24.9
     - 18.7
     - 24.8
     - 18.6
   * - DRC
     - clean, 51 windows
     - clean, 471 windows
     - clean, 51 windows
     - clean, 471 windows

The slice's setup figures rest on the typical-only views of its SRAMs and
are estimates. In the ECO top's whole run the power and IR checks counted
each slice at the power of the ECO slice's own run (75.3 mW), since that
run had been made on the same files just before. The earlier whole run of
the ECO top, which record "Fifth layout pass" describes, counted the slices only as their
views state it (76.8 mW in all), because the ECO slice's GDS had been
written again after its run. This run's figure of 679.25 mW replaces that
row of ``runs/signoff.csv``, and it is the only row that the run changed.

The own checks gave the figures of the fifth pass: flat timing +5.2 ps of
setup at SS and +3.4 ps of hold at FF (ECO: +5.3 and +3.4), and the worst
port-register skew across the levels 37.0 ps at SS against 47.2 (ECO:
36.9). The ECO top's netlist was proved equal to its patched RTL in two
steps, and the ECO slice's in its own run.

Layouts against the fifth pass
------------------------------

Every DEF and Verilog netlist of the four layouts (``6_final.def`` and
``6_final.v`` of both levels in both revisions), and the LEF, Liberty and
SPEF views of both levels, are byte for byte those of the fifth pass's
builds, compared with ``cmp``. The GDS files are the same size; their bytes
were not compared, since each carries the date on which it was written.
The figures above are therefore those of the fifth pass, now from one run.

Commit ``a041b39``, between the fifth pass and the release, moves code that
both levels repeated into shared files: the scan swap, the chain steps of
the two stitch scripts (``flow/scan_chain.tcl``), the cell counts and
corner slacks of the stage reports (``flow/stage_report.tcl``), the
settings that both levels share (``flow/common.mk``), and one make rule
each for a stage's DEF and report. Before this run, a clean clone of that
commit was built through both levels and both ECO layouts on other cores;
its DEF, netlists and views were also byte for byte those of the fifth
pass.

What this run did not settle
----------------------------

- The slice's die-area goal, in both revisions, and the tops' levels check
  that follows from it.
- The whole runs drew their DRC windows and mutants with the default seed,
  the same draw as the fifth pass's runs. After the release run, the DRC
  of both tops was run alone on the release run's files with two more
  seeds, each drawing another 471 of the 2,354 windows. How far the draws
  overlap was not worked out. Each passed, with no rule beyond a stock
  block's:

  .. code-block:: text

     signoff run signoff/smf_top.toml --only drc --seed 3 -j 7 --out build/signoff/top_drc_seed3
     PASS  drc          3 of 3 items passed, 2945 s
     signoff run signoff/smf_top.toml --only drc --seed 4 -j 7 --out build/signoff/top_drc_seed4
     PASS  drc          3 of 3 items passed, 2579 s
     signoff run signoff/smf_top-eco.toml ... --only drc --seed 3 -j 8 --out build/signoff/top_eco_drc_seed3
     PASS  drc          3 of 3 items passed, 2685 s
     signoff run signoff/smf_top-eco.toml ... --only drc --seed 4 -j 8 --out build/signoff/top_eco_drc_seed4
     PASS  drc          3 of 3 items passed, 2345 s
