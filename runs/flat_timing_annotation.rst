Flat timing and clock skew on every loaded net
==============================================

Both levels were built afresh at commit ``2b4d27d``, whose layouts are those
of the whole sign-off at ``4406641``. Each level's sign-off timing was then run
alone (``signoff run signoff/NAME.toml --only timing``) and ``make
flat-timing`` and ``make clock-skew`` read its netlists and parasitics, all on
one core. The top's own run gave the figures of the whole sign-off again
(setup -353.5 ps at SS, hold -1.5 ps at FF on ``fill_data[588]`` into
``u_slice4``), and the slice passed with +44.5 ps and +1.4 ps.

Unannotated drivers
-------------------

Before the fix both checks stopped at the parasitic annotation::

   FAILED: func slow: 46 drivers have no parasitics, see .../func_slow/session.log

``report_parasitic_annotation -report_unannotated`` names them, and every one
lies in the top and drives a net with no load.

.. list-table::
   :header-rows: 1

   * - Drivers
     - Count
     - Why there is no wire
   * - ``apb_wdata[31:6]``
     - 26
     - no register takes them
   * - ``desc_data`` bits 26 to 31, 39, 43, 47 and 53 to 59
     - 16
     - no logic reads them
   * - ``CON`` of the full adders ``u_fill/_261_``,
       ``u_walker/u_issue_a/_368_``, ``u_walker/u_issue_b/_248_`` and
       ``u_walker/u_issue_b/_366_``
     - 4
     - the spare carry output is open or feeds nothing

Extraction writes no net for them, and sign-off's own parasitics check,
which counts loaded nets only, passes at both levels (0 of 54,202 at the
top, 0 of 26,437 in the slice). Neither a stale view nor a name mismatch is
involved: every net, pin and node of both SPEF files maps onto sign-off's
netlists, and the slice's port buffers are in both.

Fix
---

The session now lists drivers without parasitics in ``unannotated.txt`` and
leaves out those whose net has no load. A loaded one fails the check, and so
does any SPEF net, pin or node that the netlists lack. Each level's sign-off
must also have passed its parasitics check, because the timer counts a net
across the slice boundary as annotated when either level's part of it is
read. With the top's part of ``net658`` (into ``u_slice4/fill_data[61]``)
taken out of a copy of its SPEF, the timer still reported no unannotated
driver, and the hold of that path moved from -19.7 to -20.2 ps.

Each rule was seen to fail once on a copy of the top's parasitics, given by
``--top-spef``:

.. list-table::
   :header-rows: 1

   * - Input
     - Failure
   * - net ``_05790_`` deleted
     - ``1 drivers with loads have no parasitics`` (``_06620_/Y``, 4 loads)
   * - net ``net658`` renamed
     - ``1 nets, pins or nodes of the parasitics are not in the netlists``
   * - ``report.json`` of the top without its parasitics check
     - ``sign-off's parasitics check of smf_top did not pass (not run)``

``make flat-timing-case`` and ``make clock-skew-case`` still fail on their
stated reasons.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - flat setup at SS
     - not judged (46 drivers)
     - -363.3 ps, ``u_reset/core_reset_n`` to ``opa_valid``
   * - flat hold at FF
     - not judged
     - -19.7 ps, ``fill_data[573]`` to ``u_slice4/fill_chunk[61]``
   * - flat hold at SS
     - not judged
     - -11.6 ps, ``desc_data[17]`` to ``u_desc/low_field[17]``
   * - flat setup and hold in shift mode
     - not judged
     - +152.6 ps at SS, hold as in the functional mode
   * - port-path registers beyond 47.2 ps of the mean
     - not judged
     - 467 at SS (37 top ports, 428 crossbar, 2 walker broadcast), worst
       56.7 ps, and 1 at TT and FF (``u_fill/mirror[4][2]``, 48.7 and
       47.4 ps)

Hold on fill_data
-----------------

At FF, 440 of the 1,024 ``fill_data`` bits miss hold in flat timing, all in
``u_slice0`` to ``u_slice4``, where the top's own sign-off with the slice's
views finds 31. The views were read again in a session of the same
libraries and parasitics. For every bit of every slice the flat slack is
14.9 to 19.1 ps below the one timed with the views (35.5 to 46.0 ps at SS).
The path of ``fill_data[573]`` into ``u_slice4`` bit 61, timed both ways at
FF:

.. list-table::
   :header-rows: 1

   * - Part (ps)
     - Slice's views
     - Flat
     - Difference
   * - launch, the input delay's reference register (early)
     - 500.7
     - 485.3
     - -15.4
   * - port and north-row buffer ``input658`` (BUFx4)
     - 14.9
     - 14.9
     - 0
   * - clock at ``u_slice4/clk`` (late)
     - 399.3
     - 398.8
     - +0.5
   * - hold requirement from the slice's clock pin
     - 108.9 (view arc)
     - 113.1
     - -4.2
   * - slack
     - -0.6
     - -19.7
     - -19.1

The clock arrival that the budget counts from makes most of it. The port's
input delay counts from the register nearest the mean arrival, and sign-off
leaves the slices out of that mean. The top's 3,050 registers are clocked
after the slices' 66,032, so the mean of all registers lies 14.8 ps earlier
at FF (520.1 against 534.9 ps) and 38.1 ps earlier at SS (805.1 against
843.2 ps). The same reference moves the flat setup of ``opa_valid``
(-363.3 against -242.9 ps) and the hold of ``desc_data[17]`` at SS, and the
skew check finds the top's port and crossbar registers late against that
mean. The view's arc makes the rest. Inside the slice the path needs 100.3 ps without derates and
113.1 ps with them, and the arc holds 108.9 ps. The port buffer is the same
in both.

Which bits fail follows the top's clock at each slice's pin, 364.4 ps late
at FF for ``u_slice6`` and 398.8 ps for ``u_slice4``:

.. list-table::
   :header-rows: 1

   * - Slice
     - Clock pin, late at FF (ps)
     - Worst with views at FF (ps)
     - Worst flat at FF (ps)
     - Worst flat at SS (ps)
   * - ``u_slice0``
     - 392.4
     - +5.6
     - -12.3
     - +2.8
   * - ``u_slice1``
     - 371.8
     - +10.9
     - -4.9
     - +6.3
   * - ``u_slice2``
     - 395.6
     - +0.8
     - -17.0
     - -6.8
   * - ``u_slice3``
     - 371.9
     - +10.7
     - -5.2
     - +2.8
   * - ``u_slice4``
     - 398.8
     - -1.8
     - -19.7
     - -6.8
   * - ``u_slice5``
     - 389.9
     - +23.0
     - +4.6
     - +45.5
   * - ``u_slice6``
     - 364.4
     - +26.2
     - +9.7
     - +40.3
   * - ``u_slice7``
     - 393.6
     - +20.1
     - +1.7
     - +41.4

Proposed change
---------------

The fix belongs at the top's north port rows, where the top's clock at each
slice pin and its own 11 to 44 ps of fill path are known. In the layout
mode (``both``) the top's constraints would give ``fill_data`` a minimum input
delay of -24 ps, and keep 0 in the sign-off modes, with the reason that the
views time these paths up to 19.1 ps better than flat timing. The top's hold
repair then adds delay between the port buffers and the slice pins. Taken
from the figures above, 697 bits need up to 25.8 ps each (8.8 ns in all),
and flat hold would end near +4.9 ps at FF and +17 ps at SS. The flat setup
of ``fill_data`` is +169.2 ps at SS and keeps well over 100 ps. A margin
inside the slice would need 50 to 55 ps on every bit of every slice, because
the slice's own slack on these inputs (16.2 to 39.0 ps) does not predict the
flat one, which falls by 4.5 to 48.8 ps with the instance and the bit.

These predictions add the delay to today's slacks and were not run. The
minimum input delay of a port can be given only once, since the sign-off
helper refuses to replace one with a reference pin, so ``fill_data`` needs a
``set_input_delay -min`` of its own, apart from the other fill inputs. The
shift of the mean arrival also asks whether the top's tree should bring its
own registers to the slices' mean, which would ease the skew and setup
figures above but not this hold, since moving every slice moves the mean
with it.
