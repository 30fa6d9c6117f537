=============================
lilypad-phb integration notes
=============================

lilypad-phb is delivered as one hard block, ``lilypad_phb``, 379.0 x 568.4 um. Signals use M1 to M7 and
the power mesh M8 and M9. Ingress pins are on the west edge, egress pins on the east edge, the verdict port,
the register port, clocks and resets on the north edge, and the BIST and scan control pins on the south
edge. Each slice's scan pins stand on the edge nearest that slice, straight across it from the slice's own
scan pins (``scan_in``/``scan_out`` bits 4 to 19 north, 20 to 35 south), and the top's four chains are on the
south edge beside the centre. The four slices are inside it and need nothing of their own from the
chip. Ports and registers are given in *lilypad-phb interfaces*, and the design behind them in
*lilypad-phb design specification*.

The figures below come from run ``2026-12-25-rebuild``, in which both levels were built from RTL freeze
bec56ae and signed off, unless a figure names another run.

Pin map
=======

The tables below give the signal pins by edge. Each row is a run of neighbouring pins of one port on one
layer, with its bits written from the first pin to the last. Positions are pin centres in um from the
block's lower-left corner, along x on the north and south edges and along y on the east and west edges.
``make pin-map`` wrote them from the hand-off LEF of run ``2026-12-25-rebuild``. The ECO scripts place no
pin.

.. include:: pin_map.rst

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - pin
     - sinks
   * - ``clk_core``
     - 800 MHz
     - centre of the north edge
     - every register and SRAM of both levels, but the ``clk_reg`` half of the register bridge
   * - ``clk_reg``
     - 100 MHz, asynchronous to ``clk_core``
     - north edge, beside ``clk_core``
     - the register bridge

In scan shift both clocks come from the tester at 100 MHz, in phase. In memory BIST ``clk_core`` runs at
speed. Both clocks must run during reset and while BIST runs.

The insertion delay from the ``clk_core`` pin to any register or SRAM is at most 595 ps. The parser and the
egress scheduler are balanced to that figure, so their registers and ours see the edge at the same time.
The skew across the four slices is at most 100 ps. We take it as the distance between the highest and the
lowest slice mean of ``clk_core`` insertion, each mean over the registers and SRAMs inside one slice, so the
spread inside a slice is left out. Insertion is the rising arrival at a sink's clock pin less the time of
the edge at the block's pin, with the 5% late OCV derate on cells and nets that the constraints set.

.. list-table:: Insertion from the clock pin (``make clock-tree``, run ``2026-12-25-rebuild``)
   :header-rows: 1

   * - corner
     - ``clk_core``, every register and SRAM (ps)
     - spread inside a slice (ps)
     - skew across slices (ps)
     - ``clk_reg`` (ps)
   * - SS
     - 414.1 to 525.1
     - 81.8
     - 15.1
     - 154.8 to 159.5
   * - TT
     - 316.6 to 433.1
     - 80.4
     - 13.8
     - 112.5 to 116.7
   * - FF
     - 262.3 to 388.3
     - 85.1
     - 13.0
     - 89.8 to 93.7

The figures are estimates, because the SRAMs' clock pin loads come from their typical views. The spread
over every sink of the block is the width of the first range (111.0 ps at SS). The spread inside a slice
is the widest of the four, over each slice's registers and SRAMs. The top's own registers see the edge
at 468.0 ps at SS on average, and the slices' at 458.8 to 473.9 ps.

Port timing budgets
===================

The chip's logic must meet these budgets outside the block. A budget counts from the mean arrival of
``clk_core`` at the block's registers, the slices' registers included, and for ``reg_*`` from the mean
arrival of ``clk_reg`` at the register bridge. It applies to both directions of its interface.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - outside the block (ps)
     - earliest change (ps)
     - setup margin (ps)
     - hold margin (ps)
   * - ingress
     - ``in_*``
     - ``clk_core``
     - 500
     - 0
     - +42.2
     - +33.5
   * - egress
     - ``out_*``
     - ``clk_core``
     - 560
     - 0
     - +77.8
     - +44.7
   * - verdict
     - ``vd_valid``, ``vd_ready``, ``vd_data``
     - ``clk_core``
     - 680
     - 0
     - +84.2
     - +72.5
   * - register
     - ``reg_*``
     - ``clk_reg``
     - 5,000
     - 0
     - +472.1
     - +44.7
   * - test
     - ``scan_*``, ``test_mode``
     - ``clk_core``
     - 625 in ``func`` and ``mbist``, 5,000 in ``shift``
     - 0
     - +151.6
     - +43.3
   * - BIST
     - ``mbist_*``
     - ``clk_core``
     - 625 in ``func`` and ``mbist``, 5,000 in ``shift``
     - 0
     - +144.8
     - +148.6

Each budget is timed with a ``BUFx4_ASAP7_75t_R`` driving every input and a load of 10 fF on every output.
The reset pins are asynchronous and have no budget. The verdict engines sit across the die, which is why
their budget is the largest.

A margin is the worst slack of the paths from the interface's inputs and to its outputs in every mode at
SS and FF, as ``make flat-timing`` reports it with both levels timed flat, on the signed-off top of run
``2026-12-25-rebuild`` (estimates, since the SRAMs' timing views are typical only). A port that a mode
holds constant is not judged in that mode.

Resets
======

``rst_core_n`` and ``rst_reg_n`` are active low and asynchronous at the pins. Each is synchronized in its own
domain on both edges, so it can be asserted and released at any time. Hold each low for at least 4 cycles
of its own clock, with both clocks running. The two can be applied together or alone.

At power-up, start both clocks, hold both resets low, then release them. Counted in rising edges of
``clk_core`` after each edge of ``rst_core_n``, the top enters and leaves core reset at the third edge and
the slices at the fifth. While the logic behind them is in reset, ``in_tready``, ``vd_ready`` and
``out_tvalid`` are low, and a ready can rise up to two cycles after its logic leaves reset. The edges of
each port are given in *lilypad-phb interfaces*, section Resets. The first beat or verdict can be taken in
the first cycle in which its port shows ready. What a reset does to a register access is given under
register access.

A core reset loses every packet held and closes every context. The parser and the inspection engines must
treat it as the end of all open contexts.

Both resets must be applied after scan shift, before any traffic. A BIST run needs no reset after it.

Rates and back-pressure
=======================

- Each slice takes in and gives out one beat a cycle for packets of 48 bytes and more. Shorter packets
  are limited by the link memory, 32-byte packets to 68 Gb/s and 16-byte packets to 34 Gb/s a slice.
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
   a new action applies to contexts opened after the write. ``DEFAULT_LENGTH`` is read when a timeout is
   issued, so a new length applies to timeouts issued after the write.
4. Write ``TIMEOUT`` to start the timeouts. A context older than the new timeout is expired at its next
   visit.

To stop traffic at a packet boundary, clear ``CONTROL.ingress_enable``. ``OCCUPANCY`` shows the cells and
flows still in use on each slice.

Scan
====

The block has 36 scan chains, four at the top and eight in each slice. All of them shifted on the final
netlists in run ``2026-12-25-rebuild`` (``make scan-shift``). The SRAMs are not in the chains, and
memory BIST covers them.

.. list-table:: Scan chains (run ``2026-12-25-rebuild``)
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - level
     - pins
     - clocks
     - flops a chain
   * - 0 to 3
     - top
     - south edge, centre
     - ``clk_core``, and ``clk_reg`` in bits 1 to 3
     - 1,352 on bit 0, 1,351 on the others
   * - 4 to 11
     - ``u_slice0``
     - north edge
     - ``clk_core``
     - 634 on bits 4 to 7, 633 on bits 8 to 11
   * - 12 to 19
     - ``u_slice1``
     - north edge
     - ``clk_core``
     - 634 on bits 12 to 15, 633 on bits 16 to 19
   * - 20 to 27
     - ``u_slice2``
     - south edge
     - ``clk_core``
     - 634 on bits 20 to 23, 633 on bits 24 to 27
   * - 28 to 35
     - ``u_slice3``
     - south edge
     - ``clk_core``
     - 634 on bits 28 to 31, 633 on bits 32 to 35

A top chain that holds ``clk_reg`` flops passes to them from its ``clk_core`` flops through a lockup latch
(``DLLx1_ASAP7_75t_L``). The latch is clocked by the clock of the flop before it and is open while that
clock is low, so the next flop takes the data half a cycle later whatever the skew between the two trees.
``scan_in`` and ``scan_out`` are timed on ``clk_core``, so such a chain starts on ``clk_core`` flops and
ends on the ``clk_core`` flop nearest the ``scan_out`` pins, behind a second latch. Top chains 1 to 3
hold ``clk_reg`` flops, which makes 6 lockup latches in all. The slices' chains are on ``clk_core`` alone
and have none. The stitch places the chains after placement, so their lengths and latches can change with
a new build, and the chain list is written with each build (``scan_chains.txt`` in the flow's results).

To shift:

- Hold ``scan_en`` and ``test_mode`` high, ``mbist_mode`` low and both resets high, and drive both clocks
  from the tester at 100 MHz, in phase. Every port has a budget of 5,000 ps in shift.
- A ``scan_out`` bit repeats its ``scan_in`` bit after as many shift cycles as its chain holds flops. Every
  flop inverts, and a chain of odd length ends in an inverter, so the data comes out as it went in. A
  lockup latch adds no cycle. The longest chain takes 1,352 cycles, 13.5 us.
- The clock gates (``ICGx1_ASAP7_75t_R``) take their test enable from ``scan_en``, so every gated clock
  runs in shift. ``test_mode`` drives no logic at either level. At the top it is buffered to the slices'
  pins, where it ends. It selects the constraints the block was signed off with (high in ``shift``, low in
  ``func`` and ``mbist``), so the tester must drive it the same way.

During shift the block's outputs follow the chain contents, so the chip must not take them as transfers.
Scan destroys all functional state, the register file included, so both resets must be applied after it.

Memory BIST
===========

BIST runs March C- at speed over all 48 SRAMs at once. Its 2,560 accesses and a drain of 16 cycles put
``mbist_done`` about 2,580 cycles of ``clk_core`` after the start, 3.2 us at 800 MHz. It can be run in two
ways:

- On the tester, start both clocks with ``clk_core`` at speed, hold ``scan_en`` and ``test_mode`` low,
  apply and release both resets, then raise ``mbist_mode``. Wait for ``mbist_done``, then read
  ``mbist_fail``. ``mbist_mode`` may fall at any time after the start, and the run still goes to its end.
  A new run starts at the next rising edge of ``mbist_mode`` after the run has ended. Keep ``mbist_mode``
  low while ``rst_core_n`` is released, since a high level then counts as a rising edge and starts a run.
- In the system, write 1 to ``BIST_CONTROL.start`` and poll ``BIST_STATUS`` until ``done`` is set. Then read
  ``fail``, and ``BIST_FAIL_SLICE`` and ``BIST_FAIL_TOP`` for the failing macros. A start while a run is in
  progress is ignored.

Both ways set the same result, which the pins and the registers show alike.

.. list-table:: BIST result bits
   :header-rows: 1

   * - pin or register
     - bits
     - set when
   * - ``mbist_done``
     - pin
     - the run has ended
   * - ``mbist_fail``
     - pin
     - the run found a fault (low while ``mbist_done`` is low)
   * - ``BIST_STATUS`` (0x003)
     - 0
     - the run is in progress
   * - ``BIST_STATUS``
     - 1
     - the run has ended (done)
   * - ``BIST_STATUS``
     - 2
     - the run found a fault in any of the 48 SRAMs (fail)
   * - ``BIST_FAIL_SLICE`` (0x050 + s)
     - 7:0
     - data bank b of slice s failed (bit b)
   * - ``BIST_FAIL_SLICE``
     - 8
     - the link memory of slice s failed
   * - ``BIST_FAIL_SLICE``
     - 9
     - the flow-table macro of flows 0 to 127 of slice s failed
   * - ``BIST_FAIL_SLICE``
     - 10
     - the flow-table macro of flows 128 to 255 of slice s failed
   * - ``BIST_FAIL_TOP`` (0x054)
     - 3:0
     - the directory bank of tags with ``tag[1:0]`` = b failed (bit b)

The fail bits are sticky during the run and hold the run's result once it has ended. Every result stays
until the next start or a core reset.

While BIST runs, the functional logic of both levels is held in reset with its ports idle, so every packet
held at the start is lost and every context is closed. The register port stays live, the register file and
the counters keep their values, and ``DIR_ENTRY`` and ``DIR_STATE`` read 0. When the run ends, the block
resumes from its reset state with the registers as they were written. The ports close and open again on
the edges given in *lilypad-phb interfaces*, section BIST entry and exit. A run cuts the packets in flight
as a core reset does, so the parser must send a cut packet again from its first beat, and the egress
scheduler must drop a packet that stops without ``out_tlast``.

Power
=====

The block takes VDD and VSS only. The grid is fed from bumps at 50 um pitch over the whole block, with the
rails alternating by column. Each bump is taken as a 20 um opening on the three M9 straps of its rail
beneath it, since the requirements give no bump size. On the 379 x 568 um die that is 7 columns of 11
bumps, in rows at y = 25 to 525 um from the block's lower-left corner:

.. list-table::
   :header-rows: 1

   * - rail
     - columns at x (um)
     - sites
   * - VDD
     - 25, 125, 225, 325
     - 44
   * - VSS
     - 75, 175, 275
     - 33

The static IR figures below rest on this bump map. The abstract shows VDD on 12 and VSS on 11 M9 straps,
of which the two VSS straps along the east edge carry no bump. The chip's bump array must match this pitch and
pattern, or the static IR figures no longer hold.

The IR limit is 3% a rail at 1.25 times the power-virus power, which is 2.4% at the virus's own power. It
is shared as 1.4% for the top and 1.0% inside each slice. Sign-off computes the static drop at SS (0.63 V)
on the testbench's power-virus run.

.. list-table::
   :header-rows: 1

   * - level
     - virus power
     - VDD drop
     - VSS drop
     - limit a rail
     - run
   * - slice, each of four
     - 104.18 mW
     - 0.711%
     - 0.633%
     - 1.0%
     - ``2026-12-25-rebuild``
   * - top, from the bumps to the slice pins
     - 454.45 mW for the whole block
     - 1.110%
     - 0.840%
     - 1.4%
     - ``2026-12-25-rebuild``

Added, the worst drops of the two levels come to 1.82% on VDD and 1.47% on VSS at the virus power, or
2.28% and 1.84% at 1.25 times it.

- Every figure in the table is an estimate, because it rests on the given macro powers, 6 mW for each
  256x128 data bank and 3 mW for each smaller macro at the virus load.
- Both levels' figures are taken over the virus window (601 ns). The top's power is 37.74 mW of its own
  and 104.18 mW in each slice. Its drops are those that ``make ir-maps`` read from its sign-off results.
- On the same top, ``make ir-top``, which draws each slice's current along its supply straps, read 1.046%
  on VDD and 0.799% on VSS.
- The activity comes from a simulation without cell delays, so glitch power is left out (a note of
  sign-off's power check).

The IR maps of both rails at both levels are listed in the README.

Known limits
============

- The SRAM models have typical timing views only, which are used at SS and FF as well, with a derate of
  10% (twice the OCV). Timing and clock figures that involve the SRAMs are estimates.
- The macro powers are given figures, so every power and IR figure is an estimate.
- ``vd_ready`` falls for all four slices while one slice's egress is held, and the timeout scanner stops
  with it (see Rates and back-pressure). A timeout can then come up to one stamp period late
  (*lilypad-phb design specification*, section Stamp and prescaler).
- Packets of 32 bytes or less, contexts of one packet on all four slices, and tags that all fall in one
  directory bank run below line rate (see Rates and back-pressure).

Hand-off views
==============

``make slice-handoff`` and ``make top-handoff`` write each level's views into ``build/handoff/LEVEL/``,
where LEVEL is ``phb_slice`` or ``lilypad_phb``, from a clean checkout and the installed tools. They are
built files and are not committed. Until the design is signed off at every level, the README says so, and
the views come from the best routed database.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.gds``
     - the final layout; the top's GDS contains the slices
   * - ``LEVEL.lef``
     - the abstract of the routed database; the slice's obstructions cover M1 to M6 over the whole slice
       but a 1 um strip along the edge opposite its pins, where the top may route
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - the timing model at SS, TT and FF, written from the ``func`` constraints in a session of its own for
       each corner; the top's model times the slices by their own view of the same corner
   * - ``LEVEL.v``
     - the final netlist, with scan
   * - ``LEVEL.spef``
     - the parasitics extracted from the final layout, for all three corners
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_mbist.sdc``
     - the constraints of each mode, as the level was signed off with them
   * - ``timing/LEVEL_MODE_CORNER.rpt``
     - the timing report of each mode (``func``, ``shift``, ``mbist``) at each corner (``ss``, ``tt``,
       ``ff``), written by ``make timing-reports``
   * - ``timing/lilypad_phb_flat_MODE_CORNER.rpt``
     - at the top only, the flat timing of the hierarchy, slices included, for each mode and corner

Every input of a timing model carries a ``max_transition`` and every output a ``max_capacitance``, so the
chip's repair and sign-off judge the wires to the block's pins. An input gets the slew limit of its loads
inside the level, less the slew that the wire to them adds. An output gets its driver's load limit, less
the level's own wire and pins. An input that reaches no cell (``test_mode`` in the slice, the reserved
``vd_data[31:26]`` at the top) gets the cells' own slew limit.

``make handoff-check`` fails unless every file of the table is present and not empty at both levels, and
the LEF macro, the Liberty cell at each corner and the netlist's module give the same pins, bit by bit,
in name and direction. ``VDD`` and ``VSS`` are compared between the LEF and the Liberty views only, since
the netlist has no supply ports.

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

Known limits
------------

- The kit has one RC corner. Its OpenRCX extraction rules hold a single density model, and OpenRCX
  skips extraction when a second process corner is defined on them (RCX-0222), so one SPEF serves SS,
  TT and FF. The corners differ in their cells alone, and no wire corner is covered.
- The timing models are written from an ideal edge at every input. Their arcs vary with the output load
  but not with the input slew, which the ``max_transition`` of each pin bounds.
- The models are of ``func`` mode. ``shift`` and ``mbist`` are given by their SDC and timing reports.
- Timing reports for every mode and corner, and the IR maps, are also written by sign-off with each
  level's run.
