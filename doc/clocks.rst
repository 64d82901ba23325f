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
                                                                        monitor divider and ``rx_aligned`` register
                                                                        of ``ctrl_link_monitor``, ``IDDRX2F`` ``SCLK``
``tx_eclk``    250 MHz    TX PLL from ``ref_clk``, then the edge clock  ``ODDRX2F`` edge clock of the sixteen outbound
                          bridge and one ``ECLKSYNCB`` for banks 2      lanes and the forwarded clock
                          and 3
``tx_clk``     125 MHz    ``CLKDIVF`` (divide by 2) of that edge clock  ``tx_merge``, ``tx_flow``, the two pipeline
                                                                        slices of each engine, output FIFO read ports,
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
forwarded clock, which is edge aligned with the data. That is only the
starting point, because ``rx_align`` places the sampling phase in the
middle of the common eye by a sweep of ``PHASESTEP``, as described in
"Receive phase search". Each inbound lane also passes a ``DELAYF`` with a
fixed tap count (``LANE_TAPS`` of ``rx_phy``), which is zero. The search
does not move the taps. The sites
were reported by the placement run recorded in ``runs/`` under "Clock
structure routed on the device". The pin of each clock input is in the
chapter "Pin and bank plan".

Edge clocks and gearing
~~~~~~~~~~~~~~~~~~~~~~~

A port on a divided clock gets that clock or its phase at the boundary.
Each ``IDDRX2F`` takes ``ECLK`` from the bank 7 ``ECLKSYNCB`` and ``SCLK``
(``rx_clk``) from the ``CLKDIVF`` that divides that same edge clock, and
``rx_align``, ``rx_framer`` and ``rx_dispatch`` run on the same ``rx_clk``
net.

The outbound lanes span banks 2 and 3. The TX PLL output passes the edge
clock bridge (``ECLKBRIDGECS``) into the single ``ECLKSYNCB`` at the
bridge, whose output is the edge clock of both banks and the input of the
one ``CLKDIVF`` that makes ``tx_clk``. Every ``ODDRX2F`` of both banks
therefore takes ``ECLK`` and ``SCLK`` from one buffer and its own divider,
as a single-bank interface does. The routed placement is listed below
(run record "Outbound edge clock across banks 2 and 3").

=====================  =====================================
Cell                   Site
=====================  =====================================
``tx_phy.bridge``      ``X126/Y46/ECLKBRIDGECS0``
``tx_phy.eclk_sync``   ``X126/Y46/BRGECLKSYNC0``
``tx_phy.divider``     ``X126/Y46/CLKDIV0``
edge clock, bank 2     ``X126/Y46/ECLKBUF0``
edge clock, bank 3     ``X126/Y47/ECLKBUF0``
=====================  =====================================

The earlier structure had one ``ECLKSYNCB`` per bank and the bank 3
divider as ``SCLK`` of all lanes. The skew between the two edge clocks,
and between the bank 2 edge clock and ``tx_clk``, could not be bounded
from a routed design, because nextpnr gives every clock network a routed
delay of zero and the Trellis database has no figures for it. One divider
per bank cannot be placed, because nextpnr finds no route from the bank 2
edge clock to a ``CLKDIVF`` site. The bridge removes the second edge clock
source. The skew that remains is that of the two edge clock trees behind
one buffer, which the vendor provides for a bus across the two banks. No
device figure for it was found: the Trellis database and nextpnr carry no
clock network delays, and the vendor's high-speed I/O technical note gives
output figures only for an interface inside one bank. The chapter
"Interface", section "Outbound data against the forwarded clock", carries
it as an assumed term (run record "Outbound bank clocks and routed I/O
paths").

Receive phase search
~~~~~~~~~~~~~~~~~~~~

Each pulse on ``PHASESTEP`` moves ``rx_eclk``, and with it ``rx_clk``,
one eighth of the 1,333 ps VCO period (167 ps) later. Twelve steps are
one bit and 24 steps a full turn of the 4 ns edge clock. After a reset
of the ``rx_clk`` domain or a realign request, ``rx_align`` sweeps 36
steps (a turn and a half). It dwells 32 ``rx_clk`` cycles at each step,
and a step passes when every lane stays locked on one nibble boundary
through the last 16 of them. The passing window is the longest run of
passing steps on which no lane changes its boundary, and the PLL is then
stepped forward, modulo a turn, to the middle step of that window.
``PHASEDIR`` stays low, so the phase only ever moves later.

The same sweep gives each lane's delay. At the first passing step the
aligner takes each lane's position, its nibble boundary and which idle
word it shows, which is the lane's bit delay modulo eight bits. It then
counts the steps until the lane's boundary first changes. Twelve times
the position plus that count is the lane's delay in twelfths of a bit,
modulo 96. Each lane's edge is the first step at which that lane changes
its boundary or fails. A lane that sees every other lane less than 51
twelfths behind it can be the earliest. When two lanes of groups 45 to 51
twelfths apart qualify, the one that sees the others less than 48
twelfths (half the idle period) behind it is taken first, and the other
after a realign that no start word with a good CRC-8 preceded. The choice
is kept through a reset of the gearing and cleared by the device reset
(chapter "Interface", section "Inbound lane skew"). At the middle of the
window the positions are taken again, and each lane is read from a
history of its last four nibbles at the bit offset that lines it up with
the latest lane. The latest lane is read with the latency of a single
word window, so the word latency of ``rx_align`` is unchanged. Eight words
of idle alternation then confirm the alignment.

A search takes 36 to 59 steps of 40 cycles, 12 to 19 µs, and the link-only
testbench ``rx_eye_tb`` measured 13.6 to 20.7 µs, and 26.7 to 32.4 µs
for a search that takes the second choice after a realign. The same testbench
measures the distance from every ``rx_eclk`` edge to the nearest data
transition of every lane and requires it to be within one step of the
best that the lanes' skew allows (run record "Receive phase search and
lane alignment").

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
       the in-flight table, the lane choice of ``rx_align``
   * - TX gearing
     - retrain shown on the TX pair, once the merge has sent no segment
       word for eight ``tx_clk`` cycles, or the TX PLL unlocked after its
       first lock (``tx_clocks_ready`` low)
     - ``tx_phy`` output word and ``ODDRX2F`` (``tx_gear_rst``). While a
       retrain waits for its reset, the merge sees the TX pair as not
       ready, so the segment in flight leaves whole and no other starts.
       An unlock resets at once and cuts the segment in flight, which
       the merge then does not report, and it also steps the loss epoch
       as a retrain request does. The merge
       then waits for 40 idle words in a row (``settle_count``)
     - ``tx_merge`` state and staging buffer, output FIFO pointers
   * - TX domain
     - the TX PLL not yet locked since the device reset (``tx_started``
       low)
     - all of ``tx_clk`` (``tx_rst``): ``tx_merge``, ``tx_flow``, the read
       side of each output FIFO and the report FIFO
     - the write side of each output FIFO
   * - Engine pipeline
     - watchdog expiry after ``WATCHDOG_LIMIT`` cycles without progress,
       or a new loss epoch (``engine_control``)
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
                                    asserted, and sends idle words until 40 in a row have left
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
the RTL (``rtl/top``, ``rtl/link``, ``rtl/ctrl`` and ``rtl/engine``). The
module column names the modules that hold each crossing and, where there
is one, the synchronizer instance.

A level, toggle or Gray code must leave its own clock from a register,
because combinational logic in front of the first synchronizer flop can
glitch and be sampled in its transient state. The first flop of every
``sync_bits`` therefore takes each bit straight from a register of the
source clock, a PLL lock, a pin or a constant, with at most an inverter
between. The asynchronous input of a ``reset_sync`` may be an OR of reset
sources. ``make crossings`` (``scripts/check_crossings.py``) checks these
rules on the elaborated and flattened design, and also that every
synchronizer, clock primitive input, block RAM and held bus between two
clocks belongs to a row of the table and that no other path joins two
clocks.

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
     - ``reset_n``, then the device reset into ``ctrl_rst``
     - ``zstd_offload_top`` (``pin_sync``, held in reset while the
       system PLL is unlocked, then ``ctrl_reset``)
     - level, then asynchronous assert and synchronous release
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
       ``rx_align`` after an ``rx_clk`` register in ``ctrl_link_monitor``,
       ``rx_ready`` from ``rx_dispatch``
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
       ``ctrl_inflight``), ``engine_busy`` (a ``core_clk`` register of
       ``engine_control``)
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
     - ``tx_flow`` (``line_sync``)
     - level
     - none
   * - 24
     - ``rx_clk``
     - RX PLL
     - ``rx_phase_step`` and ``rx_phase_dir`` into ``PHASESTEP`` and
       ``PHASEDIR``
     - ``rx_align`` to ``clocks`` (``rx_pll``)
     - step held for four ``rx_clk`` cycles, direction tied low
     - none
   * - 25
     - ``ctrl_clk``
     - ``core_clk``
     - ``watchdog_limit_toggle`` and the held ``watchdog_limit``
     - ``ctrl_registers`` to ``engine_control`` (``limit_sync``)
     - toggle with held bus
     - 13.3

Crossings 2 and 5, and the second part of crossing 1, are reset
synchronizers of three flops (``reset_sync``),
and crossings 4 and 24 drive clock primitives directly. The RX PLL takes
a step on the falling edge of ``PHASESTEP``, which must be high for at
least 5 ns, so ``rx_align`` holds each step for four ``rx_clk`` cycles
(32 ns) and keeps ``PHASEDIR`` low.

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

Primitive models
----------------

The simulation models in ``sim/ecp5`` were written from the primitive
ports, and their behaviour was then compared with what could be found.
The ECP5 technical notes "ECP5 and ECP5-5G High-Speed I/O Interface" and
"ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and Usage Guide" were searched
for, and only their timing-budget examples were found, not the primitive
descriptions. No model had to be changed.

================  ==========================================  =============================================
Model             Behaviour                                   Source compared
================  ==========================================  =============================================
``EHXPLLL``       ``PHASESEL`` 0 to 2 select ``CLKOS`` to     port comments of a public ECP5 PLL wrapper
                  ``CLKOS3`` and 3 selects ``CLKOP``, a       (hdl4fpga, ULX3S clock module): 45 degree VCO
                  step of an eighth of the VCO period on      step, falling edge applies, 5 ns minimum
                  the falling edge of ``PHASESTEP``,          pulse, ``PHASEDIR`` 0 delays. They agree
                  ``PHASEDIR`` low moves it later
``DELAYF``        128 taps of 25 ps, ``MOVE`` steps,          not found, and the Trellis database has no
                  ``LOADN`` reloads ``DEL_VALUE``             ``DELAYF`` timing. The taps stay at zero and
                                                              the design never moves them
``IDDRX2F``,      a rising ``ALIGNWD`` slips one bit or one   not found. ``ALIGNWD`` is tied low everywhere
``CLKDIVF``       edge clock cycle
``ECLKSYNCB``     ``STOP`` takes effect while the clock is    not found
                  low
``ECLKBRIDGECS``  ``ECSOUT`` follows ``CLK0``, or ``CLK1``    added with the bridge. The selection is not
                  while ``SEL`` is high                       used, both inputs carry the same clock
================  ==========================================  =============================================

Timing checks
-------------

nextpnr ignores false paths, so the crossings cannot be cut in the
constraints. It reports the largest routed delay between each pair of
clocks, and each crossing with a bound is read from that figure of the
full-device timing report, which must stay below the bound in the table.
``make release`` applies this check (``scripts/release_crossings.py``) to
the log of the committed seed. The figure of a pair also covers the
level and toggle synchronizers between the same clocks, which need no
bound, so every crossing has a routed figure.

The figures below are from the whole design at commit 6309606, seed 1
(run records "Whole design at 6309606, four seeds" and "Release checks,
second run"), with the range over seeds 1 to 4. Every bounded crossing
passes on seed 1.

============================  ==========  ===========  =================  ==========
Clock pair                    Crossings   Seed 1 (ns)  Seeds 1 to 4 (ns)  Bound (ns)
============================  ==========  ===========  =================  ==========
``rx_clk`` to ``ctrl_clk``    6, 8, 9     1.74         1.64 to 1.82       8.0
``ctrl_clk`` to ``rx_clk``    2, 5, 7, 9  3.38         3.38 to 4.52       8.0
``rx_clk`` to ``core_clk``    10          1.30         1.09 to 1.30       8.0
``core_clk`` to ``rx_clk``    10, 12      1.62         1.31 to 1.62       8.0
``ctrl_clk`` to ``core_clk``  2, 13, 25   2.86         2.01 to 3.71       13.3
``core_clk`` to ``ctrl_clk``  14, 15      4.78         4.53 to 5.00       13.3
``core_clk`` to ``tx_clk``    17          1.30         1.30 to 1.48       8.0
``tx_clk`` to ``core_clk``    18          1.17         1.17 to 1.84       8.0
``ctrl_clk`` to ``tx_clk``    2, 19, 21   3.87         2.86 to 3.87       8.0
``tx_clk`` to ``ctrl_clk``    20, 21      1.32         1.12 to 1.32       8.0
pins to ``ctrl_clk``          1, 3, 22    12.76        8.35 to 12.76      none
pin to ``tx_clk``             23          4.10         2.01 to 4.37       none
============================  ==========  ===========  =================  ==========

The largest figure into ``ctrl_clk`` from the pins is that of
``flash_miso``, which is not a crossing but a synchronous input of the
flash port, and its budget in the chapter "Interface" takes the figure.
Crossings 4 and 24 drive clock primitives and crossings 11 and 16 are
block RAMs, and nextpnr reports no path for any of them. The crossings
of the whole design were read on commit 6309606. The later changes of
``rx_align``, ``rx_dispatch`` and ``ctrl_registers`` add no crossing and
were not placed and routed as a whole.

Open points
-----------

* The skew between the edge clock trees of banks 2 and 3 behind the
  bridge is not bounded by any figure. nextpnr reports zero delay on every
  clock net, so no routed log can bound it, and the check of the crossing
  delays cannot cover it.
* ``tx_started`` is set once after a device reset, so the ``tx_clk``
  domain reset acts only before the first TX PLL lock, while no frame can
  be in flight. The TX PLL unlock as a link loss is simulated through a
  reference phase step that only the TX PLL model does not tolerate
  (chapter "Link and engine formats", section "Resets"). How long the
  real TX PLL stays unlocked after such a step, and whether the system
  PLL then keeps its lock, has not been measured.
* nextpnr gives one figure per pair of clocks, the largest, so a crossing
  whose own path is short is only known to be below the pair's figure.
