Clock and reset plan
====================

The device runs on six clocks from three PLLs, and each clock has its own
reset. Every clock is treated as asynchronous to every other one. Signals
cross between domains only through the synchronizers listed in this
chapter, and each crossing has a routed-delay bound that is read from the
full-device timing report.

Clocks
------

=============  =========  ============================================  ===============================================
Clock          Frequency  Source                                        Logic
=============  =========  ============================================  ===============================================
``rx_eclk``    250 MHz    RX PLL from ``rx_fwd_clk``, then              ``IDDRX2F`` edge clock of the eight inbound lanes
                          ``ECLKSYNCB`` in bank 7
``rx_clk``     125 MHz    ``CLKDIVF`` (divide by 2) of the bank 7 edge  ``rx_align``, ``rx_framer``, ``rx_dispatch``,
                          clock                                         frame buffer write ports, write side of the
                                                                        transfer event and descriptor FIFOs, clock
                                                                        monitor divider of ``ctrl_link_monitor``,
                                                                        ``IDDRX2F`` ``SCLK``
``tx_eclk``    250 MHz    TX PLL from ``ref_clk``, then one             ``ODDRX2F`` edge clock of the sixteen outbound
                          ``ECLKSYNCB`` each in banks 2 and 3           lanes and the forwarded clock
``tx_clk``     125 MHz    ``CLKDIVF`` (divide by 2) of the bank 3 edge  ``tx_merge``, ``tx_flow``, the two pipeline
                          clock                                         slices of each engine, output FIFO read ports,
                                                                        write side of the report FIFO,
                                                                        ``ODDRX2F`` ``SCLK``
``core_clk``   75 MHz     system PLL ``CLKOP``                          the three engines, watchdog toggles of
                                                                        ``ctrl_inflight``
``ctrl_clk``   50 MHz     system PLL ``CLKOS``                          ``ctrl_link_monitor``, ``ctrl_inflight``,
                                                                        ``ctrl_spi``, ``ctrl_registers``, PHY start-up,
                                                                        reset pin synchronizer
=============  =========  ============================================  ===============================================

The board reference (``ref_clk``) is 100 MHz. The PLLs are instantiated
in ``rtl/top/clocks.sv`` and the edge clocks in ``rtl/link/rx_phy.sv`` and
``rtl/link/tx_phy.sv``. Every PLL runs its VCO at 750 MHz and feeds back
from ``CLKOP``.

==========  =======  ==============  ========  =========  ==========================================
PLL         Site     Input           CLKI_DIV  CLKFB_DIV  Outputs
==========  =======  ==============  ========  =========  ==========================================
system      LR       ``ref_clk``     4         3          ``CLKOP`` /10 = 75 MHz, ``CLKOS`` /15 =
                                                          50 MHz
TX          UR       ``ref_clk``     2         5          ``CLKOP`` /3 = 250 MHz
RX          UL       ``rx_fwd_clk``  1         1          ``CLKOP`` /3 = 250 MHz (feedback only),
                                                          ``CLKOS`` /3 with ``CLKOS_FPHASE`` 6
==========  =======  ==============  ========  =========  ==========================================

The RX PLL's ``CLKOS`` is ``rx_eclk``. Its fine phase of six eighths of a
VCO period places it 1 ns (a quarter of the 4 ns clock period) behind the
forwarded clock, which is edge aligned with the data. ``rx_align`` moves
the phase by one eighth of a VCO period (167 ps) through ``PHASESTEP``
after each search that fails to lock, always in the same direction, and
keeps the first phase that locks. Each
inbound lane also passes a ``DELAYF`` with a fixed tap count
(``LANE_TAPS`` of ``rx_phy``), which is set from the board's lane skew and
is zero until that skew is known. The sites
were reported by the placement run recorded in ``runs/`` under "Clock
structure routed on the device". The pin of each clock input is in the
chapter "Pin and bank plan".

Edge clocks and gearing
~~~~~~~~~~~~~~~~~~~~~~~

A port on a divided clock gets that clock or its phase at the boundary.
Each ``IDDRX2F`` takes ``ECLK`` from the bank 7 ``ECLKSYNCB`` and ``SCLK``
(``rx_clk``) from the ``CLKDIVF`` that divides that same edge clock, and
``rx_align``, ``rx_framer`` and ``rx_dispatch`` run on the same ``rx_clk``
net. The ``ODDRX2F`` of bank 3 (lanes 7 to 15 and ``tx_fwd_clk``) take
``ECLK`` and ``SCLK`` from the bank 3 ``ECLKSYNCB`` and its ``CLKDIVF``.
The seven ``ODDRX2F`` of bank 2 take ``ECLK`` from the bank 2
``ECLKSYNCB`` and ``SCLK`` from the bank 3 divider, because an edge clock
serves one bank and ``tx_clk`` is a single net. Both ``ECLKSYNCB`` are fed
by the same PLL output and released by the same ``stop`` flop, so the two
edge clocks are in phase only to within their routing skew. That skew has
not been measured (see "Open points").

Start-up of each link PHY is sequenced in ``ctrl_clk``. After the PLL lock
has passed two flops, ``rx_phy`` and ``tx_phy`` count 15 ``ctrl_clk``
cycles. The divider reset is released at count 4 while the edge clocks are
still stopped, the edge clocks start at count 8, and ``clocks_ready`` is
set at count 15. The word clock therefore starts in step with its edge
clocks. A lost lock stops the edge clocks and holds the divider in reset
again, so ``rx_clk`` or ``tx_clk`` stops. The device reset does the same,
because the start-up counters are reset by ``ctrl_rst``, so both link
clocks and the outbound forwarded clock stop while the device is in
reset.

Resets
------

Every domain has an active-high reset that is asserted asynchronously and
released through three flops of ``reset_sync`` in its own clock. The
``RESET_N`` pin is sampled by two flops in ``ctrl_clk``. Its minimum low
time and the release of each domain are given in the chapter "Interface",
section "Timing budgets". The pin and a lost system PLL lock form the
device reset. The other resets act on one domain or on part of
one, as listed below. The effect on frames in flight is that of the
chapter "Link and engine formats", section "Resets", and the table repeats
only what each reset clears and keeps.

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - Reset
     - Cause
     - Cleared
     - Kept
   * - Device
     - ``RESET_N`` low, or the system PLL unlocked
     - every domain (``ctrl_rst``, ``core_rst``, ``rx_rst``, ``tx_rst``),
       every frame and page, epoch 0
     - nothing
   * - RX gearing
     - RX PLL unlocked, ``rx_clk`` absent for 1 µs, or a retrain request in
       ``CONTROL``
     - ``IDDRX2F`` reset, then ``rx_align`` and ``rx_framer`` through
       ``link_reset``. ``rx_dispatch`` drops the transfer in reception and
       hands its pages back
     - ``rx_dispatch`` page toggles and page lists, the descriptor FIFOs,
       the in-flight table
   * - TX gearing
     - retrain shown on the TX pair, or the TX PLL unlocked after its
       first lock (``tx_clocks_ready`` low)
     - ``tx_phy`` output word and ``ODDRX2F`` (``tx_gear_rst``). An
       unlock also steps the loss epoch as a retrain request does
     - ``tx_merge`` state and staging buffer, output FIFO pointers
   * - TX domain
     - the TX PLL not yet locked since the device reset (``tx_started``
       low)
     - all of ``tx_clk`` (``tx_rst``): ``tx_merge``, ``tx_flow``, the read
       side of each output FIFO and the report FIFO
     - the write side of each output FIFO
   * - Engine pipeline
     - watchdog expiry or a new loss epoch (``engine_control``)
     - ``pipe_rst`` for four ``core_clk`` cycles: header stage, decoders,
       executor, segmenter. The open segment is dropped
     - descriptor FIFO, frame record (emptied after a new epoch), page
       toggles, output FIFO pointers

A lost alignment (``realign`` from ``rx_framer``) is not a reset. It
restarts the search in ``rx_align`` and returns ``rx_framer`` to idle,
which cancels the transfer in reception, and the link monitor treats it as
a loss.

After a watchdog expiry the frame at the head of the record is replaced by
a ``WATCHDOG`` descriptor without pages, its pages are handed back, and the
frames behind it are issued again from the record. After a new epoch the
engine drops every frame of the record and every queued descriptor of an
older epoch before it reports the epoch.

Ports in reset
~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset.

==================================  =========================================================
Port                                Guard
==================================  =========================================================
inbound link (start words)          ``rx_dispatch`` opens a transfer only while ``accept`` is
                                    set and ``link_reset`` is low, and ``ready`` is low during
                                    either
descriptor FIFO of each engine      ``desc_wr_full`` is forced high while ``rx_rst`` is asserted
engine job                          ``engine_control`` issues no job while ``pipe_rst`` runs
outbound link (segments)            ``tx_merge`` starts no segment while ``tx_gear_rst`` is
                                    asserted and sends idle words
SPI register port                   ``ctrl_registers`` ignores writes while ``ctrl_rst`` is
                                    asserted. ``ctrl_spi`` itself runs through the reset and
                                    restarts on every rising ``spi_cs_n``
==================================  =========================================================

Clock crossings
---------------

Apart from the resets and the PLL controls, each crossing is one of four
kinds. A level or a toggle passes two flops of ``sync_bits``
(``rtl/common/sync_bits.sv``) and needs no bound beyond its settling,
because the receiver acts on a changed value whenever it arrives.
A Gray-coded bus (the pointers of ``async_fifo`` and ``out_fifo``, and the
loss epochs) passes two flops per bit, and every bit must arrive within
one destination period and within one source period, so that a sample
never mixes two steps. A held bus is stable from its request toggle until
the acknowledge returns and needs only to settle within one destination
period. Block RAM with its write port in one clock and its read port in
the other is read only after a pointer or descriptor has crossed, and no
timing path runs through the array. The table lists every crossing of
the RTL at commit fafcee2 (``rtl/top``, ``rtl/link``, ``rtl/ctrl`` and
``rtl/engine``). The module column names the modules that hold each
crossing and, where there is one, the synchronizer instance.

.. list-table::
   :header-rows: 1
   :widths: 4 9 9 26 26 14 12

   * - No.
     - From
     - To
     - Signals
     - Module
     - Mechanism
     - Bound (ns)
   * - 1
     - pin
     - ``ctrl_clk``
     - ``reset_n``
     - ``zstd_offload_top`` (``pin_sync``, held in reset while the
       system PLL is unlocked)
     - level
     - none
   * - 2
     - ``ctrl_clk``
     - ``core_clk``, ``rx_clk``, ``tx_clk``
     - device reset, ``tx_started`` into the ``tx_clk`` reset, and
       ``tx_clocks_ready`` of ``tx_phy`` into the gearing reset
     - ``zstd_offload_top`` (``core_reset``, ``rx_reset``, ``tx_reset``
       and ``tx_gear_reset``, each a ``reset_sync``)
     - asynchronous assert, synchronous release
     - none
   * - 3
     - PLLs
     - ``ctrl_clk``
     - ``rx_locked``, ``tx_locked``, ``sys_locked``
     - ``rx_phy`` and ``tx_phy`` (``lock_sync``), ``ctrl_link_monitor``
       (``rx_sync``), ``ctrl_registers`` (``status_sync``)
     - level
     - none
   * - 4
     - ``ctrl_clk``
     - edge clocks
     - ``stop``, divider reset
     - ``rx_phy``, ``tx_phy``
     - start-up sequence, steps 80 ns apart
     - none
   * - 5
     - ``ctrl_clk``
     - ``rx_clk``
     - ``clocks_ready``, and ``rx_hold`` from ``ctrl_link_monitor``
     - ``rx_phy`` (``gear_reset``, then ``link_reset_sync``)
     - reset synchronizer
     - none
   * - 6
     - ``rx_clk``
     - ``ctrl_clk``
     - ``rx_divider[3]`` (clock monitor beat), ``rx_aligned`` from
       ``rx_align``, ``rx_ready`` from ``rx_dispatch``
     - ``ctrl_link_monitor`` (``beat_sync``, ``rx_sync``)
     - level
     - none
   * - 7
     - ``ctrl_clk``
     - ``rx_clk``
     - ``accept_request`` and the held ``accept_word`` (``accept`` and
       epoch)
     - ``ctrl_link_monitor`` to ``rx_dispatch`` (``request_sync``)
     - toggle with held bus
     - 8.0 (word)
   * - 8
     - ``rx_clk``
     - ``ctrl_clk``
     - ``accept_acknowledge``
     - ``rx_dispatch`` to ``ctrl_link_monitor`` (``acknowledge_sync``)
     - toggle
     - none
   * - 9
     - ``rx_clk``
     - ``ctrl_clk``
     - transfer events (start and end of each transfer)
     - ``rx_dispatch`` to ``ctrl_inflight`` (``events``, an
       ``async_fifo`` of 16 entries)
     - Gray pointers, both ways
     - 8.0
   * - 10
     - ``rx_clk``
     - ``core_clk``
     - frame descriptors
     - ``rx_dispatch`` to ``engine_control`` (``desc_fifo``, an
       ``async_fifo`` of 16 entries)
     - Gray pointers, both ways
     - 8.0
   * - 11
     - ``rx_clk``
     - ``core_clk``
     - frame data
     - ``frame_buffer`` (12 DP16KD per engine)
     - block RAM, read after the descriptor
     - none
   * - 12
     - ``core_clk``
     - ``rx_clk``
     - ``page_free`` (12 toggles per engine)
     - ``engine_control`` to ``rx_dispatch`` (``free_sync``)
     - toggle per page
     - none
   * - 13
     - ``ctrl_clk``
     - ``core_clk``
     - ``epoch_gray``
     - ``ctrl_link_monitor`` to ``engine_control`` (``epoch_sync``)
     - Gray
     - 13.3
   * - 14
     - ``core_clk``
     - ``ctrl_clk``
     - ``engine_epoch_gray`` of each engine
     - ``engine_control`` to ``ctrl_link_monitor`` (``engine_sync``)
     - Gray
     - 13.3
   * - 15
     - ``core_clk``
     - ``ctrl_clk``
     - watchdog expiry of each engine (toggled in ``core_clk`` inside
       ``ctrl_inflight``), ``engine_busy``
     - ``engine_control`` to ``ctrl_inflight`` (``watchdog_sync``) and
       ``ctrl_registers`` (``status_sync``)
     - toggle, level
     - none
   * - 16
     - ``core_clk``
     - ``tx_clk``
     - segment words
     - ``out_fifo`` (2 DP16KD per engine)
     - block RAM, read after the pointer
     - none
   * - 17
     - ``core_clk``
     - ``tx_clk``
     - published pointer (10 bits)
     - ``out_fifo`` (``published_pointer_sync``)
     - Gray, one step per ``core_clk`` cycle
     - 8.0
   * - 18
     - ``tx_clk``
     - ``core_clk``
     - read pointer (10 bits)
     - ``out_fifo`` (``read_pointer_sync``)
     - Gray
     - 8.0
   * - 19
     - ``ctrl_clk``
     - ``tx_clk``
     - ``epoch_gray``, ``flush_release_gray``
     - ``ctrl_link_monitor`` to ``tx_merge`` (``epoch_sync``,
       ``release_sync``)
     - Gray, compared for equality only
     - 8.0
   * - 20
     - ``tx_clk``
     - ``ctrl_clk``
     - ``flushed_epoch_gray``
     - ``tx_merge`` to ``ctrl_link_monitor`` (``flushed_sync``)
     - Gray, compared for equality only
     - 8.0
   * - 21
     - ``tx_clk``
     - ``ctrl_clk``
     - end reports (tag and status of each last segment)
     - ``tx_merge`` (``reports``, an ``async_fifo`` of 16 entries) to
       ``ctrl_inflight``
     - Gray pointers, both ways
     - 8.0
   * - 22
     - pins
     - ``ctrl_clk``
     - ``tx_flow``, ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - ``ctrl_link_monitor`` (``tx_sync``), ``ctrl_spi`` (``pin_sync``)
     - level
     - none
   * - 23
     - pin
     - ``tx_clk``
     - ``tx_flow``
     - ``tx_flow`` (instance ``tx_pair``, ``line_sync``)
     - level
     - none
   * - 24
     - ``rx_clk``
     - RX PLL
     - ``rx_phase_step``, ``rx_phase_dir``
     - ``rx_align`` to ``clocks`` (``PHASESTEP`` and ``PHASEDIR`` of
       ``rx_pll``)
     - step held for four ``rx_clk`` cycles, direction tied low
     - none

Crossings 2 and 5 are reset synchronizers of three flops (``reset_sync``),
and crossings 4 and 24 drive clock primitives directly. The RX PLL
samples ``PHASESTEP`` itself, so ``rx_align`` holds each step for four
``rx_clk`` cycles (32 ns) and keeps ``PHASEDIR`` low.

``flush_release_gray`` and ``flushed_epoch_gray`` can move by more than
one Gray step after repeated losses. Their receivers only test them for
equality with the current epoch, so a torn sample delays a match by a
cycle and never makes one early. The asynchronous FIFOs read their storage
(distributed RAM) combinationally in the read clock. A word is written at
the same edge that moves the write pointer, and the pointer spends two
read cycles in the synchronizer before the word is used, so the storage
path needs no bound of its own beyond that of the pointer.

The ``rx_flow`` output is driven by a ``ctrl_clk`` register in
``ctrl_link_monitor``. The ready decision is made in ``rx_clk`` by
``rx_dispatch`` and reaches that register through crossing 6, which is
the largest term of the ready round trip in the chapter "Interface".

Timing checks
-------------

nextpnr ignores false paths, so the crossings cannot be cut in the
constraints. It reports the paths between each pair of clocks with their
routed delay. Each crossing with a bound is read from that part of the
full-device timing report, and its routed delay must stay below the bound
in the table. ``make release`` applies this check
(``scripts/release_crossings.py``) to the log of the committed seed.

=============================  ============================  ==============================
Crossing                       Routed delay                  Run
=============================  ============================  ==============================
17, out_fifo published         1.17 ns                       output FIFO alone, out of
pointer                                                      context, seed 1
18, out_fifo read pointer      1.25 ns                       output FIFO alone, out of
                                                             context, seed 1
9, event FIFO pointers         1.32 ns (``rx_clk`` to        ``ctrl_inflight`` alone, out
                               ``ctrl_clk``), 1.13 ns        of context, seed 1
                               (``ctrl_clk`` to ``rx_clk``)
all others                     not yet measured              no full-device run
=============================  ============================  ==============================

The output FIFO figures are from the run record "Executor, segmenter and
output FIFO out of context, run 1", and the event FIFO figures from the
run record "Release checks, first run". They hold for the unit alone.
The check takes the largest delay of each pair of clocks, which also
counts the level synchronizers between them, so it can fail a pair whose
bounded crossings are short. In the device the write side sits in
the engine band and the read side beside the merge, so every crossing
must be read again from the full-device report.

Open points
-----------

* No full-device place and route has finished. Seed 1 of commit 7bc2d38
  packed to 133% of the logic cells and was stopped in placement (run
  record "Release checks, first run"), so no crossing of the assembled
  design has a routed delay yet.
* The skew between the bank 2 and bank 3 edge clocks, and between the bank
  2 ``ODDRX2F`` and their ``SCLK`` from the bank 3 divider, has not been
  measured. The outbound budget in the chapter "Interface" assumes the
  first and cannot bound the second.
* The RX PLL's minimum pulse on ``PHASESTEP`` has not been checked
  against the 32 ns that ``rx_align`` holds it.
* ``tx_started`` is set once after a device reset, so the ``tx_clk``
  domain reset acts only before the first TX PLL lock, while no frame can
  be in flight. No scenario of the top-level testbench unlocks the TX PLL
  alone, so the unlock as a link loss has not been simulated.
