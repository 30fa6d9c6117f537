========================
Power virus at line rate
========================

The power virus (``+test=virus``) gave 97.48 Gb/s in and 97.38 Gb/s out on its worst slice on commit
f4377f0, against the goal of 102.0. We traced it cycle by cycle to find the unit that held it back. A
copy of the bench outside ``tb/``, built at ``-O0``, printed the verdict port, the directory's bank
slots and each slice's intake in every cycle of the run. The cause was in the stimulus, so commit
cceb8b3 rewrites the virus in the bench. No RTL changed.

Cause
-----

In the 1,000-cycle window the directory dispatched 991 verdicts: 971 from the port and 20 timeout issues
of the backlog contexts. Only one verdict a cycle leaves the banks (*lilypad-phb design specification*,
Verdict token), so that path was busy in 991 cycles of 1,000. All 20 issues took the token after their
scanner had waited 48 cycles, because a port verdict wanted it in every cycle.

With contexts of one 64-byte packet on all four slices, line rate needs one port verdict a cycle, which
is the whole of that path (Throughput). Each timeout issue therefore pushes a port verdict back. The
verdicts queue at their banks, the lookups that reached a bank after them wait behind them in arrival
order, and a slice whose lookup register is still full holds its next first beat. These are the only
intake stalls in the window. ``vd_ready`` never fell while a verdict was offered, and the bench had a
verdict to offer in all but 28 cycles.

.. code-block:: text

   NOTE slice 0 window 1000 cycles: ingress 100.86 Gb/s, egress 100.76 Gb/s
   NOTE slice 1 window 1000 cycles: ingress 101.58 Gb/s, egress 101.48 Gb/s
   NOTE slice 2 window 1000 cycles: ingress 98.00 Gb/s, egress 98.00 Gb/s
   NOTE slice 3 window 1000 cycles: ingress 97.48 Gb/s, egress 97.38 Gb/s
   timeout issues in the window 20, urgent 20, on a free token 0

Two more copies of the bench, on the same RTL, separate the timeouts from everything else:

- ``TIMEOUT`` written only after the window closes, so the backlog times out later. The window then
  has 1,000 port verdicts in 1,000 cycles, no verdict waits for the token, and every slice runs at
  102.40 Gb/s both ways. The scanners took 1,985 idle bank slots in that window at no cost.
- The forwarded contexts hold two packets each, with the timeouts in the window as before. That gives
  500 port verdicts and 24 issues, 102.40 Gb/s in and at least 102.09 Gb/s out.

The shortfall was therefore in the virus's stimulus, and not in the top's scheduling or in the slice.
The run asked for 1,000 port verdicts and 20 timeout issues in 1,000 cycles of a path that carries one a
cycle. Egress of 102.0 Gb/s on every slice needs at least 249 forwarded packets a slice, 996 in all,
which leaves 4 slots for the 20 issues. The bench expected the backlog's timeouts to "take few verdict
slots from the port's one a cycle". That holds for contexts of several packets, but at one context a
packet the port has no slot to spare. The scanner's visits use idle slots only, so the slot in 49 that
was given as the cause costs nothing here.

.. list-table::
   :header-rows: 1

   * - figure (1,000-cycle window)
     - virus on f4377f0
     - ``TIMEOUT`` after the window
     - two packets a context
   * - worst slice in / out
     - 97.48 / 97.38 Gb/s
     - 102.40 / 102.40 Gb/s
     - 102.40 / 102.09 Gb/s
   * - port verdicts accepted / timeout issues
     - 972 / 20
     - 1,000 / 0
     - 500 / 24
   * - cycles with a verdict dispatched
     - 991
     - 1,000
     - 524
   * - cycles with ``vd_valid`` high and ``vd_ready`` low
     - 0
     - 0
     - 0
   * - bank cycles in which a verdict waits for the token
     - 896
     - 0
     - 2
   * - lookup cycles waiting at a bank, of them behind an older verdict
     - 829, 801
     - 250, 250
     - 131, 127
   * - intake stall cycles, slices 0 to 3
     - 15, 8, 43, 48
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - urgent scanner slots, all banks
     - 20
     - 0
     - 4

A lookup that waits one cycle at its bank does not stall the intake. The next first beat of its slice is
at least four cycles later.

Fix
---

There is none in the RTL. A top that held timeout issues back until the port is idle would pass the old
run, but no context would expire while the port stays busy, so we did not make that change. To reach
102.0 Gb/s with one context a packet, the top would need a second dispatch path for timeout issues
beside the port's one a cycle. That changes the verdict token and the fixed three-cycle dispatch, and it
would go to design review first.

The requirements ask for minimum-size packets with toggling data on all four slices while verdicts
release and drop at full rate, with the link memory busy. They do not ask for one context a packet,
which the specification (Throughput) allows to run a few percent below line rate. Commit cceb8b3
shapes the virus as follows:

- Each slice first stores a backlog of 1,024-byte packets with toggling data on one tag, all but 32 of
  its cells (28 packets, 224 cells, at eight banks, and 12 packets, 96 cells, at four). The four tags
  fall in four directory banks.
- Each slice then takes 64-byte packets with toggling data at line rate in contexts of 16 packets, each
  forwarded 16 cycles after its last first beat. That is one verdict in about 16 cycles for the block.
- As the 1,000-cycle window opens, a drop verdict for each backlog is accepted at the port. The drop
  walker then takes every link cycle that ingress, the joins and the stream walker leave.
- ``TIMEOUT`` stays 0, so the scanner visits and restamps but issues nothing.

Long chains are what load the link port. Every join of a packet to a chain that holds packets rewrites
the old tail's word, and the stream walker reads a link word for every cell past the second of a chain
(the first two come from the flow word's head fields). At eight banks and with a backlog of 208 cells,
contexts of 2, 4 and 8 packets kept the link memory busy in 58%, 77% and 87% of the window's cycles.
Contexts of 16 with 224 cells give 93%. The run now prints the verdicts accepted in the window, and
reads ``OCCUPANCY`` after it. Thirty-two cells or more in use then fails the run, since the forwards
alone hold 22.

Results
-------

``make sim`` and ``make sim-banks4`` on cceb8b3 pass all twelve runs each. Every slice runs at line
rate both ways at both sizes:

.. code-block:: text

   PASS test=virus                    356 ms
        FIGURE window_start_ns 2543
        FIGURE window_end_ns 3793
        FIGURE ingress_gbps 102.40
        FIGURE egress_gbps 102.40
        FIGURE verdict_latency_cycles 9

   NOTE window: 64 verdicts accepted, 4 of them drops of 224 backlog cells a slice
   NOTE slice 0 cells in use after the window 22

The bench cannot see the link memory at the ports, so a copy of it in the build folder counts the
cycles with the link macro's enable high in the window. The figures below come from that copy, on the
same stimulus as the committed bench (the same window and verdict counts):

.. code-block:: text

   PROBE slice 0 window 1000: link busy 929 (92.9%), write+rewrite 485, stream 221, drop start 195,
         drop follow 28, last drop access at 894, drop events 28, dispatched verdicts 16

.. list-table::
   :header-rows: 1

   * - figure (1,000-cycle window)
     - virus on f4377f0
     - virus on cceb8b3
   * - worst slice in / out, eight banks
     - 97.48 / 97.38 Gb/s
     - 102.40 / 102.40 Gb/s
   * - worst slice in / out, four banks
     - 97.48 / 97.38 Gb/s
     - 102.40 / 102.40 Gb/s
   * - forwarded context
     - one 64-byte packet
     - 16 packets of 64 bytes
   * - verdicts in the window (port, timeout issues)
     - 972, 20
     - 64 (60 forwards and 4 drops), 0
   * - cells dropped a slice in the window, eight banks
     - 58 to 96
     - 224
   * - link memory busy, eight banks
     - 30.1% to 33.8%
     - 92.9% on every slice
   * - link memory busy, four banks
     - not measured
     - 80.1% on every slice
   * - last drop-walker access in the window, eight / four banks
     - not measured
     - cycle 894 to 906 / 382 to 394

The old virus's link share in the earlier version of this record (26% to 29%) counted the port's
granted accesses only and left out the drop walker's following reads. Counted by the macro enable, as
above, it is 30.1% to 33.8%.

The link memory is not busy in every cycle. In the window it carries 250 ingress words, 234 rewrites
and 221 stream reads a slice, and the drop walker takes 223 of the 294 cycles left. A whole window
would need a backlog of about 294 cells beside the forwards' 22, more than the 256 cells of a slice, so
about the last 100 cycles carry no drops. At four banks the backlog is 96 cells and ends by cycle 394.

Sign-off on cceb8b3 (``signoff run signoff/lilypad_phb.toml --only lock,design,bench,goals``) passes
lock, design and bench. Each goal's figure is within its bound, and the goals check failed only on the
two rows for these goals that still stood in ``signoff/pending``:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 644 s
   FAIL  goals        3 of 5 items passed, 0 s
           fail pending/bench_ingress_gbps: nothing fails under the pending row lilypad_phb:goals:bench_ingress_gbps: remove the row
           fail pending/bench_egress_gbps: nothing fails under the pending row lilypad_phb:goals:bench_egress_gbps: remove the row
   figures: bench_window_start_ns=2543 bench_window_end_ns=3793 bench_ingress_gbps=102.4 bench_egress_gbps=102.4 bench_verdict_latency_cycles=9 bench_one_bank_gbps=200.7

We removed the two rows after that run.

Not run
-------

- The slice's power and IR results were computed on the old virus. Its static IR drop (0.56% VDD and 0.87% VSS, run 2026-12-21-r21-slice) and its power in ``runs/signoff.csv``
  rest on that activity and must be computed again. The slice's recorded bench figures in
  ``runs/signoff.csv`` (97.48 and 97.38 Gb/s, window 1,010 to 2,260 ns) also move, so its record check
  will fail until they are recorded again.
- Design review R1 names one context a packet on four slices. No run measures that case now. Its last
  figure is the old virus's 97.48 / 97.38 Gb/s, within the few percent the specification allows.
- The sign-off run was not repeated after the pending rows were removed, so no run has shown the goals
  check passing yet.
- Sign-off's function group (mutants and coverage) was not run on the new virus. The old virus had
  the only timeout issues under line-rate load, and the new one issues none, so coverage of the
  scanner's urgent path may have moved.
- The traced and probed copies of the bench are not kept. The probe copy ran at both sizes, the traces
  at eight banks only.
