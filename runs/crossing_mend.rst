Register crossing mended: the top laid out again
=================================================

The register crossing reported core resets to the APB side with a
four-phase event that kept running while the core was in reset. A long
reset therefore raised an event on every round trip, and one more after
R0, which ended a read that began after the reset with ``apb_slverr``. Any
acknowledge also cleared the pending event, so a second short reset during
the handshake was never reported, and a W1C write taken after its R0
erased a flag set in that R0. The bench run ``reset_crossing`` (commit
``316df8d``) shows both on the RTL before the mend::

   crossing read: STATUS read 0.5 APB cycles after R0 failed after core
   resets of 27 to 57, 91 to 103 cycles, first after 27 cycles, 5.23 ns
   after R0: ended 1, apb_slverr 1, apb_rdata 00000000
   crossing write: resets 18 ns apart, apb_sel 2 ns after the second fall:
   the write was in progress when the APB side saw a reset and ended 80 ns
   after apb_sel with apb_slverr 0, ERROR reads 00000000 ..., expected
   00000001, so the write took effect after the second reset's R0

Commit ``806e420`` counts core resets in a three-bit Gray count, stepped
once in the first cycle of each reset and acknowledged by the APB side,
and ends an access with ``apb_slverr`` when a reset is seen as its access
phase begins. The first version of the mend lacked that second part, and
the bench's write sweep failed on it (a write whose setup phase had been
seen when the reset arrived ended normally and was taken after R0); the
committed RTL passes every part of ``reset_crossing`` in the simulator and
in sign-off's bench, which runs the crossing cases at the end of ``apb``.
A third part, ``crossing_burst`` (bursts of up to 12 resets 2 to 6 ns
apart, 15 of 40 with a reset that finds seven counts waiting), passed on
the committed RTL in a separate bench build; it is not part of the
commit that the sign-off runs below read.

Layouts
-------

The change is in the top, so the top was laid out again from synthesis.
The slice's RTL and layout did not change: its GDS is the same file as in
release 1.1 (sha256 ``3214aa7a7da73c07...``).

.. list-table:: Top, worst slack on each stage's own parasitics, and at sign-off
   :header-rows: 1

   * - Layout
     - Repair rounds 1, 2, 3, 4 (setup / hold, ps)
     - Sign-off setup at SS
     - Sign-off hold at FF
     - Note
   * - first relayout, Gray count only
     - -13.5/+2.2, -15.0/+0.4, -14.3/+1.8, -14.4/+1.3
     - -14.3 ps, ``desc_data[13]`` to ``u_desc/arm_count_valid``
     - +1.6 ps, the same register
     - ``u_desc/desc_ready`` -0.9 ps too
   * - the same, with tied AND4 gates for the two hold buffers on that path
       and SDFHx4 for its register (trial of the timing ECO)
     - 
     - -4.6 ps, ``desc_data[2]`` to the same register
     - +5.3 ps
     - 
   * - second relayout, commit ``806e420`` RTL
     - -61.5/+4.5, -74.6/+3.1, -7.9/+2.6, +1.0/-1.7
     - -1.3 ps, ``desc_data[6]`` to ``u_desc/arm_count_valid``
     - +1.3 ps, the same register
     - one scan link at 324.6 ps of slew against 320
   * - the same after the timing ECO stage (commit ``a23e638``)
     - 
     - -1.3 ps, the same path
     - +1.3 ps
     - every slew within its limit

The cause of the miss is the same in all of them. The descriptor decode
register takes a 13-input OR of ``desc_data``, whose OR gates fall slowly
at SS (OR4x1: 43.8 ps) and rise quickly at FF (11.4 ps). The clock derates
cost an input path about 90 ps of setup at SS and as much of hold at FF
against the ports' reference register, so the path's delay must lie in a
window a few picoseconds wide, and hold repair pads it with buffers, whose
edges are alike. Sizing made it worse at SS: every larger OR gate tried
was slower there. The repair rounds take hold buffers off such paths and
put them back in their hold step.

The timing ECO stage (``flow/top/timing_eco.tcl``) puts tied-input AND4 or
OR4 gates in place of a run of hold buffers where that gains setup and
keeps hold, and otherwise sizes and unbuffers. On the first layout the
gates took the register from -14.3 to -4.6 ps. On the second layout the
run on the failing path spans three buffers placed apart, and the gates'
wires, timed on estimates, read slower than the buffers, so the stage
kept them; it sized up the scan link's driver and took two hold buffers
off other input paths. The miss of 1.3 ps stays open in
``signoff/pending``.

Sign-off
--------

The slice's whole run under the corrected die-area goal (24,121.16 um2)
passed 27 checks and failed goals only on the pending row of the old goal,
which then had nothing left to fail under it; the row was removed and the
run made again at commit ``a978178`` (``taskset -c 0-14 signoff run
signoff/smf_slice.toml -j 14 --record``, 08:21 UTC). Its last lines::

   PASS  goals        1 of 1 items passed, 0 s
   figures: ... die_area_um2=24121 ... power_mw=75.289 period_ns=0.943
   setup_slack_ns=0.040525 hold_slack_ns=0.003438 ...
   SIGNOFF PASS smf_slice: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The top's timing and electrical checks ran alone on the layout of
``a23e638`` (``signoff run signoff/smf_top.toml --only slack,electrical``)::

   PASS  electrical   13 of 13 items passed, 307 s
   FAIL  slack        41 of 42 items passed, 308 s
         fail setup/func/SS: -0.001292 ns (at least 0), desc_data[6] to
         u_desc/arm_count_valid$_DFF_P_/D; 1 of 15304 endpoints miss

The project's own checks that read only netlists and layouts pass on that
layout: scan shift through all ten chains (8 x 8,284, 5,686 and 60 flops),
the four-state reset check on the synthesized and final netlists, the SLVT
share (0%), the slice's floorplan check and the strip's pin places. The
top's whole run, flat timing and clock skew, which read it, were not run.
The function checks of the top (lock, design, bench, coverage, mutants)
passed at commit ``e893e07`` with the bench of this commit.

Not run at this commit: the whole sign-off runs of the ECO revision. The
ECO revision was built on the new base (``make eco``): the ECO slice adds
37 cells and removes 10 (0.15% of 24,492), the ECO top adds 99 cells
(0.15% of 64,028), and both are proved equal to the patched RTL. Its bench
(``make eco-bench``) passed 10 of 11 runs. ``reset_core`` failed with
``ERROR read during core reset: read 00000000 after R0, expected
00000040``: the read that now waits for the core to leave reset samples
``ERROR`` before the ECO's over-arrival flag is set, and the bench compared
it with the flags as they stood later.
