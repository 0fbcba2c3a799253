ECO revision: first layout pass on the routed base
==================================================

Both ECOs were laid out on the routed base of commit ``355681b`` (the
slice's and the top's ``6_final`` databases), with the patches of
``eco/``, by ``make eco`` with ``ECO_BASE_COMMIT=355681b``. The routed
netlist of each level was patched by ``scripts/eco_patch.py``, the new
cells were placed into free sites with every other cell locked, the nets of
the patch were repaired and routed again incrementally, and the level was
filled and written out by the flow's final stage. The same patches apply to
the later base commits with line offsets only, and the bench's eleven runs
pass on that RTL too.

Slice: the forced grant on the bank-enable path
-----------------------------------------------

The first patch counted denials in three flops and compared the count with
4 in the cycle of the grant. The new flop's weak output then fed the
compare, the request, the grant and the bank enable in one cycle::

   u_arbiter.fill_denials[0]/QN (SDFHx1)   5  28.3 fF  370.0  197.9  490.0
   eco_cell_7/Y (NAND2x1)                  2  17.8 fF  261.5  202.6  692.6
   ...
   u_bank2.u_macro/ce_in                                       1374.7
   slack (VIOLATED)                                            -277.0

The RTL now counts three denials in two flops and sets a third flop,
``fill_due``, with the fourth, so that the grant reads one flop and no
compare. Setup then matched the base. A new flop fed from ``rst_n`` missed
hold by 1.0 ps in one layout, so the stage puts a buffer in front of every
new flop whose estimated hold slack is below ``HOLD_SLACK_MARGIN``.

Sign-off's electrical check then found two inputs of new gates over the
slew limit::

   fail slew/func/SS: 2 pins over; worst eco_cell_15/A1 0.3398 ns (at most 0.32)

Two inverters copied from the synthesis drove wires that legalization had
made long. The stage now repairs slew and load with 10% margins on the
patch's nets alone, every other net being dont_touch for the repair, which
resized three new gates and added four buffers.

Top: a new gate on the reset register, and a net that only looked right
-----------------------------------------------------------------------

The first top patch fed one of its gates from the first routed net that
carried the core reset, which was the output of ``u_reset/core_reset_n``
itself, 56 fF away from the reset tree's leaves in ``u_regs``. That load
took ``desc_ready`` from -254.0 ps to -404.4 ps. ``eco_patch.py`` now takes,
of the nets that carry a wanted function, the one whose loads already lie
in the unit of the new gate.

The check of the top's ECO netlist against the patched RTL found no answer
in three tries (no reset named, then the resets named, then unset registers
chosen after reset, the last within its 45 minutes). Against its own
synthesis, register by register, it answered in four seconds::

   Found difference for PO: u_regs.error_flags[6]$_SDFF_PP0_:data (index 0)
   diagnosis: suspect: eco_cell_88 (AO331x1_ASAP7_75t_L) net eco_net_88

The patch had reused a routed net that matched the wanted function in all
4,096 cycles of even odds but not always. ``eco_patch.py`` now draws a third
of its cycles with the sources mostly 0 and a third mostly 1, and the patch
that it then found passes both proofs: the RTL against the synthesis, and
the synthesis against the netlist.

Results
-------

Setup and hold are sign-off's, on its own extraction, for the ECO; the
base's are from the flow's extraction with the same scripts, which gave the
ECOs' within 2 ps. The top's misses are all among the base's open items:
the fill port's inputs, the outputs from the reset register, the hold of
``fill_data`` into ``u_slice4`` and the slew of the walker's broadcast.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Slew
     - Cells added, removed, resized, moved
     - Share of the base's cells
   * - slice, base
     - +42.7
     - +1.7
     - met
     -
     -
   * - slice, first patch
     - -277.0
     - -1.0
     - not run
     - 24, 2, 0, 0
     - 0.10%
   * - slice, ECO
     - +45.1
     - +1.4
     - met
     - 30, 2, 0, 0
     - 0.12% of 25,198
   * - top, base
     - -339.7
     - +5.2 (flow); -1.5 at the base's sign-off
     - 44 pins over
     -
     -
   * - top, first patch
     - -404.4
     - +5.2
     - not run
     - 91, 7, 0, 0
     - 0.19%
   * - top, ECO
     - -351.3 (519 of 10,010 endpoints, -28.5 ns)
     - -0.7 (7 endpoints)
     - 44 pins over, worst 392 ps as in the base
     - 97, 7, 0, 0
     - 0.20% of 48,832

Both layouts route with no violation. Run by groups, the slice passes
every check of its sign-off: slack, electrical, power (75.6 mW), IR drop
(0.393%, 2.75 mV, as the base), DRC (51 of 252 windows), LVS, equiv, rtl,
gatesim, structure, frozen, crossings, grid, placement, routing, macros,
clocks, sdc, constrained, exceptions, corners, parasitics, coverage,
mutants, size and lock, all but record, which needs a whole run with
``--record``. Its goal on the die area fails by
0.15 um2 (24,121.15 against at most 24,121), as it does for the base,
whose outline is unchanged. The new registers had first been named with
bare brackets, which the extracted parasitics write escaped, so power and
IR drop could not run until the layout stage named them as the database
names the base's. The slice's ECO netlist is proved equivalent to the patched RTL,
and not to the base RTL. The top's ECO netlist is proved equivalent to its
synthesis, which is proved equivalent to the patched RTL, and the same
synthesis is not equivalent to the base RTL. The bench's eleven runs pass
on the slice's ECO netlist in all eight slices, eco_arbiter fails on the
base's slice netlist, and eco_arbiter passes on the top's and slices' ECO
netlists together.

Not run
-------

The top passes design, bench, coverage, mutants, structure, frozen, lock,
size, crossings, placement, grid, macros, routing, clocks, sdc,
constrained, exceptions, corners and parasitics; its slack and electrical
checks miss as the base's do. Its gatesim, equiv, rtl, power, IR drop, DRC
and LVS checks, and its levels check, which needs a whole run of the
slice's ECO, were not run. These wait for the closed
base, on which the patches are to be applied again. On the top's netlist
with the slices' netlists, eco_flag fails the bench's check that
``opa_ready`` falls within 1 ps of ``core_rst_n``, because the cell models
give every flop, the reset synchronizer's included, 10 ps from its clear to
its output; the RTL and the slice's netlist pass it.
