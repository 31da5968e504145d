Release 1.3 at 0.909 ns
=======================

We timed release 1.3's routed databases (runs bank-50 and top-51) at the 1.1 GHz grade's clock of 909 ps, with
the constraints of commit b7e2de5: the bank's SDC with its provisional budgets of 655 ps in and 592 ps out and
half a cycle on the scan ports, and the top's SDC with clk at 909 ps, the edge budgets still in ps (south 450,
west 400, east 550) and the functional scan budget at 40% of the cycle. Nothing was built again. The sign-off's
slack check (``--only parasitics,slack``) ran on both levels, on copies of the two configurations whose files
point at the release databases, the top reading the ECO'd bank's views and GDS. Flat timing ran in OpenSTA
sessions that follow ``checks/flat_timing.tcl``, with the sign-off's netlists and SPEF of both levels and the
release's boundary SPEF, in func and shift at SS and FF. Each level was also timed alone in OpenSTA, the bank
with its own SDC and the top with the bank's Liberty views. Every figure below comes from release 1.3's
databases timed at 0.909 ns.

=====  ======  =====================  =====================  =====================
Mode   Corner  bank alone             top with bank views    flat
=====  ======  =====================  =====================  =====================
func   SS      +5.2 / +7.6            -45.3 / +18.5          -45.3 / +15.8
func   FF      +138.6 / +4.3          +120.0 / +5.7          +120.0 / +4.6
shift  SS      +9096.2 / +7.6         +352.3 / +18.5         +355.8 / +21.8
shift  FF      +9229.6 / +4.3         +571.4 / +5.7          +569.4 / +6.5
=====  ======  =====================  =====================  =====================

Setup / hold slack in ps, the bank and the top by the sign-off, flat timing by OpenSTA. Flat func SS reads the
same 32 failing endpoints and -620.3 ps of TNS as the sign-off of the top (32 of 20,986 endpoints, -620.4 ps).
The top alone in OpenSTA with the kit's own register libraries reads the same 32 endpoints 0.7 ps better, and
hold at FF 4.0 ps on the sign-off's worst hold path.

Port budgets
------------

What the top takes at each copy does not depend on the period, and the 909 ps session repeats the 1.0 GHz
figures of release 1.3 to 0.1 ps. The top takes at most 593.2 ps at an input (bank 7, ``st_data[480]``) and
557.0 ps at an output (bank 3, ``ep_rollback_done``), gives at least 25.5 ps at an input (bank 0,
``st_data[473]``), and needs outputs held until 18.7 ps after the mean (bank 1, ``dr_data[238]``). The bank
alone needs 163.7 ps from pin to register (``st_valid``) and 198.1 ps from clock to pin (``dr_data[26]``), and
meets hold on inputs from 15.7 ps on (``st_data[104]``). We chose 655, 20, 620 and -25 ps, which leave the top
61.8, 5.5, 63.0 and 14.3 ps and the bank 60.3, 4.3, 60.9 and 24.8 ps. The derivation and the table per copy
stand in the specification, section Partition port budgets. No copy takes more than the new maxima, so the
budgets ask no fix of the top. ``checks/port_budgets.py`` passes every copy against the SDC's 655/592, and the
bank alone meets its outputs with 88.9 ps at 592 ps.

Failing and thin paths
----------------------

Flat timing at SS, one row for each class of path, endpoints counted once with their worst path. All 32 failing
endpoints start at an input port of the top.

.. list-table::
   :header-rows: 1
   :widths: 38 8 9 9 36

   * - class
     - failing
     - worst (ps)
     - TNS (ps)
     - cause of the worst path
   * - south probe inputs to the probe select (``pr0_addr``, ``pr1_addr`` to ``u_probe_xbar.select_stage``)
     - 15
     - -44.6
     - -293.9
     - budget and wire: 109 um port wire without a buffer (165 ps to the spine), 9 gates (224 ps)
   * - south check inputs to the check registers (``sc_addr`` to ``u_epoch_mgr.bank_sc_valid``)
     - 8
     - -45.3
     - -199.1
     - budget and wire: 106 um port wire without a buffer (143 ps), 8 gates (248 ps)
   * - south epoch input to the epoch manager (``ec_epoch`` to ``u_epoch_mgr.commit_rolled_seen``)
     - 1
     - -14.2
     - -14.2
     - budget and wire: 107 um port wire (156 ps, BUFx2 and BUFx4), 52 um and 6 gates (208 ps)
   * - west store input to the ingress (``st_epoch`` to ``u_ingress.st_ready``, ``entry_committed``, ``entry_ahead``)
     - 3
     - -33.6
     - -80.9
     - logic depth: 11 gates (310 ps) after a buffered 167 um wire (119 ps)
   * - east drain input to the drain arbiter (``dr_ready`` to ``u_drain_arb.credit``, ``bank_dr_done``)
     - 5
     - -10.0
     - -32.3
     - wire: 254 um from the east edge (168 ps), 4 gates (87 ps)
   * - bank to SRAM address (``u_table.entry_valid`` to ``addr_in``)
     - 0
     - +13.8
     - 0
     - logic depth, an HB1xp67 hold cell (85 ps) and the SRAM's 50 ps setup
   * - bank's own registers (``u_table.entry_valid`` to ``u_drain.wait_count``)
     - 0
     - +5.2
     - 0
     - logic depth: 16 cells (746 ps), the last four ECO 1's xp33 cells
   * - bank queue count (``u_queue`` slots to ``u_queue.count``)
     - 0
     - +7.0
     - 0
     - logic depth
   * - drain egress (``u_drain_arb.show_copy`` to ``dr_data``)
     - 0
     - +21.4
     - 0
     - select fan-out of 17 and 15, 50 um to the east pin
   * - scan ports in func (``scan_in[13]`` into bank 0; bank 3 to ``scan_out[43]`` +29.8)
     - 0
     - +22.2
     - 0
     - wire from the column to the far copies
   * - clock gate enables (``u_reset_ctrl.logic_reset`` to ``gen_gate``)
     - 0
     - +37.0
     - 0
     -
   * - epoch manager, register to register
     - 0
     - +56.7
     - 0
     -
   * - drain arbiter, register to register
     - 0
     - +57.0
     - 0
     -
   * - ingress, register to register
     - 0
     - +64.2
     - 0
     -
   * - probe egress (``u_probe_xbar.probe_data`` to ``pr0_data``)
     - 0
     - +97.6
     - 0
     -
   * - bank outputs into the top (bank 3 ``ep_rollback_done`` to ``u_epoch_mgr.done_owed``)
     - 0
     - +153.6
     - 0
     -
   * - crossbar stages, register to register (into ``u_probe_xbar``)
     - 0
     - +153.7
     - 0
     -
   * - top into bank inputs (``u_ingress.bus_data`` to bank 7 ``st_data_q``)
     - 0
     - +157.9
     - 0
     -
   * - bank inputs at 655 ps, bank alone (``st_valid``)
     - 0
     - +60.3
     - 0
     - budget
   * - bank outputs at 592 ps, bank alone (``dr_data[26]``)
     - 0
     - +88.9
     - 0
     - budget, +60.9 at 620 ps

Every failing path is an input of the top whose outside delay stayed in ps while the cycle lost 91 ps, so the
top's own share of a south input fell from 520 to 429 ps. Two more things eat into it. The south ports stand at
the die's south edge inside the column, and the repair left their nets without a buffer up the column, so the
first cell sits at the spine's south row (y 98.5 um), about 107 um from the pin. Buffered at 0.65 ps/um such a
wire would take about 70 ps against the 143 to 165 ps it takes now. The capturing registers in the spine are
also clocked 56 to 64 ps before the mean clock that the budgets count from (354 to 363 ps against 418.1 ps at
the reference register ``u_ingress.entry_data[782]``, which sits behind a clock gate). Either would cover the
worst miss of 45.3 ps on the south edge, a later clock only where the next stage has the time. The west input's
miss lies in the ingress's eleven gates, and the east input's in its 254 um wire.

The bank meets 909 ps, but only by 5.2 ps. Its worst path runs from the version table's valid bits through the
oldest-entry select into ECO 1's drain wait counter (``u_drain.wait_count``), whose last four cells are ECO 1's
xp33 cells. Release 1.2's bank, the ECO's start, has no such path and keeps 7.0 ps on the queue count. The bank's
timing view carries the same limit as a minimum period of 906.5 ps, which the top's sign-off meets by 2.5 ps at
``u_bank0/clk``. The SRAM's address keeps 13.8 ps (release 1.2's bank 14.5 ps), its chip enable 14.8 ps
(24.5 ps).

Worst paths
-----------

``sc_addr[2]`` to ``u_epoch_mgr.bank_sc_valid[7]``, port at (198.6, 0.0) um, first buffer at (190.7, 98.5) um,
register at (175.9, 113.1) um (columns fan-out, cap fF, slew, delay, time in ps)::

                          450.0  868.1 ^ input external delay
     1   21.8  180.2   87.2  955.4 ^ sc_addr[2] (in)
     1    5.3   42.0   56.0 1011.3 ^ rebuffer24956/Y (BUFx2_ASAP7_75t_L)
     1    2.5   20.6   51.4 1065.3 v remap25590/Y (XNOR2x2_ASAP7_75t_L)
     1    1.7   24.4   33.0 1098.8 v remap25293/Y (XOR2x1_ASAP7_75t_L)
     2    1.3   55.8   52.3 1178.7 v _28930_/SN (FAx1_ASAP7_75t_SL)
     3    3.5   25.0   11.5 1220.3 v _28952_/Y (NAND2x2_ASAP7_75t_SL)
     1    0.8   16.7   23.2 1259.5 ^ remap25617/Y (AND3x1_ASAP7_75t_SL)
                    30.4    0.9 1269.3 ^ u_epoch_mgr.bank_sc_valid[7]$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_L)
                          -25.0 1214.3   library setup time
                                 -45.3   slack (VIOLATED)

``pr0_addr[29]`` to ``u_probe_xbar.select_stage[4]``, port at (196.7, 0.0) um, first buffer at (186.5, 98.5)
um::

     1   26.1  214.0  101.7  969.8 ^ pr0_addr[29] (in)
     1    4.1   33.7   39.3 1009.1 ^ rebuffer22901/Y (BUFx2_ASAP7_75t_SL)
     2    3.8   18.9   24.5 1035.5 ^ input24/Y (BUFx3_ASAP7_75t_SL)
     1    1.0   41.7   44.7 1080.7 v _30808_/SN (FAx1_ASAP7_75t_SL)
     1    0.8   15.5   11.1 1234.9 ^ _31463_/Y (INVx1_ASAP7_75t_SL)
     1    1.0   19.7   24.1 1259.0 ^ _31464_/Y (AND3x1_ASAP7_75t_SL)
                    31.0    0.4 1266.5 ^ u_probe_xbar.select_stage[4]$_SDFF_PP0_/CLK (SDFHx3_ASAP7_75t_L)
                                 -44.6   slack (VIOLATED)

``st_epoch[0]`` to ``u_ingress.st_ready``, port at (0.0, 117.6) um, logic from (150.1, 134.7) um::

                          400.0  818.1 v input external delay
     7   15.2   32.6   37.3  932.4 v max_length20400/Y (BUFx6f_ASAP7_75t_L)
     4    2.8   37.2   29.1 1042.3 ^ remap23616/Y (XOR2x1_ASAP7_75t_SL)
     3    3.0   27.0   37.9 1168.3 ^ _30887_/Y (AND4x2_ASAP7_75t_SL)
     1    1.0   19.1   37.1 1249.8 v _31176_/Y (OA211x2_ASAP7_75t_SL)
                    27.8    2.3 1263.4 ^ u_ingress.st_ready$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 -33.6   slack (VIOLATED)

``ec_epoch[0]`` to ``u_epoch_mgr.commit_rolled_seen``, port at (200.5, 0.0) um::

     1   21.9  179.6   85.5  953.6 ^ ec_epoch[0] (in)
     1    1.1   19.7   30.9  984.6 ^ max_length18348/Y (BUFx2_ASAP7_75t_SL)
     3   16.7   53.8   39.2 1024.0 ^ rebuffer13975/Y (BUFx4_ASAP7_75t_SL)
     2    1.7   55.4   55.5 1128.3 v _29159_/SN (FAx1_ASAP7_75t_SL)
     1    0.7   15.9   23.0 1232.5 ^ _31184_/Y (AO32x1_ASAP7_75t_SL)
                                 -14.2   slack (VIOLATED)

``dr_ready`` to ``u_drain_arb.credit[2]``, port at (417.5, 118.5) um, first gate at (180.7, 135.8) um::

                          550.0  968.1 v input external delay
     1   17.2   31.2   24.7 1003.7 v rebuffer22896/Y (BUFx6f_ASAP7_75t_SL)
     3   11.0   30.7   36.5 1053.8 v _28970_/Y (AND2x4_ASAP7_75t_SL)
     1   14.9   28.3   27.6 1086.9 v rebuffer13372/Y (BUFx6f_ASAP7_75t_SL)
     3   17.3   32.1   29.0 1124.8 v max_length21686/Y (BUFx6f_ASAP7_75t_SL)
     1    2.0   36.0   21.4 1157.0 ^ remap25671/Y (OAI21x1_ASAP7_75t_SL)
     1    0.6   15.3   28.2 1223.1 ^ _30508_/Y (AO221x1_ASAP7_75t_SL)
                                 -10.0   slack (VIOLATED)

Bank, ``u_table.entry_valid[28]`` to ``u_drain.wait_count[3]``::

     5    4.2   64.4   90.8  310.6 ^ u_table.entry_valid[28]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     5    2.7  145.4   79.3  576.9 ^ _15822_/Y (NOR4xp25_ASAP7_75t_L)
     9    5.2  140.1   85.2  662.4 v _15840_/Y (NAND3xp33_ASAP7_75t_L)
     6    3.2   92.9   64.5  998.3 v eco3745/Y (INVxp33_ASAP7_75t_L)
     1    1.9   96.2   58.2 1056.5 ^ _20551__eco3748/Y (OAI32xp33_ASAP7_75t_L)
                                   5.2   slack (MET)

Wire and gate delays
--------------------

At SS with the 5% derate, a top wire buffered with BUFx4f to BUFx6f about every 70 um takes 0.65 to 0.71 ps/um,
cells included (``dr_ready``, 240 um in 156.7 ps with one AND2x4 in the chain, and ``st_epoch``, 167 um in
119.2 ps). The same wire with BUFx2 every 90 um takes 1.33 ps/um (``ep_rollback_done`` of bank 3, 184 um in
244.5 ps). Gates on these
paths:

===================  =============  ==========================
Cell                 delay (ps)     load
===================  =============  ==========================
NAND2x1 / NAND2x2    20.0 / 11.5    fan-out 1 / 3
XOR2x1               29.1 to 33.5   fan-out 1 to 4
XNOR2x1              27.2 to 29.5   fan-out 1 to 3
INVx1                9 to 15        fan-out 1
FAx1 (sum)           44.7 to 55.5   fan-out 1 to 2
SDFHx1 clock to QN   64.8           1.4 fF
SDFHx1 clock to QN   90.8 to 92.5   4 to 5 fF, fan-out 5 to 7
===================  =============  ==========================

Hold and not checked
--------------------

Hold does not move with the period, and nothing new fails. At FF the sign-off reads the bank +4.3 ps
(``st_data[104]``) and the top +5.7 ps (``pr1_addr[9]`` to ``u_probe_xbar.request_tag[31]``), and flat timing
+4.6 ps inside a bank's queue, all as in the release. Shift keeps +6.5 ps at FF in flat timing.

We did not run the sign-off's other checks at 909 ps (clocks, electrical, power, IR), nor rebuild the top's
budget views, which still carry 740 and 650 ps. The typical corner was timed only by the top's sign-off (setup
+74.9 ps, hold +10.9 ps). Neither timer counts crosstalk.
