========
power-01
========

The power of release 1.1, measured before any change of this release: the
layout of release-01 (commit 4895d39, the layout of layout-03), on sign-off's
own power run in that release run. Sign-off times the power at TT with the
activity of the bench's workload test, simulated on the final netlist
(``build/signoff/NAME/activity``), and with its extracted TT parasitics; it
writes every instance's internal, switching and leakage power to
``power/instances.tsv``. Every later power figure of release 1.2 comes from the
same check, on the same test and corner.

The tables below are written by ``scripts/power_breakdown.py`` from that run's
folder::

   python3 scripts/power_breakdown.py build/signoff/full --label "release 1.1"

(release-01 ran in a clean checkout, so its folder was that checkout's
``build/signoff/full``). The kinds of instance go by the names that the layout
steps give to the cells they add (``clkbuf*``, ``hold*``, ``rebuffer*``,
``input*`` and so on, as in ``scripts/cell_growth.py``) and by the master
(flops, clock gates, macros, ties, fill). The per-instance table's macro
power (76.33 mW) is sign-off's ``macro_power_mw`` without the specification's
fixed macro power (16 x 1.8 + 4 x 0.7 = 31.6 mW), which sign-off adds from
its ``[power]`` table; the standard cells' sum, 59.97 mW, equals the sum of
sign-off's clock, sequential and combinational groups.

What the names do not tell: the synthesized logic cells carry no unit in
their names (the netlist is flat), so the unit table splits flops and clock
gates by unit, and puts all other synthesized logic under "top and unnamed"
(6.3 mW) or under the bank that its name still holds. A flop's power is not
split into its clock pin's part and its data's part: sign-off's table gives
one figure an instance. A flop whose clock runs every cycle and whose data
seldom moves takes about 1.3 uW here (``u_written_board.written[]``), so that
much is the price of its clock pin.


Sign-off's groups (mW):

- ``power_mw`` 167.90
- ``macro_power_mw`` 107.93
- ``clock_power_mw`` 9.07
- ``sequential_power_mw`` 15.85
- ``combinational_power_mw`` 35.04
- ``internal_power_mw`` 99.95
- ``switching_power_mw`` 33.39
- ``leakage_power_mw`` 2.96
- standard cells (clock + sequential + combinational) 59.96

.. list-table:: By kind of instance, from the per-instance table (mW)
   :header-rows: 1

   * - Kind
     - Instances
     - Internal
     - Switching
     - Leakage
     - Total
   * - macros
     - 20
     - 72.75
     - 1.01
     - 2.578
     - 76.33
   * - fill, decap, taps
     - 255,459
     - 0.00
     - 0.00
     - 0.000
     - 0.00
   * - clock gates
     - 15
     - 0.02
     - 0.00
     - 0.000
     - 0.02
   * - flops
     - 10,970
     - 14.30
     - 1.51
     - 0.029
     - 15.85
   * - clock tree buffers
     - 848
     - 4.15
     - 4.90
     - 0.000
     - 9.05
   * - hold buffers
     - 12,332
     - 1.40
     - 0.43
     - 0.006
     - 1.83
   * - timing repair (rebuffer, split, remap)
     - 19,899
     - 2.75
     - 12.62
     - 0.142
     - 15.51
   * - slew and load repair
     - 1,411
     - 0.42
     - 1.54
     - 0.017
     - 1.97
   * - port buffers
     - 1,974
     - 0.36
     - 2.07
     - 0.002
     - 2.43
   * - tie cells
     - 257
     - 0.00
     - 0.00
     - 0.000
     - 0.00
   * - other logic
     - 81,902
     - 3.81
     - 9.31
     - 0.181
     - 13.30
   * - all
     - 385,087
     - 99.95
     - 33.39
     - 2.955
     - 136.30

.. list-table:: Flops, clock gates and other logic by unit (mW)
   :header-rows: 1

   * - Unit
     - Flops
     - Clock gates
     - Other logic
     - Total
   * - top and unnamed
     - 0.00
     - 0.000
     - 6.30
     - 6.30
   * - count_unit
     - 4.76
     - 0.000
     - 0.00
     - 4.76
   * - prim_out
     - 3.75
     - 0.004
     - 0.00
     - 3.76
   * - read_xbar
     - 2.21
     - 0.008
     - 0.00
     - 2.22
   * - written_board
     - 1.33
     - 0.000
     - 0.00
     - 1.33
   * - bank5
     - 0.03
     - 0.000
     - 1.24
     - 1.27
   * - bank2
     - 0.04
     - 0.000
     - 1.23
     - 1.27
   * - bank4
     - 0.03
     - 0.000
     - 1.15
     - 1.18
   * - bank3
     - 0.03
     - 0.000
     - 1.01
     - 1.04
   * - topo_walker
     - 1.03
     - 0.000
     - 0.00
     - 1.03
   * - bank1
     - 0.03
     - 0.000
     - 0.83
     - 0.86
   * - bank6
     - 0.03
     - 0.000
     - 0.81
     - 0.85
   * - vw_ingress
     - 0.82
     - 0.004
     - 0.00
     - 0.82
   * - pair_prep
     - 0.47
     - 0.000
     - 0.00
     - 0.47
   * - ref_ingress
     - 0.45
     - 0.000
     - 0.00
     - 0.45
   * - bank0
     - 0.03
     - 0.000
     - 0.39
     - 0.43
   * - bank7
     - 0.03
     - 0.000
     - 0.34
     - 0.38
   * - bank_arbiter
     - 0.29
     - 0.000
     - 0.00
     - 0.29
   * - ref_queue
     - 0.22
     - 0.005
     - 0.00
     - 0.22
   * - reg_file
     - 0.08
     - 0.000
     - 0.00
     - 0.08
   * - reg_bridge
     - 0.07
     - 0.000
     - 0.00
     - 0.07
   * - mbist_ctrl
     - 0.05
     - 0.000
     - 0.00
     - 0.05
   * - slot_alloc
     - 0.04
     - 0.000
     - 0.00
     - 0.04
   * - core_reset
     - 0.01
     - 0.000
     - 0.00
     - 0.01
   * - reg_reset
     - 0.00
     - 0.000
     - 0.00
     - 0.00

.. list-table:: Clock tree and hold buffers by cell (mW)
   :header-rows: 1

   * - Kind
     - Cell
     - Instances
     - Total
   * - clock tree buffers
     - BUFx12_ASAP7_75t_R
     - 263
     - 3.243
   * - clock tree buffers
     - BUFx24_ASAP7_75t_R
     - 137
     - 1.857
   * - clock tree buffers
     - BUFx16f_ASAP7_75t_R
     - 138
     - 1.552
   * - clock tree buffers
     - BUFx10_ASAP7_75t_R
     - 111
     - 1.353
   * - clock tree buffers
     - BUFx12f_ASAP7_75t_R
     - 70
     - 0.622
   * - clock tree buffers
     - BUFx6f_ASAP7_75t_R
     - 54
     - 0.223
   * - clock tree buffers
     - BUFx8_ASAP7_75t_R
     - 12
     - 0.059
   * - clock tree buffers
     - BUFx4f_ASAP7_75t_R
     - 9
     - 0.038
   * - clock tree buffers
     - BUFx4_ASAP7_75t_R
     - 20
     - 0.036
   * - clock tree buffers
     - BUFx5_ASAP7_75t_R
     - 18
     - 0.034
   * - clock tree buffers
     - BUFx3_ASAP7_75t_R
     - 16
     - 0.033
   * - hold buffers
     - BUFx2_ASAP7_75t_R
     - 7,382
     - 0.915
   * - hold buffers
     - BUFx4_ASAP7_75t_R
     - 4,309
     - 0.705
   * - hold buffers
     - BUFx2_ASAP7_75t_SL
     - 551
     - 0.179
   * - hold buffers
     - BUFx2_ASAP7_75t_L
     - 83
     - 0.026
   * - hold buffers
     - BUFx3_ASAP7_75t_L
     - 4
     - 0.008
   * - hold buffers
     - BUFx3_ASAP7_75t_SL
     - 3
     - 0.002

.. list-table:: Register groups with the most flop power (mW; uW a flop)
   :header-rows: 1

   * - Register group
     - Flops
     - Total
     - A flop
   * - ``u_prim_out.pp_vertex[]``
     - 1,536
     - 3.612
     - 2.35
   * - ``u_count_unit.entry_delta[]``
     - 1,024
     - 1.465
     - 1.43
   * - ``u_written_board.written[]``
     - 1,024
     - 1.327
     - 1.30
   * - ``u_read_xbar.skid_register[]``
     - 1,024
     - 1.199
     - 1.17
   * - ``u_read_xbar.g_port[].port_q[]``
     - 1,024
     - 1.011
     - 0.99
   * - ``u_vw_ingress.g_entry[].data_q[]``
     - 1,024
     - 0.619
     - 0.60
   * - ``u_count_unit.record_delta[]``
     - 192
     - 0.518
     - 2.70
   * - ``u_count_unit.word_data[]``
     - 256
     - 0.362
     - 1.41
   * - ``u_count_unit.entry_word[]``
     - 256
     - 0.334
     - 1.30
   * - ``u_count_unit.free_down[]``
     - 192
     - 0.329
     - 1.71
   * - ``u_count_unit.free_up[]``
     - 192
     - 0.312
     - 1.62
   * - ``u_topo_walker.ring_slot_q[]``
     - 160
     - 0.241
     - 1.51
   * - ``u_topo_walker.pair_q[]``
     - 148
     - 0.236
     - 1.60
   * - ``u_topo_walker.walk_view_q[]``
     - 110
     - 0.193
     - 1.76
   * - ``u_count_unit.write_delta[]``
     - 128
     - 0.184
     - 1.44
   * - ``u_count_unit.record_word[]``
     - 96
     - 0.136
     - 1.42
   * - ``u_ref_ingress.beat_q[]``
     - 74
     - 0.119
     - 1.61
   * - ``u_ref_queue.g_entry[].beat_q[]``
     - 222
     - 0.110
     - 0.50
   * - ``u_pair_prep.prep_retire_slot[]``
     - 60
     - 0.108
     - 1.80
   * - ``u_ref_ingress.inc_slot_q[]``
     - 60
     - 0.108
     - 1.79

Reading
=======

- Of the 60.0 mW of standard cells, the clock tree's buffers take 9.05 mW,
  the flops 15.85 mW, the hold buffers 1.83 mW (12,332 cells, 4,297 of them
  BUFx4), and the buffers of timing repair 15.5 mW, mostly switching power of
  the nets they drive, which the net's driver would charge without them.
- The register groups whose flops take about 1.3 uW each have no clock gate
  in the RTL: ``u_count_unit.entry_delta[]`` and ``u_written_board.written[]``
  (1,024 flops each, 1.47 and 1.33 mW). Those behind a gate take 0.6 to
  1.2 uW, by how often their gate opens.
- The 15 clock gates themselves take 0.02 mW.
