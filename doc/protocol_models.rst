Both models are written in Murphi and checked with rumur. ``make model`` generates each verifier's C,
compiles it with ``gcc -std=c11 -O2 -mcx16``, runs it on two threads and fails on any invariant,
assertion, deadlock or liveness failure, on a log without the verifier's pass line and on a run over
300 s. Logs are kept in ``build/model/``. Every field of a slot, message, walker or queue entry is made
undefined when it goes idle, so states that differ only in dead values are not counted twice.

The figures below are from one ``make model`` run on the project machine, shared with other jobs.

.. list-table::
   :header-rows: 1

   * - run
     - model
     - states
     - time
   * - ``model-directory``
     - directory and two slices, invariants and assertions
     - 1,605,037
     - 144 s
   * - ``model-directory_liveness``
     - the same model at two live packets, with the liveness property
     - 15,792
     - 3 s
   * - ``model-slice_pipeline``
     - one slice's flow-table pipeline, cycle by cycle
     - 237,817
     - 95 s

Message model
-------------

``model/directory.m`` holds the directory and two slices, with two tags, two flows and three cells a
slice. A packet takes one cell here, so the three cells of a slice are up to three packets. Each slice
has two lookup identifiers, a verdict FIFO and one return path from the directory for each tag. Each
step of the model is one message event:

- a first beat, which takes a reception slot, a candidate flow and a cell, and sends the lookup
- an answer (new, hit or mismatch) reaching the slice
- a last beat, and the packet's join once its answer has arrived and every older slot has joined
- a verdict accepted at the port, or a timeout found by the scanner, dispatched with flow and epoch
- a dispatched verdict reaching the slice, and its decision at the FIFO head
- a walker releasing its next job

The decision follows *lilypad-phb interfaces* (Dispatched verdicts) and the release engine of this
specification. A stale verdict is discarded. Otherwise the packets that had their answers when the
verdict arrived, and which no earlier verdict took, are covered. Those in the chain leave it for the
verdict's walker, from its front, those still in reception are armed, and the context closes when the
chain is left empty and no packet of its tag is in reception. An armed packet goes to its
walker at its join, and closes the context there when the chain is empty and no other slot holds its
tag. A mismatch packet is freed at its join.

We had to settle these points to write it:

- Requests of one tag share a bank and are served in the order they reach it, so the directory serves
  each request in the step that sends it. A close is applied in the step that decides it, since it is
  applied ahead of any later lookup.
- The return path is one queue for each slice and tag, in service order. Messages of different tags
  pass each other freely.
- The epoch compare is taken as exact: a verdict is stale from the moment its context closes. Whether
  the per-slice 8-bit counter keeps it exact is design review item R20.
- A verdict that reaches an empty FIFO, with its flow not held by the other walker, is decided in the
  step it arrives, since the FIFO head is then the input register. The walkers' room is not modelled.
- A walker releases a whole job in one step. The pipeline model walks the cells.
- A verdict covers what had its answer when it arrived. Packets of one tag join in the order of their
  answers, so those it finds in the chain are the front of the chain, and the rest stay for a later
  verdict. A verdict that leaves packets in the chain does not close the context. With the close
  decided as before, whatever the chain still holds, the search stops at "close of a flow that still
  holds a chain" after 55,225 states, so the model does reach verdicts that wait while a later packet
  joins.

The checks are:

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - a tag is open on at most one slice, an open flow is the directory's entry for its tag, and a
       flow belongs to at most one open context
     - invariants
   * - no cell is leaked or owned twice: a chained cell is in exactly one chain, of an open flow, and a
       queued cell in exactly one walker's queue
     - invariants
   * - an open context holds a chain, is held by a walker or has a packet of its tag on its way
     - invariant
   * - a message that the receiving state does not expect is an error: an answer with no lookup
       outstanding or for a packet with its answer, a candidate no longer held, a new answer on another
       flow, a hit for a flow not open with its tag, a verdict at a full FIFO, a close for an idle tag
       or for a context held elsewhere, a join into a flow that is not open
     - assertions
   * - data: a decision covers only packets of its own context and only packets that the directory
       served before the verdict, takes them from the front of the chain, and every packet served
       before a verdict has its answer at the slice when the verdict arrives
     - assertions, with the service order kept as a ghost on each verdict
   * - order: a forwarded packet never leaves ahead of an older packet of its context, unless that one
       is on its way to be dropped
     - assertion at each forward
   * - deadlock: every packet can leave from every state
     - liveness, in ``model-directory_liveness``

To run in under five minutes the model leaves out the following:

- At most three packets are live in both slices together, so either slice can fill its three cells but
  not both at once. At two packets the search takes 15,792 states, at three 1,605,037.
- One verdict is on its way or queued in the whole model, with a one-entry FIFO a slice. The credit
  count is kept, but a full FIFO never meets a second verdict. With one verdict for each slice the
  search passed 3.3 million states in 134 s and had not finished.
- Port verdicts forward and timeouts drop, which is the reset value of ``DEFAULT_ACTION``. Truncate is a
  forward at this level. A drop from the port is dispatched exactly as a timeout is.
- The scanner dispatches in the step in which it finds a context, so the window between its read and
  its dispatch, and the cancel that a verdict makes in it, are left out. This gives the model more
  behaviours, since a timeout may then follow a verdict of the same context at once. ``SCANNER_WINDOW``
  set to 1 puts the window back. We ran that once by hand: it passed, with 2,467,908 states in 188 s,
  too close to the limit for ``make model``.
- The liveness property is proven at two live packets only. At three the proof runs on one thread after
  the search and takes about as long again.
- Packets of several cells, oversize packets, counters, the register port, reserved actions and verdicts
  for idle tags are not modelled.

Pipeline model
--------------

``model/slice_pipeline.m`` is one slice cycle by cycle. One firing of its rule is one ``clk_core`` edge,
in which every unit reads the state before the edge and writes the state after it. The inputs of each
cycle are chosen freely: a beat with or without its last flag, the packet's flow at its first beat, the
arrival of its answer, and a dispatched verdict (flow and action). The model holds:

- three cells and two flows, packets of one or two cells at one beat a cell, and one reception slot
- the free map with its offer register, loaded by a find-first search
- the link-word queue (three entries) and the old tail's rewrite register
- the single-port link memory, with the priority ingress, rewrite, stream walker, drop walker, granted
  one cycle ahead from registered requests
- the flow table as a macro read in one cycle, behind the read stage and the word stage, with the
  same-flow bypass from the word stage to the next read
- a two-entry verdict FIFO, the decision at the word stage with the chain detached to the walker, and
  the armed state of the reception slot
- the stream and the drop walker, each with up to three jobs, one of them kept for an armed run

A ghost list of each flow's cells in chain order, with packet ends, is kept beside the flow word, and
each walker job keeps the ghost list it took with a count of the cells it has freed.

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - the flow word (filled, head, tail) matches the ghost chain, and a chain ends with a packet
     - invariants, every cycle
   * - every cell has exactly one owner: the free map, the offer register, the reception slot, one
       chain or the unwalked part of one job
     - invariant, every cycle
   * - no cell is freed twice, no link word is written to a free cell, a walker never leaves its
       ghost list, never follows a link that points nowhere (read before its rewrite) and never ends
       before its cut
     - assertions
   * - a decision matches the FIFO head, a job is given only with room, the link-word queue never
       overflows and a second rewrite never overtakes the first
     - assertions
   * - deadlock: from every state the pipeline can drain (nothing in reception, in the queue, in the
       rewrite register, in either stage, in the FIFO or at a walker)
     - liveness

We had to settle these points:

- The decision re-checks at the word stage that the other walker does not hold the flow and that its
  own walker has room. If either fails, the verdict stays at the FIFO head and is tried again.
- A verdict is offered to the read stage only when no join is offered in that cycle and neither stage
  holds a decision.
- An armed packet's join is offered only when its walker has a free job entry.
- A walker frees its cut without reading the cut's link word.

The model leaves out egress back-pressure: the stream walker reads whenever it has the port. With
``EGRESS_HOLDS`` set to 1 egress may hold it in any cycle, and the search passed 3.1 million states in
300 s without finishing. It also leaves out the beats within
a cell, the banks and the holding register, the head fields and the link prefetch queue of the stream
walker, truncate, the walkers' request registers, the four reception slots and the lookups, stale
verdicts and closes, so a walker holds its flow for as long as it has a job on it, and late packets, so
a decision takes the whole chain. The spare rows of late packets and their two writes are checked by
the testbench alone.

Findings
--------

The models were first written from the architecture and then brought to the contract and the
specification as they were revised. Where a constant of a model brings the failing behaviour back,
the item names it, with the size of the search that found it.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - finding
     - counterexample
     - outcome
   * - The contract's first coverage rule ("every packet in the chain when it is taken") contradicted
       its collision row ("a packet whose first beat is accepted in or after the cycle the verdict is
       accepted is never covered").
     - A verdict for T is dispatched, a packet of T whose first beat came later is answered hit, and
       the verdict, taken after that answer, arms it (830 states, in the first version of the model).
     - Coverage is fixed when the verdict reaches the slice (design review R21), and
       ``COVER_AT_ARRIVAL`` is 1. At 0 the model decides it at the take, the rule of the first RTL.
   * - Answers of one tag must reach the slice in service order.
     - Packets P1 and P2 of a new tag on one slice. P2's hit arrives before P1's new, while the flow is
       only a candidate, so the slice receives a hit for a flow that is not open (128 states,
       ``ANSWERS_IN_TAG_ORDER`` set to 0).
     - Both orders are now in *lilypad-phb interfaces* (Lookups, Dispatched verdicts).
   * - An answer must not overtake an earlier verdict of its tag.
     - P1 of T opens F, a verdict for T is dispatched, P2 of T is served after it, and both answers
       pass the verdict. The verdict reaches an empty FIFO and arms P2 (326 states,
       ``ANSWERS_BEHIND_VERDICTS`` set to 0).
     - As above.
   * - A stale verdict can be in the slice's FIFO, not only on its way, when its context closes and
       reopens.
     - Found while writing the close. The compare belongs at the take.
     - The contract's error case now says "before the slice takes it from its FIFO".
   * - One armed register set for the slice is not enough.
     - In the architecture's pipeline, a verdict armed the packet of flow 1, which joined and waited for
       the busy stream walker. A verdict for flow 0 then had to arm the next packet ("second flow armed").
     - The armed state is kept in each reception slot.
   * - A walker that wrote the flow word back at its end, as the architecture had it, lost packets.
     - The stream walker read its last cell's link word before a join of the same flow rewrote it, and
       its release wrote an empty head over a chain that held the new packet (8,861 states).
     - The chain now leaves the flow at the decision and no walker writes the word.
   * - The same-flow bypass of the flow table is needed.
     - A join of P2 is in the word stage and a decision of the same flow in the read stage. Without the
       bypass the decision reads the old word, takes the chain up to P1 and clears the flow, so P2 is
       on no chain and in no walk (87,831 states, ``BYPASS`` set to 0).
     - Kept, as specified.
   * - With one reception slot, neither rewrite rule decides anything.
     - The model passes with a join allowed while a rewrite waits (``JOIN_WAITS_FOR_REWRITE`` at 0), and
       with the rewrite below both walkers (``REWRITE_BEFORE_WALKERS`` at 0).
     - Both rules are kept. The model does not join from four slots every other cycle, so it cannot show
       them unneeded.

Bench cases
-----------

Each counterexample above is a testbench case. Cycle numbers count from the edge that accepts the
verdict at ``vd_valid`` and ``vd_ready``. Every case ends with ``OCCUPANCY`` of the slice back to zero
cells and zero flows, and with ``packet_in`` equal to the packets forwarded plus the packets dropped.

- **A verdict taken at once covers no later packet** (``+test=contexts``). On slice 0 with egress ready,
  packet A1 of tag A (64 bytes) is sent and left to join (30 cycles). A forward verdict for A is sent,
  and packet A2 of tag A (64 bytes) has its first beat at cycle 0, 1, 2 or 3, one case each. A1 must
  leave and A2 must not. A second forward verdict for A, 100 cycles later, releases A2.
  ``verdict_empty`` stays 0.
- **A verdict that waits covers no later packet** (``+test=cover_order``). The rounds run on each slice in
  turn, and the slice's ``out_tready`` is held low.
  A 1,500-byte packet of tag B and a forward verdict for B start the stream walker, which stalls, and a
  300-byte packet of tag C with a forward verdict for C fills its next job. P1 of tag A (200 bytes) has
  joined, and a forward verdict for A waits, behind a forward for a 100-byte packet of tag D in rounds
  0 to 15 and at the FIFO head from round 16 on. P2 of tag A then arrives, and a drop verdict for A
  follows. P1 must leave with the forward, and the drop must free P2 (``packet_drop`` up by one). P2 is
  500 bytes, so it joins while the forward waits, or 9,000 bytes, so it is still in reception when the
  forward is taken, in alternate groups of four rounds. Over the 24 rounds the forward meets every FIFO
  entry and P2 every reception slot.
- **A late mark outlasts other answers** (``+test=cover_order``). On each slice with egress held, forwards
  of B and C fill the stream walker and its next job, and two packets armed in reception fill the stream
  run queue, so no packet can join. P1 of tag A has joined, and a forward for A waits at the FIFO head.
  P2 of A (500 bytes) is answered behind it and waits to join, a 64-byte packet of a new tag is answered
  after P2, and a drop verdict for A follows. Once egress is let go, P1 must leave with the forward and
  the drop must free P2 (``packet_drop`` up by one). Each round takes seven reception slots, so over
  four rounds P2 waits in every slot.
- **A hit behind drained verdicts keeps one flow** (``+test=cover_order``). All 15 verdict FIFO entries of
  each slice are filled with forwards of one tag and drained. A later hit of that tag, with one context
  open, must show exactly one flow in use in ``OCCUPANCY``.
- **A forward is not held by finished drops** (``+test=actions``). On each slice, drops of other flows
  keep the drop walker busy while a forward waits, and over four rounds a finished drop run that held
  the forward's flow stands in each drop run queue entry. The forward's first beat must leave within
  12 cycles.
- **Port and timeout verdicts race for the last credits** (``+test=backpressure``). On each slice in turn,
  port verdicts and timeout issues compete for the slice's last credits while its egress takes a beat
  only now and then. Every verdict must take effect.
- **Answers of one tag in order** (``+test=contexts``). Two 16-byte packets of one new tag on slice 0, with
  first beats one cycle apart, while slices 1 to 3 send a new context on tags of banks 1 to 3 every
  cycle to load the return paths. Both must join (``packet_in`` up by two, ``lookup_new`` by one,
  ``lookup_hit`` by one, no ``packet_mismatch``), and a forward verdict must release them in order. With
  answers and dispatches on paths of one fixed latency this passes by construction, and the case keeps
  it so if either path changes.
- **Stale verdict in the FIFO** (``+test=backpressure``). ``out_tready[0]`` is held low and the stream
  walker is filled as in the second case. A1 of tag A (64 bytes) joins. A drop verdict and a forward
  verdict for A are sent back to back. The drop frees A1 and closes A, while the forward waits at the
  FIFO head. A2 of tag A then opens a new context on slice 0. When ``out_tready[0]`` rises the forward is
  discarded (``verdict_stale`` up by one) and A2 stays until a third verdict for A releases it.
- **A join meeting the decision on one flow** (``+test=actions``). On slice 0, A1 of tag A (64 bytes)
  joins, a forward verdict for A is sent, and A2 of tag A (a single 16-byte beat) has its first beat at
  each cycle from 0 to 10, one case each, so that its join meets the decision in each stage. A1 must
  leave. A2 leaves with the same verdict or is left for a second one, and is never lost. The same
  sweep is repeated with a drop verdict and with A1 of 256 bytes, so that A2's join rewrites the link
  word of a chain with several cells.
- **A second armed packet while the first waits** (``+test=backpressure``). ``out_tready[0]`` is held low
  with the stream walker busy on tag B. Packet A1 is in reception with its answer when a forward
  verdict for A arms it, and A1 joins and waits for the walker. Packet C1 of a new tag C is then in
  reception with its answer when a forward verdict for C arrives. Both A1 and C1 must leave once
  ``out_tready[0]`` rises, with no ``verdict_empty``.
