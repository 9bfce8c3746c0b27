Design review of the plan
=========================

The plan was reviewed before design work by reviewers who had no part in it and
were given only the requirements and the plan. Each fault below was shown with a
concrete failing case and has been fixed in the specification. The last column
names the bench run (``test=NAME``) or the flow run that covers it. A second
reading of the plan later added the cases N1, N2 and N4, the bench found N3,
and N5 and N6 were found by reading the RTL against the specification. N8
was found by a simulation of the top at the highest carrier rate.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``rst_n`` alone cleared the ring-loaded configuration while the slot map
       SRAM kept its contents. After a swap and a reset, half a frame used the
       new map and half the old one, a 12-bit link fell back to 16 bits and
       credit limits of 0 stopped every carrier.
     - high
     - Configuration lives in ``clk`` flops that only ``ring_rst_n`` resets,
       through its own synchronizer.
     - ``test=reset_core``
   * - R2
     - A reset of one side alone broke the four-phase crossing, so a swap was
       replayed or both sides waited forever. Both resets from a random state
       let the ``clk`` side act on a random held word.
     - high
     - Each half of a crossing is reset by either reset, and each reset lasts
       at least 40 ns (four ``ring_clk`` periods).
     - ``test=reset_ring``, ``test=reset_core``, ``test=reset_both``
   * - R3
     - The ring could not refuse. With ``rst_n`` held, ring writes were lost or
       merged, and a node released a cycle late took a data byte as a header.
     - high
     - A status byte (done or refused) written by the node that takes the
       transaction. A node refuses while its ``clk`` side is in reset or busy,
       and after its own reset takes nothing until ``ring_in_valid`` has been
       low for a cycle.
     - ``test=reset_core``, ``test=reset_ring``
   * - R4
     - The ring could not tell when a swap had happened, so next-map rows
       overwrote the map about to go live, or a write hit the active page in
       mid-frame.
     - high
     - Writes name the page. Writes to the active page or while a swap is
       pending are refused, and the active page and swap-pending bits can be
       read. A two-step procedure moves a carrier between links.
     - ``test=ring``, ``test=move``
   * - R5
     - The credit limit had no effect above zero, and counting free space in
       the buffer overflowed it by the grant-to-write delay.
     - medium
     - A carrier is granted while granted minus popped is below its limit. A
       limit above the buffer's capacity (261) is refused.
     - ``test=backpressure``
   * - R6
     - The carrier buffer's return to bypass let a bypassed word overtake the
       last word read from the SRAM.
     - high
     - Bypass only while the SRAM is empty and no read is in flight, and the
       FIFO keeps room for every read in flight.
     - ``test=backpressure``
   * - R7
     - One push bit per carrier could not report two words committed in one
       cycle, which happens at 12 bits, so a queue filled and dropped words.
     - high
     - The link counts commits not yet reported and reports at most one per
       carrier per cycle.
     - ``test=staging``, ``test=workload``
   * - R8
     - Read priority starved a bank's write queue, and a four-entry queue
       dropped words after a DSP stall.
     - medium
     - Write queues of 16 entries (see N2), and a bank with waiting writes is
       taken out of the grants through ``sched_bank_busy``.
     - ``test=staging``
   * - R9
     - Two carriers on one 12-bit link at full slot rate need more than the
       0.5 words per cycle that the grant spacing allows.
     - medium
     - A carrier is limited to one sample per cycle. The workload runs its
       carriers at legal rates with the other slots invalid, at both widths.
     - ``test=workload``
   * - R10
     - The latency table missed two cycles: the first payload word comes a
       cycle after the marker, the staging read has four register stages, and
       the scheduler input register was missing.
     - low
     - The table is counted by clock edges and gives 20 of the 24 allowed.
     - ``test=latency``
   * - R11
     - The skew budget left out the 5% derate, and the top's own branch left
       the tree at the root, so a read-port path missed 100 ps of skew and
       hold at the slow corner.
     - high
     - A common trunk of about 100 ps, link clock pins matched within 10 ps,
       top sinks within 15 ps of the link mean, 50 ps of nominal spread, and
       min delays on every link boundary port.
     - flat timing and the clock report (routed runs)
   * - R12
     - The fakeram inputs need 50 ps of hold against about 43 ps of fast
       clock-to-output, so every SRAM input failed hold by about 15 ps with no
       buffer budget.
     - medium
     - About 3,500 hold buffers are budgeted, near 6% of cell area against the
       10% limit.
     - hold buffer share per level (routed runs)
   * - R13
     - The deskew depth alone cannot bring a small link up to 24,000 cells.
     - medium
     - The depth is set within 8 to 32 from the first synthesis, and if the
       link is still off, the planned size is corrected with nothing padded.
     - cell table of the first synthesis in ``runs/``, floorplan check
   * - R14
     - The insertion segments added up to more than the plan's own total and
       about 550 ps after the derate.
     - low
     - Segments narrowed to 180 to 230 ps in the link, 140 to 230 ps to the
       link pins and 460 ps at any sink.
     - clock report (routed runs)
   * - N1
     - After ``ring_rst_n`` in mid-transaction, the top's node forwarded the
       tail of the cut transaction, and link 0, already out of reset, took its
       first byte as a header.
     - high
     - After reset a node keeps ``ring_out_valid`` low until its own
       ``ring_in_valid`` has been low for a cycle, so no part of a transaction
       is ever forwarded.
     - ``test=reset_ring``
   * - N2
     - The bank-busy mark stops reads about six cycles after a write is
       queued, not three, and bursts of 12-bit words could bring nine writes
       to a queue of eight.
     - medium
     - Write queues of 16 entries. At most 13 words can reach one bank in the
       seven cycles before reads stop (plan, Staging).
     - ``test=staging``, pipeline model
   * - N3
     - A 12-bit link with carriers on contiguous runs of 192 slots (one
       sample per cycle, the grant cap) lost grant slots to bank-busy marks,
       drained each carrier at under 96 words a frame and dropped 70 words in
       six frames.
     - medium
     - No design change. The specification guarantees delivery without drops
       up to half a sample per cycle (above the 0.49 of a 491.52 Msps carrier),
       and words above that are dropped and counted in ``DROPS``.
     - ``test=drops``: this map on link 0 loses 70 words in six frames and
       ``DROPS`` reads 70, and a carrier on 97 slots beside two on 192
       arrives whole (bench on the frozen RTL, both levels).
       ``test=staging`` (contiguous runs of 96 slots)
   * - N4
     - A carrier with an odd number of slots left a link by a swap while a
       sample waited in the gather register. The sample was never delivered
       nor counted, and when the carrier came back it was paired with the
       first new sample.
     - medium
     - A half word whose carrier has no slot in a frame is discarded at the
       end of that frame and counted in ``DROPS`` (specification, Carrier
       words). The move procedure names it as the one sample a move can lose.
     - ``test=move_half_word``, reference model self-test
   * - N5
     - ``ring_rst_n`` in mid frame cleared the active page while the words
       already read were still looked up, so the rows after it came from
       page 0 and words reached carriers that the link does not carry.
     - high
     - The frame's page is held from position 0, as its width is.
     - ``test=ring_reset_page``
   * - N6
     - Step 1 of the carrier move waited for ``OCCUPANCY`` to stand below the
       limit for a frame. A DSP that pops in bursts just before each read
       gives equal reads while the old link still holds its words, and a
       lower-numbered new link then overtook it.
     - high
     - The scheduler keeps the order in which the links reported a carrier's
       words, as runs, and grants only the oldest run's link, also after a
       move back to a link that still holds old words. Step 1 waits only for
       ``PAGE``.
     - ``test=move_backpressure``, ``test=move_back``, Murphi models
       (protocol model notes)
   * - N7
     - The scheduler kept four runs of a carrier and gave the order up at a
       fifth, granting the lowest link first. A carrier moved four times
       while the DSP held it reached the DSP out of order, with no counter
       showing it.
     - high
     - A report past the four kept runs starts a purge. The kept runs are
       granted in order, and every later word of the carrier is granted
       without credit, discarded at the crossbar and counted in
       ``ORDER_DROPS`` until no link holds a word of it.
     - ``test=move_purge``, Murphi models (protocol model notes)
   * - N8
     - The purge of N7 ended only at an edge at which no link held a word of
       the carrier. A carrier moved four times under back-pressure and then
       given every fourth slot of a full link (491.52 Msps) kept a backlog on
       that link, so the purge never ended and every later word was
       discarded, ``ORDER_DROPS`` rising by 64 words a frame.
     - high
     - Once the kept runs are granted, words are discarded only while two or
       more links hold words of the carrier, the links taking turns. The
       purge ends when one link is left, and that link's words become the
       oldest run and are delivered.
     - ``test=purge_full_link``, ``test=purge_lower_link``,
       ``test=purge_turn``, ``test=purge_turn_middle``, ``test=move_purge``,
       Murphi models (protocol model notes)
   * - M1
     - A mutant that survives the mutants check (survivor 15 of the link-08
       sign-off run). The first stage of the link's ``ring_rst_n``
       synchronizer (``u_ring_reset_sync.stage``) loses its reset, so after
       every ``ring_rst_n`` but the first the link's ring node leaves reset
       one ``ring_clk`` edge early.
     - none
     - No design change. The change cannot reach a port. The node ahead of
       each link is reset by the same ``ring_rst_n``, and after it leaves
       reset it keeps ``ring_out_valid`` low until it has seen
       ``ring_in_valid`` low and a byte has passed its six registers. No byte
       reaches the link within six edges of the release, and by then the
       early and the normal link hold the same state.
     - nothing at the ports
   * - M2
     - A mutant that survives the mutants check (survivor 106 of the top-12
       sign-off run). The ``waiting`` flag of node 0's crossing
       (``u_node.u_crossing``) leaves reset set instead of clear.
     - none
     - No design change. The flag only decides whether a ``cfg_ack`` that
       comes without a ``cfg_req`` is taken. The top's register block raises
       ``cfg_ack`` two cycles after each ``cfg_req`` and is cleared by the
       same two resets as the crossing's ``clk`` half, so ``cfg_ack`` stays
       low until the first request after a reset sets the flag in both
       versions, and its acknowledge then clears it in both.
     - nothing at the ports
   * - M3
     - A mutant that survives the mutants check (survivor 3 of a mutants run
       on the scheduler's report order). In one carrier's
       ``iqr_sched_order``, the grant that empties the oldest run also
       decrements that run's size and clears its one-word flag.
     - none
     - No design change. The emptied entry leaves the ring at that edge, and
       an entry is read again only after a new run has written its link, size
       and flag, so the change reaches no output.
     - nothing at the ports
   * - M4
     - A mutant that survives the link's mutants check (survivor 109). A slot
       map write is acknowledged at once, as a register write is, and again
       when the slot map has taken the row.
     - none
     - No design change. The ring crossing takes only the first
       acknowledge, since it waits for one only after a request. The row is
       in the SRAM a few ``clk`` cycles after the request, long before the
       next transaction can reach the node (four idle ring cycles apart in
       the ``func`` mode), so only the moment of the status byte can move, by
       at most one ``ring_clk`` cycle, and the specification fixes no ring
       latency.
     - nothing in the bench's checks
