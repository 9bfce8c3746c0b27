IQR interface specification
===========================

The IQR block receives sixteen 16-bit lanes from the RF transceiver's PHY and
delivers up to eight component carriers to the front-end DSP as 64-bit sample
streams. Four link partitions (``u_link0`` to ``u_link3``) each take four lanes,
align them, descramble and check them, look up each slot's carrier in a slot map
and queue the samples per carrier in staging SRAMs. The top's scheduler grants
link read ports to carriers by credit, the crossbar steers each word to its
carrier buffer, and the DSP drains the buffers. A byte-wide register ring on its
own clock loads slot maps, credit limits and link settings.

This page is written so that a testbench can be built from it alone. Sizes and
timing margins are derived in the plan (``doc/plan.rst``).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - function
   * - ``clk``
     - core clock, 1.0 GHz in the ``func`` mode, 100 MHz in ``shift``
   * - ``ring_clk``
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - active-low reset of the ``clk`` domain, asynchronous at the port
   * - ``ring_rst_n``
     - active-low reset of the ``ring_clk`` domain and of the configuration,
       asynchronous at the port

Each reset must be held low for at least 40 ns (four ``ring_clk`` periods)
while both clocks run. Either reset may be asserted at any time, alone or
together with the other.

``rst_n`` clears the data path: lane alignment, lock, deskew FIFOs, write
queues, staging queue pointers, the scheduler's counts, the crossbar, the
carrier buffers and every error counter. It keeps the configuration (link
enable, sample width, active page, swap request, credit limits) and the slot
map SRAM contents. Words held in staging or in the carrier buffers are lost.

``ring_rst_n`` clears every ring node and returns the configuration to its reset
values (all links disabled, 16-bit samples, active page 0, no swap pending,
credit limits 0). A ``ring_rst_n`` alone therefore stops the data path: links
fall back to hunting and no carrier is granted, while words already in the
carrier buffers still drain.

Each ring node talks to its ``clk`` side through a four-phase handshake. Both
halves of that handshake are cleared by either reset, so a reset of one side
never leaves a request or an acknowledge standing. A transaction whose request
was in flight when a reset hit is reported as refused (see `Status`_).

A reset ends at the port when the reset input rises. Internally it is released
on the second rising edge of the domain's clock after that. The first lane word
that is accepted is the one sampled at the third rising ``clk`` edge after
``rst_n`` rises, and the first ring byte that a node can take is the one sampled
at the third rising ``ring_clk`` edge after ``ring_rst_n`` rises. No port accepts
a transfer while the logic behind it is in reset. Lane words are ignored during
``rst_n``, and ring input is ignored during ``ring_rst_n``. The outputs come from
flops with synchronous resets. ``car_valid`` keeps its value until the first
rising ``clk`` edge after ``rst_n`` falls, and ``ring_out_valid`` until the first
rising ``ring_clk`` edge after ``ring_rst_n`` falls. Both are low from that edge
until the reset ends, and ``car_ready`` is ignored from that edge on. A word that
the DSP takes at that edge is the buffer's next word, which the reset discards
anyway.

Modes
-----

The ``func`` mode has ``scan_en`` low. The ``shift`` mode has ``scan_en`` high
and shifts every scan chain by one bit on each rising edge of its clock.
Chains hold flops of one clock each.

Ports of the top (``iqr_top``)
-------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``, ``ring_clk``
     - in
     - 1
     -
     - clocks
   * - ``rst_n``, ``ring_rst_n``
     - in
     - 1
     -
     - resets
   * - ``lane_data``
     - in
     - 256
     - ``clk``
     - lane n in bits 16n+15:16n; lanes 4l to 4l+3 belong to link l
   * - ``lane_valid``
     - in
     - 16
     - ``clk``
     - bit n qualifies lane n
   * - ``car_data``
     - out
     - 512
     - ``clk``
     - carrier c in bits 64c+63:64c
   * - ``car_valid``
     - out
     - 8
     - ``clk``
     - carrier c holds a word
   * - ``car_ready``
     - in
     - 8
     - ``clk``
     - the DSP takes carrier c's word
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - ``ring_clk``
     - ring input
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - ``ring_clk``
     - ring output
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - see below
     - scan chains

Top scan chains 4l+j (l = 0 to 3, j = 0 to 3) are link l's chain j. Chains 16
to 18 are the top's own ``clk`` chains and chain 19 its ``ring_clk`` chain. The
tester drives ``scan_in`` and samples ``scan_out`` with 500 ps outside the block
while shifting at 100 MHz. In the functional mode the scan outputs carry no
data.

Ports of the link (``iqr_link``)
---------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``lane_data``, ``lane_valid``
     - in
     - 64, 4
     - lane n of this link in bits 16n+15:16n
   * - ``rd_data``
     - out
     - 128
     - read port p in bits 64p+63:64p
   * - ``rd_valid``
     - out
     - 2
     - read port p carries a word
   * - ``rd_carrier``
     - out
     - 6
     - read port p's carrier number in bits 3p+2:3p
   * - ``sched_push``
     - out
     - 8
     - one committed word of carrier c (bit c)
   * - ``sched_bank_busy``
     - out
     - 4
     - staging bank b has waiting writes (bit b)
   * - ``sched_grant_valid``
     - in
     - 2
     - grant on read port p
   * - ``sched_grant_carrier``
     - in
     - 6
     - carrier of the grant on port p, bits 3p+2:3p
   * - ``ring_in_data``, ``ring_in_valid``, ``ring_out_data``, ``ring_out_valid``
     - in, out
     - 8, 1
     - ring, as at the top
   * - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``scan_en``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - chains 0 to 2 on ``clk``, chain 3 on ``ring_clk``

Every ``clk`` signal that crosses the link boundary is registered on both
sides. The link's ``rd_*``, ``sched_push`` and ``sched_bank_busy`` outputs come
straight from flops, and its ``sched_grant_*`` and lane inputs go straight into
flops.

Lane format
-----------

Each lane carries frames of one marker word, P payload words and one CRC word.
P is 256 when the link's sample width is 16 bits and 192 when it is 12 bits.
A word is present in a cycle when its ``lane_valid`` bit is high. Words with
``lane_valid`` low carry nothing, so a lane may pause at any word.

.. list-table::
   :header-rows: 1

   * - field
     - value
   * - marker word
     - ``16'hA5F0``, sent unscrambled
   * - payload words
     - P words, scrambled
   * - CRC word
     - CRC-16 of the lane's P scrambled payload words, sent unscrambled

Scrambler. Payload bits are taken least significant bit first within a word,
so bit i of payload word w (w from 0) is bit number n = 16w + i. The
transmitter sends s[n] = d[n] ^ s[n-39] ^ s[n-58], where d is the payload and
s[m] is 0 for m < 0, so the history is cleared at every marker. The link
recovers d[n] = s[n] ^ s[n-39] ^ s[n-58] (polynomial 1 + x^39 + x^58).

CRC. The CRC is CRC-16/CCITT-FALSE: polynomial ``16'h1021``, initial value
``16'hFFFF``, no reflection and no final inversion. Each scrambled payload word
is fed most significant bit first. For example, the single word ``16'h0000``
gives ``16'h1D0F``, and the words ``16'h1234``, ``16'h5678`` give ``16'h30EC``,
the CRC of the bytes ``12 34 56 78``. A mismatch adds one to the lane's CRC error
counter. The data is delivered all the same.

Alignment and lock
------------------

A link hunts after ``rst_n`` and after any alignment error. While hunting, each
lane discards words until a word equals the marker, and then writes that word
and every later word into its deskew FIFO of ``LANE_DESKEW_DEPTH`` words (8 in
this build). Once all four FIFOs hold their marker at the head, the link reads
one word from each FIFO in every cycle in which all four are non-empty. These
four words form a link word, lane 0 in bits 15:0.

The link counts its link words from the marker (position 0) to the CRC
(position P + 1). At every position 0, all four words must equal the marker.
The link is locked from the first position 0 it reads (the ``STATUS`` bit
rises with it), until:

- a word at position 0 is not the marker (marker error), or
- a lane word arrives at a full deskew FIFO with no read in that cycle
  (deskew error).

Either error adds one to its counter, empties the FIFOs and returns the link to
hunting. Payload already read stays delivered. The lane word that is in the lane
input register when the error is found is dropped. The FIFOs are emptied at the
next edge, and hunting starts with the word sampled at that edge. With every lane
valid in every cycle, lanes whose markers arrive up to ``LANE_DESKEW_DEPTH - 1``
cycles apart are aligned. A skew of ``LANE_DESKEW_DEPTH`` cycles or more
overflows the earliest lane's FIFO and is counted as a deskew error, on each
attempt. A skew of ``LANE_DESKEW_DEPTH + 1`` to ``2 x LANE_DESKEW_DEPTH`` cycles
gives two deskew errors a frame, because the latest lane's marker arrives after
the first error and its FIFO overflows in turn.

The sample width and the active page are taken at each position 0 and hold to
the frame's last slot, also when ``ring_rst_n`` clears the registers in mid
frame. A change of the width register therefore applies from the next frame,
and both ends must change it at the same frame boundary, or the next marker
check fails.

While the link is disabled its deskew FIFOs stay empty, it reads nothing and
counts no error. Hunting starts when ``CONTROL.enable`` is set.

Slots
-----

The descrambled payload words of a frame are joined into one bit string:
link word 1 (position 1) gives bits 0 to 63, link word 2 bits 64 to 127, and so
on. A frame holds 512 slots. Slot k occupies S bits from bit k*S, with S = 32
for 16-bit samples and S = 24 for 12-bit samples.

.. list-table::
   :header-rows: 1

   * - width
     - I
     - Q
     - sample as delivered
   * - 16 bits
     - slot bits 15:0
     - slot bits 31:16
     - ``{Q, I}``
   * - 12 bits
     - slot bits 11:0
     - slot bits 23:12
     - ``{Q, 4'b0, I, 4'b0}``, each value placed in the upper 12 bits

Slot map
--------

Each link has a 128 by 64 slot map SRAM with two pages. Page 0 is rows 0 to 63
and page 1 rows 64 to 127. Slot k of a frame on page g uses row 64g + k/8,
byte k mod 8 (byte e in bits 8e+7:8e). In each byte, bit 7 marks the slot valid
and bits 2:0 give its carrier. Bits 6:3 are ignored. A slot whose valid bit is
0 is discarded.

One page is active. A swap is requested through the ``PAGE`` register and takes
effect at the next position 0 that the link reads while locked, including the
position 0 that gains lock. A position 0 that fails its marker check takes no
swap. The swap waits for the position 0 that regains lock. That frame and all
later frames use the new page.
Every frame uses exactly one page. The SRAM keeps its contents through every
reset.

After ``ring_rst_n`` page 0 is active, so writes to it are refused. The ring
master brings a link up by writing page 1, requesting a swap and then setting
``CONTROL.enable``. The first frame after lock then already uses page 1.

Carrier words
-------------

The link pairs each carrier's samples in slot order: the first sample goes in
bits 31:0 of a 64-bit word and the second in bits 63:32. Pairing continues
across frames. A half word that is waiting for its second sample is discarded
when the link leaves lock or is reset. It is also discarded at the end of a
frame that gives its carrier no slot (after a swap that took the carrier's
slots away), and that sample is counted in ``DROPS``.

A carrier is carried by one link. The scheduler grants a carrier at most one
word every two cycles, which is one sample per cycle (256 slots of a 258-cycle
frame at 16 bits, 192 of a 194-cycle frame at 12 bits), and a slot map that
gives a carrier more is outside this specification. Bank-busy marks take some of
those grant slots, so a carrier with a credit limit of at least 4 is delivered
without drops up to half a sample per cycle averaged over a frame (128 slots of
a 16-bit frame, 97 of a 12-bit frame). At 491.52 Msps a carrier needs 0.49
samples per cycle. Between half a sample and one sample per cycle a carrier's
staging queue can fill, and the words that do not fit are dropped and counted
in ``DROPS``.

Staging
-------

Each link has four staging banks, each a 256 by 64 SRAM. Carrier c owns rows
32c to 32c + 31 in every bank, so a carrier's queue holds 128 words. The k-th
word of carrier c accepted since ``rst_n`` (k from 0) goes to bank k mod 4, row
32c + (k/4) mod 32.

A word queued for its bank at edge t (edge 7 of the latency table) is accepted
when its carrier's queue holds fewer than 128 words and its bank's write queue
has room. Otherwise it is dropped and counted in ``DROPS``. A grant sampled at
edge t frees its word's place for words queued at edge t + 1 and later. A word
queued at edge t still finds the queue full.

Each bank has a write queue of 16 entries. A word queued at edge t is written at
t + 1 when its bank is not read at t + 1 and has no older word to write, and
then it never enters the write queue. Otherwise it waits in the queue from
t + 1. Words wait in word order, and in any cycle without a read a bank writes
the oldest waiting word. Reads have priority over writes.

A word is committed once it and every earlier word of its carrier are in the
SRAM. The link reports commits on ``sched_push``, at most one per carrier per
cycle, in order, and counts any others until they can be reported.
``sched_bank_busy[b]`` after edge t + 1 shows whether a word waits in bank b's
write queue after edge t. A word queued at edge t that has to wait therefore
marks its bank after t + 2, and a word written at once never marks it.

Grants and read ports
---------------------

A grant names a read port p and a carrier c. The link reads carrier c's oldest
word and drives it on port p exactly four cycles after the grant is sampled at
its input: a grant sampled at edge t gives ``rd_valid[p]``, ``rd_carrier`` and
``rd_data`` on the outputs after edge t + 4. Each grant reads one word, so the
queue's oldest word moves on by one.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - both ports name the same carrier, or carriers whose oldest words lie in
       the same bank
     - port 0 is served and port 1's grant is ignored
   * - a grant for a carrier whose queue holds no committed word
     - ignored, nothing is read
   * - a read and a write on one bank in one cycle
     - the read is served, the write waits in its queue

A word counts as committed for grants sampled after the edge of the SRAM write
that commits it. For a grant sampled at that edge the outcome is free. The scheduler
never issues such a grant, nor the first two cases.

Scheduler and credit
--------------------

The top's scheduler samples every link's ``sched_push`` and
``sched_bank_busy``, and every carrier buffer's pops, in an input register. A
pop reaches that register one edge after the transfer, because the buffer
registers it at the transfer's edge. For
each link l and carrier c it keeps the words reported and not yet granted,
and the bank of the oldest of them. For each carrier it keeps the outstanding
count: words granted minus words popped by the DSP.

A grant to carrier c on link l is registered at edge t only if all of these
hold:

- link l has reported a word of c, in its input register by edge t - 2, that
  is not yet granted;
- the outstanding count of c, taking every grant up to edge t - 1 and every
  pop in the input register by edge t - 2, is below c's credit limit;
- c was not granted at edge t - 1 (its last grant is at least two cycles
  earlier);
- the bank of that word was not busy in link l's input register at edge t - 2.

Each cycle a link gets at most two grants, on different banks (port 0 first),
and a carrier at most one over all links. Where a carrier has reported words on
two or more links (during a move, see below), the scheduler keeps the order in
which they were reported as runs, a run being the words that one link reported
in a row, and grants the carrier only on the link of the oldest run. Words that
two links report at the same edge go in link order. Four runs are kept for each
carrier. A report that would open a fifth starts a purge of the carrier.
During the purge the kept runs are granted in order as before, and no report
joins them: the report that would have opened the fifth run and every report
after it is a word whose order is unknown while another link also holds words
of the carrier. Once the kept runs are granted, and while two or more links
hold reported words of the carrier, such words are granted without credit,
from the links that hold one in turn (the first after the link of the last
discard grant, in link order), and the top discards each as it
arrives from the link and counts it in ``ORDER_DROPS``. A discard grant
follows the other rules of a grant except the credit limit, and it does not
change the outstanding count. The purge ends at the first edge at which the
kept runs are granted, at most one link holds reported words of the carrier,
and no discard was decided at the edge before, so that no discard grant is
still on its way. That link's words then form the carrier's oldest run and
are granted with credit in report order: every word of the carrier that
reached the DSP was reported before them, and no other link holds one. A link
that reports the carrier at any rate therefore ends a purge once the other
links have no words of it left. Within a link,
carriers are chosen round robin, starting after the last carrier granted on that
link. A request registered at edge t - 2 is granted at edge t at the earliest,
and the scheduler makes a new match every cycle.

The credit limit of each carrier is loaded by the ring and may be 0 to 261, the
capacity of the carrier buffer (256 SRAM words, four FIFO words and the output
register). A larger value is refused. With a limit of 0 the carrier is never
granted. A new limit applies to grants from the second edge after it is loaded,
so the grant registered in the edge right after a change may still use the old
limit. Lowering the limit below the outstanding count stops grants until the
count falls below the new limit. The outstanding count never exceeds the larger
of the old and the new limit, and after that one edge never exceeds the limit.

A grant's credit comes back 13 edges after it: grant at edge 11 of the latency
table, transfer at edge 21, pop in the scheduler's input register at edge 22 and
the next grant at edge 24. A limit of L therefore carries at most L words in
13 cycles, and a carrier of 128 slots of a 16-bit frame needs a limit of at
least 4 to run without drops.

Crossbar
--------

The top registers each link's read ports (row register) and then steers each
word to its carrier's buffer (switch register). The scheduler grants a carrier
at most once per cycle, so at most one word reaches a carrier buffer per cycle.

Carrier buffers and the DSP streams
-----------------------------------

Each carrier has a buffer of a 256 by 64 SRAM, a four-word FIFO and an output
register that drives ``car_data`` and ``car_valid``. A word is transferred at a
rising ``clk`` edge where ``car_valid`` and ``car_ready`` are both high, and
``car_data`` holds while ``car_valid`` is high and ``car_ready`` is low. Each
transfer is a pop and is reported to the scheduler.

Words leave in the order they arrive. A word goes straight to the FIFO (bypass)
only while the SRAM holds no word, no SRAM read is in flight and the FIFO has
room; otherwise it is written to the SRAM, and the buffer reads the SRAM into the FIFO while the
FIFO has room for every read in flight. Writes have priority over reads.

Moving a carrier between links
------------------------------

While a slot map update moves carrier c from link a to link b, words of c can
wait on both links, for as long as the DSP holds the carrier back. The ring
master moves a carrier in two steps:

1. Swap in maps on link a that stop carrier c (its slots invalid or given to
   another carrier) and wait until ``PAGE`` shows the swap done.
2. Swap in maps on link b that start carrier c.

Link a reports its last word of c within the latency below of the position 0
that took its swap, and link b its first word only after a ring write and a
position 0 of its own, hundreds of cycles later. Link a's words of c therefore
form an older run than link b's, and the scheduler serves c from link a until
that run is granted (see Scheduler and credit), so the words keep their order
under any ``car_ready`` pattern. The same holds when c moves back to link a
while link a still holds its old words, and for any number of moves: a move
that leaves a fifth run of c waiting starts a purge, and the words of c
reported from then on are discarded and counted in ``ORDER_DROPS`` while two
or more links hold words of c once the kept runs are granted, so the words
that reach the DSP keep their order. The purge ends when one link is left
with words of c, and that link's words reach the DSP in order. Meanwhile
link b's queue of c fills and can drop words, which ``DROPS`` counts. A move
loses one more sample where link a held a half
word of c at its swap. That sample is discarded at the end of link a's first
frame without c and counted in link a's ``DROPS``.

Latency
-------

The marker-to-valid latency is counted in ``clk`` edges. Edge 0 is the edge
that samples the last lane's marker word of a frame at the link's lane inputs,
with the link locked and the other lanes already written. The latency is the
number of the edge after which ``car_valid`` first shows the first word of that
frame's first carrier, when the frame's first two slots belong to one carrier,
the carrier's queue, its buffer and the scheduler are empty, its credit limit is
above zero and no other carrier contends. The design gives 20, and the
requirement is at most 24.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 0
     - last marker word sampled at the lane input register
   * - 1
     - first payload word sampled, marker written to the deskew FIFO
   * - 2
     - markers read out in step (position 0), slot map row 0 requested
   * - 3
     - first payload link word read out
   * - 4
     - descrambled and CRC updated
   * - 5, 6
     - slot map entry applied and samples unpacked
   * - 7
     - gathered into a 64-bit word and queued for its bank
   * - 8
     - written to the staging SRAM and reported on ``sched_push``
   * - 9
     - scheduler input register
   * - 10, 11
     - eligibility, then grant register
   * - 12
     - link grant register
   * - 13
     - staging address register
   * - 14, 15
     - SRAM read, read data register
   * - 16
     - read port register (``rd_*``)
   * - 17, 18
     - crossbar row register, switch register
   * - 19, 20
     - carrier buffer bypass into the FIFO, output register

Register ring
-------------

The ring runs from ``ring_in`` through the top's node (node 0) and the links'
nodes (link l is node l + 1), west to east, to ``ring_out``. Each node delays
the ring by exactly six ``ring_clk`` cycles, and the top adds one output
register, so a byte leaves ``ring_out`` 31 cycles after it is sampled at
``ring_in``.

A transaction is 11 bytes, sent with ``ring_in_valid`` high on consecutive
cycles. ``ring_in_valid`` must be low for at least four cycles between
transactions.

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - bits 7:5 hop count, bits 4:2 zero, bits 1:0 operation
   * - 1
     - register address, or slot map row for operation 2
   * - 2 to 9
     - data, least significant byte first
   * - 10
     - status, ``8'h00`` when sent

.. list-table::
   :header-rows: 1

   * - operation
     - meaning
   * - 0
     - register write, data in the low bytes
   * - 1
     - register read: the node replaces bytes 2 to 9 with the value
   * - 2
     - slot map write: row (bit 6 page, bits 5:0 row in the page) gets the 64
       data bits. Only link nodes accept it
   * - 3
     - refused by every node

Addressing
^^^^^^^^^^

Nodes are addressed by position, so the four links are identical and have no
identity pins. The master sends the hop count N of the node it addresses (0 the
top, 1 to 4 the links). A node that receives a transaction with hop count 0
takes it and forwards it with hop count 7. A node forwards hop counts 1 to 6
decremented by one, and 7 unchanged. A transaction therefore leaves ``ring_out``
with hop count 7 if a node took it, and with N - 5 if N was 5 or 6.

Status
^^^^^^

The node that takes a transaction writes the status byte as it forwards it:
``8'h01`` done, ``8'h02`` refused. A transaction that reaches ``ring_out`` with
``8'h00`` addressed no node. A done write has taken effect, and the data of a done read
is the register's value at one instant during the transaction. A node refuses:

- while its ``clk`` side is in reset, or its handshake with the ``clk`` side is
  still busy with an earlier transaction (never in the ``func`` mode with
  transactions at least four idle cycles apart);
- a write to an unknown or read-only address, a read of an unknown address,
  or a slot map write whose row byte has bit 7 set;
- a slot map write to the active page, or to any page while a swap is pending;
- a swap request while a swap is pending;
- a credit limit above 261.

A refused transaction has no effect, except when ``rst_n`` is asserted while
its request is crossing: the write may then have reached the register or the
SRAM before the reset. Every write except a swap request is idempotent, so the
ring master repeats a refused one. After a refused swap request it first reads
``PAGE``, and repeats the request only while ``PAGE`` shows no swap pending and
the old page still active.

Transactions seen only in part
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A node counts bytes from the cycle in which ``ring_in_valid`` rises. A run of
fewer than 11 bytes has no effect on any register or on the slot map. It is
still forwarded with its hop count rewritten, and a short read may have its data
bytes replaced. Bytes after the eleventh are forwarded unchanged. After ``ring_rst_n`` a node keeps ``ring_out_valid``
low, and takes nothing, until it has seen ``ring_in_valid`` low for a cycle.
Part of a transaction is therefore never forwarded or acted on after a reset,
even where the nodes leave reset a cycle apart.

Registers of a link node
^^^^^^^^^^^^^^^^^^^^^^^^

Configuration registers are reset by ``ring_rst_n`` only. Counters are 16-bit,
stop at ``16'hFFFF``, and are cleared by ``rst_n``. Bits above a register's
fields are ignored in a write and read as 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - ``8'h00``
     - ``CONTROL``
     - read, write
     - 0
     - bit 0 enable, bit 1 sample width (0: 16 bits, 1: 12 bits)
   * - ``8'h01``
     - ``PAGE``
     - read, write
     - 0
     - read: bit 0 active page, bit 1 swap pending. Write: bit 0 = 1 requests
       a swap, 0 does nothing
   * - ``8'h02``
     - ``STATUS``
     - read
     -
     - bit 0 locked
   * - ``8'h04`` to ``8'h07``
     - ``CRC_ERRORS0`` to ``3``
     - read
     - 0
     - CRC errors of lane 0 to 3
   * - ``8'h08``
     - ``MARKER_ERRORS``
     - read
     - 0
     - marker errors
   * - ``8'h09``
     - ``DESKEW_ERRORS``
     - read
     - 0
     - deskew errors
   * - ``8'h0A``
     - ``DROPS``
     - read
     - 0
     - words dropped at staging, and half words discarded at the end of a
       frame that gives their carrier no slot
   * - ``8'h0B``
     - ``QUEUE_PEAK``
     - read
     - 0
     - largest number of words seen waiting in the write queue of one bank

Registers of the top node
^^^^^^^^^^^^^^^^^^^^^^^^^

Bits above a register's fields are treated as in a link node, except that a
credit limit is judged on all 64 data bits, so a write of ``64'h206`` or
``64'h100000000`` is refused.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - ``8'h00`` to ``8'h07``
     - ``CREDIT_LIMIT0`` to ``7``
     - read, write
     - 0
     - bits 8:0, limit of carrier c (0 to 261)
   * - ``8'h10`` to ``8'h17``
     - ``OCCUPANCY0`` to ``7``
     - read
     - 0
     - bits 8:0, outstanding count of carrier c
   * - ``8'h18``
     - ``BUFFER_DROPS``
     - read
     - 0
     - words that found a carrier buffer full (never, with legal limits)
   * - ``8'h19``
     - ``ORDER_DROPS``
     - read
     - 0
     - words discarded by a purge (see Scheduler and credit), saturating at
       ``16'hFFFF``

Throughput
----------

Every lane may be valid in every cycle, which is 256 Gb/s into the block, and
no lane word is ever refused. Each link delivers at most 64 bits per cycle to
its staging. Samples are lost only through the counted drops above, which a
slot map that keeps each carrier at or below half a sample per cycle, a credit
limit of at least 4 and a DSP that keeps up never cause.
