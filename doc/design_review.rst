=========================
lilypad-phb design review
=========================

The architecture was reviewed before design work, from the requirements and the architecture alone.
Each fault below was shown with a concrete case worked through the design, and its fix is now part of
the design specification.
R19 and R20 were found later, when the ingress pipeline and the verdict FIFO were worked through in
detail. R21 to R24 come from a second reading of the plan, which also brought R20's case down to a short
wait and gave R11 a second case. R25 comes from the flat timing report of a routed build, and R29 from
the clock slew of a routed slice.
A cover names the testbench run (``+test=NAME``), the Murphi model run by ``make model``, the flow
run recorded in runs/ or the sign-off check that shows the fault fixed. The status gives run for a cover
that has run, a testbench run once it has passed and a flow run once its record is in runs/, and planned
for the others. Bench results are those of runs/ 2026-12-21-bench-r21, on commit b538f24.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 22 11

   * - id
     - failing case
     - severity
     - fix
     - cover
     - status
   * - R1
     - 64-byte packets on four slices start a packet a cycle. One in-order lookup channel with closes
       needs 1.25 to 2 messages a cycle, and hits, verdict reads and restamp writes collide on
       ``tag[1:0]`` in 62% of cycles.
     - serious
     - A request queue per bank, a ruled map in flops in place of the restamp write, and lookup
       identifiers with answers out of order. A single-packet context costs 0.5 accesses a bank a cycle.
       A stream that loads one bank is limited by it, as the specification states. One verdict slot a
       cycle over the four banks (a rotating token) keeps dispatch three cycles after the slot, and
       sustains about 0.975 verdicts a cycle.
     - ``+test=virus`` at line rate in contexts of 16 packets (ingress and egress rates), ``+test=contexts``
       with every tag in one bank (rate measured)
     - bench runs pass; the virus runs at 102.4 Gb/s (runs/ 2026-12-22-bench-virus). One context a packet
       on four slices was last measured at 97.5 Gb/s by the earlier virus and has no run now
   * - R2
     - Packets A and B with new tags arrive on one slice four cycles apart. Both lookups offer flow 5,
       both answers are new on flow 5, and a forward for A releases B.
     - serious
     - The candidate is marked in use when the lookup leaves and returned on any answer but new.
     - ``+test=contexts`` (back-to-back new contexts of 64-byte packets on one slice), directory model
     - bench run passes; directory model passes (1,605,037 states) and stops on its copy without the
       candidate mark (runs/ 2026-12-24-models)
   * - R3
     - A forward reads flow F (count 1) in cycle 5, packet P2 joins in cycle 13, and the walker writes
       count 0 from its old copy in cycle 21, closing the context and losing P2.
     - serious
     - Every flow-table write goes through one read-modify-write stage with a same-flow bypass. A
       decided verdict takes the whole chain off the flow, so a later join starts a new chain and the
       walker writes nothing back.
     - slice pipeline model, ``+test=actions`` (a packet of the same flow joins during a walk)
     - bench run passes; slice pipeline model passes (237,817 states) and stops on its copy without
       the same-flow bypass (runs/ 2026-12-24-models)
   * - R4
     - F is empty and P is in reception. Forward V1 arms F and drop V2 follows. Overwriting drops P
       against its first ruling, and waiting at the FIFO head can deadlock with ingress stalled for cells.
     - serious
     - A packet in reception belongs to the first verdict that arms it. A later verdict covers the
       chain, is counted if it covers nothing, and never waits. An armed packet never enters the chain
       and is queued for its walker at its join.
     - ``+test=actions`` (forward then drop while P is in reception), slice pipeline model
     - bench run passes; slice pipeline model passes (237,817 states, runs/ 2026-12-24-models), but it
       also passes with a later verdict allowed to re-arm P, so it does not show this fault
   * - R5
     - A 96-cell drop while another flow forwards 64-byte packets at line rate needs 1.75 link accesses
       a cycle. A grant inside the drop-walk loop would break its single cycle.
     - serious
     - Link port priority is ingress, the join's rewrite of the old tail, stream walker, drop walker,
       granted a cycle ahead from registered requests.
     - ``+test=virus`` (a drop of 224 cells while 64-byte packets are forwarded at line rate), placed
       timing of the drop-walk loop at SS (slice flow run in runs/, then sign-off slack)
     - placed timing met at SS and the virus run passes; sign-off slack planned
   * - R6
     - With ``NUM_BANKS`` = 6, beat 6 of a cell that starts in bank 0 maps to a bank that does not exist,
       or onto beat 0's row.
     - serious
     - The bank and row formula of the specification, with 4 and 8 banks supported.
     - the bench built once at ``NUM_BANKS`` = 4 with all its runs, outside sign-off, recorded in runs/
     - bench passes at NUM_BANKS 4 (runs/ 2026-12-20-bench)
   * - R7
     - F empties at cycle 100 and its close is held because P of the same tag starts at 101. P's lookup
       hits the freed F, the close then clears the tag, and P's cells leak.
     - serious
     - The close is never held. It is applied ahead of any later lookup of the tag.
     - directory model, ``+test=contexts`` (a close racing a new packet of the same tag)
     - bench run passes; directory model passes (1,605,037 states, runs/ 2026-12-24-models) with each
       close applied in the step that decides it, and has no copy with the close held
   * - R8
     - Forward V1 and a timeout drop V2 for one tag are both dispatched. V1 empties F, the tag closes, a
       new tag takes F, and V2 drops a packet that no engine ruled on.
     - serious
     - Dispatch carries tag and open epoch, and the slice discards and counts a mismatch. A scanner
       candidate is cancelled by a verdict for its tag that passes the directory stage first.
     - directory model, ``+test=timeout`` (a timeout meeting a verdict), ``+test=errors`` (a verdict
       after its context closed and its flow was reused)
     - bench runs pass; directory model passes (1,605,037 states) and stops on its copy without the
       tag and epoch compare (runs/ 2026-12-24-models)
   * - R9
     - ``vd_ready`` must come from a register (1.25 - 0.68 - 0.035 ns leaves no room for logic), and the
       target slice is known only after the bank read, so up to six verdicts reach a full FIFO.
     - serious
     - A credit count per slice at the top. Every verdict in flight, the scanner's included, is held
       against every slice's credits with one to spare (two for a timeout issue).
     - ``+test=backpressure`` (back-to-back verdicts to a slice whose egress is held, none lost)
     - bench run passes
   * - R10
     - ``rst_core_n`` falls 0.3 ns after an edge. The asynchronously asserted synchronizer output meets
       synchronous-reset flops untimed, ``in_tready`` accepts a beat that is then cleared, and gated
       registers miss the reset.
     - serious
     - Both edges synchronized, the three port signals gated by the synchronized reset of their level,
       clock gates open during reset, the slice reset through a register at the top and one in the
       slice, budgeted, and the top released two cycles before the slices.
     - ``+test=reset_core`` (mid-traffic, port checks, an access in the first cycle after), sign-off
       checks crossings and constrained
     - bench run passes; constrained passes in early sign-off; crossings planned
   * - R11
     - The core raises the acknowledge and a core-only reset clears it 3.75 ns later. ``clk_reg`` may
       catch the pulse, and the access repeated after reset is acknowledged as the next request.
     - serious
     - A toggle request that the core echoes. The core half of the bridge is reset by ``rst_reg_n``
       synchronized into ``clk_core``, not by the core reset, so a core reset never moves the echo. The
       pending access is issued again and completed once after the core reset. Synchronizing the core's
       reset state into ``clk_reg`` was dropped, because it can miss a four-cycle core reset.
     - ``+test=reset_core`` and ``+test=reset_reg`` (each reset alone during an access, and an access in
       the first cycle after it). ``+test=reset_core`` also holds the core in reset for exactly four
       ``clk_core`` cycles between two ``clk_reg`` edges while a write's request is in its synchronizer,
       the case of the second reading.
     - bench runs pass
   * - R12
     - BIST started by a register while the ports stay ready writes patterns over live state. Every
       directory entry then reads slice 0, flow 0, and cells leak.
     - serious
     - The functional logic is held in reset from BIST start to done, and the results are kept in flops
       outside that reset.
     - ``+test=bist`` (BIST started from a register in mid-traffic, then reset and traffic again)
     - bench run passes
   * - R13
     - With a register in each collar, the link macro samples the walker's next address a cycle late.
       That is one link every two cycles, and three more cycles of verdict latency.
     - serious
     - The functional side is a plain 2:1 mux on the static ``bist_mode``, and only the BIST side is
       registered.
     - placed timing of the drop-walk loop, the latency goal from ``+test=workload``, ``+test=actions``
       (an idle drop walk frees one cell a cycle)
     - placed timing met at SS, latency 9 and the idle drop walk checked in the bench
   * - R14
     - ``out_tready`` reaches the slice at 850 ps and must be registered. When it falls, the beats in the
       crossbar register, on a bank output and just issued need three places, and a two-entry skid loses
       one.
     - serious
     - An output FIFO of four entries behind the pin register. Reads leave from a registered request
       against a registered count of the five places, in which a taken beat is counted out a cycle
       late.
     - ``+test=backpressure`` (random ``out_tready``, checked beat by beat)
     - bench run passes
   * - R15
     - The flow fields as first listed need 59 bits, and an armed truncate needs its length as well
       (74 bits) in a 64-bit word.
     - serious
     - The armed state is kept outside the flow word (per reception slot since R19). The word has no
       packet count or state field and is laid out in 64 bits.
     - ``+test=actions`` (a truncate armed on a packet in reception)
     - bench run passes
   * - R16
     - The first latency table put ``out_tvalid`` at the pin one cycle later than its count.
     - minor
     - Latency is counted in edges from the accepting edge. It is 9 of the 12 cycles, one more than
       first counted, since the read request leaves the walker from a register.
     - goal on ``bench_verdict_latency_cycles`` (at most 12) from ``+test=workload``
     - latency 9 cycles in the bench (goal at most 12)
   * - R17
     - The clock pin is about 480 um from each slice clock pin. At the platform's clock wire estimate of
       51 ohm/um that is about 330 ps, over the 265 ps share.
     - minor
     - Trunk and branches on M6 and M7 with large buffers, and the clock wire estimate set to match.
     - insertion and skew script on the routed top
     - planned
   * - R18
     - Not shown failing. A block's own drop on this kit is near 0.2% and a top's near 1.3% with denser
       bumps, so a first split of 1.6% top and 0.8% slice leaned the wrong way for a slice with eight
       6 mW banks.
     - minor
     - 1.4% for the top and 1.0% for the slice, in the locked limits.
     - sign-off check ir at both levels, with the bump sources
     - planned
   * - R19
     - With one packet in reception at a time, a lookup's round trip (about 5 cycles) is longer than a
       64-byte packet of 4 beats, so ingress stalls after every such packet and misses line rate.
     - serious
     - Up to four lookups in flight, with identifiers. A packet is in reception from its first beat until
       it joins, and a verdict arms each packet of its context in reception whose answer has arrived.
       The armed state is kept per reception slot.
     - ``+test=virus``, ``+test=actions``
     - bench runs pass; the virus runs at line rate (runs/ 2026-12-22-bench-virus)
   * - R20
     - Tag A opens on flow F with epoch e, and the slice opens 250 other contexts. Drop A and then forward
       A wait in the FIFO behind a held stream walker. The drop closes A, five more contexts open, and A
       reopens on F as the 256th open since its first, so again with epoch e. The waiting forward passes
       its stale check and releases the new context's packets.
     - serious
     - Each FIFO entry has a stale flag, set when an answer new arrives for its flow, since every verdict
       served before a close reaches the slice ahead of the answer that reopens the flow. A marked
       verdict is discarded as stale whatever its tag and epoch.
     - ``+test=contexts`` (a forward waiting while its tag closes and reopens on the same flow with
       the same epoch, and fifteen stale forwards of one closed context filling every FIFO entry, so
       the mark of each entry is needed)
     - fixed in the RTL; bench run passes
   * - R21
     - Packet P1 of tag A is parked and egress holds the stream walker. A forward for A waits in the FIFO,
       and P2 of A joins the chain. When the forward is taken it covers P2 as well and closes the context,
       so the engines' later drop for P2 finds an idle tag. Coverage then depends on egress back-pressure.
     - serious
     - Coverage follows the arrival order of answers and verdicts. Each queued verdict keeps a late
       mark for every slot answered hit on its flow after it arrived, and never arms a marked slot. A
       hit behind a queued verdict of its flow keeps its candidate flow as a spare row. When that
       packet joins, the first such verdict without a cut takes the chain into the spare row, the
       packet starts a new chain in the flow's row, and the verdicts that it cut never close the
       context. No slot is held, so the reception rotation never stops. Holding the late packet at its
       join was tried first and failed ``+test=random`` and ``+test=backpressure``.
     - ``+test=cover_order`` (a forward for A waits behind held egress while P2 of A arrives, then a
       drop for A follows, once with P2 joined and once with P2 still in reception when the forward is
       taken), directory model with the coverage point at arrival
     - fixed in the RTL; bench passes
   * - R22
     - P2 of tag A, 64 bytes, is written in four cycles while its lookup takes about five. P3 of tag B is
       then the packet in reception, and a drop empties A's flow. Nothing of A is in reception, so the
       slice closes A and frees the flow, and P2's late answer hits the freed flow.
     - serious
     - The design already tracks every packet from its first beat to its join (R19), up to four at once,
       and a close needs no such packet of the same tag, answered or not.
     - ``+test=contexts`` (the drop swept from 8 cycles before to 14 after P2's first beat, with A's
       directory bank idle and loaded)
     - bench run passes
   * - R23
     - The armed verdict is one register set. A's packet joins while the stream walker is busy on B, and
       a verdict for C, now in reception, arms C over A's stored verdict, so A waits for its timeout.
     - serious
     - The design already keeps the armed state per reception slot (R19). At its join an armed packet
       moves to its walker's run queue with its action and length, and a join waits for room there.
     - ``+test=backpressure`` (four packets armed in turn while the stream walker is held)
     - bench run passes
   * - R24
     - No packet length is specified. A packet of 2,049 beats, or two packets run together by a lost
       TLAST, fills all 256 cells while in reception, and the slice stalls until a core reset.
     - serious
     - The specification sets the longest stored packet at 9,216 bytes (72 cells, 28% of a slice's cells
       at eight banks and 56% at four). Beats beyond it are accepted and discarded through TLAST and
       counted once as ``packet_oversize``, so verdicts and timeouts can always free cells.
     - ``+test=errors`` (a 2,049-beat packet on a slice with all but 40 cells parked, and one on an
       empty slice, each released within a time bound)
     - bench run passes
   * - R25
     - A verdict word arrives at the north pins late in the cycle, since its port budget counts from the
       mean clock arrival at every register of the block, slices included. ``vd_ready``'s next state
       decoded ``vd_data[11:10]`` after the wire down the channel, and the flat hierarchy missed setup by
       26.1 ps at SS (runs/ 2026-12-23-top-repeaters). Sign-off at the top times its own registers only
       and passed the same path. With that fixed, ``vd_valid`` still gated the 26-bit skid word's load
       enable after the same wire, 5.1 ps short at SS (runs/ 2026-12-23-clean-rebuild).
     - serious
     - Every taken word goes into the skid register before it is decoded. In-flight counting starts from
       the skid register, and the room check keeps one more credit while the port is ready, so
       ``vd_ready`` comes from registers alone. The skid word loads in every cycle and is read only while
       ``skid_valid`` is set, so ``vd_valid`` reaches three flops (RTL ae8757b).
     - ``make flat-timing`` at SS and FF in every mode, with the worst setup and hold slack of each
       interface (``in_*``, ``out_*``, ``vd_*``, ``reg_*``, scan, BIST, reset); ``+test=workload``
       (verdict latency)
     - bench run passes (verdict latency 9 cycles); flat run of 2026-12-23-clean-rebuild (RTL 5406a24)
       passes every interface but ``vd_*`` at SS; the flat run on the signed-off top of runs/
       2026-12-25-rebuild (RTL bec56ae) passes, ``vd_*`` +84.2 ps setup at SS
   * - R26
     - The stream walker asks for a job's first link read in the job's second cycle, and its word arrives
       in the fourth. Four joined 48-byte packets (one cell of three beats each) leave slice 0 in 13
       cycles for 12 beats, 94.6 Gb/s, where the Throughput section gives one beat a cycle.
     - serious
     - The first link read is asked for in the job's first cycle on the early select alone. A read for a
       job that is not taken, or that needs no link word, is marked unused and its word ignored (RTL
       00997d0).
     - ``+test=backlog48`` (six contexts of four 48-byte packets on every slice, released back to back,
       one beat a cycle required), ``+test=duplex48`` (48-byte packets in and out of every slice at once,
       102 Gb/s each way required), at eight and four banks
     - ``backlog48`` fails on ae8757b (72 beats in 78 cycles) and passes on bec56ae (72 in 72) (runs/
       2026-12-24-bench-backlog48). ``duplex48`` fails on ae8757b (960 beats out in 1,200 cycles) and
       passes on bec56ae (1,200 in and out) (runs/ 2026-12-25-bench-walker-hold)
   * - R27
     - A tester run starts from the raw ``mbist_mode`` pin into about ten flops at one edge, and sign-off
       holds the pin constant in every mode. An edge that reaches ``running`` before a clock edge and the
       drain flops after it skips March C- and reports the last run's result.
     - serious
     - The pin goes into one flop and the edge is found on registered copies (RTL bec56ae). The ``mbist``
       mode leaves the pin free, so its path is timed at the 625 ps budget.
     - ``+test=bist_edges`` (one whole run for each rising edge of ``mbist_mode``, also an edge right
       after a run and edges during one); ``make flat-timing`` (BIST interface margin in ``mbist``)
     - bench run passes; flat timing run on the signed-off top of runs/ 2026-12-25-rebuild: BIST
       interface +144.8 ps setup, ``mbist_mode`` +148.6 ps hold at FF
   * - R28
     - The clock-tree check measured insertion without the OCV derates. The latest sink of run
       2026-12-23-clean-rebuild read 575.5 ps at SS, about 604 ps with the 5% late derate, over 595 ps.
     - serious
     - The check keeps the constraints' derates, and the slices' trees use SLVT buffers.
     - ``make clock-tree`` and ``make clock-tree-derate-bad-input``
     - run on the signed-off top of runs/ 2026-12-25-rebuild: 525.1 ps at SS with the derates; the
       derate bad input fails as it must (850.2 ps at SS)
   * - R29
     - The global router keeps only the nets between clock buffers on the clock layers and routes a leaf
       net like a signal. On the routed slice of run 2026-12-24-relayout, 85% of the leaf wire lay on M2
       and M3, and a drop-run leaf with registers 19 to 42 um from its buffer read 101.4 ps of clock slew
       at TT, against 60 ps. The tree's own leaf check had estimated it under 45 ps with the clock wire
       figures of M5.
     - serious
     - The slice's ECO lists each register clock pin over 45 ps at TT on its own extraction and puts the
       listed pins of a leaf behind clock buffers, in groups that span at most 15 um. The top's ECO does
       the same for a clock pin on a leaf net over 55 ps.
     - sign-off's clocks check at TT on the slice and the top
     - slice run: 36.3 ps at TT, SIGNOFF PASS (runs/ 2026-12-25-clock-leaves, again in 2026-12-25-rebuild);
       top: 40.6 ps at TT, SIGNOFF PASS (runs/ 2026-12-25-rebuild)
