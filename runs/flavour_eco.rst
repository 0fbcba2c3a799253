Flavour ECO on the top: flat timing and port-register skew
==========================================================

The layout of ``6d0b1fd`` passed sign-off on the top and the ECO top, but
two of the project's own checks failed on it (record "Register crossing
across APB resets: the top laid out again"): flat timing missed setup at SS
by 9.3 ps on ``u_desc/arm_count_valid``, and the port-register skew check
found crossbar registers of ``u_xbar_copy6`` and ``u_xbar_copy7`` up to
53.0 ps before the flat mean arrival, against 47.2 ps. Both follow from the
slices' registers, which flat timing sees, being clocked about 9 ps later
on the mean than the top's own registers, from which the top's port
budgets count when it is timed on the slices' views.

What the paths showed
---------------------

Sessions of the top on the slices' views and of the flat netlists, both on
sign-off's parasitics of that layout, timed every input of the decode
register (setup at SS, hold at FF, ps):

.. list-table::
   :header-rows: 1

   * - Input
     - Top on views: setup / hold
     - Flat: setup / hold
   * - ``desc_data[7]``
     - +0.6 / +13.5
     - -9.3 / +25.1
   * - ``desc_data[6]``
     - +2.8 / +13.1
     - -7.1 / +24.7
   * - ``desc_data[9]``
     - +9.0 / +8.2
     - -0.9 / +19.8
   * - ``desc_data[1]``
     - +68.7 / +3.3
     - +58.8 / +14.9

The reference pin of the port budgets sat 857.8 ps into the clock at SS
(late) on the views and 867.7 ps flat, so every input path read 9.9 ps worse
flat. The eight failing inputs all pass through ``u_desc/_0752_`` to
``_0757_`` (OR4, OR5 and XNOR2 gates) before the register's last OR4, while
the inputs with the least hold (``desc_data[0]``, ``[1]`` and ``[17]``)
reach that last gate through hold buffers of their own. The earlier record
found that LVT sizing and clock delay could not widen the register's
window; a faster flavour on the failing inputs' own gates does, since the
hold-critical inputs do not pass through them. A trial that made the six
gates SLVT moved ``desc_data[7]`` to +23.6 / +9.9 ps on the views, and no
input's hold at FF fell below +3.8 ps.

Each of the four clock gates of the copies in channel 7 stands behind a
chain of five BUFx2 delay buffers from the tree's balance. Made RVT, the
same cell is slower on the same footprint; five of them moved the
registers of ``u_xbar_copy6/u_gate_b`` by +31.8 ps at SS, +17.9 ps at TT
and +10.2 ps at FF. The check had found them up to 4.5, 5.8 and 5.6 ps
beyond the limit at those corners, those of ``u_xbar_copy7`` 0.1 ps beyond
it at FF, and those of ``u_xbar_copy6/u_gate_a`` 1.0 ps inside it.

The stage
---------

``make top-vt-eco`` (``flow/top/vt_eco.tcl``, commits ``e7922e8`` and
``5d9f273``) runs between the timing ECO and the final stage, on
parasitics that OpenROAD extracts from the timing ECO's DEF. It makes 5, 2,
3 and 3 of the delay buffers ahead of the gates of ``u_xbar_copy6/u_gate_b``,
``u_gate_a``, ``u_xbar_copy7/u_gate_a`` and ``u_gate_b`` RVT, reads the
constraints again so that the port budgets count from the new mean, and
then takes cells of the input paths whose setup slack is under 15 ps (the
9.9 ps above and 5 ps beside) to SLVT, one at a time, where the register
gains the most setup while every register in the cell's fan-out keeps 3 ps
of hold or its hold before. Its log on this layout::

   vt_eco: 5 of the delay buffers ahead of u_xbar_copy6/u_gate_b/u_cell
   become RVT: 128 registers from earliest 812.5 ps, mean 820.6 ps to
   earliest 844.3 ps, mean 852.3 ps at the slow corner
   vt_eco: u_desc/_0755_ from OR5x1_ASAP7_75t_L to OR5x1_ASAP7_75t_SL,
   setup 7.7 ps at u_desc/arm_count_valid$_DFF_P_/D, hold 3.1 ps in its fan-out
   vt_eco: u_desc/_0752_ ... setup 11.0 ps
   vt_eco: u_desc/hold133702 from HB3xp67_ASAP7_75t_L to HB3xp67_ASAP7_75t_SL,
   setup 13.9 ps
   vt_eco: u_desc/_0756_ ... setup 18.5 ps
   vt_eco: 13 clock buffers to RVT, 4 cells to SLVT
   worst slack max 18.48
   worst slack min 3.11

No wire moves. The fill is placed again from the fill and decap cells of
all three flavours, since fill placement gives each gap its neighbours'
flavour (93,261 fill cells). The first build of the ECO revision on this
base stopped there with only LVT fill cells (DPL-0050, no fillers for
SLVTN), which is what made the base fill again too. The final stage, the
views and the ECO revision's top read the kit's RVT and SLVT abstracts,
Liberty and layouts beside the LVT ones; the stages before the new one
never see them. The ECO revision was built again on this base (``make
eco-top-layout``); its repair, which now reads RVT too, took one RVT hold
cell (``HB1xp67_ASAP7_75t_R``).

Results
-------

Sign-off and the project's checks on the base, after the stage, with
``make top-final top-handoff CPUS=0-13 THREADS=14`` and one whole run
pinned to ten cores with ``--record`` (commit ``5d9f273``)::

   PASS  drc          3 of 3 items passed, 2179 s
         note: the deck ran on 471 of the die's 2354 windows; --seed draws others
   SIGNOFF PASS smf_top: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the stage (``0dbba28``)
     - After it (``5d9f273``)
   * - sign-off setup at SS
     - +0.6 ps
     - +19.3 ps (``desc_data[11]`` into ``u_desc/arm_count_valid``)
   * - sign-off hold at FF
     - +3.5 ps
     - +3.7 ps
   * - sign-off clock slew at TT, worst slew, IR drop on VDD
     - 28.2 ps, 286.6 ps, 1.76%
     - 28.2 ps, 286.6 ps, 1.76%
   * - flat setup at SS
     - -9.3 ps
     - +11.1 ps
   * - flat hold at FF
     - +2.4 ps
     - +2.4 ps
   * - crossbar registers from the flat mean, SS / TT / FF
     - 51.7 / 53.0 / 52.7 ps
     - 36.4 / 42.3 / 46.4 ps
   * - walker broadcast, top ports from the flat mean (worst corner)
     - 47.0, 40.5 ps
     - 46.9, 40.4 ps

The crossbar's worst register is now ``u_xbar_copy7/a_valid``, which no
clock gate delays. The sampled DRC windows held all 17 swapped cells
(windows 141, 146 and 151, found from each window's device layer against
the cells' places in the DEF), and the deck raised no marker of its VT
rule in any window it ran on. The slice's views, written again because the views' script
changed, and the ECO slice's came out byte for byte the same. Scan shift,
the four-state reset, the SLVT share (4 SLVT and 13 RVT of 64,255 top
cells, 0.01%) and the strip check pass on the base.

The ECO revision, built again on this base (``make eco-top-layout``,
the same DEF with ``THREADS=5`` and ``THREADS=8``), changes 97 cells
(0.15% of 64,263), one of them the RVT hold cell above, and is proved
equal to its patched RTL (``make eco-top-cells eco-top-equiv``). Its whole
run, pinned to 14 cores with ``--record`` at ``5d9f273``::

   PASS  drc          3 of 3 items passed, 1947 s
         note: the deck ran on 471 of the die's 2354 windows; --seed draws others
   SIGNOFF PASS smf_top-eco: 30 passed; not applicable: antenna, rebuilt,
   faults, record

Setup at SS is +19.3 ps and hold at FF +3.7 ps; its sampled windows held
all 18 RVT and SLVT cells. Flat timing passes (setup +11.0 ps at SS, hold
+2.4 ps at FF), and the skew check finds top ports within 45.1 ps of the
mean (SS), the crossbar within 46.5 ps (FF) and the walker broadcast within
46.8 ps (SS). Scan shift (8,287, 5,687 and 63 flops), the four-state reset
and the SLVT share (4 SLVT and 14 RVT of 64,345, 0.01%) pass. The ECO
slice's layout and views did not change, and its whole run at ``5096da2``
stands.

At commit ``828dc68``, which changed only the stage's comments, ``make
top-vt-eco top-final top-handoff CPUS=0-13 THREADS=14`` ran again and wrote
the same DEF, GDS and views byte for byte (DEF sha256 ``dfc5a78836ed...``,
GDS ``1fe3b6104c5e...``, the files that both whole runs read).

What stays open: the stage's clock delays and its setup margin are
measured on this layout, and a new layout of the top needs them measured
again; and the skew margins left are under 1 ps in places (above).
