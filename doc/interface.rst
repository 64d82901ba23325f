Interface
=========

This chapter gives what is seen at the device's ports and registers. The
link word formats, segment format, statuses and flow-control states are
in the chapter "Link and engine formats".

Top-level ports
---------------

The top module is ``zstd_offload_top``. A differential pair is one port
in the RTL, placed on the true pin of the pair, and the complement pin
follows from the I/O standard. Pins, banks and the reason for each choice
are in the chapter "Pin and bank plan".

==================  =====  ==========  ==========  ==============================================
Port                Dir    Standard    Clock       Use
==================  =====  ==========  ==========  ==============================================
``ref_clk``         in     LVCMOS33    own         100 MHz board reference
``reset_n``         in     LVCMOS33    async       device reset, low active
``rx_fwd_clk``      in     LVDS        own         250 MHz forwarded clock of the inbound link
``rx_data[7:0]``    in     LVDS        rx_fwd_clk  inbound lanes, DDR
``rx_flow``         out    LVDS        ctrl_clk    inbound flow control (ready, pause, retrain)
``tx_fwd_clk``      out    LVDS        tx_eclk     250 MHz forwarded clock of the outbound link
``tx_data[15:0]``   out    LVDS        tx_eclk     outbound lanes, DDR
``tx_flow``         in     LVDS        async       outbound flow control from the controller
``spi_sck``         in     LVCMOS33    async       register port clock, up to 10 MHz
``spi_cs_n``        in     LVCMOS33    async       register port select
``spi_mosi``        in     LVCMOS33    spi_sck     register port data in
``spi_miso``        out    LVCMOS33    spi_sck     register port data out
``flash_cs_n``      out    LVCMOS33    ctrl_clk    configuration flash select
``flash_mosi``      out    LVCMOS33    ctrl_clk    configuration flash data in
``flash_miso``      in     LVCMOS33    ctrl_clk    configuration flash data out
==================  =====  ==========  ==========  ==============================================

The configuration flash clock leaves through the ``USRMCLK`` primitive
and has no port.

Register port
-------------

The SPI register port is a slave in mode 0 (data sampled on the rising
edge of ``spi_sck``, changed on the falling edge), most significant bit
first. ``spi_sck`` runs at most at 10 MHz, because the pins are sampled by
two flops in ``ctrl_clk`` (50 MHz). ``spi_cs_n`` must stay high for at
least 200 ns between two accesses.

A write is 40 bits: a command byte with bit 7 low and the register word
address in bits 6 to 0, then 32 data bits. A read is 48 bits: a command
byte with bit 7 high and the address, 8 turnaround bits whose values are
ignored, then 32 data bits driven on ``spi_miso``. ``spi_miso`` is
driven low outside the data bits of a read. An access with fewer bits
than its length is ignored. Bits beyond its length are ignored.

Registers
---------

All registers are 32 bits. Unused bits read zero and writes to them are
ignored. A read of an unused address returns zero.

=======  ====================  ======  ============  =================================================
Address  Name                  Access  Reset         Fields
=======  ====================  ======  ============  =================================================
0x00     ``ID``                RO      0x5A535444    identity, ``ZSTD`` in ASCII
0x01     ``VERSION``           RO      0x00010000    [31:16] major, [15:0] minor
0x02     ``STATUS``            RO      see below     link and engine state
0x03     ``CONTROL``           RW      0x00000000    [0] retrain request, [1] counter snapshot,
                                                     both self-clearing
0x04     ``OPEN_TAGS_LOW``     RO      0x00000000    tags 0 to 31 accepted and not yet ended
0x05     ``OPEN_TAGS_HIGH``    RO      0x00000000    tags 32 to 63
0x08     ``FRAMES_IN``         RO      0             snapshot: transfers accepted
0x09     ``FRAMES_GOOD``       RO      0             snapshot: frames ended ``GOOD``
0x0A     ``FRAMES_UNCHECKED``  RO      0             snapshot: frames ended ``UNCHECKED``
0x0B     ``FRAMES_ERROR``      RO      0             snapshot: frames ended with an error status
0x0C     ``LINK_LOSSES``       RO      0             snapshot: link losses
0x0D     ``CRC_ERRORS``        RO      0             snapshot: transfers with a CRC-32 mismatch
0x0E     ``WATCHDOGS``         RO      0             snapshot: watchdog expiries
0x10     ``ERROR_LOG_COUNT``   RO      0             [4:0] entries held (0 to 16)
0x11     ``ERROR_LOG_POP``     RO      0             oldest entry, removed by the read: [31] valid,
                                                     [21:16] tag, [11:8] status, [1:0] engine
=======  ====================  ======  ============  =================================================


``STATUS`` fields: [0] RX PLL locked, [1] receiver aligned, [2] accepting
transfers, [4:3] TX pair state (0 pause, 1 ready, 2 retrain), [5] loss
flush in progress, [8:6] engine busy, one bit per engine, [11:9] loss
epoch, [12] TX PLL locked, [13] system PLL locked.

Counters are 32 bits and wrap. A write of 1 to ``CONTROL`` bit 1 copies
every counter into its snapshot register in one ``ctrl_clk`` cycle. An
event counted in that same cycle is in the counter but not in the
snapshot, and appears in the next snapshot. Reads return the snapshot
and never a value torn between two increments.

The error log holds the 16 newest frames that ended with an error
status. When it is full, a new entry replaces the oldest one.
