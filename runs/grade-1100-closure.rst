Closing the 1.1 GHz grade
=========================

These runs took both levels from RTL to GDS at 909 ps with the budgets of the specification, section Partition
port budgets (inputs 20 to 655 ps, outputs -25 to 620 ps), and decided the fixes that release 2.0 carries. Each
of runs bank-55, top-56 and top-57 used 6 threads on 15 cores. The build folders of runs top-53, top-56 and top-57 and of bank-55 were lost
with their machine, so their figures below are the ones read from the stage logs while they ran, and nothing
more of them can be reread.

Bank
----

Runs bank-51 and bank-52 closed the bank at 909 ps with the 1.0 GHz flow. The setup repair after the tree took
the port buffer off ``st_valid`` (bank-51, electrical failed), so the bank's port buffers are now kept out of
every repair. Bank-52 kept all 3,146 of them and passed slack and electrical with setup +48.1 ps and hold
+2.0 ps at FF on a shift path of the queue. Its power check failed because the workload still ran ``clk`` at
1 ns, which commit eec2392 fixed in the design descriptions.

South inputs at the top
-----------------------

Release 1.3 timed at 909 ps missed on the south probe and check inputs by up to 45.3 ps, and the plan put their
capture registers at the column's foot. Three layouts of this class were run on the bank of bank-52 and bank-55.

- Run top-52, no fence. The setup repair met the class with SLVT and rebuilt fold logic: ``pr0_addr`` to
  ``u_probe_xbar.select_stage`` read +14.1 ps. Hold at FF fell to +0.7 ps on ``pr0_addr`` to ``request_tag``.
- Run top-53, the capture registers alone fenced within 30 um of the south pins. The registers moved south,
  but the fold and decode stayed in the spine, so the address wire ran up to the spine and back down. Nothing
  was gained and the run was stopped.
- Run top-56, the registers and every gate between the pins and them fenced together (``SOUTH_INPUT_FENCE``).
  The tree then reached the fenced registers up to 78 ps after the mean, and setup after the tree read
  -100.3 ps with -2,394 ps of TNS. The run was stopped there.

The fence is kept in the top's placement script but left off, since the repair alone meets the class with
margin (top-57, release 2.0). The second step of the plan, moving the bank fold behind the probe input
register, was not needed and was not built.

Release attempt at f861926
--------------------------

The first ``make signoff`` of the grade (runs bank-54 and top-55, commit f861926) passed the bank
(28 checks: setup +54.05 ps at SS, hold +4.0 ps at FF, power 12.991 mW) and failed the top in two checks.

- Slack. Setup at SS read -27.6 ps on four scan inputs in ``func`` (``scan_in[43]``, ``[44]`` and ``[48]`` into
  bank 3 and ``scan_in[99]`` into bank 7). The top's scan pins lie at the north edge near x = 220 um and bank 3's
  at x = 414 um, 360 um of wire through six BUFx12f. In the bank the chains of the west columns began at their
  latest clock leaf, up to 180 um from ``scan_in``, so the bank's own setup at ``scan_in[1]`` was 62 to 67 ps
  against -86 ps for ``scan_in[13]``, whose chain began beside its pin.
- Electrical. ``remap20740/A`` read 384 ps against 320 ps. Its net (net18963) runs 328 um, and the ECO's slew
  step, finding no stronger driver, had put a BUFx4f beside the driver, which left the long wire on the weaker
  cell.

Two fixes went in. The bank's scan stitch now gives each chain's head to the flop nearest ``scan_in`` and its
tail to the flop nearest ``scan_out`` and keeps the clock-leaf order between them (commit 67acf1f). The top's ECO
puts its slew split buffer, now a BUFx12f, halfway to the net's farthest reader, and reports the slew
violators left after it (commit 1ac9696).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (flow's extraction, 9_final)
     - top-55
     - top-57
     - release 2.0
   * - setup WNS at SS
     - -34.1 ps
     - +16.3 ps
     - see runs/release-2.0.rst
   * - hold WNS at SS / FF
     - not read
     - +12.2 / +3.5 ps
     - see runs/release-2.0.rst
   * - cells (without taps, fill and banks)
     - 39,552
     - 39,119
     - see runs/release-2.0.rst
   * - SLVT share at the top
     - 12.5%
     - 14.1%
     - see runs/release-2.0.rst
   * - ``test_mode`` / ``scan_en`` slew at SS
     - not read
     - 236.6 / 109.8 ps
     - see runs/release-2.0.rst

The bank with the new chain ends (run bank-55) closed with setup +45.0 ps, hold +7.1 ps at SS and +3.9 ps at FF,
and 0.5% SLVT. Top-57 is that bank under the top without the fence; it ended at ``9_final`` before its machine
was shut down, so it was not judged by the sign-off. Release 2.0 is the same commit's flow built again.

Not checked in these runs: the sign-off of top-57 and of bank-55, flat timing and power of both, and the shift
mode of the top. Release 2.0 ran all of them on its own databases.
