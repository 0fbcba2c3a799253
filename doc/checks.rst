Conversano-SMF project checks
=============================

Conversano-SMF is signed off level by level. The machine's ``signoff``
command judges the slice and the top on their own: the testbench, coverage
and mutants, equivalence, crossings, timing in every mode and corner, the
clock tree, electrical limits, the layout, power and IR drop. A few targets of
the specification lie outside what it measures, and some questions only arise
across the two levels. The project checks those with its own scripts, and
``make signoff`` runs them after both levels' sign-off, first on the base and
then on the ECO revision.

Running the sign-off
--------------------

``make signoff`` builds the slice to its hand-off views and the top to its
final stage, then runs ``signoff run signoff/smf_slice.toml`` and
``signoff run signoff/smf_top.toml``, each whole and one after the other, and
then every check below. It then builds and signs off the ECO revision on the
base just routed, as described under `ECO revision`_. From a clean checkout
it builds everything. In a used tree the content hashes of the flow decide
what is redone. The target stops where a level of the base can't be built.
Past that point it keeps every result, so one run shows every miss, and it
ends with a summary such as::

   Summary
     smf_slice                SIGNOFF PASS
     smf_top                  SIGNOFF OPEN (not signed off)
     scan-shift-slice         pass
     ...
     eco                      pass
     smf_slice-eco            SIGNOFF PASS
     smf_top-eco              SIGNOFF PASS
     eco-scan-shift-slice     pass
     ...
   make signoff: not signed off, 1 of 19 failed

The design is signed off only when all four sign-off runs give SIGNOFF PASS
and every other line passes. A level whose misses all stand in
``signoff/pending`` gives SIGNOFF OPEN, which the summary lists as not signed
off. The logs are in ``build/checks/signoff``, and each check is also a make
target of its own.

.. list-table::
   :header-rows: 1

   * - Target
     - What it checks
     - Bar
   * - ``make scan-shift`` (``LEVEL=slice`` or ``LEVEL=top``)
     - a pattern shifts through every scan chain of the routed netlist
     - every chain has the length and polarity traced from the netlist
   * - ``make xcheck``
     - four-state run of the top from an unknown start through both resets
     - no control output unknown from the first cycle out of reset
   * - ``make flat-timing``
     - setup and hold of the top with its eight slices flat
     - no negative slack at the slow and fast corners in either mode
   * - ``make clock-skew``
     - clock insertion delay to every register, and the spread of the
       registers on port paths across the levels
     - within 5% of the period or 30 ps of the mean arrival, whichever is
       larger
   * - ``make slvt-share``
     - share of SLVT cells in the slice, the top and the whole chip
     - at most 28%
   * - ``make strip-utilization``
     - the top's cells and the slices over the top's core
     - 90% within two points
   * - ``make slice-floorplan-check``
     - the slice's own floorplan and scan targets, as in CI
     - 46% within two points, and the rest of ``flow/slice/floorplan.toml``

The scan and four-state checks need the simulator, and flat timing and clock
skew need the router's timer, both through ``tools/``. They take a few
seconds to a minute each, and flat timing about 40 s for each mode and corner
at the full size of about 257,000 instances.

Scan shift
----------

The check traces each chain in the netlist from ``scan_in`` to ``scan_out``
through buffers, inverters and scan flops, and at the top through the four
chains of each slice. It then simulates the netlist with ``scan_en`` and
``test_mode`` held at 1 and a 10 ns clock, the shift mode of the
specification, and drives a random pattern into every chain. The run starts
with every flop unknown, so the cycle at which ``scan_out`` first carries a
known bit gives the chain's length. Every later bit must follow the pattern.
A chain fails when it is cut, forks, loops, is longer or shorter than the
trace, or comes out with another polarity than the trace predicts. At the
top, chain s must pass the four chains of ``u_slice<s>`` in order. To try
the check on another netlist of the top, such as one written from its placed
layout, give its path as ``TOP_NETLIST``.

The ASAP7 scan flop (SDFH) has only an inverted output, so every flop inverts
the pattern. The expected polarity of a chain is therefore the parity of its
flops plus the inverters on it, and the check states it for each chain. In
the slice all four chains come out inverted. At the top, chains 0 to 7 each
pass four inverting slice chains and come out uninverted. In the ECO
revision the slice's chain 3 gains three flops and comes out uninverted, so
the top's chains 0 to 7 come out inverted.

The kit ships Verilog models of its RVT cells only. The check derives the LVT
and SLVT models from them at run time in ``build/checks/cells``, without
their timing blocks. The models' timing wires are tied to their pins, since
only the timing checks drive them. Each flop also gets a 10 ps clock to
output, because in a zero-delay run a flop deeper in the clock tree would
otherwise take its neighbour's new value.

Four-state reset check
----------------------

The testbench ``tb/smf_xcheck_tb.sv`` starts the top's RTL with every register
unknown, runs both clocks at their functional periods and holds both resets
for 120 ns. It then releases ``core_rst_n``, and ``apb_rst_n`` 5 ns later, and
from the first cycle out of reset (R0 in *Conversano-SMF interface*) checks in
every cycle that ``fill_ready``, ``desc_ready``, ``opa_ready``, ``opb_ready``,
``opa_valid``, ``opa_last``, ``opb_valid``, ``opb_last`` and ``bar_phase`` are
neither X nor Z. It checks ``apb_ready`` and ``apb_slverr`` from the first APB
cycle out of both resets, and reads ``STATUS`` once, which must complete. The
same testbench runs on the synthesized netlists and on the final ones where
they exist, and the check says which were not run.

The APB reset matters. The register crossing's count of core resets has no
reset of its own. The core clears it while both resets are held, and the APB
side takes the cleared count from its synchronizer, about three APB cycles
into the resets. A run that held only ``core_rst_n`` would leave it unknown.
That is a property of a four-state run, since real flops settle to 0 or 1 and
the APB side takes the count as seen while it is in reset.

Flat timing and clock skew
--------------------------

Both checks link the top's final netlist with the slice's netlist for each of
the eight instances, read the top's parasitics and each slice's under its
instance (``read_spef -path u_slice<s>``), and read ``constraints/smf_top.sdc``
in each mode with the clock tree built. They take the netlists and parasitics
that sign-off extracted for each level, so they follow a whole sign-off run
of the routed top, and they fail when sign-off's files are from another
layout than the current one. A net left without parasitics fails the check.
The sequential libraries are read from run-time copies in which each clock
gate passes the clock whatever its enables, as in sign-off, because the
timer otherwise leaves the registers behind a held enable untimed.

Flat timing reports the worst setup and hold path in each mode at the slow
and fast corners, and the worst path through each kind of slice pin: the
crossbar out of the slices and into them, the walker's commands, the reports
back to the control strip, the fill and operand rows, and the slice resets.
The full reports are in ``build/checks/flat_timing``.

Clock skew reports, at the slow, typical and fast corners in the functional
mode, the insertion delay to the top's registers and to those of each slice,
and the arrival of the registers on port paths against the mean arrival of
all registers on their clock. It does this for three groups: the registers on
the top's ports, the read registers of the slices with the tap registers that
they feed, and the walker's issue registers with the slice registers that
take their commands. The bar is the one that sign-off applies to the port
registers of one level on ASAP7, so the flat figures can be compared with the
slice's own. Every register's arrival is written to ``arrivals.tsv`` in
``build/checks/clock_skew``.

SLVT share and strip utilization
--------------------------------

The SLVT share counts standard cells by their name (``_SL`` for SLVT) in the
final netlists, without tap, filler and decap cells. The chip counts the
top's own cells and eight times the slice's.

The strip utilization is that of the top's placed layout, with the slices as
macros, over the core that the floorplan derives from the slice width. The
target and its derivation are in ``flow/top/floorplan.toml``. The floorplan
check runs only its utilization part on the top, because its other parts do
not fit the top yet. The top's clock and reset pins stand in another table of
*Conversano-SMF interface*, its supply straps lie on M8 and M9 above its
signal layers, its keep-out beside the slices differs in x and y, and its
chains 0 to 7 pass through the slices, which that script's chain trace does
not follow. The scan shift check covers the top's chains.

ECO revision
------------

The ECO revision is built in ``build/eco`` on a copy of the routed base.
After the base's checks, ``make signoff`` runs three more steps on it, each a
line of the summary:

#. ``make eco``: the ECO bench runs, the changed cells of each level against
   the 1% limit, and the equivalence of each ECO netlist to its patched RTL.
   It keeps going past a failed part, so its log shows every failure.
#. ``make eco-signoff``: the ECO layouts, then the sign-off of
   ``signoff/smf_slice-eco.toml`` and ``signoff/smf_top-eco.toml``, the
   slice first. Their verdicts are the lines ``smf_slice-eco`` and
   ``smf_top-eco``, which read ``not built`` when the ECO layouts could not
   be built.
#. The project's own checks on the ECO build, in the table below.

Each ECO check runs the base's target of the same name on the ECO's files,
against the same bar, and writes to ``build/checks/eco`` under the base's
folder names. The SLVT share is written there as ``slvt_share.txt``.

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
   * - ``make eco-scan-shift-slice``
     - ``build/eco/slice/6_final.v``
   * - ``make eco-scan-shift-top``
     - ``build/eco/top/6_final.v`` with the ECO slice's netlist
   * - ``make eco-xcheck``
     - the patched RTL and testbench in ``build/eco/source``, and the ECO
       synthesized and final netlists where they exist
   * - ``make eco-flat-timing``, ``make eco-clock-skew``
     - the ECO layouts, and sign-off's netlists and parasitics in
       ``build/eco/signoff/smf_slice-eco`` and ``build/eco/signoff/smf_top-eco``
   * - ``make eco-slvt-share``
     - the final netlists of both ECO levels

The new flops of each ECO join existing scan chains, so the scan shift check
traces the longer chains and must pass every one of them. Flat timing and
clock skew follow ``make eco-signoff``, because they read its files.

The slice floorplan check and the strip utilization have no ECO run. The ECO
sign-off holds the outline, pins, macros and placement of both levels to the
base's, and the at most 1% of cells that an ECO adds moves a utilization by
less than half a point.

The results of the current build are in the last section.

One mutant survives sign-off's mutants check of the slice, which passes
with 19 of 20 control mutants caught against its bar of 14. It holds
``write_valid`` at 1 in the row load of row 13 of ``u_transpose_b`` (set 1,
row 5), so that the row loads whenever the tag names it, valid or not. No
test catches it, because no input of the top can make it show. The tag
registers between the queue and the transpose buffer have no enable, so
while the write is not valid the tag is that of a step still waiting at
the queue's head or not yet issued. A load that the mutant adds therefore
falls before the row's own load, which overwrites it, or at least nine
steps after the block's last step, once the set's drain (the eight cycles
after the last row lands) is over. This was simulated on a copy of the RTL
in which every row of both transpose buffers in all eight slices loads on
its tag alone: in the twelve bench runs and six more seeds of the
``transpose`` run, the 24,768 extra loads of that run changed 4,608 row
values, none between a row's load and the end of its drain, and no drain
read differed. The survivor is listed as a mutant that the slice's inputs
can't reach, not as a gap that a test can close.

Bad inputs
----------

Each check is seen to fail once on a broken input kept in ``tests/cases``.
``make checks-cases`` runs all of them, and each passes only when its check
fails for the stated reason.

.. list-table::
   :header-rows: 1

   * - Target
     - Input
     - Failure
   * - ``scan-shift-case``
     - ``scan_cut.sed`` ties one flop's scan input low in a copy of the
       slice netlist
     - chain 3 is cut after 395 flops, and ``scan_out[3]`` does not follow
       the pattern from cycle 1,670
   * - ``xcheck-case``
     - ``xcheck_fill_reset.sed`` takes the fill port's count of fills in
       flight out of reset in a copy of the RTL
     - ``fill_ready`` unknown from R0 + 1 to the end of the run
   * - ``xcheck-ready-case``
     - ``xcheck_ready_unknown.sed`` makes the operand ports' ready registers
       also follow the head entry of the tile queue, which has no reset, in a
       copy of the RTL
     - ``opa_ready`` and ``opb_ready`` unknown from R0 to the end of the run
   * - ``flat-timing-case``
     - the slice's parasitics given as the top's
     - the parasitics are of ``smf_slice``, not ``smf_top``
   * - ``clock-skew-case``
     - a folder without parasitics given as the top's
     - the parasitics are missing
   * - ``slvt-share-case``
     - ``slvt_swap.sed`` makes every single-drive scan flop of the slice SLVT
     - 34.05% SLVT, above 28%
   * - ``strip-utilization-case``
     - ``strip_no_slices.sed`` deletes the slices from a copy of the placed
       top
     - 3.5%, more than two points off 90%

The testbench is one of sign-off's checks, but its bad inputs are the
project's own. ``make bench-cases``, which ``make checks-cases`` also runs,
builds the bench once in ``build/checks/bench_case`` and runs each
``+break`` case below, a plusarg that bends the bench's own stimulus.
``make bench-ready-case`` builds the bench in ``build/checks/bench_ready_late``
on a copy of the RTL bent by ``ready_late.sed``, which loads both operand
ready registers from the ports' registered reset. A case passes only when the
first failure of each run carries the message given. The first five break
one producer rule of the descriptor port each (*Conversano-SMF interface*),
and *Conversano-SMF testbench*, section "Bad inputs", describes every case.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - First failure
   * - ``+break=tile_early``
     - ``barrier_reuse``
     - ``producer rule: TILE on barrier 0 accepted before the ARM of its
       phase``
   * - ``+break=fill_early``
     - ``barrier_reuse``
     - ``producer rule: fill of row 600 on barrier 0 accepted before its
       ARM``
   * - ``+break=arm_early``
     - ``barrier_reuse``
     - ``producer rule: ARM on barrier 0 accepted while bar_phase[0] still
       shows its previous phase open``
   * - ``+break=tile_late``
     - ``barrier_reuse``
     - ``producer rule: TILE of phase 0 on barrier 0 accepted after the ARM
       of phase 1``
   * - ``+break=tile_order``
     - ``barrier_reuse``
     - ``producer rule: TILE of phase 0 on barrier 0 accepted after a TILE
       of phase 1``
   * - ``+break=ready``
     - ``credit_release``
     - ``engine: credit on A returned in a cycle where opa_ready is 0``
   * - ``+break=no_contention``
     - ``transpose_change``
     - ``A change: no bank contention at the mode change of A``
   * - ``ready_late.sed``
     - ``credit_release``, ``reset_core``
     - ``opa_ready 0, opb_ready 0 from R0 on``

Results on the current build
----------------------------

Each check was last run on the top laid out at commit ``6d0b1fd`` with its
flavour ECO at ``5d9f273``, the slice unchanged since release 1.1, and their
ECO revision (record "Flavour ECO on the top: flat timing and port-register
skew"), all at commit ``562042d`` or the commit before it. Flat timing and
clock skew read each revision's whole runs' netlists and parasitics.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - scan shift, slice
     - pass
     - 4 chains of 2,071 flops, inverted, 2,199 cycles; ECO: chain 3 of
       2,074, uninverted
   * - scan shift, top
     - pass
     - chains 0 to 7 of 8,284 flops, 8 of 5,686 and 9 of 62, 8,412
       cycles; ECO: 8,287, 5,687 and 63
   * - four-state reset
     - pass
     - RTL, synthesized and routed netlists of both revisions: nothing
       unknown in 200 core and 20 APB cycles from R0, ``STATUS`` read in 6
       APB cycles
   * - flat timing
     - pass
     - setup +11.1 ps at SS (``desc_data[11]`` into
       ``u_desc/arm_count_valid``), hold +2.4 ps at FF; 48 unannotated
       drivers, none loaded. ECO: setup +11.0 ps, hold +2.4 ps
   * - clock skew
     - pass
     - registers on port paths within 40.4 ps of their clock's mean
       arrival, crossbar within 46.4 ps (``u_xbar_copy7/a_valid`` at FF),
       walker broadcast within 46.9 ps (SS), against 47.2 ps. ECO:
       top ports within 45.1 ps (SS), crossbar within 46.5 ps (FF), walker broadcast within 46.8 ps (SS)
   * - SLVT share
     - pass
     - 0% of 24,484 slice cells, 0.01% of 64,255 top cells (4 SLVT, 13
       RVT); ECO: 0% of 24,511 and 0.01% of 64,345 (4 SLVT, 14 RVT)
   * - strip utilization
     - pass
     - 90.7% at placement (cells 8,218 um2, slices 192,969 um2, core
       221,756 um2), every pin on its place
   * - slice floorplan
     - pass
     - 47.2% at placement
