=============================
lilypad-phb integration notes
=============================

lilypad-phb is delivered as one hard block, ``lilypad_phb``, 379.0 x 568.4 um. Signals use M1 to M7 and
the power mesh M8 and M9. Ingress pins are on the west edge, egress pins on the east edge, the verdict port,
the register port, clocks and resets on the north edge, and the BIST and scan control pins on the south
edge. Each slice's scan pins stand on the edge nearest that slice, straight across it from the slice's own
scan pins (``scan_in``/``scan_out`` bits 4 to 19 north, 20 to 35 south), and the top's four chains are on the
south edge beside the centre. The four
slices are inside it and need nothing of their own from the chip. Ports and registers are given in
*lilypad-phb interfaces*, and the design behind them in *lilypad-phb design specification*.

Clocks
======

- ``clk_core`` runs at 800 MHz. Its pin is at the centre of the north edge. The insertion delay from that
  pin to any flop or macro inside is at most 595 ps, and the parser and the egress scheduler are balanced to
  that figure, so their registers and ours see the edge at the same time.
- The skew across the four slices is at most 100 ps. Our clock-tree check reports it as the distance
  between the highest and the lowest slice mean of ``clk_core`` insertion, each mean taken over the
  registers and SRAMs inside one slice, which was 6.3 ps at SS in run ``2026-12-23-top-repeaters``. The
  insertion over every sink of the block spread from 348.7 to 570.5 ps at SS in that run, and inside one
  slice by 112 ps at the typical corner (run ``2026-12-23-slice-eco``). Both spreads are to be refreshed
  by the next sign-off run.
- ``clk_reg`` runs at 100 MHz and is asynchronous to ``clk_core``. It clocks only the register port.
- In scan shift both clocks come from the tester at 100 MHz, in phase.
- In memory BIST ``clk_core`` runs at speed.

Both clocks must run during reset and while BIST runs.

Resets
======

``rst_core_n`` and ``rst_reg_n`` are active low and may be asserted and released at any time, since each is
synchronized inside on both edges. Hold each low for at least 4 cycles of its own clock with the clocks
running. They may be applied together or alone, and neither needs the other.

At power-up, start both clocks, hold both resets low, then release them. The first beat, verdict or register
access can be taken in the first cycle in which the block shows ready after the release. While the core is
in reset, ``in_tready``, ``vd_ready`` and ``out_tvalid`` are low and a register access waits without an
acknowledge.

A core reset loses every packet held and closes every context. The parser and the inspection engines must
treat it as the end of all open contexts.

After scan shift, both resets must be applied before traffic.

Port timing budgets
===================

The chip's logic must meet these budgets outside the block, counted from the mean arrival of the clock at
the block's registers. Each applies to both directions of its interface.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - outside the block (ps)
     - earliest change (ps)
   * - ingress
     - ``in_*``
     - ``clk_core``
     - 500
     - 0
   * - egress
     - ``out_*``
     - ``clk_core``
     - 560
     - 0
   * - verdict
     - ``vd_valid``, ``vd_ready``, ``vd_data``
     - ``clk_core``
     - 680
     - 0
   * - register
     - ``reg_*``
     - ``clk_reg``
     - 5,000
     - 0
   * - test and other
     - ``scan_*``, ``test_mode``, ``mbist_*``
     - ``clk_core``
     - 625 in ``func`` and ``mbist``, 5,000 in ``shift``
     - 0

Each budget is timed with a ``BUFx4_ASAP7_75t_R`` driving every input and a load of 10 fF on every output.
The reset pins are asynchronous and have no budget. The verdict engines sit across the die, which is why
their budget is the largest.

Rates and back-pressure
=======================

- Each slice takes in and gives out one beat a cycle for packets of 64 bytes and more. Shorter packets are
  accepted at a lower rate, 32-byte packets at 68 Gb/s and 16-byte packets at 34 Gb/s a slice.
- Without contention, the first beat of a forwarded packet is accepted at the egress port 9 cycles after
  its verdict is accepted.
- The verdict port takes nearly one verdict a cycle. Contexts of one packet on all four slices need one
  a cycle, so that load runs a few percent below line rate.
- The directory bank of a tag is ``tag[1:0]``, and each bank serves one lookup or verdict a cycle. If every
  tag in use falls in one bank, single-packet contexts run a little under half line rate (about
  50.2 Gb/s a slice), because the timeout scanner takes one bank slot in 49.
- ``vd_ready`` falls while any slice's verdict FIFO is short of credits, and a FIFO fills when its slice's
  egress is held. Holding ``out_tready`` low on one slice for long therefore stops the verdict port, and
  the timeout scanner, for all four slices. The egress scheduler must not make one slice's egress wait for
  a verdict that goes to another slice.

Register access
===============

The register port is a four-phase handshake on ``clk_reg``:

1. Drive ``reg_write``, ``reg_addr`` and ``reg_wdata``, then raise ``reg_req``.
2. Wait for ``reg_ack``. ``reg_rdata`` and ``reg_err`` are valid while it is high.
3. Drop ``reg_req`` and wait for ``reg_ack`` to fall before the next access.

An access takes four to five ``clk_reg`` cycles, and a read of ``DIR_ENTRY`` may take up to 64 ``clk_core``
cycles more. An access pending during a core reset is acknowledged once the core is out of reset. An
access cut by a reset of ``clk_reg`` is never acknowledged and may or may not have taken effect, so
software repeats it after that reset.

After reset, ingress and egress are enabled and no timeout is set (the scanner still visits every
context). A typical start is:

1. Read ``ID`` and check it.
2. Write ``PRESCALE``. It must be at least 12 for the timeout to hold with every tag open and every
   directory bank busy. The reset value, 255, gives 320 ns a tick.
3. Write ``DEFAULT_ACTION`` and ``DEFAULT_LENGTH``. A context takes its default action when it opens, so
   a change applies to contexts opened afterwards.
4. Write ``TIMEOUT`` to start the timeouts. A context older than the new timeout is expired at its next
   visit.

To stop traffic at a packet boundary, clear ``CONTROL.ingress_enable``. ``OCCUPANCY`` shows the cells and
flows still in use on each slice.

Memory BIST
===========

BIST runs March C- at speed over all 48 SRAMs at once and takes about 2,560 cycles of ``clk_core``,
3.2 us at 800 MHz. It can be run in two ways:

- On the tester, hold ``scan_en`` and ``test_mode`` low, run ``clk_core`` at speed and raise
  ``mbist_mode``. Wait for ``mbist_done``, then read ``mbist_fail``. ``mbist_mode`` may fall at any time
  after the start, and the run still goes to its end.
- In the system, write ``BIST_CONTROL.start`` and poll ``BIST_STATUS`` until done. ``BIST_FAIL_SLICE``
  and ``BIST_FAIL_TOP`` name the failing macros.

While BIST runs, the block is held in reset with its ports idle, so every packet held at the start is lost.
The register port stays live. When the run ends, the block resumes from its reset state. The result
stays until the next run or a core reset.

Scan
====

The block has 36 scan chains: four at the top on ``scan_in[3:0]`` and eight in each slice. Shift with
``scan_en`` and ``test_mode`` high and both clocks at 100 MHz. ``test_mode`` holds the clock gates under
scan control. Chains that cross from one clock domain to the other do so through a lockup latch. The SRAMs
are not in the chains. The chain lengths of the built design are recorded with its runs.

During shift the block's outputs follow the chain contents, so the chip must not take them as transfers.
Scan destroys all functional state, the register file included, so both resets must be applied after it.

Power
=====

The block takes VDD and VSS only. The grid is fed from bumps at 50 um pitch, alternating VDD and VSS over
the whole block, each taken as a 20 um opening on the M9 straps beneath it. The chip's bump array must
match that pitch and pattern, or the static IR figures no longer hold. The IR limit is 3% per rail at 1.25
times the power-virus power. It is shared as 1.4% for the top and 1.0% inside each slice at the virus's own
power. The measured drop, the power and the IR maps for both rails come from sign-off and are given in the
README and runs/. Figures that rest on the SRAM power estimates are marked as estimates there.

Hand-off views
==============

``make handoff`` builds the views below from a clean checkout and the installed tools, under
``build/handoff/``, one folder a level. They are built files and are not committed.

.. list-table::
   :header-rows: 1

   * - view
     - ``lilypad_phb``
     - ``phb_slice``
     - note
   * - GDS
     - yes
     - yes
     - the top's GDS contains the slices
   * - LEF abstract
     - yes
     - yes
     - from the routed database; the slice's obstructions cover M1 to M6 over the whole slice but a 1 um
       strip along the edge opposite its pins, where the top may route
   * - Liberty timing model
     - slow and fast
     - slow and fast
     - each corner written in a session of its own, from the ``func`` constraints
   * - netlist
     - yes
     - yes
     - final Verilog, with scan
   * - SPEF
     - slow and fast
     - slow and fast
     - extracted from the final layout
   * - SDC
     - ``func``, ``shift``, ``mbist``
     - ``func``, ``shift``, ``mbist``
     - the constraints the block was signed off with

Timing reports for every mode and corner, and the IR maps, are written by sign-off with each level's run.
The design is being built, so no view has been produced yet. Until the design is signed off at every
level, the README says so, and the views come from the best routed database.

``make timing-reports`` writes a further OpenSTA report for each level, mode and corner (SS, TT and FF),
27 in all, from the final netlists and SPEFs into ``build/handoff/phb_slice/timing/`` and
``build/handoff/lilypad_phb/timing/``. The levels are the slice alone, the top with each slice by its
Liberty view, and the flat hierarchy with each slice by its own netlist and SPEF. Each report names the
files it read and gives, for each path group, the worst slack, the total negative slack and the failing
endpoints, then the slew, capacitance and fanout violations, the endpoints left without a check, and the
worst setup and hold path of each group with its clock paths. The SRAMs have typical views only, so every
figure in these reports is an estimate.

In scan shift these reports hold each clock gate's test enable unknown. With the enable at a constant 1,
the kit's Liberty makes a conditional arc for the falling edge hold, and OpenSTA then drops the gate's
arc for the rising edge. On the final slice of run ``2026-12-23-clean-rebuild`` that left 3,077 endpoints
without a check, and none with the enables held.
