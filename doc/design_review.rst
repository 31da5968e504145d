=====================
Design review
=====================

We checked the plan before design work by working concrete cases through it, and a second reading added DR-14
to DR-19. The protocol models then found the cases of DR-20 to DR-26, and a review of ECO 1 added DR-27 to
DR-29. Every serious row names the bench run (``+test=NAME`` of the top-level testbench), the protocol model or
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
