================================
Power virus short of line rate
================================

The power virus (``+test=virus``) gives 97.48 Gb/s in and 97.38 Gb/s out on its worst slice, against
the goal of 102.0. We traced it cycle by cycle on commit f4377f0 to find the unit that holds it back. A
copy of the bench outside ``tb/``, built at ``-O0``, printed the verdict port, the directory's bank
slots and each slice's intake in every cycle of the run. No RTL or bench file changed.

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

The shortfall is therefore in the virus's stimulus, and not in the top's scheduling or in the slice.
The run asks for 1,000 port verdicts and 20 timeout issues in 1,000 cycles of a path that carries one a
cycle. Egress of 102.0 Gb/s on every slice needs at least 249 forwarded packets a slice, 996 in all,
which leaves 4 slots for the 20 issues. The bench expects the backlog's timeouts to "take few verdict
slots from the port's one a cycle". That holds for contexts of several packets, but at one context a
packet the port has no slot to spare. The scanner's visits use idle slots only, so the slot in 49 that
was given as the cause costs nothing here.

.. list-table::
   :header-rows: 1

   * - figure (1,000-cycle window)
     - virus as committed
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

There is none in the RTL. A top that held timeout issues back until the port is idle would pass this
run, but no context would expire while the port stays busy, so we did not make that change. To reach
102.0 Gb/s on this stimulus, the top would need a second dispatch path for timeout issues beside the
port's one a cycle. That changes the verdict token and the fixed three-cycle dispatch, and it would go to
design review first.

The bench can instead forward contexts of two packets in the virus, or write ``TIMEOUT`` after the
window. The first keeps the drops in the window. The second keeps one context a packet, the case that
design review R1 names, but measures no drops.

Results
-------

``make sim`` and ``make sim-banks4`` on f4377f0 pass all twelve runs each, with the figures as before
and the same at both sizes:

.. code-block:: text

   PASS test=workload                1218 ms
        FIGURE ingress_gbps 102.29
        FIGURE egress_gbps 102.26
        FIGURE verdict_latency_cycles 9
   PASS test=virus                    660 ms
        FIGURE ingress_gbps 97.48
        FIGURE egress_gbps 97.38
   PASS test=contexts                7088 ms
        FIGURE one_bank_gbps 200.70

Not run
-------

Sign-off's function group (mutants and coverage) was not run, since no RTL or bench file changed. The
traced copies of the bench ran at ``NUM_BANKS = 8`` only and are not kept. The slices' link memory was
busy in 26% to 29% of the window's cycles in the virus as committed, and in 42% to 43% with contexts of
two packets, which we did not take further.
