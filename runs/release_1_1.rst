Release 1.1: the release run again, with GDS written without dates
==================================================================

Release 1.1 is commit ``cac6b15``. It differs from release 1.0 in two
changes to the flow, and in documents:

- every level's GDS is written with its library and structure dates set to
  zero (``scripts/gds_dates.py``, run after each merge), so that a GDS
  merged again from the same routed database is the same file, and the
  level above keeps matching the level's sign-off report;
- the hand-off views' session reads the constraints after the parasitics.
  The constraints' mean-arrival helper picks its reference pins from the
  delays it sees, so read first it picked them on ideal wires, and the
  session's own hold report at the fast corner showed -17.4 ps on the top
  (``desc_data[5]`` to ``u_desc/arm_count_valid``), a path that sign-off
  passes. The views themselves do not change (see below).

A clean clone of that commit, with the locked limits beside it and an
empty ``build/``, on a machine of the same kind as release 1.0's but not
the same one, ran::

   make signoff CPUS=0-7 THREADS=8 SIGNOFF="taskset -c 0-7 signoff" SIGNOFF_RUN_ARGS="-j 8 --record"

It started at 12:51 and ended at 18:34 (UTC, 2026-12-21), on eight pinned
cores. For part of that time the other cores ran the extra DRC draw below,
a CI run and the views' comparison, so its duration is not comparable with
release 1.0's.

No configuration is signed off, for the reason of release 1.0: each ends
SIGNOFF OPEN, the slices on their die-area goal alone (24,121.15 um2
against the locked 24,121) and the tops on their levels check alone, which
reads the slice's verdict. ``signoff/pending`` holds those four rows, so no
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

The last line of each whole run:

.. code-block:: text

   SIGNOFF OPEN smf_slice (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN smf_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN smf_slice-eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN smf_top-eco (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

Figures
-------

Every figure that the four whole runs record (``--record``) is the one of
release 1.0: ``runs/signoff.csv`` in the clone was unchanged by the run
(``git status`` clean after it). So the table of release 1.0's record
stands for this run too: setup +40.5, +5.6, +38.9 and +5.7 ps at SS and
hold +3.4, +3.0, +3.4 and +3.1 ps at FF for the slice, top, ECO slice and
ECO top, power 75.3 and 679.1 mW for the slice and top, IR drop 0.39% on
the slice and 1.76% and 1.74% on the top.

The own checks gave release 1.0's figures as well: flat timing +5.2 ps of
setup at SS and +3.4 ps of hold at FF, every loaded net annotated (ECO:
+5.3 and +3.4 ps); the worst port-register skew across the levels 37.0 ps at SS
(walker broadcast), 28.6 ps at TT and 30.7 ps at FF against 47.2 ps (ECO:
36.9, 29.3 and 30.7 ps).

Layouts
-------

The builds of release 1.0 were not kept, so this run's files were not
compared with them byte for byte; the figures above agree to every
recorded digit. The slice's GDS has the sha256 that the slice's GDS had
when commit ``b5462a6`` was first built, on another machine of this kind
(``3214aa7a...``). The files of this run under ``build/``, with the first
16 hex digits of each one's sha256, for a later run to compare:

.. code-block:: text

   3214aa7a7da73c07  smf_slice/6_final.gds
   cb5df66931c6afbc  smf_slice/6_final.def
   11aa95e6236e1bc8  smf_slice/6_final.v
   830bd139bd9fe2ed  smf_top/6_final.gds
   bb4ff37fca04d557  smf_top/6_final.def
   8ab1652ebe3f0734  smf_top/6_final.v
   99397579d08ca32a  eco/slice/6_final.gds
   c3181a274bbac1f6  eco/slice/6_final.def
   de5752b0f5b143ab  eco/slice/6_final.v
   fb4f8a9375193897  eco/top/6_final.gds
   35c57547765042b8  eco/top/6_final.def
   e8d3f5cd1a733ec0  eco/top/6_final.v

The views' order
----------------

On this run's final databases, the views of every level and revision were
written once more with the session of release 1.0 (constraints read before
the parasitics), each corner in its own session as the flow does, and
compared with ``cmp`` against this run's views. For the slice, the top and the ECO slice, every
Liberty and SPEF file of the three corners, the LEF and the netlist were
the same bytes. The ECO top's views are written by ``make handoff``, not by
``make signoff``, so this run had none: they were written in a folder
outside the build from the ECO top's final database, once with each order
and with the same constraints' copy, and were the same bytes too. The
sessions' own reports, which are not sign-off figures (they have no
driving cell on the inputs), moved as follows:

.. list-table::
   :header-rows: 1

   * - Session
     - Hold at FF, old order (ps)
     - Hold at FF, this run (ps)
   * - slice
     - -2.70
     - -1.33
   * - top
     - -17.42
     - -2.81
   * - ECO slice
     - -2.64
     - +0.33
   * - ECO top
     - -17.55
     - -2.90

What is left is on input paths timed without a driving cell: on the slice
``step_a_valid`` to ``u_step_queue_a.head_valid`` (-1.33 ps, read with
``report_checks`` in the same session), on the top ``desc_data[5]`` to
``u_desc/arm_count_valid`` (the path of the earlier -17.4 ps). The whole
runs, which drive every input through a cell, pass hold at FF with +3.4 ps
on the slice and +3.0 ps on the top.

A further DRC draw
------------------

While the slice's and top's whole runs went on, the top's DRC was run
alone on this run's files with one more seed, on the other seven cores:

.. code-block:: text

   signoff run signoff/smf_top.toml --only drc --seed 5 -j 7 --out ...
   PASS  drc          3 of 3 items passed, 6744 s
           note: the deck ran on 471 of the die's 2354 windows; --seed draws others

Each draw is of 471 windows of the 2,354; which windows this draw and the
whole run's shared was not worked out. Release 1.0's seeds 3 and 4 were
drawn on that release's files.

What this run did not settle
----------------------------

- The slice's die-area goal, in both revisions, and the tops' levels check
  that follows from it.
- DRC is judged on the windows drawn, 471 of the top's 2,354 in each
  draw, not on the whole die.
