Protocol models
===============

The frame life cycle (tags, pages, dispatch, completion, flow control,
loss, epoch and flush) is checked in two Murphi models before the link
RTL is written. The first model exchanges messages between the
controller, the dispatcher, the engines, the merge and the link monitor.
The second runs the dispatcher and the engines cycle by cycle with their
page toggles, descriptor queues and synchronizers. Both are run with
Rumur by ``make model`` (``protocol/`` holds the sources and the run
script, ``mk/murphi.mk`` the targets).

Both models are scaled down to the smallest size at which requests
collide: two engines of two pages each, a largest frame of two pages,
and three tags in the message model. The 64-tag ``LINK_LOST`` flush
becomes a flush of every model tag.

Message model
-------------

``protocol/link_messages.m`` contains the following parts.

==================  =================================================================
Part                State kept
==================  =================================================================
controller          per tag: free or open, frame size, next segment index expected.
                    The sampled RX pair, whether that sample is older than the
                    current transfer, the TX pair (ready or retrain)
link monitor        epoch, ``accept``, flush timer (one ready round trip)
dispatcher          alignment, synchronized ``accept`` and epoch, the transfer in
                    reception, page owner of every page
engines             synchronized epoch, descriptor queue of two, frame in decode,
                    segments produced, output FIFO of one committed segment
merge               epoch, tags still to flush, last flushed epoch
==================  =================================================================

A frame of one or two pages produces one or two segments. The controller
starts a transfer only while its last sample of the RX pair showed ready,
and ends it only after it has sampled the pair again. This is how the
model states that the ready round trip is shorter than a minimum
transfer. A loss happens at any point (mid-transfer, mid-decode,
mid-segment, during a flush) and is either an RX loss, which resets the
receiver and drops the transfer in reception, or a controller retrain on
the TX pair. The controller retrains when told, and the receiver
realigns on the idle words that follow.

Idle fields (tag records, queue entries, FIFO entries, the transfer in
reception) are undefined, tags and engines are scalarsets, and the run
is limited to two losses. Without that limit a later loss and its flush
can close a hung tag, so the progress property would hold for a protocol
that hangs.

Dispatch cycle model
--------------------

``protocol/dispatch_cycles.m`` has one rule per ``rx_clk`` cycle and one
per engine ``core_clk`` cycle, fired in any order, so every ratio of the
clocks is covered. The controller runs on the forwarded clock and is
therefore part of the ``rx_clk`` rule.

==================  =================================================================
Part                State kept
==================  =================================================================
dispatcher          ``alloc[p]`` toggles, two-flop synchronizers of every ``free[p]``,
                    the transfer in reception with its pages and epoch, the ready
                    register
link state          ``accept`` and epoch through two flops into ``rx_clk`` and into
                    each engine
controller          word counter, the RX pair on the board and the sampled value
engines             ``free[p]`` toggles, descriptor queue of two whose entries
                    become visible one ``core_clk`` cycle after the write, frame
                    in decode
ghost               owner of every page (none, dispatcher, engine)
==================  =================================================================

The ready register, the board and the controller sample give a round
trip of two words, and a transfer lasts four words. The page owner is
checked when a page is allocated, written and released. The merge, the
output FIFOs and the flush are not in this model.

Properties
----------

======================  ==========================================================
Property                Check
======================  ==========================================================
page ownership          a page is allocated only when no unit owns it, written
                        only while the dispatcher owns it, and released only by
                        the engine that owns it
tag ownership           a tag is held by at most one transfer or current-epoch
                        frame in the device, and only while the controller holds
                        it open
data                    a frame that the merge still held at a loss ends with one
                        ``LINK_LOST`` segment, every other frame ends with its
                        own status, and ``LINK_LOST`` reaches only frames that
                        saw a loss
order                   segments arrive in index order, the last one closes the
                        tag, and a segment for a tag that is not open is an error
                        unless it is a ``LINK_LOST`` last segment of index 0
room                    a start word that the dispatcher accepts always finds an
                        engine with the pages of its frame (no ``NO_ROOM``)
progress                from every state, a state can be reached in which
                        ``accept`` is set and no tag is open (Rumur liveness)
======================  ==========================================================

Any segment, start word or page release that a state does not expect is
an assertion in the rule that receives it.

Decisions
---------

The formats chapter is silent on the following points, and the models
use these rules.

1. The merge starts the ``LINK_LOST`` flush only after the RX pair has
   shown pause for one ready round trip, counted from the dispatcher's
   synchronized ``accept`` falling. Without the wait the flush can pass a
   tag before the controller starts a transfer with it inside the round
   trip, and that tag never completes (counterexample 4).
2. ``accept`` and the epoch cross into ``rx_clk`` together, as one word
   through a request and acknowledge handshake, and the dispatcher stamps
   each frame with the epoch that came with its ``accept``. On separate
   synchronizers a start word can be stamped with the new epoch while
   ``accept`` still reads high (counterexample 5).
3. The controller holds a tag open from its start word. A ``LINK_LOST``
   segment that arrives during the transfer closes the tag, and the
   controller still sends the rest of the transfer.
4. A transfer in reception when ``accept`` falls is dropped with its
   pages, also when it reaches its CRC word first. An RX reset drops it
   at once.
5. Losses are at least one purge apart. A new loss is taken only after
   the dispatcher, every engine and the merge have adopted the epoch and
   dropped their older frames and segments, so two epoch values are
   enough in the model. The 3-bit epoch of the design tolerates up to
   seven losses within one purge, which is not checked.
6. The flush visits tags in any order, and the merge serves any FIFO
   whose head segment is ready. Both cover the fixed tag order and the
   round robin of the design.
7. Segments reach the controller when the merge sends them. The TX wire
   and the controller's receive path are shorter than the 320 ns that
   ready must stay high, so every flush segment arrives before the
   controller can see ready again.
8. The dispatcher may place a frame in any engine with room, which
   covers the least-loaded choice.

Results
-------

The runs below were made with ``make model`` on 2026-12-20, Rumur
v2025.02.02 with one thread, C compiled with ``-O2 -mcx16``. The figures
are those printed by the run script.

=============================  ===========  ============  =========  ==========
Run                            Size         States        Rules      Time
=============================  ===========  ============  =========  ==========
``link_messages``              3 tags       526,445       2,801,970  37 s
``dispatch_cycles``            2 engines    378,656       2,392,894  17 s
=============================  ===========  ============  =========  ==========

Both runs end with no error. The whole target, with the fault runs
below and the compilation of every model, took 3 minutes 16 seconds.
Earlier versions of the message model, with
four epoch values, an output FIFO of two segments and no loss limit,
did not finish in five minutes (more than 19 million states), which led
to the sizes above.

Counterexamples
---------------

Each model is run once per deliberately broken rule by
``make model-faults``, which fails unless every such run finds an error.
The message model faults are run with two tags.

=====  ======================  ===============================================================
Case   Broken rule             Trace found
=====  ======================  ===============================================================
M1     RX pair shows ready     Two transfers of one page go to both engines, each leaving
       for room of one page    one free page. A two-page transfer then starts and finds no
                               room (``NO_ROOM``), 20 steps.
M2     flush skips the last    A retrain hits an open frame. The flush closes the other tag
       tag                     and leaves this one open, and no rule can close it (progress
                               property), 22 steps.
M3     engines and merge keep  A retrain hits a frame whose only segment is committed. The
       frames and segments of  merge takes the epoch and forwards the old segment anyway, so
       an older epoch          the controller sees the frame end with its own status after
                               the loss, 9 steps.
M4     flush without the       After a second retrain the flush sends ``LINK_LOST`` for tag 1.
       round-trip wait (the    The controller, still holding an old ready sample, starts tag
       formats chapter as      1, which the dispatcher drops because ``accept`` is low. Tag 1
       written)                never completes (deadlock), 27 steps.
M5     ``accept`` and epoch    The new epoch reaches the dispatcher before ``accept`` falls.
       on separate             A start word in that window is stamped with the new epoch. The
       synchronizers           flush closes the tag with ``LINK_LOST`` although the frame
                               will still be decoded and sent, 10 steps.
D1     transfer shorter than   One-page transfers of one word go back to back to both
       the ready round trip    engines before the controller sees ready fall. The two-page
                               transfer that follows finds no room, 8 steps.
D2     engine flips ``free``   The dispatcher sees the page free two cycles later and
       when it takes the       allocates it while the engine still decodes from it,
       descriptor              13 steps.
=====  ======================  ===============================================================

M4 and M5 are faults of the protocol as the formats chapter states it,
and decisions 1 and 2 are the rules that remove them. M1 and D1 are the
ready rule of the plan, shown to be needed.

Cases for the top-level testbench
---------------------------------

=====  ================================================================  =====================================================================
Case   Stimulus                                                          Expected outcome
=====  ================================================================  =====================================================================
T1     Load the engines until exactly one has six free pages. Send       Every frame ends with its own status. No ``NO_ROOM``, and the RX
       32-word transfers back to back with one idle word between,        pair shows pause before the controller model could start a
       then a 12 KB frame.                                               transfer that does not fit.
T2     Show retrain on the TX pair. Within 256 ns of the RX pair         Tag 0 gets exactly one ``LINK_LOST`` last segment, sent after its
       leaving ready, start a transfer with tag 0 (the first tag the     start word, and no other segment. ``accept`` returns and tag 0
       flush sends).                                                     completes normally when reused.
T3     Step the loss epoch and start a transfer on each ``rx_clk``       Each such tag gets exactly one last segment, ``LINK_LOST``, and no
       cycle offset from 0 to 8 after the step.                          segment after it.
T4     Show retrain on the TX pair while an engine holds a committed,    The committed segment is never sent. The tag gets one ``LINK_LOST``
       unsent first segment of a two-segment frame.                      last segment and nothing else.
T5     Cause a loss with tags 0 to 63 all open.                          Each tag gets exactly one ``LINK_LOST`` last segment (tag 63
                                                                         included), and every tag completes normally when reused.
T6     Send frames of one and six pages alternately to one engine at     A frame buffer assertion sees no write to a page between its
       full rate.                                                        descriptor handoff and the synchronized return of its ``free``
                                                                         toggle. Every frame ends with its own status.
T7     Stop the forwarded clock in the middle of a 12 KB transfer, then  The tag gets one ``LINK_LOST`` last segment. After realignment the
       restart it.                                                       RX pair shows ready again, because the six pages of the dropped
                                                                         transfer were handed back.
T8     Cause a second loss while the flush of the first is running.      The flush starts over. Every open tag gets exactly one
                                                                         ``LINK_LOST`` last segment, and ``accept`` returns.
=====  ================================================================  =====================================================================

What the models leave out
-------------------------

Decode errors and link status descriptors (``OVERSIZE``, ``NO_ROOM``,
``LINK_CRC``) are not modelled, so every frame has status ``GOOD`` as its
own status. They take the same path to the last segment. The engine
watchdog reset, the pause state of the TX pair (the merge may always
stall), and the segment index limit of sixteen are also left out. The
dispatch cycle model does not contain the merge, the output FIFOs or the
flush, and allows one loss. Its Gray-coded epoch is reduced to one bit
that crosses with ``accept``, so the metastable sampling of a changing
multi-bit epoch is not explored. The message model covers at most two
losses per run and three tags. Frames larger than two pages and more
than two engines are not run.
