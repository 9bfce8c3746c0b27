Grant and credit protocol models
================================

The links, the scheduler and the carrier buffers share one protocol. A link
reports each committed word on ``sched_push`` and marks banks with waiting
writes on ``sched_bank_busy``. The scheduler grants read ports by credit, the
link returns the word four cycles later, the crossbar steers it to its carrier
buffer, and each pop returns one credit. This protocol decides order, loss and
buffer overflow, so it is model-checked in Murphi (rumur). There are two
models in ``model/murphi``. The
messages model treats every signal as a message with an arbitrary delay, and
the pipeline model steps the scheduler's two-stage pipeline and the link's
staging edge by edge.

Messages model
--------------

``iqr_messages.m`` has two links, two carriers and two banks. Every step is
one message or one action of one unit:

- a word is accepted into a link's write queue, committed, and reported,
- the link's bank busy state reaches the scheduler,
- the scheduler grants, the link reads the granted word, the crossbar delivers
  it, the DSP pops it and the pop reaches the scheduler,
- the ring writes a credit limit (any value from 0 to the buffer capacity, so
  both raising and lowering), and moves carrier 1 between the links in two
  steps. Step 1 stops the carrier on its link. Step 2 starts it on the other
  link as soon as the old link has committed and reported every word of it,
  which is the earliest that waiting for ``PAGE`` allows.

Each link queue holds one word per carrier, the carrier buffer holds two words,
and two grants can be in flight to a link. Words carry a tag that counts from
the oldest word that is neither delivered nor discarded, so the word that the
buffer takes must carry tag 0. A message that the receiving state does not
expect stops the run: a grant for a carrier without a committed word, a grant
that expects another bank than the oldest word's, a pop with nothing
outstanding, a word for a full buffer, a word out of order, a word of unknown
order at the buffer, or a discarded word of known order (see Run order).

The invariants are that the scheduler's count of each queue equals the link's
committed words less the pushes and grants in flight, that the outstanding
count equals the words granted with credit that are in flight, in the buffer
or in pop messages, that a grant never raises the count above the limit, that
every word neither delivered nor discarded is held exactly once, and that the
scheduler's runs hold the reported words (see Run order). For deadlock we
check that whenever a carrier has waiting words and credit, some step that
does not depend on the environment is enabled, and that from every state all
carriers can drain (rumur ``liveness``). With the model's own constants the
search of its ten million states took 181 s in our run, and when the five
minutes were up the liveness pass had settled about 400,000 of them. The
configuration ``messages`` therefore checks everything except drain, and
``messages_drain`` checks drain with one word of credit per carrier
(``BUFFER_WORDS`` 1).

The model leaves out timing, the round robin, the write queue depth, resets,
drops and the ``ORDER_DROPS`` counter. Read data of one carrier is assumed to
return in grant order, which the equal latency of all links gives. A discard
grant takes no credit, and the crossbar may lag the grants by any number of
steps, so nothing would bound the discards in flight. We let one discard of a
carrier be in flight at a time (``DISCARD_FLIGHT`` 1). Only carrier 1 moves
(carrier 0 stays on link 0, where carrier 1 collides with it), and it can move
back and forth any number of times. With the model's own one-word queues, a
carrier that returns to a link cannot meet its own older words there.
``messages_move_back`` gives each queue two words for that case and, to finish
within five minutes, has one bank and one word of credit per carrier
(``BANKS`` 1, ``BUFFER_WORDS`` 1). ``messages_purge_end`` keeps one run on
the same queues, which is the smallest case in which both links hold words
after the kept runs (see Run order). Two words per queue with two banks, or
with two words of credit, are not among the configurations, and we have not
run them with the present rule.

Pipeline model
--------------

``iqr_sched_pipe.m`` fires one rule per ``clk`` edge. The edges are those of the
latency table in the specification, from the write queue (edge 7) to the
carrier buffer:

.. list-table::
   :header-rows: 1

   * - edge
     - registers in the model
   * - 7
     - write queue of each bank (entries are carrier numbers)
   * - 8
     - SRAM write, commit in order, ``sched_push`` and the backlog of unreported
       commits, ``sched_bank_busy``
   * - 9
     - scheduler input register (push, bank busy, pop)
   * - 10
     - eligibility register (stage 1)
   * - 11
     - grant register (stage 2), per link two ports with carrier and bank
   * - 12, 13
     - link grant register, staging address register (takes the oldest word)
   * - 14
     - SRAM read from the address register, which takes the bank from the
       write queue
   * - 15
     - one data register in place of the read data, port, row and switch
       registers (edges 15 to 18)
   * - 16
     - carrier buffer (edges 19 and 20). The pop flop takes a pop at the edge
       of the transfer, and the input register one edge later.

The scheduler keeps, per link and carrier, the reported words not yet granted
and the bank of the oldest, and per carrier the outstanding count, the limit
and the runs. Stage 1 makes a carrier eligible only on the link of its oldest
run or, in a purge with no kept run left and words on two or more links, on
the link whose turn it is, for a discard grant (see Run order). Stage 2
applies only the rules that the specification states: the mask of every carrier in the grant register,
bank busy from the input register, at most two grants per link on different
banks with port 0 first, and round robin per link. As in the scheduler's RTL,
each link's grants are picked on their own, so the rule of one grant per
carrier over all links is checked rather than applied. Words enter the write
queues under a budget of 4/3 word per edge with up to two words of one carrier
in one edge, which is what a 12-bit link delivers. The DSP may stall any carrier in any edge.

A discard grant takes the same two stages as any other, without credit. The
grant registers, the address register and the data register carry its mark,
and the word is dropped where it would enter the carrier buffer, which stands
for the top's discard.

Besides the link's own checks (a grant for an empty queue, a bank other than
the oldest word's, two ports on one carrier or one bank), the model asserts the
grant conditions of the specification at every grant and that no carrier is
granted on two links in one edge, counts words into exactly one buffer per
edge, and checks the same count, credit, run and word invariants as the
messages model. Where carrier 1 moves, every word carries a tag as in the
messages model, and the carrier buffer checks that the words arrive in order.
Two bounded waits replace the liveness check, because rumur's liveness pass did
not finish on this model. A queued write may wait for reads
at most six edges, and an eligible carrier that is not masked must be granted
within two edges. A write queue that overflows stops the run.

The model runs in six configurations:

.. list-table::
   :header-rows: 1

   * - configuration
     - size
     - what it covers
   * - ``pipe_grants``
     - 2 links, 2 carriers, 2 banks, one word per queue, write queue depth 2
     - grants and credit, carrier 0's limit written between 1 and 2 at any
       edge, carrier 1 moved between the links by the two-step procedure with
       each step between any two edges, so its words can wait on both links.
       Step 2 follows once the old link has committed every word of carrier 1
       and sent every report on ``sched_push``.
   * - ``pipe_purge``
     - as ``pipe_grants``
     - one run kept (``RUNS`` 1), so that a move starts a purge, and carrier
       0's limit fixed at 2 (``LIMIT_WRITES`` false)
   * - ``pipe_purge_end``
     - 2 links, 1 carrier (the moving one), 2 banks, two words per queue,
       depth 2
     - ``pipe_purge`` on two-word queues, so that both links can hold words
       after the kept run, with the RTL's discard turn
   * - ``pipe_queue``
     - 1 link, 2 carriers, 2 banks, two words per queue, depth 2
     - write queues under 12-bit bursts and DSP stalls
   * - ``pipe_hot_bank``
     - 1 link, 2 carriers, 1 bank, four words per queue, buffer of 3, depth 7
     - every read on the bank being written, one word an edge (16-bit rate)

The path from the SRAM read to the carrier buffer is one register instead of
five. The outstanding count covers every word in flight that was granted with
credit, so a longer path changes throughput but none of the checks. The
carrier buffer is a plain FIFO (its SRAM bypass is tested in its own bench),
slots and gather are replaced by the word budget, and the model has no reset
and no drops. The staging queues
hold at most four words, far from 128, and the full size of eight carriers on
four banks is out of reach.

Results
-------

``make -C model/murphi run`` builds every configuration into ``build/murphi``
and runs it with ``THREADS`` threads (4 by default) and a limit of five
minutes, and ``make -C model/murphi cex`` runs the counterexamples below, each
of which must fail. A run that reaches the limit fails, and so does a
configuration with a cover that is never hit. The verifiers are compiled with
``-O3``. The tables give one run of each target with 3 threads, one
configuration at a time, on a machine that other jobs shared (load average
about 5 on 15 cores, our own threads included).

``pipe_grants`` reaches the limit with 3 threads. Run by hand with a limit of
900 s, it passes with 4,571,712 states and 45,371,040 rules fired in 345 s.
Every other configuration passes, and every counterexample is found.
``pipe_purge_end`` and ``cex_turn_lag`` were run again alone with 2 threads
after the turn's default changed. A full ``make model`` and ``make cex`` at
``bc95730`` with 4 threads and a 900 s limit then passed every configuration
(``pipe_grants`` in 271 s) and found every counterexample, with state counts
of the counterexamples that differ from the table's by the threads' search
order.

.. list-table::
   :header-rows: 1

   * - run
     - constants changed
     - states
     - rules fired
     - time
   * - ``messages``
     - ``DRAIN_CHECK`` false
     - 9,955,040
     - 95,061,432
     - 282 s
   * - ``messages_drain``
     - ``BUFFER_WORDS`` 1
     - 421,888
     - 2,814,048
     - 16 s
   * - ``messages_purge``
     - ``BUFFER_WORDS`` 1, ``RUNS`` 1
     - 421,888
     - 2,814,048
     - 16 s
   * - ``messages_move_back``
     - ``DRAIN_CHECK`` false, ``STAGE_WORDS`` 2, ``BUFFER_WORDS`` 1,
       ``BANKS`` 1
     - 699,568
     - 5,085,240
     - 15 s
   * - ``messages_purge_move_back``
     - ``messages_move_back``, ``RUNS`` 3
     - 5,849,424
     - 43,989,540
     - 143 s
   * - ``messages_purge_end``
     - ``messages_move_back``, ``RUNS`` 1
     - 5,647,200
     - 42,798,248
     - 134 s
   * - ``pipe_grants``
     - none
     - stopped at the limit, about 4,060,000 searched
     - stopped
     - 300 s
   * - ``pipe_purge``
     - ``RUNS`` 1, ``LIMIT_WRITES`` false
     - 787,048
     - 6,981,548
     - 56 s
   * - ``pipe_purge_end``
     - ``pipe_purge``, ``STAGE_WORDS`` 2, ``CARRIERS`` 1, ``INPUTS`` 4
     - 72,800
     - 308,336
     - 2 s
   * - ``pipe_queue``
     - see Pipeline model
     - 309,756
     - 2,553,568
     - 15 s
   * - ``pipe_hot_bank``
     - see Pipeline model
     - 2,402,582
     - 23,252,472
     - 142 s

.. list-table::
   :header-rows: 1

   * - counterexample
     - constants changed
     - error found
     - states
     - time
   * - ``cex_move``
     - messages, ``ORDER`` ``LOWER_LINK``
     - word out of order, lost or repeated
     - 25,000
     - 1 s
   * - ``cex_move_pipe``
     - ``pipe_grants``, ``ORDER`` ``LOWER_LINK``
     - word out of order, lost or repeated
     - 2,722,515
     - 165 s
   * - ``cex_move_back``
     - ``messages_move_back``, ``ORDER`` ``LINK_AGE``
     - word out of order, lost or repeated
     - 187,400
     - 3 s
   * - ``cex_runs``
     - messages, ``RUNS`` 1, ``PURGE`` false
     - word out of order, lost or repeated
     - 24,887
     - 0 s
   * - ``cex_runs_move_back``
     - ``messages_purge_move_back``, ``PURGE`` false
     - word out of order, lost or repeated
     - 230,984
     - 4 s
   * - ``cex_purge``
     - ``messages_purge_end``, ``DISCARD`` false
     - word of unknown order reaches the DSP
     - 169,422
     - 3 s
   * - ``cex_purge_end``
     - ``messages_purge_end``, ``PURGE_END`` ``EMPTY``
     - purge goes on while one link alone reports the carrier
     - 799,266
     - 14 s
   * - ``cex_purge_end_pipe``
     - ``pipe_purge_end``, ``PURGE_END`` ``EMPTY``,
       ``PURGE_WAIT`` 5
     - purge goes on with one link left holding words
     - 17,114
     - 0 s
   * - ``cex_turn_lag``
     - ``pipe_purge_end``, ``TURN_LAGS`` true
     - discard grant off the holding links' turn
     - 17,154
     - 0 s
   * - ``cex_early_discard``
     - ``pipe_purge``, ``EARLY_DISCARD`` true
     - discard grant while one link alone holds words
     - 190
     - 0 s
   * - ``cex_limit``
     - ``pipe_grants``, ``LIMIT_AT_NEXT_EDGE`` true
     - grant at or above the credit limit
     - 18,341
     - 1 s
   * - ``cex_mask``
     - ``pipe_queue``, ``MASK_GRANTED`` false
     - grant without a reported word
     - 94
     - 0 s
   * - ``cex_queue``
     - ``pipe_hot_bank``, ``QUEUE_DEPTH`` 6
     - write queue overflow
     - 2,013,751
     - 100 s
   * - ``cex_write_wait``
     - ``pipe_hot_bank``, ``WRITE_WAIT`` 5
     - queued write waits too long for reads to stop
     - 1,983,151
     - 98 s

The state counts of a counterexample depend on how the threads share the
search, so they differ from run to run. ``messages_purge`` explores exactly the
states of ``messages_drain``. With one-word queues the purge with one run kept
never discards, and its states map one to one onto those of two kept runs.

We also made changes by hand to the configurations built by ``make``, one at a
time, to see that the checks of the purge catch them. They are not kept as
targets.

.. list-table::
   :header-rows: 1

   * - change
     - configuration
     - result
   * - discards from the lowest link that holds a word while two or more do
     - ``messages_purge_end``
     - discard grant off the holding links' turn
   * - discards while one link alone holds words, and no purge end with one link left
     - ``messages_purge_end``
     - discard grant while one link alone holds words
   * - run at the purge's end of one word
     - ``messages_purge_end``
     - run at the purge's end differs from the link's words
   * - marks left on the words of the link that is left
     - ``messages_purge_end``
     - word of unknown order reaches the DSP
   * - purge ends while two links hold words
     - ``messages_purge_end``
     - invariant "runs hold the reported words"
   * - discards from the lowest link that holds a word while two or more do
     - ``pipe_purge_end``
     - discard grant off the holding links' turn
   * - discards while one link alone holds words, and no purge end with one link left
     - ``pipe_purge_end``
     - discard grant while one link alone holds words
   * - run at the purge's end of one word
     - ``pipe_purge_end``
     - run at the purge's end differs from the link's words
   * - marks left on the words of the link that is left
     - ``pipe_purge_end``
     - word of unknown order reaches the DSP
   * - no wait after the last discard decision
     - ``pipe_purge_end``
     - passes, with 72,992 states
   * - ``PURGE_END`` ``EMPTY``, ``PURGE_WAIT`` 5 and 6
     - ``pipe_purge_end``
     - 5 fails on the wait, 6 passes
   * - check of a discard with one link alone taken out
     - ``cex_early_discard``
     - discard grant outside a purge or with a kept run left
   * - cover "discard after the kept runs" applied to one-word queues
     - ``messages_purge``, ``pipe_purge``
     - cover not hit

Smallest write queue depth and longest waits found by changing one constant:

.. list-table::
   :header-rows: 1

   * - configuration
     - smallest depth that passes
     - longest write wait
     - longest grant wait
   * - ``pipe_queue``
     - 2 (1 overflows)
     - 1 edge
     - 1 edge
   * - ``pipe_hot_bank``
     - 7 (6 overflows)
     - 6 edges (5 fails)
     - within 2 edges
   * - ``pipe_grants``
     - 2 (not searched)
     - within 6 edges
     - within 2 edges

Six edges is exactly the lateness of the busy mark, counted from the edge at
which a word starts to wait. A word that waits in its bank's write queue after
edge t shows on ``sched_bank_busy`` after t + 1 and in the input register after
t + 2, so the grants at t + 4 and later skip the bank. The grant at t + 3 still
reads it at t + 6. With every read on one bank and one word arriving each edge,
the queue reaches seven entries. At full size, six reads of one bank on
consecutive edges need six carriers whose oldest words lie in that bank, and
each carrier can put only one word into it while its next three go to the other
banks. We estimate the peak at about nine entries at 12 bits. This is not
model-checked. The depth of 16 in the specification covers it, and a depth of
8 would not be shown safe.

Decisions
---------

The specification left these points open. The models follow them, and the
scheduler's RTL must too.

- Stage 1 at edge t - 1 uses the tables as updated at edge t - 2 and adds the
  pushes and subtracts the pops of the input register. It takes bank busy from
  the input register and the limit from the limit register.
- The tables take a grant at the edge that registers it. An RTL that updates
  them one edge later must subtract the grant register in stage 1.
- Stage 2 masks every carrier that the grant register holds, on any link, and
  does not look at credit again.
- A new credit limit applies to grants from the second edge after it is
  loaded. The grant in the edge right after the write may still use the old
  limit, so after a lowering the outstanding count can reach the old limit
  once. The sentence "The outstanding count never exceeds the limit" should
  read that a grant never raises the count above the limit in force.
- The round robin of a link starts after the last carrier granted on it, which
  is the port 1 carrier when two were granted. Port 0 takes the first winner.
- The bank of a grant is the scheduler's own count of grants to that link and
  carrier, modulo 4. The link checks it against the oldest word.
- A word queued at edge t (edge 7) is written at t + 1 when its bank is not
  read at t + 1 and has no older word to write, and then it never enters the
  write queue. Otherwise it waits in the queue from t + 1. A queue has room for
  a word queued at edge t if it is not full after that edge's write.
  ``sched_bank_busy[b]`` after edge t + 1 shows whether a word waits in bank
  b's queue after edge t, so a waiting word marks its bank after t + 2 and a
  word written at once never marks it. The pipeline model differs here. It
  holds every word in the write queue from edge 7 and marks its bank after
  edge 8, even a word that is written at edge 8. Counted from the edge at which
  a word starts to wait, the mark is equally late in the model and in the RTL.
- A word commits and is reported in the edge of its SRAM write, one report per
  carrier and edge, with a count of the rest.
- A read takes its bank in the edge where the SRAM samples the address
  register, two edges after the link grant register.
- The carrier buffer registers a pop at the edge of the transfer, and the
  scheduler's input register takes it one edge later. The pipeline model has
  the same single edge between its pop flop and its input register.
- A carrier with reported words on more than one link is granted in the order
  of its runs (see Run order). Reports of one edge go into the runs in link
  order. Stage 1 takes the ordered grants of the grant register off the oldest
  run and then adds the pushes of its input register, so a run that opens at
  an edge is already behind the others in that edge's stage 1.
- At an edge whose reports would open one run more than ``RUNS``, the reports
  of lower links join the runs. The report that would open the extra run and
  those of higher links are of unknown order.
- A link holds a word of a carrier in a purge if its table or the input
  register has one. The purge ends at the first edge at which the registered
  run count is 0, at most one link holds words and no discard was decided at
  the edge before. The run made there counts the link's words after that
  edge's push and grant.
- A discard grant passes both stages like any other grant, with the mask, bank
  busy, two grants per link and the round robin, and without credit. Its mark
  goes with the read, and the word is discarded where it would enter the
  carrier buffer.
- A carrier in a purge is eligible for a discard grant from the stage 1 after
  the one that takes its last kept grant off the runs, while two or more links
  hold words of it, and only on the first of them after the turn. The turn is
  the link of the last discard grant, taken from the grant register one edge
  after the grant.
- Step 2 of a move may follow as soon as the old link has committed and
  reported every word of the carrier, so step 1 waits only for ``PAGE``.

Findings and bench tests
------------------------

Every counterexample stays in ``make cex`` and needs a test in the top's
testbench. The sequences are given in the block's own terms.

**Carrier move while held by credit** (``cex_move``, ``cex_move_pipe``). A
scheduler that grants a carrier on the lowest link holding reported words of
it (``ORDER`` ``LOWER_LINK``) reorders a move onto a lower-numbered link. If
the DSP holds the carrier at its limit across the move, the new link's words
win the grants once credit returns and overtake the words the old link still
holds. No wait on ``OCCUPANCY`` in step 1 prevents this, because a
back-pressure pattern can keep two reads a frame apart equal while the old link
still holds all its words. Both models find the overtaking with the lower-link
rule and step 2 as early as the procedure allows. In the pipeline trace the
DSP stalls carrier 1 with two words in its buffer and one reported on link 1,
the carrier moves to link 0, and link 0's word takes the grant at the first
pop. With the run order link 1 keeps the grants until its run is empty, and
``messages`` and ``pipe_grants`` find no word out of order under any pop
pattern. The bench's move test under back-pressure follows this sequence:

1. Carrier 3 runs on link 1 in 128 slots of a 16-bit frame with a limit of
   24, and ``car_ready[3]`` is held low for four frames, so ``OCCUPANCY3``
   reads 24 and link 1's queue of carrier 3 fills.
2. Link 1 swaps to maps without carrier 3, and the master reads ``PAGE`` until
   the swap shows done. It then reads ``OCCUPANCY3`` a frame apart, each read
   inside a burst of 12 transfers, and the reads agree below the limit while
   link 1 still holds the carrier's words.
3. Link 0 swaps to maps that start carrier 3. ``car_ready[3]`` stays low until
   link 0 holds words of carrier 3, then stays high.
4. The samples carry sequence numbers, and every word of carrier 3 arrives in
   order, all of link 1's words before link 0's first. Words dropped from full
   queues are counted in ``DROPS``.

**Carrier moved back to a link that still holds its words**
(``cex_move_back``). The link age rule (``ORDER`` ``LINK_AGE``) orders links,
not words. Carrier 1 has a reported word on link 0, and the DSP holds the
carrier at its limit. It moves to link 1, which reports a word, and moves back
to link 0, which reports a third word while the first is still there. Link 0
has held words of the carrier throughout, so it stays the older link and both
its words are granted ahead of link 1's. The run order keeps the three words
as three runs (link 0, link 1, link 0), and ``messages_move_back`` finds every
word in order. The move procedure does not exclude the sequence. The bench's
``move_back`` test in its move run follows it:

1. Carrier 3 runs on link 1 with a limit of 24, and ``car_ready[3]`` is held
   low for four frames, so link 1's queue of it fills.
2. Carrier 3 moves to link 0 by the procedure, and link 0 reports words of it.
   The DSP then takes 48 words, all from link 1's old run, which leaves room
   in link 1's queue while 80 old words still wait there.
3. Carrier 3 moves back to link 1 by the procedure, and link 1 reports new
   words behind its old ones.
4. ``car_ready[3]`` rises. The samples carry sequence numbers, and every word
   of carrier 3 arrives in order: link 1's old words, then link 0's, then link
   1's new words. A second phase moves it once more (1, 0, 1, 0), which makes
   the four runs that the scheduler keeps.

**Order given up past the kept runs** (``cex_runs``, ``cex_runs_move_back``).
The previous specification gave up the order at a report that would open one
run more than ``RUNS``, and granted the lowest link that holds words until no
link held any. ``PURGE`` false puts that rule in the messages model. In
``cex_runs`` one run is kept. Carrier 1 moves to link 1, which reports a word,
and moves back to link 0, whose report would open a second run and so gives up
the order. Link 0 is the lower link, and its newer
word is granted ahead of link 1's older one. In ``cex_runs_move_back`` three
runs are kept, and a second move back opens a fourth run with the same result.
With the purge the same configurations pass (``messages_purge`` with one run
kept, ``messages_purge_move_back`` with three). With two links and two-word
queues, four runs are the most that a carrier can have, which is the number the
RTL keeps, so the models reach a purge only with fewer runs kept. With more
links or deeper queues a carrier moved often enough while the DSP holds it
passes the bound. The scheduler's RTL has the purge, and the bench's
``move_purge`` test covers this case. Carrier 6 moves from link 2 to link 1 and
back twice while the DSP holds it, so its words wait as five runs, and the
first report of the fifth starts a purge. The test expects the four kept runs
to reach the DSP whole and in order, the fifth to be discarded and counted in
``ORDER_DROPS``, and every sample that does not arrive to be counted in
``DROPS`` or ``ORDER_DROPS``. That is the earlier purge end. Under the present
rule the fifth run's words are discarded only while another link still holds
words of carrier 6, and the words of the one link left reach the DSP in order,
so the test's expectations must follow.

**Purge that delivers its words** (``cex_purge``). ``DISCARD`` false grants the
words of unknown order with credit and delivers them, in place of the discard.
One run is kept on two-word queues. Carrier 1 has a word reported on link 0 and
moves to link 1, whose report starts a purge, and back to link 0, which
reports a new word. Link 0's kept word is granted and popped, so both links
hold words of unknown order, and the turn gives link 1's word a grant, which
reaches the DSP. It arrives in order, and only its mark shows that the
scheduler could not know that. With one-word queues no word of unknown order
is granted this way, because the purge ends at the last kept grant. With the
discard (``messages_purge_end``) every word of unknown order is discarded and
counted, and every word that arrives is in order.

**Purge held by a link that keeps reporting** (``cex_purge_end``,
``cex_purge_end_pipe``). ``PURGE_END`` ``EMPTY`` puts back the earlier end of
the purge, at an edge at which no link holds a word of the carrier.
In the messages trace one run is kept. Carrier 1 has a word on link 0, the
kept run, and moves to link 1, which takes two words and whose first report
starts the purge. Link 0's word is granted, and from then on link 1 alone
holds words of the carrier. Link 1 keeps taking words and reporting them, and
each is discarded in turn, until its third report in the purge fails the
bounded wait. Under the present rule the purge ends with the grant of link
0's word, and link 1's words reach the DSP. In the pipeline trace (two-word
queues, ``PURGE_WAIT`` 5) the purge goes on for six edges with link 1 alone,
and the words that link 1 reports in that time are discarded too. Within the
pipeline model's queues a discard takes a word faster than the link can
report the next, so the earlier rule held a purge with one link for at most
six edges there (``PURGE_WAIT`` 6 passes). A full 12-bit or 16-bit link of the
RTL, with 128-word queues, can hold it for good. The bench's ``move_purge``
test stops the lanes before the release, so it should add a
phase in which the carrier keeps arriving on one link and check that its words
reach the DSP in order once the other links are empty.

**Discards while a kept run waits** (``cex_early_discard``). ``EARLY_DISCARD``
true in ``pipe_purge`` brings back the earlier draft of the purge, in which a
link without a kept run took discard grants at once. In the shortest trace
carrier 1's kept word on link 0 is granted at the edge at which link 1's
report starts the purge. The early rule makes link 1 eligible for a discard
in the next stage 1, and the grant fails the check that another link holds
words, because under the present rule link 1's word would become the oldest
run. With that check taken out by hand, the switch finds the trace of the
earlier draft. Carrier 1 has two words in its buffer, a limit of 2 and the DSP
stalled, and a third word reported on link 0 as the kept run. It moves to link
1, whose report starts a purge, and link 1's word is granted for a discard
while link 0's kept run waits for credit, which fails the check of a discard
with a kept run left. The present rule cannot grant a kept word and a discard
in one edge, since discards start only once no kept run is left. In the RTL the order unit's assertions check that a discard
grant comes only in a purge with no kept run left and never beside another
grant. The
bench's ``move_purge`` test holds the kept runs at the credit limit while
words of the fifth run wait, so it reaches this case.

**Discard turn one edge late** (``cex_turn_lag``). ``TURN_LAGS`` true moves
the turn one edge after the grant register holds a discard grant, so the
discard decided in that edge still sees the old turn. In the trace, the
carrier (carrier 0, the only one in this configuration) has two words of
unknown order on link 1 when its kept word on link 0 is granted, and link 0
then reports a new word. Both links hold words, and the turn (link 0 after
reset) gives the discard to link 1, which is granted at edge t. Stage 1 at t
and t + 1 still sees the old turn and picks link 1 again. The mask drops the
first of these, but the second is granted at t + 2 while link 0 holds a word,
and the turn check fails. A link whose words no longer grow still gets
discards, in pairs, so the purge ends. The scheduler's RTL takes the grant
register's own discard in the stage 1 that sees it, as ``pipe_purge_end``
does, and the bench's ``purge_lower_link`` and ``move_purge`` check that
discards alternate between two links that both hold words.

**Limit lowered under a pending grant** (``cex_limit``). Carrier 0 has a limit
of 2 and one word in its buffer with ``car_ready[0]`` low. A second word is
reported, and stage 1 registers it as eligible at edge t. The ring lowers the
limit to 1 between edges t and t + 1, and the grant at t + 1 raises the
outstanding count to 2. This is the two-edge lag in the decisions above. The
test lowers a limit from 2 to 1 at every cycle offset from 0 to 4 around the
push of the second word, with the DSP stalled. It checks that ``OCCUPANCY0``
never exceeds 2, that no grant of carrier 0 is registered from the second edge
after the new limit until a pop brings the count below 1, and that
``BUFFER_DROPS`` stays 0.

**Second stage without the mask** (``cex_mask``). A carrier with one reported
word is eligible at edge t, granted at t + 1, and still eligible from stage 1
of t + 1, so without the mask it is granted again at t + 2 for a word it does
not have. The credit of that grant would never return. Test: a slot map that
gives a carrier exactly two slots of one frame (one word), a limit of 4 and the
DSP ready. Exactly one word arrives, and ``OCCUPANCY`` returns to 0.

**Reads on one bank for six edges** (``cex_queue``, ``cex_write_wait``). Two
carriers each hold three committed words in the one bank, and the write queue
is empty. Their grants alternate on consecutive edges, so the bank is read on
six consecutive edges, while the link queues one word for that bank in each of
them. With a depth of 6 the seventh word overflows, and the first queued write
waits six edges. The full-size test is the eight-carrier case: slot s on
carrier s mod 8 at 16 bits, an even DSP stall of 16, 32, 64 and 128 cycles so
that every carrier's oldest word lies in the same bank, then ``car_ready``
high. It checks ``DROPS`` at 0, ``QUEUE_PEAK`` at 16 or less (the estimate is
about 9), and every word in order.

**CRC example.** This one is from the reference model, not from Murphi. One
word ``16'h0000`` gives ``16'h1D0F``, not ``16'hE1F0``, which is the CRC of a
single zero byte. The example of ``16'h1234``, ``16'h5678`` (``16'h30EC``) is
right.

Run order
---------

Both models grant a carrier in the order in which its words were reported over
the links, as the specification asks. Each carrier keeps up to ``RUNS`` runs,
oldest first. A run is the link and the number of words that one link reported
in a row. A report from the link of the newest run adds a word to it, and a
report from another link opens a run behind it. An ordered grant takes one word
of the oldest run, which goes when it is empty, and only the link of the oldest
run is eligible for one, within the credit limit.

A report that would open one run more than ``RUNS`` starts a purge. The kept
runs are granted in order as before and no report joins them, so from that
report on the words reported are of unknown order while another link also
holds words of the carrier. These words wait until the kept runs are granted.
Then, while two or more links hold reported words of the carrier, one of them
is eligible for a discard grant, without credit. The links take turns, and
the discard goes to the first link after the link of the last discard grant,
in link order, that holds a word. The top discards that word when it arrives, and
the outstanding count does not change. The purge ends as soon as the kept runs
are granted and at most one link holds words. That link's words become the
oldest run, its size being the number of words the link holds, and they are
granted with credit in report order. Every word that reached the DSP was
reported before them, so their order is known again. When no link holds a
word, the runs start empty.

Take ``messages_purge_end``, with one run kept and two-word queues. Carrier 1
has a word on link 0, which is the kept run, and moves to link 1,
whose first report starts a purge. If the kept word is granted while link 1
alone holds words, the purge ends at that grant and link 1's words become the
oldest run. If the carrier has moved back to link 0 by then and link 0 has
reported a new word, both links hold words of unknown order, and they are
discarded from link 1 and link 0 in turn until one link is left.

In the messages model a push joins the runs or starts the purge when it
reaches the scheduler, a grant takes from them, and the purge ends with the
grant that leaves the kept runs granted and one link or none with words. In
the pipeline model stage 1 takes the ordered grants of the grant register and
then the pushes of the input register in link order, and holding a word means
a word in the table or in the input register. As in the RTL, the discard
decision and the purge's end look at the purge flag and run count of the edge
before, so a discard becomes eligible one edge after the stage 1 that takes
the last kept grant off the runs. The purge ends at the first edge at which,
in addition, at most one link holds words and no discard was decided at the
edge before. A discard decided at edge t is granted at t + 1 at the earliest,
and the wait keeps the purge from ending while that grant can still take a
word of the link that is left. The run made at the end is eligible from the
next edge's stage 1. The turn moves to a link one edge after the grant
register takes that link's discard grant, as in the RTL.

To check the discard, each word carries a mark that no register of the RTL
has. The mark is set when the word's report reaches the scheduler during a
purge, and the purge's end clears it on the words of the link that is left. A
word that reaches the carrier buffer must carry tag 0 and no mark, and a word
that the top discards must carry the mark. Together with the invariant that
every word neither delivered nor discarded is held exactly once, this checks
that every word that reaches the DSP is in order, those delivered after a
purge included, and that every reported word is delivered once or discarded
once.

``ORDER`` selects the rule. ``REPORT_RUNS`` is the run order with the purge,
``LINK_AGE`` grants on the link that began first to hold reported words of the
carrier, and ``LOWER_LINK`` on the lowest link that holds any. ``RUNS`` is 4, as
in the specification. ``PURGE_END`` selects the end of the purge. ``ONE_LINK``
is the rule above, and ``EMPTY`` the scheduler's earlier rule, under which
every word after the kept runs is discarded, from the lowest link that holds
one, until no link holds a word. For the counterexamples the messages model has
two more switches. ``PURGE`` false gives up the order past ``RUNS`` runs, as
the previous specification did, and ``DISCARD`` false delivers the words of
unknown order with credit. The pipeline model has two more. ``EARLY_DISCARD``
true makes a link without a kept run eligible for discard grants while kept
runs still wait on other links, which an earlier draft of the purge allowed.
``TURN_LAGS`` true moves the turn one edge after the grant register holds the
discard grant, in place of in the stage 1 that sees it, ahead of that stage's
decision.

Both models check that outside a purge the runs hold exactly the reported words
of each link, that during a purge each kept run's link holds at least the words
of its runs, that no two neighbouring runs are on one link, and that every
ordered grant takes the oldest run's link. At every discard grant they check
that the carrier is in a purge with no kept run left, that another link holds
words of it too, and that the grant's link is the first link after the link of
the last discard grant that holds a word (with ``EMPTY``, that no lower link
holds one). The pipeline model reads these from the tables in stage 2. At the
end of a purge both models check that the run it makes counts exactly the
words that the link holds by the link's own count, which is its committed
words less the reports and grants still on their way. The pipeline model also
checks that no carrier is granted on two links in one edge, discard grants
included. The mask keeps a carrier from being granted on two edges in a row,
and no separate check covers that. The messages model has no edges, so it
checks neither of these two rules.

A bounded wait stands in for a liveness check of the purge's end. The messages
model counts the reports that one purge takes from one link while no other
link holds a word of the carrier, and fails past ``PURGE_WAIT`` of them (the
queue depth). With ``ONE_LINK`` the count stays at 0, since the purge ends at
the grant that leaves one link with words. The pipeline model counts the edges
that a purge goes on with its kept runs granted and one and the same link
holding words, and fails past ``PURGE_WAIT`` edges (1, the wait after the last
discard decision).

Cover properties (rumur ``cover``) fail a configuration that never reaches as
many runs as its queues allow. Where ``RUNS`` is below that number, they also
fail it if it never starts a purge. With two-word queues, or with ``EMPTY``,
they fail it too if it never has a discard grant under way after the kept
runs or never ends a purge while one is under way, and with ``ONE_LINK`` if no
purge ever ends with a link's words made the oldest run while a discard is
under way. In the messages model, under the same condition, they fail it if
no purge ever has words of unknown order on both links once its kept runs are
granted, which is where the
turn must be taken, and, with two-word queues, if no link ever holds a kept
run and words of unknown order at once. With one-word queues and ``ONE_LINK``
no discard follows the kept runs. The link of the last kept run cannot report
a new word before that word is granted, so the last kept grant always leaves
one link with words and ends the purge. In ``messages_purge`` the drain
property must hold from every state, so the carriers can drain after every
purge.

.. list-table::
   :header-rows: 1

   * - case
     - configuration
     - what is checked
   * - move
     - ``messages``, ``pipe_grants``
     - carrier 1 moves any number of times while the DSP holds it, and its
       words wait on both links as two runs. Every word arrives in order.
   * - move back
     - ``messages_move_back``
     - carrier 1 returns to a link that still holds its older words, up to
       four runs (link 0, link 1, link 0, link 1). Every word arrives in order.
   * - purge
     - ``messages_purge``
     - one run kept, so a move starts a purge, and the words of unknown order
       wait while the kept run waits for credit. The last kept grant ends the
       purge, and the other link's words are granted as the oldest run. Every
       word arrives in order, and every carrier can drain.
   * - purge in a move back
     - ``messages_purge_move_back``
     - three runs kept, so a second move back starts a purge, and one link
       holds a kept run with words of unknown order behind it. Every word that
       arrives is in order and every other reported word is discarded once.
   * - purge end
     - ``messages_purge_end``
     - one run kept on two-word queues. After the kept run, both links hold
       words of unknown order and take turns for the discards, the purge ends
       when one link is left, and that link's words arrive in order. A link
       that keeps reporting the carrier does not hold the purge.
   * - purge edge by edge
     - ``pipe_purge``
     - one run kept on one-word queues, with the stage 2 rules, the mask and
       bank busy. The purge ends in the stage 1 after the one that takes the
       last kept grant off the runs, and the other link's words arrive in
       order.
   * - purge end edge by edge
     - ``pipe_purge_end``
     - one run kept on two-word queues, the moving carrier alone. Discards in turn
       with their two-edge lag, the wait after the last discard decision and
       the run made at the end.

The models do not check the following.

- Both models have two links, so a carrier's runs alternate between them, and
  with queues of n words a carrier has at most 2n runs. Three or four links
  holding one carrier, which needs a carrier moved on before its old links
  have drained, are not checked. With two links both links hold words at
  every discard, so the turn rule asks for the other link each time, and a
  turn that skips a link holding nothing is not checked.
- With ``RUNS`` 4, as in the specification, no configuration reaches a purge,
  because queues of at most two words allow four runs. The purge is checked
  only with ``RUNS`` 1 (``messages_purge``, ``messages_purge_end``,
  ``pipe_purge``, ``pipe_purge_end``) and ``RUNS`` 3
  (``messages_purge_move_back``).
- Discards after the kept runs need two-word queues. In the pipeline model
  that is ``pipe_purge_end`` alone, with the moving carrier as the only
  carrier, so no other carrier competes for its banks and grants during a
  purge.
- The wait after the last discard decision is never needed in the pipeline
  model. The holders can drop to one only by a grant of the carrier, and the
  mask then drops the discard decided at the edge before. With the wait taken
  out, ``pipe_purge_end`` still passes with the same checks.
- A link that keeps reporting the carrier can hold a purge under ``EMPTY`` in
  the messages model, which has no timing. In the pipeline model, with
  two-word queues, one link alone held it for at most six edges
  (``PURGE_WAIT`` 5 fails, 6 passes), because a discard takes its word faster
  than the link can report the next one. The 491.52 Msps link that holds a
  purge of the RTL for good is out of reach.
- Drain after a purge is checked only in ``messages_purge``, with one-word
  queues, one word of credit and no discard after the kept runs. The other
  purge configurations show by covers that a purge can end, not that every
  state can drain.
- The rule of one grant per carrier over all links, discard grants included,
  is checked only in the pipeline model. That a carrier is never granted on
  two edges in a row follows from the mask, and no check of its own covers
  it. The messages model has no edges and checks neither.
- The messages model lets one discard of a carrier be in flight at a time,
  while the RTL can have several.
- ``ORDER_DROPS`` is not modelled. The models check that every discarded word
  passes the one step where the top counts it, but not the count, its width or
  its saturation.
- ``pipe_purge`` keeps carrier 0's limit fixed. With the limit written as in
  ``pipe_grants`` (``RUNS`` 1 alone) it has not been run with the present
  rule.
- The pipeline model has one-word queues except in ``pipe_purge_end``. It
  reaches the move but not the move back, which is checked only in the
  messages model, without timing, with one bank and one word of credit. A
  move back with two banks, or with two words of credit, is not checked.
- The RTL's run sizes of eight bits and queues of 128 words are far beyond the
  models' two words.
- The models follow the specification and, where they have the timing, the
  RTL. The RTL's assertions check that a discard grant comes in a purge with
  no kept run left and never beside another grant, and that outside a purge
  the runs of each link count exactly the words it holds, but not that a
  discard takes the turn or that two links hold words.
