=====================
Design review
=====================

We checked the plan before design work by working concrete cases through it, and a second reading added DR-14
to DR-19. The protocol models then found the cases of DR-20 to DR-26, and a review of ECO 1 added DR-27 to
DR-29. The budget review of the 1.1 GHz grade gave DR-30 to DR-34, and an independent reading of the grade's plan
added the rows from DR-35 on. Every serious row names the bench run (``+test=NAME`` of the top-level testbench), the protocol model or
the flow run that covers it. The rules named here are stated in the interface specification.

``make model`` runs the messages model and the bank pipeline model with every rule in place, and both must pass.
``make model-cases`` runs the messages model once with each rule's switch (``FIX_...``) turned off, and the bank
pipeline model once with ``FIX_DRAIN_PRIORITY`` off, and each run must end in a counterexample. A row that names
a switch is covered by both runs unless it says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - A load tagged e after tile epochs e-1 and e wrote one line got the epoch-e version, because probes saw
       versions of their own epoch while checks conflicted with them.
     - serious
     - A core operation tagged e is ordered before epoch e's stores. Probes see strictly older versions, checks
       conflict with the same or younger uncommitted ones.
     - ``+test=epochs``, ``make model``
   * - DR-2
     - With four epochs open no code meant "after the youngest", and a probe whose epoch committed in flight
       wrapped to the youngest version.
     - serious
     - At most three epochs open. Codes become 3-bit sequence numbers at entry and the banks compare those. The
       core commits e only after its last probe and check tagged e.
     - ``make model``, ``+test=epochs``
   * - DR-3
     - A store of epoch 0 held on the store bus while epoch 0 committed landed uncommitted with a wrapped age,
       conflicted falsely and blocked its bank's drain.
     - serious
     - Superseded by DR-15. A store of a committed epoch enters as committed wherever it waited.
     - ``make model``, ``+test=epochs``
   * - DR-4
     - A commit right after a conflict of the same epoch either committed the conflicting versions or was lost,
       and the window then locked.
     - serious
     - ``sc_conflict`` tells the core. A commit of an epoch being rolled back is dropped and flagged, and the core
       commits it again after the replay.
     - ``make model``, ``+test=rollback``
   * - DR-5
     - A full bank held a store of the conflicting epoch, the rollback waited for it and the store waited for a
       slot only the rollback frees.
     - serious
     - The rollback is broadcast at once and squashes stores of the epoch wherever they are.
     - ``make model`` (deadlock), ``+test=rollback``
   * - DR-6
     - One probe a cycle to one bank took its SRAM port every cycle, so a pending write never landed and WAIT
       never cleared.
     - serious
     - Probes that need no read leave the port free. A bank takes probes in at most four consecutive cycles and
       the fifth retries.
     - bank pipeline model, ``+test=probes``
   * - DR-7
     - Bank select by the low line bits put every row of a tile with a 512-byte pitch in one bank, halving the
       store rate.
     - serious
     - XOR-folded bank select and a four-line store queue per bank with credits at the ingress.
     - ``+test=workload`` (power-of-two pitch and random lines)
   * - DR-8
     - A bank freed a version when its line was taken, so a probe during an L2 stall answered MISS and the core
       read stale data.
     - serious
     - A draining version stays valid and forwardable until L2 accepts it (``dr_done``).
     - ``+test=drain``
   * - DR-9
     - One drain register per bank made a hand-over loop too slow for one drained line per cycle.
     - serious
     - Two drain registers per bank.
     - ``+test=workload`` (drain figure)
   * - DR-10
     - A probe to a gated bank opened the gate for its capture edge only, so the next edge was lost and the core
       got a stale answer. Epoch broadcasts to gated banks were lost too.
     - serious
     - Each transfer holds the bank's gate open for the pipeline depth, broadcasts open every gate, ``busy`` covers
       the rest, and reset and test force the gates on.
     - ``+test=probes``, ``+test=epochs``, gate-level run of the routed netlist
   * - DR-11
     - A core reset in mid-traffic let handshakes complete just before the synchronous reset wiped them, and on
       release a probe reached a bank still in reset.
     - serious
     - Ports close before the logic resets, and open only when every bank reports ``reset_done``. Superseded in
       its mechanism by DR-19.
     - ``+test=resets``
   * - DR-12
     - At 5 mW per SRAM and bumps 50 um apart the top's drop scaled to about 1.9%, over its share.
     - serious
     - 0.4% bank and 1.6% top, bump grid aligned so every SRAM lies under a VDD and a VSS bump.
     - IR check of the sign-off at each level
   * - DR-13
     - A central response crossbar brought about 1,880 wires through the spine, 69% of M4 and M6.
     - minor
     - Two AND-OR response chains along the spine and probe requests selected beside each bank.
     - global route of the top (spine congestion)
   * - DR-14
     - A committed tile line still buffered during an L2 stall had no effect on a later core store check, so the
       core wrote L2 and the drain then overwrote the core's data with the older line.
     - serious
     - ``sc_wait`` output. It is 1 while an older version of the line is buffered, held or draining, and the core
       holds its store until it clears.
     - ``make model``, ``+test=drain``
   * - DR-15
     - A commit waited behind a held store that needed a credit that only the commit could free (full table of
       two uncommitted epochs).
     - serious
     - Commits do not wait for stores. A bank records its last committed epoch, and stores of it that arrive
       later enter as committed.
     - ``make model`` (deadlock), ``+test=epochs``
   * - DR-16
     - A store waiting in a bank queue or the skid buffer had no table entry, so probes answered MISS and checks
       missed the conflict for as long as it waited.
     - serious
     - Entry credits with allocation on arrival, and probes and checks also compared with stores held in the
       ingress.
     - ``make model``, ``+test=probes``
   * - DR-17
     - An epoch with more stores to one bank than the bank could hold could never be committed, because only
       committed versions drain.
     - serious
     - The oldest epoch may commit before its last store. Later stores of it are late stores and drain.
     - ``make model`` (deadlock), ``+test=epochs``
   * - DR-18
     - Old-stream stores accepted between the end of the squash and the replay handshake were kept, breaking the
       table's epoch order.
     - serious
     - Every store accepted from the conflict through the handshake cycle is discarded. The matrix unit withdraws
       pending old stores.
     - ``make model``, ``+test=rollback``
   * - DR-19
     - The raw reset pin drove handshake outputs through logic, so they changed between clock edges into
       neighbours that were still running.
     - serious
     - The ports close at a clock edge from the registered reset request, and the logic resets one edge later.
       No raw reset reaches an output.
     - ``+test=resets``, clock-domain crossing check of the sign-off
   * - DR-20
     - A commit was accepted straight after reset, then a store of that epoch and a store three epochs later.
       The second waited beyond the window, the commit waited for the ingress to empty, and nothing moved. This is
       DR-15 again, without a full table.
     - serious
     - As DR-15. A commit never waits for stores.
     - messages model, ``FIX_COMMIT_NO_WAIT``, ``+test=epochs``
   * - DR-21
     - While ``rp_valid`` waited for ``rp_ready``, an old-stream store decoded against S = E-1 as a late store of a
       committed epoch, entered as committed and drained to L2.
     - serious
     - As DR-18. Every store accepted up to and including the handshake cycle is discarded.
     - messages model, ``FIX_DISCARD``, ``+test=rollback``
   * - DR-22
     - A store held in the ingress while its epoch committed, or decoded into an epoch older than O, compared as
       uncommitted. A probe then got MISS instead of WAIT, and after enough commits the store entered its bank
       as uncommitted and never drained.
     - serious
     - The ingress marks such a store committed and the mark goes with it to the bank. Probes see it as older,
       checks never conflict with it, and it drains.
     - messages model, ``FIX_HELD_COMMIT``, ``+test=epochs``
   * - DR-23
     - A store decoded to O+3 or later waited beyond the window, and a check of its line tagged O compared with its
       3-bit sequence number and missed the conflict.
     - serious
     - A store beyond the window is younger than every core operation. It conflicts with every check of its
       line, is squashed by every rollback, and no store is accepted behind it.
     - messages model, ``FIX_AHEAD``, ``+test=epochs``
   * - DR-24
     - With two checks in flight, the younger conflicted first and ``rp_valid`` rose. The older then conflicted
       too and changed E while ``rp_epoch`` showed the younger epoch.
     - serious
     - ``rp_valid`` rises only when no check accepted before it lacks its result.
     - messages model, ``FIX_REPLAY_AFTER_CHECKS`` with two checks, ``+test=rollback``
   * - DR-25
     - A check tagged e found nothing and released the core's store to L2. A tile store of an older epoch arrived
       after the check and later drained over it. A late store or a replay of an older epoch does the same.
     - serious
     - Integration rule, no change in the design. The buffer orders requests by acceptance, and the core sends an
       operation tagged e only after the matrix unit's stores of every older epoch have been accepted, and after a
       replay only after the replayed older stores.
     - messages model, ``FIX_CORE_STORE`` off (``make model-cases``), which shows the case. The model's rule with
       the switch on is a wait result the design does not have, so the integration rule itself is not modelled.
   * - DR-26
     - With rollbacks, a committed line waited for its drain reads without bound, because each rollback frees
       entries for new stores and line writes outrank drain reads at the SRAM port.
     - minor
     - ECO 1, from release 1.3 (releases up to 1.2 keep the order). The fill register counts the cycles in
       which its line waits for the port, and from ``DRAIN_PATIENCE`` = 8 on the line's drain reads go ahead of
       line writes, behind probe reads only. A line then waits at most ``DRAIN_PATIENCE + 2 x RETRY_RUN`` = 16
       cycles for its reads (12 for one read), a queued write at most 14, and WAIT at most 120 cycles after the
       store's allocation. With L2 ready and no other bank offering, a line whose halves are written reaches the
       drain port at most 37 cycles after the later of its commit and the previous line of its bank, and at most
       43 with every bank offering.
     - bank pipeline model, run with rollbacks and the waits counted (``make model``), ``FIX_DRAIN_PRIORITY``
       (``make model-cases``), ``+test=drain_bound``
   * - DR-27
     - The DR-26 row gives the drain figure of 37 without the conditions under which the interface
       specification states it (section ECO 1, Drain wait at the pins). With the other seven banks offering,
       round robin puts up to six takes of other banks ahead of the line. In a run of the drain arbiter alone a
       line reached the east pins at most 12 cycles after its bank offered it, against 6 with no other bank
       offering. A line whose reads wait 16 cycles can then reach the port 43 cycles after its commit.
     - minor
     - The DR-26 row keeps the conditions of the specification (no other bank offering, halves written when
       the commit reaches the bank). The specification adds the figure with every bank offering, 37 plus six
       takes (43), so that a testbench with drains in several banks has a bound to check.
     - the specification's derivation and the review's run of the drain arbiter alone; no bench test drains
       several banks under the conflict stream (open, README)
   * - DR-28
     - ``forward_wait`` (178) and the 172 cycles in the condition of the drain figure count from the store's
       acceptance, but a store accepted beyond the window waits in the skid buffer until commits bring it within
       O+2, which has no bound. On the patched RTL a store of O+3 was accepted in cycle 94 and epoch O was
       committed more than 300 cycles later. Probes of its line tagged after the youngest, sent in cycles 444
       to 447, were answered WAIT, so ``forward_wait`` was 353. The testbench agreed with every answer.
     - minor
     - Both figures count from the later of the store's acceptance and the edge at which the commit that brings
       the store within O+2 is processed, or they leave out stores accepted beyond the window. The bounds are
       then derived again from that edge, and the integration notes (section L2) take the new wording. The
       specification now counts from that edge.
     - ``+test=drain_bound``, whose figure counts from the acceptance and so is never below the specified one
   * - DR-29
     - A count that stops at 9 instead of 8 (bit 0 of the constant inverted, a survivor of the mutation check of
       the ECO's bank sign-off) leaves a line urgent for one cycle only. A probe read in that cycle moves the
       count to 9, and the line again waits behind writes without bound. Every release test passes on that RTL,
       although lines become urgent in all of them but the ring test (92 urgent cycles in the sustained
       workload), because no release test bounds a drain's wait.
     - minor
     - ``+test=drain_bound`` keeps probe reads at the retry-run limit against waiting lines and checks the drain
       figure of every line. With this mutant it fails in its first round (``drain_wait`` 108 against 37), and it
       passes on the patched RTL (36).
     - ``+test=drain_bound``
   * - DR-30
     - The bank's pins could move with a new synthesis. In the bank's closure a new synthesis moved 1,285 of
       1,342 pins, the top's global route went from 7% to 13% of the die over capacity (150% above bank 3's
       port edge) and the detailed route stopped at 49,960 violations. The spine is frozen with the outline and
       drawn to those pins.
     - serious
     - The bank's pins stay where ``flow/bank/pins.csv`` puts them, at every synthesis of the grade. A pin moves
       only with a reason from the top's route, and only where its bus keeps its order under its tracks.
     - the grade's top global route (overflow and the congestion above the port edges, run top-59); the sign-off
       of the top (routing)
   * - DR-31
     - Timed at 909 ps under its 1.0 GHz budgets, release 1.3's bank misses on ``st_valid`` by 23.6 ps (it
       keeps 139 of the 162.6 ps it needs), while flat timing of the same path keeps at least +153.6 ps. SLVT on
       the input's port delay cell would gain 8 to 10 ps at SS but take 3.3 to 3.8 ps of the +4.3 ps hold at FF
       on ``st_data[104]``.
     - serious
     - The budgets are derived again for 909 ps before anything is counted against them (inputs 20 to 655 ps,
       outputs -25 to 620 ps; specification, section Partition port budgets). The bank's port buffers are kept
       out of every repair, so none becomes SLVT.
     - ``make check-port-budgets`` on every copy; the bank's hold at FF against release 1.3's (runs bank-57,
       top-59)
   * - DR-32
     - The south inputs (``pr0_addr[29]`` to the probe select, ``sc_addr[2]`` to ``bank_sc_valid[7]``) read
       -44.6 and -45.3 ps at 909 ps. Their compare is already SLVT. An SLVT port buffer gives about 11 ps and
       upper-layer wire 16 to 18 ps, at most 27 ps in all, and repeater spacing gains nothing (run top-24
       spaced repeaters at 100 um and read +35.2 ps against +44.6 ps).
     - serious
     - The plan fenced the capture registers next to the south pins. Fenced alone they left the fold in the
       spine (run top-53), and fenced with their input logic they were clocked up to 78 ps late (-100.3 ps after
       the tree, run top-56), so the fence is off. The layout's setup repair meets the class with SLVT and
       rebuilt fold logic, with no latency change (specification, section Speed grade 1.1 GHz).
     - the grade's top setup at SS on these endpoints (+19.0 ps at the top's worst path, run top-59); the locked
       testbench (probe latency 7, spread 0)
   * - DR-33
     - The functional SDC bounded ``rst_n`` and the ring crossing by ``set_max_delay 1000`` as one core cycle.
       At 909 ps a reset wire of 950 ps meets that bound but lands a cycle late, past the second or third edge
       that the interface specification promises.
     - minor
     - Every bound that stands for one core cycle is the SDC's ``core_period`` (909 ps), in both modes.
     - sign-off sdc and exceptions; the reset runs of the testbench (``+test=resets``)
   * - DR-34
     - With its functional scan budget at 400 ps, ``u_bank3/scan_out[1]`` to ``scan_out[43]`` reads -57 ps at
       909 ps, and in run top-42 the repair buffered scan outputs until the global route overflowed.
     - minor
     - The functional scan budgets follow the period: 40% of the cycle at the top's ports, half of it at the
       bank's.
     - the grade's top global route and setup repair log (run top-59)
   * - DR-35
     - The plan's fix for the south inputs, the fence, is off in the flow, and the plan ruled out buffering the
       106 to 109 um port wires because the flow buffers every wire over 150 um, which leaves exactly these
       wires bare. Buffered at 0.65 ps per um they would take about 70 ps against 143 to 165 ps.
     - serious
     - The specification and DR-32 now give the repair as the fix and the fence as tried and off. Buffering the
       south port wires below 150 um was not tried, since the repair met the class; it stays the next lever
       for a faster grade and is listed in runs/release-2.0.rst.
     - the top's setup at SS on ``pr0_addr``, ``pr1_addr`` and ``sc_addr`` (run top-59)
   * - DR-36
     - The top's SLVT share grew from 3.87% (release 1.3) to 7.3% and 14.1% in the grade's runs, and the top's
       cells keep running when every bank gate is closed, so the idle share can grow with leakage.
     - minor
     - Idle power and SLVT are measured on the release's databases at 909 ps.
     - ``make check-idle-power`` and ``make check-slvt`` (run top-59)
   * - DR-37
     - The interface specification still gave the bank's port windows at 0.74 and 0.65 ns and the clock at
       1.0 GHz, and the integration notes the reset and crossing bounds at 1000 ps.
     - minor
     - Both documents give the grade's clock, the windows of 0.02 to 0.655 ns in and -0.025 to 0.62 ns out, and
       bounds of one core cycle (909 ps).
     - review of the documents against the constraints (no automatic check compares them)
   * - DR-38
     - The port budgets were derived on release 1.3's layout. The grade's top is a new layout with more SLVT,
       and the input minimum had 5.5 ps of margin.
     - minor
     - The budget check runs on every copy of the release's databases.
     - ``make check-port-budgets`` (run top-59)
   * - DR-39
     - The top's ECO repairs hold with no setup margin, so a pad on a thin setup path could take it to 0 ps in
       the flow and below it in the sign-off.
     - minor
     - Kept: the ECO repairs setup to its 3 ps margin first and pads only paths under the hold margin, and in
       release 2.0 the padding left the flow's setup at +16.3 ps, which the sign-off read as +19.0 ps.
     - the top's ECO log and the sign-off's setup at SS (run top-59)
   * - DR-40
     - The bank's thinnest register paths at 909 ps in release 1.3 were ECO 1's drain wait count (+5.2 ps) and
       the SRAM address (+13.8 ps), and the grade's bank runs did not name their worst path.
     - note
     - The release's record names the bank's worst setup and hold paths. The SRAM figures rest on its
       typical-only view and are estimates.
     - the bank's sign-off slack at SS and FF (run bank-57)
   * - DR-41
     - No grade top had reached the sign-off when the plan was reviewed, and ``test_mode``'s slew of 236.6 ps
       in run top-57 was not judged.
     - note
     - One ``make signoff`` of both levels on the current settings, with budgets, idle share, SLVT and IR in the
       same run.
     - release 2.0 (runs bank-57 and top-59), the sign-off's electrical check
