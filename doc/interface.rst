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
``reboot_n``        out    LVCMOS33    ctrl_clk    reboot request, open drain, wired to ``PROGRAMN``
==================  =====  ==========  ==========  ==============================================

The configuration flash clock leaves through the ``USRMCLK`` primitive
and has no port.

Register port
-------------

The SPI register port is a slave in mode 0, most significant bit first.
The controller changes ``spi_mosi`` on the falling edge of ``spi_sck`` and
samples ``spi_miso`` on the rising edge. The device samples its pins with
two flops in ``ctrl_clk`` (50 MHz), so it changes ``spi_miso`` some time
after each rising edge and not on the falling edge. ``spi_sck`` runs at
most at 10 MHz. The pin timing is in "SPI register port" under "Timing
budgets". ``spi_cs_n`` must stay high for at least 200 ns between two
accesses.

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
0x01     ``VERSION``           RO      0x00010000    [31:16] major, [15] golden image, [14:0] minor
0x02     ``STATUS``            RO      see below     link and engine state
0x03     ``CONTROL``           RW      0x00000000    [0] retrain request, [1] counter snapshot,
                                                     both self-clearing
0x04     ``OPEN_TAGS_LOW``     RO      0x00000000    tags 0 to 31 accepted and not yet ended
0x05     ``OPEN_TAGS_HIGH``    RO      0x00000000    tags 32 to 63
0x06     ``WATCHDOG_LIMIT``    RW      0x00010000    [16:0] engine watchdog limit in ``core_clk`` cycles,
                                                     at least 0x00008000
0x08     ``FRAMES_IN``         RO      0             snapshot: transfers whose tag is entered, those
                                                     that end ``OVERSIZE``, ``NO_ROOM`` or
                                                     ``LINK_CRC`` included
0x09     ``FRAMES_GOOD``       RO      0             snapshot: frames ended ``GOOD``
0x0A     ``FRAMES_UNCHECKED``  RO      0             snapshot: frames ended ``UNCHECKED``
0x0B     ``FRAMES_ERROR``      RO      0             snapshot: frames ended with an error status
0x0C     ``LINK_LOSSES``       RO      0             snapshot: link losses
0x0D     ``CRC_ERRORS``        RO      0             snapshot: transfers with a CRC-32 mismatch
0x0E     ``WATCHDOGS``         RO      0             snapshot: watchdog expiries
0x10     ``ERROR_LOG_COUNT``   RO      0             [4:0] entries held (0 to 16)
0x11     ``ERROR_LOG_POP``     RO      0             oldest entry, removed by the read: [31] valid,
                                                     [21:16] tag, [11:8] status, [1:0] engine
0x18     ``FLASH_ADDRESS``     RW      0x00000000    [23:0] flash byte address of the next command
0x19     ``FLASH_DATA``        RW      0             page buffer word at the buffer pointer, [31:24]
                                                     at the lowest address
0x1A     ``FLASH_COMMAND``     WO      0             [3:0] command, [14:8] word count
0x1B     ``FLASH_STATUS``      RO      0x00000000    [0] busy, [1] write in progress and [2] write
                                                     enable latch (bits 0 and 1 of the status byte
                                                     last read), [3] refused, [4] poll timed out,
                                                     [5] write ignored, [15:8] flash status byte,
                                                     [21:16] buffer pointer
0x1C     ``FLASH_ID``          RO      0x00000000    [23:0] identification bytes of the last read ID
0x1D     ``FLASH_REFUSED``     RO      0             program and erase commands refused, wraps
0x1E     ``FLASH_REBOOT``      WO      0             0x424F4F54 requests a reboot
=======  ====================  ======  ============  =================================================


=======  ==============================================================
Bits     ``STATUS`` field
=======  ==============================================================
[0]      RX PLL locked
[1]      receiver aligned, which keeps its last value while ``rx_clk``
         is absent
[2]      accepting transfers
[4:3]    TX pair state (0 pause, 1 ready, 2 retrain)
[5]      loss flush in progress
[8:6]    engine busy, one bit per engine
[11:9]   loss epoch, Gray coded
[12]     TX PLL locked
[13]     system PLL locked
=======  ==============================================================

Counters are 32 bits and wrap. A write of 1 to ``CONTROL`` bit 1 copies
every counter into its snapshot register in one ``ctrl_clk`` cycle. An
event counted in that same cycle is in the counter but not in the
snapshot, and appears in the next snapshot. Reads return the snapshot
and never a value torn between two increments.

The error log holds the 16 newest frames that ended with an error
status and refused flash commands. When it is full, a new entry replaces
the oldest one. Frames that end ``LINK_LOST`` are counted in
``FRAMES_ERROR`` and logged with status 10. A transfer discarded while
``accept`` is low is counted in neither ``FRAMES_IN`` nor
``FRAMES_ERROR``.

A write to ``WATCHDOG_LIMIT`` takes effect in every engine within 100 ns.
A frame that makes no progress for that many ``core_clk`` cycles while
its output has room ends with ``WATCHDOG`` (chapter "Link and engine
formats", section "Resets"). A write of a value below 32,768 (437 µs)
stores 32,768, and the register reads back the value stored. The chapter
"Specification", section "Watchdog limit", derives this minimum from the
longest frame that the controller may send, so no valid frame can end
with ``WATCHDOG`` at any limit that the register holds. Writes to this
register must be at least 200 ns apart, which any two SPI accesses are.

The golden image reads ``VERSION`` 0x00018000, and every other register
behaves as in the update image.

Configuration flash
-------------------

The configuration flash is a SPI NOR flash of 128 Mbit on the
configuration pins of bank 8. ``ctrl_flash`` drives it in SPI mode 0 at
12.5 MHz, with the clock on the configuration clock pin through
``USRMCLK``, and takes its commands from the flash registers. The flash
holds an update region and a golden region, and the chapter
"Specification", section "Configuration flash", gives the reasons for
this layout.

==============  ======================  =============================================
Region          Addresses               Contents
==============  ======================  =============================================
update          0x000000 to 0x1FFFFF    update image, loaded at power-up
golden          0x200000 to 0xFFFFFF    golden image at 0x200000, jump table at
                                        0xFFFF00
==============  ======================  =============================================

A command is written to ``FLASH_COMMAND`` and runs while ``FLASH_STATUS``
bit 0 (busy) is set. Program and erase send the write enable first and
poll the flash status after the command until its write-in-progress bit
clears, so busy covers the whole operation.

====  ==================  ==========================  ================================================
Code  Command             Flash commands              Result
====  ==================  ==========================  ================================================
1     read ID             0x9F                        ``FLASH_ID`` holds the three bytes returned
2     read                0x03 and address            word count words into the page buffer,
                                                      ``FLASH_ADDRESS`` advanced by four bytes a word
3     read status         0x05                        ``FLASH_STATUS`` [15:8] holds the status byte
4     page program        0x06, 0x02 and address,     word count words from the page buffer,
                          then 0x05 until idle        ``FLASH_ADDRESS`` advanced by four bytes a word
5     sector erase        0x06, 0xD8 and address,     the 64 KB sector that holds ``FLASH_ADDRESS``
                          then 0x05 until idle        is erased
====  ==================  ==========================  ================================================

Any other code is ignored. The word count is 1 to 64, and 0 or a count
above 64 gives 64. The page buffer holds 64 words. A write of
``FLASH_ADDRESS`` sets the buffer pointer to word 0, every write of
``FLASH_DATA`` stores a word at the pointer and every read of
``FLASH_DATA`` that runs its full 48 bits returns the word at the
pointer, and both advance the pointer by one. The pointer returns to
word 0 when a read or program command ends. A page program must stay
inside one 256-byte page, because the flash wraps the address inside the
page.

Writes to ``FLASH_ADDRESS``, ``FLASH_DATA``, ``FLASH_COMMAND`` and
``FLASH_REBOOT`` while busy is set are ignored and set bit 5 of
``FLASH_STATUS``, and a read of ``FLASH_DATA`` while busy is set returns
no defined word and leaves the pointer. The next command that is taken
or refused clears bits 3 to 5. If the write-in-progress bit does not
clear within 2\ :sup:`28` ``ctrl_clk`` cycles (5.4 s), the poll stops and
bit 4 is set.

A reset of ``ctrl_clk`` raises ``flash_cs_n`` at once and ends the
command in flight. The flash completes a program or erase that it has
already taken, so the controller leaves every reset with a status poll,
and busy stays set until the flash is idle. A write to the flash
registers is therefore ignored until busy has cleared after a reset.

A page program or sector erase whose ``FLASH_ADDRESS`` is 0x200000 or
above is refused. Nothing is sent to the flash, ``FLASH_REFUSED`` is
incremented, ``FLASH_STATUS`` bit 3 is set and an entry is written to the
error log. The bound is fixed in the RTL and no register changes it.
Because 0x200000 is a multiple of both the page and the sector size, a
command that is taken never reaches the golden region. Reads and the
read ID are not restricted.

==========  ==============================================================
Field       Error log entry of a refused command
==========  ==============================================================
[31]        1
[21:16]     code of the refused command (4 page program, 5 sector erase)
[11:8]      0xF (``REFUSED``), which no frame status uses
[1:0]       3, which no engine uses
==========  ==============================================================

A refused command is not counted in ``FRAMES_ERROR``. The entry waits one
cycle when a frame enters the log in the same ``ctrl_clk`` cycle.

A write of 0x424F4F54 (``BOOT`` in ASCII) to ``FLASH_REBOOT`` polls the
flash status until the write-in-progress bit clears and then drives
``reboot_n`` low for 63 ``ctrl_clk`` cycles (1.26 µs). Any other value is
ignored. The board connects ``reboot_n`` to ``PROGRAMN``, so the device
starts to load an image as soon as the pin falls. It loads the image at
the next address of the image that runs, which is the golden image when
the update image runs and the update image when the golden image runs.

An update is written as follows.

1. Erase the 32 sectors from 0x000000 to 0x1F0000.
2. Program the 8,192 pages of the update region from bytes 0x000000 to
   0x1FFFFF of the flash image (``make flash-image``), 64 words a page.
3. Read the region back and compare it with the flash image.
4. Request a reboot. If ``VERSION`` then reads the golden image, request
   a second reboot, which loads the new update image.
5. Read ``VERSION``. If it still reads the golden image, the update image
   failed its check at load and the golden image was loaded instead.

Controller rules
----------------

The controller assigns the tags. It holds a tag open from the start word
of its transfer until the last segment of that tag arrives, and the
device answers every transfer that it has seen start with exactly one
last segment.

Tags and transfers
~~~~~~~~~~~~~~~~~~

A transfer carries a tag from 0 to 63, and the controller never starts a
transfer with a tag that it holds open. The device does not check this.
Two frames under one tag can be decoded in two engines, and their
segments can then interleave on the outbound link.

The controller starts a transfer only on a ready sample of the RX pair,
that is while the pair has been high for 320 ns without a transition. It
sends every transfer to its CRC word without a break, even when the pair
falls during the transfer, and leaves at least one idle word before the
next start word. The start word brings ready down before the controller
can decide on another transfer, because the ready round trip is shorter
than the shortest transfer (see "Ready round trip" under "Timing
budgets"), so a transfer started on a ready sample always finds room.

Outbound flow control
~~~~~~~~~~~~~~~~~~~~~

The controller shows ready on the TX pair while it can take segments and
pause when it cannot. The device starts no segment while it sees pause,
but a segment that has started is sent whole, so after it shows pause
the controller must still take the words derived in "Outbound pause"
under "Timing budgets". Retrain on the TX pair is a link loss.

Refused segments
~~~~~~~~~~~~~~~~

The controller checks the CRC word of every segment and refuses a
segment that fails. The device sends the complement of a segment's
CRC-32 when a word of the segment failed its output check between the
content checksum and the CRC (chapter "Specification", section "Output
FIFO"), so content that failed the check never leaves under a CRC that
passes. A CRC word equal to that complement marks a refusal by the
device, and any other mismatch is a fault of the link.

A refused segment fails its frame, whatever status the last segment
carries, and the controller discards the frame's content. The tag stays
open until the frame's last segment arrives and closes then. The device
counts such a frame in ``FRAMES_ERROR``, not in ``FRAMES_GOOD``, and
writes an error log entry for it with status ``PARITY``. The header of a
refused segment can itself be the damaged word, so the controller uses
its tag, index and last flag only when they name the next segment of an
open frame. Otherwise it requests a retrain (``CONTROL`` bit 0), after
which every open tag ends with ``LINK_LOST``.

Link loss
~~~~~~~~~

After every link loss the device sends one ``LINK_LOST`` last segment
(length 0, first and last set, index 0) for each tag from 0 to 63, in
tag order, while the TX pair shows ready, and only then shows ready on
the RX pair again. The controller handles these segments as follows.

1. A ``LINK_LOST`` segment for a tag that the controller does not hold
   open is ignored.
2. A ``LINK_LOST`` segment for an open tag closes it, also while the
   transfer of that tag is still being sent. The controller still sends
   the rest of that transfer, and the device discards it.
3. No other segment of a frame arrives after its ``LINK_LOST`` segment.
   A tag closed this way can be used again for a new transfer.

The controller must finish handling a segment within the time given in
"Flush before ready" under "Timing budgets". Otherwise it can see ready
again and reuse a tag whose ``LINK_LOST`` segment it has not yet taken.

After a TX PLL unlock the outbound forwarded clock stops and then
restarts. The device then sends at least 40 idle words (320 ns) before
any segment, and the words before them can be the rest of a cut
segment, which the controller discards while it aligns.

Length tables of one code
~~~~~~~~~~~~~~~~~~~~~~~~~

When every sequence of a block has the same literal length code, the
controller's encoder codes the literal length table in RLE mode, and
likewise the match length table, as libzstd does. A two-sequence decode
can pair a sequence only when its length states read no bits, so a block
of minimum-length matches (every literal length code 0 and every match
length code 0) can pair only in this form. The FSE decoder as built does
not pair sequences (chapter "Specification", section "Pair path"), and
the section "Rates and latency" of that chapter gives the rates of both
forms.

Blocks with new tables
~~~~~~~~~~~~~~~~~~~~~~

The header stage builds the Huffman and FSE tables of a block while the
decode stage works on earlier blocks. Each decoder holds two table sets,
so a block's new tables are written only after the decoders have started
the previous table-building block, and the Huffman decoder fills a new
table for up to 531 cycles before it takes the block. A frame whose
blocks build tables is therefore paced by this hand-over as well as by
the header stage, and where the table-building blocks lie matters as
much as how many there are.

The controller's encoder must keep every frame within the bound of the
chapter "Specification", section "Latency", computed with the header
stage at its budget of 1,700 cycles for each table-building block and
each block's decode at a third of its content size in cycles. For a
16 KB frame of eight 2 KB blocks, numbered from 0, this allows:

* one table-building block anywhere;
* two anywhere except blocks 0 and 1 together;
* three anywhere except blocks 0 and 1 together, blocks 0, 2 and 3, and
  blocks 1, 2 and 3;
* four only with block 7 among them, and the other three neither blocks 0
  and 1 together nor blocks 0, 2 and 3, blocks 1, 2 and 3 or blocks 0, 5
  and 6;
* never five or more.

A block counts when the header stage writes any table for it, which
includes predefined and RLE sequence tables. Blocks that only repeat
earlier tables (repeat mode and treeless literals), and blocks with raw
or RLE literals and no sequences, do not count. The limit rests on the
budget of the header stage and not on a measured worst case.

Requests that meet
------------------

The table gives, for every place where two requests can meet on one
register, tag, buffer or port, what the device does, or that the order
is free. Each row was checked against the RTL named in it. The last
column names the scenario of the top-level testbench (or the link-only
testbench) that drives the case, or says that none does.

.. list-table::
   :header-rows: 1
   :widths: 22 46 14 18

   * - Requests
     - Outcome
     - RTL
     - Covered by
   * - ``STATUS`` read while an engine starts or ends a frame, or a PLL
       changes lock
     - Each bit is a level that passes two ``ctrl_clk`` flops, and the
       word is taken at the command byte. A change shows in a later read.
       The bits of one read need not come from the same cycle.
     - ``ctrl_registers``
     - none (``registers`` reads ``STATUS`` at idle only)
   * - Counter snapshot (``CONTROL`` bit 1) in the cycle of a counted
       event
     - The event is in the counter and appears in the next snapshot. A
       snapshot never holds a value torn between two increments.
     - ``ctrl_inflight``
     - none for the same cycle (``counters`` snapshots after traffic)
   * - ``ERROR_LOG_POP`` read while a new entry arrives
     - The read returns the oldest entry as it stood at the command byte
       and removes it at the 48th bit only if it is still the oldest.
       When the log is full, the new entry replaces the oldest, which is
       then gone whether or not the read completes.
     - ``ctrl_registers``, ``ctrl_inflight``
     - none (``counters`` reads the log after traffic)
   * - A refused flash command and a frame error in the same cycle
     - The frame's entry is written first and the refusal one cycle later.
     - ``ctrl_inflight``
     - none
   * - Program or erase against the golden guard
     - The guard compares ``FLASH_ADDRESS`` when the command is written.
       At 0x200000 or above the command is refused and nothing reaches the
       flash. ``FLASH_ADDRESS`` cannot change during a command, because
       writes while busy is set are ignored, and a page program wraps
       inside its page, so no command that is taken reaches the golden
       region.
     - ``ctrl_flash``
     - ``flash`` (erase at 0x200000, program at 0xFFFF00, program at
       0x1FFFFC taken)
   * - Flash register write or ``FLASH_REBOOT`` while a command runs
     - Ignored, and ``FLASH_STATUS`` bit 5 is set.
     - ``ctrl_flash``
     - ``flash``
   * - Device reset during a flash program or erase
     - ``flash_cs_n`` rises at once. Busy stays set until the flash
       reports itself idle.
     - ``ctrl_flash``
     - ``flash``
   * - ``WATCHDOG_LIMIT`` write while a frame decodes
     - Each engine takes the new limit within four ``core_clk`` cycles and
       compares it with the count already running, which is not
       restarted. The stored limit is at least 32,768, above the active
       time of any valid frame, so no valid frame ends ``WATCHDOG``. A
       frame that the watchdog has already ended keeps the reset limit of
       65,536 until its last segment is formed.
     - ``ctrl_registers``, ``engine_control``
     - ``registers`` (writes of 0 to 0x1FFFF, one of them while two
       frames decode), ``watchdog`` (limits below the minimum through a
       testbench force)
   * - Retrain request (``CONTROL`` bit 0) while a frame is being sent or
       a flush runs
     - A loss like any other. The epoch steps again and the flush starts
       over from tag 0, so every open tag still gets exactly one last
       segment.
     - ``ctrl_link_monitor``, ``tx_merge``
     - ``retrain`` (request during a frame), ``flush_races`` (second loss
       during a flush, from the TX pair)
   * - Flush against a frame in output
     - The merge finishes the segment it is sending, discards every
       segment of an older epoch that has not started, and then sends the
       ``LINK_LOST`` segments. A frame whose last segment left before the
       loss is closed at the controller, which ignores its ``LINK_LOST``
       segment.
     - ``tx_merge``
     - ``retrain`` (at a segment boundary and inside a segment),
       ``flush_races`` (committed segment unsent at the loss),
       ``tx_unlock``
   * - Start word against a loss (``accept`` cleared)
     - A transfer that starts while ``accept`` is low is discarded. Its
       tag is open at the controller, and the flush is released only
       340 ns after the dispatcher has taken the cleared ``accept``, so
       the tag gets its ``LINK_LOST`` segment after its start word.
     - ``rx_dispatch``, ``ctrl_link_monitor``
     - ``flush_races`` (starts 0 to 8 ``rx_clk`` cycles after the loss
       and inside the round trip)
   * - Start word on a tag that the in-flight table still holds open from
       an older epoch (reused right after a flush)
     - The older frame ends ``LINK_LOST`` in the same cycle, is counted in
       ``FRAMES_ERROR`` and logged, and the new frame is opened.
     - ``ctrl_inflight``
     - ``flush_reuse``
   * - Start word with no free descriptor slot, or with a transfer event
       still waiting
     - Refused through the alignment-loss path. The refusal leaves
       ``rx_dispatch`` and enters ``rx_align`` through registers, two
       ``rx_clk`` cycles later than an unregistered path. Ready is low in
       both cases, so a controller that keeps the ready rule never meets
       it.
     - ``rx_dispatch``, ``rx_align``
     - none
   * - Start word right after the descriptor push that fills an engine's
       queue
     - The engine of the transfer before counts as full from that
       transfer's start word until its full flag shows the push (chapter
       "Specification", section "Links"), so the new transfer goes to
       another engine. With no other engine free, ready is low and the
       start is refused. No descriptor meets a full queue.
     - ``rx_dispatch``, ``zstd_offload_top``
     - ``queue_full`` (one, three and seven idle words after the push)
   * - Start and end events of one transfer
     - The start event is written to the event queue first, and neither
       is ever dropped (chapter "Specification", section "Links").
     - ``rx_dispatch``
     - ``counters`` (24 minimum transfers back to back), ``threshold``
   * - Pages handed back while the dispatcher allocates
     - The free view lags the page toggles by five ``rx_clk`` cycles, so a
       page handed back is offered a little later. It is never offered
       twice, because only the dispatcher takes pages.
     - ``rx_dispatch``
     - ``page_return``
   * - Two transfers under one tag
     - Not checked by the device. Their frames can be decoded in two
       engines and their segments interleave (see "Tags and transfers").
     - ``rx_dispatch``
     - none
   * - Segments of frames in different engines
     - The merge takes whole segments from the three output FIFOs in
       round-robin order. The segments of one frame keep their order, and
       the order between frames, including that of their last segments,
       is free.
     - ``tx_merge``
     - every scenario with more than one frame in flight
   * - A reset of the receiver's gearing (RX PLL unlock, clock absent or
       retrain request) during a transfer
     - A loss. The transfer in reception is dropped, its pages are
       handed back, and every open frame ends ``LINK_LOST``. The lane
       choice of ``rx_align`` is kept.
     - ``rx_phy``, ``rx_dispatch``, ``rx_align``
     - ``clock_loss`` (clock stopped in mid-transfer), ``reset_alone``
   * - Outbound gearing reset during a segment
     - Retrain on the TX pair: the segment is sent whole. TX PLL unlock:
       the segment is cut. ``tx_clk`` stops inside it, and when the clock
       returns the merge sends the rest, but the words sent while
       ``tx_gear_rst`` is still asserted never reach the lanes. 40 idle
       words follow before anything else. The merge takes a segment as
       sent only if ``tx_gear_rst`` is low on every ``tx_clk`` edge from
       the one after its header leaves the merge to the third after its
       CRC word leaves. The last two bits of that word on each lane leave
       in the half cycle after that edge, and an unlock in that half
       cycle cuts them while the frame is counted and logged with its own
       status; the flush then ends it ``LINK_LOST`` at the controller. A
       cut segment is never reported, so a frame whose last segment was cut
       stays open until the flush of the unlock's loss ends it
       ``LINK_LOST``, counted in ``FRAMES_ERROR`` and logged with status
       10. The end report of a whole last segment is written on the
       fourth edge after its CRC word leaves the merge.
     - ``zstd_offload_top``, ``tx_merge``, ``tx_phy``
     - ``tx_retrain`` (retrain with more than 100 words of a middle or
       last segment to go, the segment checked at the pins, then the
       counters and error log against the controller's endings),
       ``tx_unlock``, ``tx_unlock_last`` (unlock with more than 60 words
       of a last segment to go, then the counters and error log), and
       ``tx_merge_tb`` (``tx_gear_rst`` at every edge around a last
       segment, with the report edge)
   * - Engine pipeline reset while segments of the engine wait for the
       merge
     - Committed segments stay in the output FIFO and leave in order. The
       open segment is dropped, and the frame ends with an empty
       ``WATCHDOG`` segment whose index follows the segments sent.
     - ``engine_control``, ``segmenter``
     - ``watchdog``
   * - TX domain reset while frames decode
     - Frames wait in the output FIFOs, whose write side is not reset, and
       leave once ``tx_clk`` runs.
     - ``zstd_offload_top``, ``out_fifo``
     - ``reset_alone``
   * - Device reset during an SPI access
     - The slave runs through the reset. A read begun as ``reset_n`` rises
       is received whole. A write whose last bit the slave shifts in, 40 to
       60 ns after the 40th rising edge at the pin, while the ``ctrl_clk``
       domain is in reset is ignored.
     - ``ctrl_spi``, ``ctrl_registers``
     - ``reset_alone`` (read), none for the write
   * - Device reset in mid-traffic
     - Every frame is lost without a segment, and the controller treats
       every open tag as ended.
     - every domain
     - ``resets``

Timing budgets
--------------

Each budget starts from the time or window that the interface allows and
subtracts every term that uses it up. A term marked "assumed" is a figure
of the controller, the board or the device that has not been measured or
read from device data in this project, and it must be replaced by the
controller's design, the board layout or the device data sheet. A term
marked "Trellis" is read from the timing database of Project Trellis for
speed grade 7, as listed in "Device figures". A term marked "RTL" is
counted from the registers of the design at commit 27e6575, except the
terms of ``rx_align`` and ``rx_dispatch``, which are from commit 4bdc6f2,
and "LPF" names
``constraints/zstd_offload.lpf``.

Device figures
~~~~~~~~~~~~~~

The Trellis database holds cell and buffer delays of the I/O logic, which
it gives as minimum, typical and maximum. It has no figures for the PLLs,
the primary and edge clock networks or ``DELAYF``, and nextpnr, which
uses it, reports zero delay on every clock net, so those figures are
assumed. The database was read from the installed prjtrellis (file
``timing/speed_7/cells.json`` of its ECP5 database), run record
"Device I/O figures from the Trellis database".

=============================================  =============  ========================================
Figure                                         ps             Source
=============================================  =============  ========================================
``IDDRX2F`` setup, ``DI`` to ``ECLK``          365            Trellis, ``IOLOGIC`` mode ``IDDRX2F``
``IDDRX2F`` hold, ``DI`` to ``ECLK``           55             Trellis, ``IOLOGIC`` mode ``IDDRX2F``
``IDDRX2F`` clock to ``RXDATA``                403            Trellis, ``IOLOGIC`` mode ``IDDRX2F``
``ODDRX2F`` ``ECLK`` to output                 1131 to 1141   Trellis, ``IOLOGIC`` mode ``ODDRX2F``
``ODDRX2F`` data setup to ``SCLK``             103            Trellis, ``IOLOGIC`` mode ``ODDRX2F``
LVDS input buffer, pad to fabric               465 to 467     Trellis, ``PIO`` type ``LVDS``
LVDS output buffer, fabric to pad              1011 to 1013   Trellis, ``PIO`` type ``LVDS``
LVCMOS33 input buffer                          956 to 1055    Trellis, ``PIO`` type ``LVCMOS33``
LVCMOS33 output buffer                         1903 to 2433   Trellis, ``PIO`` type ``LVCMOS33``
RX PLL phase step, an eighth of the VCO        167            RTL (VCO 750 MHz)
RX PLL output jitter, peak to peak             150            assumed
RX PLL phase drift after the search            100 a side     assumed
edge clock skew between banks 2 and 3          100 a side     assumed, no device figure found, both
                                                              banks on one bridged edge clock
edge clock tree within a bank, pin to pin      150 a side     assumed
edge clock duty-cycle distortion               100            assumed
``DELAYF`` delay                               none           not in the database, taps held at zero
=============================================  =============  ========================================

Other budgets below that take a buffer delay together with an unmeasured
route keep the whole term marked assumed, with the buffer figure from
this table inside it.

Inbound data against the forwarded clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The controller sends each inbound lane edge aligned with the 250 MHz
forwarded clock. ``rx_align`` sweeps the RX PLL phase and samples in the
middle of the window in which every lane holds its bit (chapter "Clock and
reset plan", section "Receive phase search"). Static offsets, such as the
clock insertion delay, the PLL's static phase error and a common delay of
all lanes, therefore move the window but do not narrow it, and only the
terms below do.

=========================================================================  ====  ====================
Term                                                                       ps    Source
=========================================================================  ====  ====================
unit interval at 500 Mb/s                                                  2000  LPF (``rx_fwd_clk``)
controller clock-to-data skew at its pins, 150 ps each side                -300  assumed
controller data jitter that the RX PLL does not track                      -100  assumed
board skew between lanes below one bit, 50 ps each side                    -100  assumed
LVDS input buffers of two lanes, 465 to 467 ps                             -2    Trellis
``IDDRX2F`` setup and hold, 365 and 55 ps                                  -420  Trellis
search resolution, one phase step                                          -167  RTL (``rx_align``)
RX PLL output jitter, peak to peak                                         -150  assumed
RX PLL phase drift after the search, 100 ps each side                      -200  assumed
margin                                                                     561
=========================================================================  ====  ====================

The search places the sampling point within one step of the middle of the
measured window, which the testbench ``rx_eye_tb`` checks on every lane
pattern it aligns (run records "Receive phase search and lane alignment"
and "Lane skew across the whole budget"). The phase is searched again
only after a reset of the receiver's gearing or a realign, so any drift
after the search must stay within the margin.

Inbound lane skew
~~~~~~~~~~~~~~~~~

``rx_align`` measures each lane's delay during the phase sweep in steps
of a twelfth of a bit (167 ps), modulo the eight-bit period of the idle
alternation. A lane that sees every other lane less than 51 steps behind
it can be the earliest, and every lane is then read with the delay that
lines it up with the latest lane. Lane delays that span at most 50 steps
(8,333 ps) are aligned wherever lane 0 lies among them. A span of 51
steps (8,500 ps) or more is never aligned correctly, and in between the
step quantization decides.

===========================================================  =====  ========================
Term                                                         ps     Source
===========================================================  =====  ========================
aligner reach, 50 phase steps                                8333   RTL (``rx_align``)
board lane skew, the one-word budget                         -8000  chapter "Link and engine
                                                                    formats"
controller lane skew, 150 ps each side                       -300   assumed
margin                                                       33
===========================================================  =====  ========================

The idle pattern repeats every eight bits (16 ns), so lanes in two
groups that lie s apart look the same as groups 16 ns - s apart the
other way. Two lanes then qualify as the earliest, which happens only
for two groups 45 to 51 steps (7.5 to 8.5 ns) apart. The aligner first
takes the lane that sees every other lane less than half the period
(8 ns) behind it. If that choice is wrong, the first start word fails its
CRC-8, the framer reports a framing error and the link is lost and
retrained (chapter "Link and engine formats", section "Loss, epoch and
flush"), and the next search takes the other lane. A choice after which a
start word with a good CRC-8 has been seen is kept through later
realigns, and every choice is kept through a reset of the receiver's
gearing, because the board skew does not change. Only a device reset
clears it. On a board whose lanes form two groups 8.0 to 8.5 ns apart,
the first transfer after a device reset can therefore end
``LINK_LOST``, and every later one is received.

The testbench ``rx_eye_tb`` aligns lanes spread over 0 to 7 ns and over
8,300 ps with lane 0 earliest and with lane 0 latest, and two groups
8,300 ps apart either way, which take the second choice after one
realign. Spreads of 8,700 ps are refused in all three forms (run record
"Lane skew across the whole budget"). The ``skew`` scenario of the
top-level testbench sends frames with lanes 0 to 3 bits behind lane 0,
then with lane 0 latest and the others up to 7.5 ns ahead, then with two
groups of lanes 7.5 ns apart and every lane 700 ps behind the clock, and
last with lanes spread over the whole 8,300 ps. The ``lane_groups``
scenario puts lane 0 7,970 to 7,990 ps behind the other lanes, and as far
ahead of them, on six drawn settings from a device reset. Only the first
transfer after the reset may end ``LINK_LOST``, and a bad start word after
good ones keeps the choice.

Outbound data against the forwarded clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tx_phy`` sends the sixteen lanes and the forwarded clock through
``ODDRX2F`` cells at 500 Mb/s. The clock cell sends 1, 0, 1, 0 in each
word, so the forwarded clock is edge aligned with the data, and the
controller must sample a quarter period (1,000 ps) after each clock edge,
as the device does inbound. Lanes 0 to 6 are in bank 2 and the other
lanes and the clock in bank 3. Every ``ODDRX2F`` takes ``ECLK`` from the
one edge clock buffer behind the edge clock bridge and ``SCLK``
(``tx_clk``) from the divider of that edge clock (chapter "Clock and reset
plan", section "Edge clocks and gearing").

========================================================  ====  =====================
Term                                                      ps    Source
========================================================  ====  =====================
unit interval at 500 Mb/s                                 2000  LPF (``tx_eclk``)
``ODDRX2F`` clock to output, 1131 to 1141 ps, a side      -20   Trellis
LVDS output buffers, 1011 to 1013 ps, a side              -4    Trellis
edge clock tree within a bank, 150 ps each side           -300  assumed
edge clock skew between banks 2 and 3, 100 ps each side   -200  assumed, no device figure
edge clock duty-cycle distortion                          -100  assumed
board skew of a lane against the clock, 100 ps each side  -200  assumed
controller setup and hold                                 -500  assumed
controller sampling phase error, 150 ps each side         -300  assumed
margin                                                    376
========================================================  ====  =====================

The skew between the banks applies to lanes 0 to 6 only. It is the skew
of two edge clock trees behind one buffer. The Trellis database has no
clock network timing, nextpnr gives every clock net beyond its first hop
a delay of zero, and the vendor's technical note "ECP5 and ECP5-5G
High-Speed I/O Interface" (section "DDR Clock to Out Constraints for
Transmit Interfaces") gives the x2 output window only for an interface
inside one bank. One edge clock and divider per bank, which would take
the bridge out of the path, cannot be routed (chapter "Clock and reset
plan", section "Edge clocks and gearing"). The term therefore stays
assumed and must be replaced by the device data sheet's figure for a
bridged interface, or measured on the board (run record "Outbound bank
clocks and routed I/O paths").

Flow-control pairs
~~~~~~~~~~~~~~~~~~

The RX pair (``rx_flow``) is driven by one ``ctrl_clk`` register in
``ctrl_link_monitor``, so it changes only on ``ctrl_clk`` edges. The TX
pair (``tx_flow``) is sampled twice, by two flops in ``tx_clk`` for the
merge (``tx_flow``) and by two flops in ``ctrl_clk`` for the loss epoch
(``ctrl_link_monitor``). Both decoders treat low as pause at once, high as
ready after 320 ns without a transition and three transitions within
1 µs as retrain. A decoder leaves retrain after 320 ns without a
transition, and each entry into retrain is one loss.

=====================  ==============  ===================  ==============================
Decoder or driver      Clock           Ready after          Retrain
=====================  ==============  ===================  ==============================
``tx_flow``            ``tx_clk``      40 cycles (320 ns)   3 transitions in 125 cycles
``ctrl_link_monitor``  ``ctrl_clk``    16 cycles (320 ns)   3 transitions in 50 cycles
``rx_flow`` register   ``ctrl_clk``    driven high          4 cycles high, 4 cycles low
=====================  ==============  ===================  ==============================

A retrain pattern is never taken for ready, and it is taken for retrain
well inside the window.

=========================================  ====  ========================
Term                                       ns    Source
=========================================  ====  ========================
quiet time before ready                    320   RTL (``tx_flow``,
                                                 ``ctrl_link_monitor``)
longest high phase of the retrain pattern  -80   chapter "Link and engine
                                                 formats"
sampling, one ``ctrl_clk`` period          -20   RTL
margin                                     220
=========================================  ====  ========================

================================================  ====  ========================
Term                                              ns    Source
================================================  ====  ========================
retrain window                                    1000  RTL (``tx_flow``,
                                                        ``ctrl_link_monitor``)
first to third transition of the retrain pattern  -160  chapter "Link and engine
                                                        formats"
sampling, one ``ctrl_clk`` period                 -20   RTL
margin                                            820
================================================  ====  ========================

Outbound pause
~~~~~~~~~~~~~~

The merge checks the TX pair only before it starts a segment. A segment
may start in the cycle before pause reaches it, and all 130 words of that
segment are then sent. After the controller's pause reaches the device
pins, the controller must therefore still take the words that leave in
the following time.

=====================================================  ====  ==================
Term                                                   ns    Source
=====================================================  ====  ==================
pause through ``tx_flow`` and the merge's pair flop    24    RTL
one segment of 130 words started at that edge          1040  RTL (``tx_merge``)
``tx_merge`` word and ``tx_phy`` output registers      16    RTL
``ODDRX2F`` to the pins                                8     assumed
total, 136 words                                       1088
=====================================================  ====  ==================

Flush before ready
~~~~~~~~~~~~~~~~~~

After a loss the link monitor releases the ``LINK_LOST`` flush only once
the dispatcher has acknowledged the cleared ``accept`` and 17 more
``ctrl_clk`` cycles have passed. By then every start word that the
controller sent on an older ready sample has reached the device, so its
tag is open at the controller before its ``LINK_LOST`` segment leaves.

==================================  ====  ===========================
Term                                ns    Source
==================================  ====  ===========================
flush wait, 17 ``ctrl_clk`` cycles  340   RTL (``ctrl_link_monitor``)
ready round trip (below)            -205  this chapter
margin                              135
==================================  ====  ===========================

The RX pair rises at least three ``ctrl_clk`` edges after the last flush
word leaves the merge, because the flushed epoch, ``accept`` and
``rx_flow`` each take a register, and the controller takes it as ready
320 ns later. The controller must have handled the last ``LINK_LOST``
segment by then.

==================================================  ====  ==========================
Term                                                ns    Source
==================================================  ====  ==========================
quiet time before the controller takes ready        320   chapter "Link and engine
                                                          formats"
last flush word leaving the merge to the RX pair    60    RTL (``tx_merge``,
                                                          ``ctrl_link_monitor``)
last flush word from the merge to the TX pins       -24   RTL and assumed
controller receive path, TX pins to its tag table   -200  assumed
margin                                              156
==================================================  ====  ==========================

Ready round trip
~~~~~~~~~~~~~~~~

A start word must bring ready down at the controller's sampling point
before the controller can decide on another transfer. A transfer lasts
at least 32 words, so the loop from the controller's decision to its next
sample of the RX pair must stay below 256 ns. The ready decision is made
in ``rx_clk`` by ``rx_dispatch`` and leaves through the ``ctrl_clk``
register that drives ``rx_flow``, which makes the ``ctrl_clk`` crossing
the largest device term.

=======================================================  ====  ===========================
Term                                                     ns    Source
=======================================================  ====  ===========================
minimum transfer, 32 words                               256   chapter "Link and engine
                                                               formats"
controller decision to start word on the wire            -24   assumed
board, controller to device                              -2    assumed
``IDDRX2F`` gearing, two ``rx_clk`` cycles               -16   assumed
lane alignment and word assembly, two ``rx_clk`` cycles  -16   RTL (``rx_align``)
framer input and start pulse, two ``rx_clk`` cycles      -16   RTL (``rx_framer``)
dispatcher step, pick, plan, busy and ready registers    -40   RTL (``rx_dispatch``)
two ``ctrl_clk`` flops and the ``rx_flow`` register      -60   RTL (``ctrl_link_monitor``)
``rx_flow`` register to the pin                          -5    assumed
board, device to controller                              -2    assumed
controller sampling of the RX pair                       -24   assumed
margin                                                   51
=======================================================  ====  ===========================

The ``threshold`` scenario of the top-level testbench, which sends
minimum transfers back to back at the ready threshold, passes (document
"Top-level testbench", section "Results"). Its controller model decides
at word boundaries and decodes the RX pair 10 ns after the pin, less
than the 31 ns of assumed terms above, so those terms are not tested in
full by it.

SPI register port
~~~~~~~~~~~~~~~~~

``spi_sck``, ``spi_cs_n`` and ``spi_mosi`` pass one two-flop synchronizer
in ``ctrl_clk`` (``sync_bits`` in ``ctrl_spi``). The slave finds a rising
edge of ``spi_sck`` when the synchronizer output has just risen, and at
the next ``ctrl_clk`` edge it shifts in the ``spi_mosi`` value that was
sampled with that edge and loads the next bit into the ``spi_miso``
register. The first flop takes the edge within one 20 ns period, and two
more edges follow, so ``spi_miso`` changes 40 to 60 ns after each rising
edge at the device pins, plus the pin delays. The next bit must be set up
at the controller before its next rising edge.

========================================================  ====  ===================
Term                                                      ns    Source
========================================================  ====  ===================
``spi_sck`` period at 10 MHz                              100
``spi_sck`` from the controller to the device pin         -1    assumed
input buffer and route to the first flop                  -2    assumed
wait for the first ``ctrl_clk`` edge, one period at most  -20   RTL (``sync_bits``)
second flop and the ``spi_miso`` register                 -40   RTL (``ctrl_spi``)
clock to output, route and LVCMOS33 8 mA buffer           -8    assumed
``spi_miso`` from the device to the controller            -1    assumed
controller setup                                          -5    assumed
margin                                                    23
========================================================  ====  ===================

10 MHz holds. The terms other than the period add up to 77 ns, so with
these figures the port would work up to 12.9 MHz. ``spi_miso`` holds its
bit for at least 40 ns after the rising edge that the controller samples,
which covers any hold time.

``spi_mosi`` is taken from the same sample as the rising edge of
``spi_sck``, so it must stay valid until that sample has been taken.

=========================================================================  ====  ===================
Term                                                                       ns    Source
=========================================================================  ====  ===================
``spi_sck`` high time at 10 MHz, ``spi_mosi`` held until the falling edge  50
skew of ``spi_mosi`` against ``spi_sck``, board and pins                   -2    assumed
wait for the first ``ctrl_clk`` edge, one period at most                   -20   RTL (``sync_bits``)
first flop hold and aperture                                               -1    assumed
margin                                                                     27
=========================================================================  ====  ===================

The same sampling sets three more limits. Every high and low phase of
``spi_sck`` must last at least 25 ns so that a ``ctrl_clk`` edge sees it.
``spi_cs_n`` must fall at least 25 ns before the first rising edge of
``spi_sck`` and rise at least 25 ns after the last one, because the slave
drops a bit whose edge it sees together with a high ``spi_cs_n``. A write
ends with its 40th rising edge, and a read pops the error log on its
48th.

Reset pin
~~~~~~~~~

``reset_n`` has a pull-up (LPF) and is sampled by two flops in
``ctrl_clk`` (``pin_sync`` in ``zstd_offload_top``), which are held in
reset while the system PLL is unlocked. There is no glitch filter. Once a
``ctrl_clk`` edge has seen the pin low, every domain's reset is asserted
at once through ``reset_sync``.

===========================================================  ====  =======
Term                                                         ns    Source
===========================================================  ====  =======
``reset_n`` low time that the controller must give           40
one ``ctrl_clk`` period, so that an edge falls in the pulse  -20   RTL
first flop setup and hold, pin delay variation               -2    assumed
margin                                                       18
===========================================================  ====  =======

The times below are counted from the edge of ``reset_n`` at the pin, with
every PLL locked, and leave out the pin delays. The ranges follow from
the counters of the RTL. The last column gives the times that the
``reset_pin`` lines of the top-level testbench printed at commit 7ea480b
in the scenarios ``resets`` (in mid-traffic) and ``reset_alone`` (at
idle, and with the TX PLL held unlocked, which delays only the outbound
rows), each with ``reset_n`` low for 1 µs. The first row was measured at
the pins, as the last change of the RX pair, the forwarded clock and the
lanes.

.. list-table::
   :header-rows: 1
   :widths: 34 14 34 18

   * - Event
     - Time (ns)
     - Cause
     - Measured (ns)
   * - every domain in reset, RX pair low, outbound forwarded clock and
       lanes stopped
     - 20 to 40 after the fall
     - two flops of ``pin_sync``
     - 24.8 to 26.4
   * - ``core_clk`` domain out of reset
     - 47 to 80 after the rise
     - three ``core_clk`` flops of ``reset_sync``
     - 58.1 to 69.4
   * - ``ctrl_clk`` domain out of reset, register writes taken
     - 80 to 100
     - three ``ctrl_clk`` flops of ``reset_sync``
     - 84.8 to 89.4
   * - edge clocks running
     - 302 to 326
     - PHY start-up, 11 ``ctrl_clk`` cycles, then ``ECLKSYNCB`` starts on
       the next edge clock cycle
     - 308.8 to 314.3
   * - ``clocks_ready`` of ``tx_phy``
     - 440 to 460
     - PHY start-up, 18 ``ctrl_clk`` cycles
     - 444.8, 445.6
   * - ``tx_clk`` domain out of reset
     - 476 to 504
     - ``tx_started`` one ``ctrl_clk`` cycle later, then three ``tx_clk``
       flops of ``tx_rst``
     - 484.8, 485.6
   * - outbound forwarded clock running
     - 512 to 540
     - three ``tx_clk`` flops of ``tx_gear_rst``, which holds the clock's
       ``ODDRX2F`` in reset, then the load of its first word
     - 520.8, 521.6
   * - first idle word on the outbound lanes
     - 520 to 548
     - one ``tx_clk`` cycle after the forwarded clock, through the output
       register of ``tx_phy``
     - 528.8, 529.6

The RX pair shows retrain from the release of the ``ctrl_clk`` domain
until the receiver is aligned on the controller's idle words, and ready
once ``accept`` is set. The SPI slave runs through the reset, so an access
that starts as ``reset_n`` rises is received whole. A write counts from the
slave's shift of its last bit, 40 to 60 ns after the 40th rising edge of
``spi_sck`` at the pin, and a write shifted in while the ``ctrl_clk``
domain is still in reset is ignored.

Configuration flash port
~~~~~~~~~~~~~~~~~~~~~~~~

``ctrl_flash`` drives ``flash_cs_n``, ``flash_mosi`` and the clock from
``ctrl_clk`` registers, four ``ctrl_clk`` cycles a bit. The clock is low
for two cycles and high for two, ``flash_mosi`` changes with the falling
edge, and ``flash_miso`` is taken at the ``ctrl_clk`` edge that makes
the falling edge, 80 ns after the previous one, when the flash has shifted
out its bit.

=================================================================  ===  ================================================
Term                                                               ns   Source
=================================================================  ===  ================================================
clock period, four ``ctrl_clk`` cycles                             80   RTL (``ctrl_flash``)
clock register through ``USRMCLK`` to the configuration clock pin  -12  assumed, near the routed ``flash_cs_n`` output
board, device to flash                                             -1   assumed
flash clock to output                                              -8   assumed
board, flash to device                                             -1   assumed
``flash_miso`` pad to the logic of its flop, routed                -13  run record "Whole design at 6309606, four seeds"
flop setup                                                         -1   assumed
margin                                                             44
=================================================================  ===  ================================================

The routed figures are the largest of seed 1 of commit 6309606, where
``flash_miso`` reached its flop after 12.76 ns (8.35 to 12.76 ns over
seeds 1 to 4) and ``flash_cs_n`` left its flop for the pin after
11.69 ns, because the flash controller was placed on the far side of the
die from bank 8. The clock path through ``USRMCLK`` is not reported by
nextpnr.

``flash_mosi`` changes 40 ns after the rising edge at which the flash
took the previous bit and 40 ns before the next one, so the flash setup
and hold times (a few ns) are met unless ``flash_mosi`` and the clock
reach the flash more than 35 ns apart. ``flash_cs_n`` stays high for
eight ``ctrl_clk`` cycles (160 ns) between two flash commands, and it
falls 40 ns before the first rising edge and rises 40 ns after the last
one.
