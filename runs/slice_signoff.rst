Slice sign-off
==============

The whole sign-off run of the slice (``signoff run signoff/smf_slice.toml
--record``) was made on the layout that ``make slice-views`` rebuilt at
commit ``d3ef6a7``, after the assertions moved into the top and the bench
gained its exact-cycle transposed chains. Nothing that the slice's run reads
has changed since. It ended::

   SIGNOFF PASS smf_slice: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

The run before it, on the first routed slice at commit ``aa1f144``, failed
four checks outside the layout. The bench listed only the workload run for the
slice, so coverage (85.8% of lines, 76.1% of branches) and mutants (43% and
55% caught) fell short, and gate-level runs from random starts tripped the
top's lockstep assertion before reset. The bench now lists every run, and
every assertion sits in the top behind the raw ``core_rst_n``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed slice (``aa1f144``)
     - Signed off (``d3ef6a7``)
   * - Verdict
     - FAIL (coverage, mutants, gatesim, record)
     - PASS
   * - Setup slack, SS
     - +33.7 ps
     - +33.7 ps
   * - Hold slack, FF
     - +2.1 ps
     - +2.1 ps
   * - Clock latency, skew, slew at TT
     - 255 ps, 34 ps, 41.4 ps
     - 255 ps, 34 ps, 41.4 ps
   * - Port-register skew
     - 25.6 ps
     - 25.6 ps
   * - Power, of it macros
     - 74.9 mW, 67.6 mW
     - 74.9 mW, 67.6 mW
   * - Static IR drop (limit 0.5%)
     - 0.447%
     - 0.447%
   * - Router violations, DRC beyond stock rules
     - 0, 0
     - 0, 0
   * - Utilization, placed cells
     - 50.3%, 24,132
     - 50.3%, 24,132

Notes from the report, kept as they were printed:

- paths that touch fakeram_256x128, fakeregfile_128x64 are estimates: the
  timing views are typical only
- the power of fakeram_256x128, fakeregfile_128x64 is only what Liberty and
  power.macro_mw state, if anything, so power and IR drop are estimates
- the deck ran on 51 of the die's 252 windows; --seed draws others
- 56401 markers lie in 10 rules that stock blocks break too, and are not
  judged
- survivor 109 (control): rtl/smf_transpose_buffer.sv:44:
  u_transpose_b.write_valid stuck at 1 in 'assign row_load = write_valid'

The survivor is an ungated load of one transpose row that is always
overwritten before its set drains, so no port shows it (*Conversano-SMF
testbench* gives the reasoning). The macro power counts each SRAM twice:
once from its Liberty view and once from the specification's 6 mW and 2 mW,
which the limits add. The IR drop is therefore pessimistic, and it still
passes. The DRC deck ran on a fifth of the die's windows, as it does on
every run of this size.
