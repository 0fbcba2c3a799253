ECO revision
============

The ECO revision is the frozen base with two functional changes: ECO 1 in
the slice grants a fill its bank after four consecutive denials, and ECO 2
at the top keeps a sticky over-arrival flag in ``ERROR`` bit 6. The
interface document describes both in its section "ECO revision". The base
RTL, testbench and scripts stay as they are, so that make still rebuilds
the base, and the ECO revision is built beside it.

Contents
--------

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``slice/bank_arbiter.patch``
     - ECO 1 in ``rtl/smf_bank_arbiter.sv``
   * - ``top/over_arrival.patch``
     - ECO 2 in ``rtl/smf_barriers.sv``, ``rtl/smf_registers.sv``,
       ``rtl/smf_apb_slave.sv`` and the wiring in ``rtl/smf_top.sv``
   * - ``tb/testbench.patch``
     - the bench model's flag, the runs ``eco_arbiter`` and ``eco_flag`` in
       ``tb/smf_tb_eco.svh``, and the STATUS check that fills no longer
       hold
   * - ``eco.mk``
     - the make targets below, included by the Makefile

Each patch is a unified diff against the committed files, for ``patch
-p1`` in a copy. ``flow/eco.tcl`` is the layout stage of both levels,
``flow/eco_edits.tcl`` holds its steps,
``scripts/eco_patch.py`` finds the patch of a routed netlist and
``scripts/eco_cells.py`` counts the changed cells. The sign-off
configurations are ``signoff/smf_slice-eco.toml`` and
``signoff/smf_top-eco.toml``.

Building
--------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make eco-bench``
     - the patched copy and eleven bench runs on it, the two ECO runs
       included; ``ECO_SLICE_NETLIST`` or ``ECO_TOP_NETLIST`` puts a level's
       netlist in place of its RTL
   * - ``make eco-bench-cases``
     - the ECO runs on six broken copies, each of which must fail
   * - ``make eco-model``
     - the reference model's self-test of the ECO revision
   * - ``make eco-slice-layout``, ``make eco-top-layout``
     - synthesis of the patched RTL, the patch and the layout stage on a
       copy of the routed base
   * - ``make eco-slice-cells``, ``make eco-top-cells``
     - the changed cells against the 1% limit
   * - ``make eco-slice-equiv``, ``make eco-top-equiv``
     - equivalence of the ECO netlist to the patched RTL; the top's goes
       through its synthesis, RTL to synthesis and then synthesis to
       netlist register by register
   * - ``make eco``
     - all of the above but the cases and the model
   * - ``make eco-signoff``
     - both ECO layouts and the whole sign-off of each level, the slice's
       first
   * - ``make eco-slice-views``, ``make eco-top-views``
     - the hand-off views of each ECO level; ``make handoff`` builds those
       of both levels in both revisions
   * - ``make eco-scan-shift-slice``, ``eco-scan-shift-top``,
       ``eco-xcheck``, ``eco-flat-timing``, ``eco-clock-skew``,
       ``eco-slvt-share``
     - the project's own checks on the ECO revision

Two variables choose the base. ``ECO_BASE`` is the build folder that holds
the routed base (``smf_slice/6_final.*`` and ``smf_top/6_final.*``), the
build folder itself by default. ``ECO_BASE_COMMIT`` is the commit whose
``rtl/``, ``tb/`` and ``designs/`` the patches are applied to, the last one
by default. Both must describe the same base. The sign-off runs take the
ECO build folder and the base's as ``-D eco=...`` and ``-D base=...``; their
defaults are ``build/eco`` and ``build``.

The layout stage
----------------

``flow/eco.tcl`` takes the routed base database and, in order: notes every
base cell's place (and, at the top, the length of every routed net); takes
the filler cells out; applies the patch; gives each input port that the
patch reads a buffer of its own; settles each new cell among the cells and
ports that it connects to, in repeated passes, and starts a cell that
takes over a removed gate's loads at that gate's place; joins each new
cell to the fenced region that holds most of its peers, at the nearest
point of its box; legalizes the new cells with every base cell locked;
buffers each new flop's D and scan input that would miss hold; at the top,
puts the new loads of each base net whose driver has less than 30 ps of
setup slack, read on the base's extracted parasitics, behind a buffer of
their own; repairs slew and load on the patch's nets, and setup through its cells on global
routes, with every base cell held at its size; puts back any base cell
that a repair moved; routes the changed nets until no marker is left;
at the top, routes again each base net that the route made 15% longer
and detoured; fills, and stops if a base cell stands anywhere but at its
place. The top repairs with margins of 30% on slew and 20 ps on setup, and
may buffer base nets that the patch gave new loads (``ECO_TOP_MARGINS`` in
``eco.mk``). Each step and its reason is in the records "Fourth layout
pass" and "Fifth layout pass".

When the base changes
---------------------

The patches are rewritten against the new commit, and everything is built
again from it. The ``[frozen]`` tables list the cells that each patch
removes by name, which the new patch prints in
``build/eco/LEVEL/changed_cells.txt``, so they are copied from there.
