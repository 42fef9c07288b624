Interface
=========

This document lists the ports of the card and of each unit, and the host
registers. Every internal port is synchronous to the clock named in its
table, and every reset is active high. A valid and ready pair transfers in
each cycle in which both are high. Rules and formats are in the
*Specification*.

.. include:: interface/top.rst

Book engine
-----------

Module ``book_engine``, clock ``clk`` (book_clk), parameter ``LEVELS``
(6, or 5 for the five-level format of release 1.0). The top-level cache is
its submodule ``level_cache``, which also holds the record read port.

===================  ===  =====  ==========================================
Port                 Dir  Width  Meaning
===================  ===  =====  ==========================================
clk                  in   1      book_clk
rst                  in   1      synchronous reset, starts the sweep
ready                out  1      sweep done, messages accepted
msg_valid            in   1      message offered
msg_ready            out  1      message taken this cycle
msg_type             in   3      0 level set, 1 snap begin, 2 snap end,
                                 3 base, 4 map, 5 gap
msg_slot             in   7      engine slot
msg_side             in   1      0 bid, 1 ask
msg_snapshot         in   1      level set carries the snapshot-level flag
msg_price            in   32     price in ticks (level set) or new base
                                 price (base)
msg_qty              in   32     quantity, zero deletes
msg_seq              in   64     sequence number (feed messages)
msg_time             in   32     receive time (feed messages)
msg_instr            in   13     map: bit 12 valid, bits 11:0 feed ID
changed_valid        out  1      one slot changed, or all slots
changed_slot         out  7      slot that changed
changed_all          out  1      every slot changed (gap, reset sweep)
rd_req               in   1      builder asks to read ``rd_slot``
rd_slot              in   7      slot to read, held until granted
rd_grant             out  1      request taken this cycle
rd_valid             out  1      ``rd_data`` holds a beat of the record,
                                 ``1 + L`` cycles from 4 cycles after the
                                 grant
rd_data              out  128    record beat, see below
stat_*               out         counters, see *Engine counters*
===================  ===  =====  ==========================================

``msg_ready`` is low while ``rst`` is high, during the sweep and while a
clear waits for an epoch. A message is taken in one cycle and its effect is
visible to the next message. ``changed_valid`` pulses once per message that
changes a published level or the flags of its slot, in cycle 8 of the
message, 9 cycles after its take.

The source holds ``msg_valid`` and every ``msg_*`` field steady from the
cycle in which it raises ``msg_valid`` until a cycle in which ``msg_ready`` is
high, and withdraws an offer only in reset. The engine relies on this rule:
while a slot waits for an epoch, a clear is checked over three registered
cycles, and the result is matched with the offer of the cycle before it is
used. Of the inputs of the same cycle, ``msg_ready`` depends only on ``rst``
and ``msg_type``, and ``msg_valid`` reaches only single registers through the
take. ``stat_messages`` counts a message in the cycle after its take, and
``stat_epoch_waits`` counts a wait in the cycle after it is first seen.

The engine registers ``rd_req`` and ``rd_slot`` at its port, so a grant
comes at the earliest one cycle after the request is raised, and the grant
depends on no input of the same cycle. To grant a read of the cache rows it
must be free to start a message: any cycle while it is idle, and cycle 11 of
a message, which is where it takes the next message when they come back to
back. A request that finds a message in progress is then granted in that
message's cycle 11.

The rows read last stay in the engine as a held record. A request for the
held slot is granted at once, even while a message is in progress, and its
record comes from the held rows. The held record is dropped from the cycle
after a message for its slot or a gap is taken. After each change report of
one slot the engine reads that slot in its next free cycle in which no
request is registered, so the builder's request usually finds it held. Such
a read is not granted and sends nothing, and it is kept from the next one
for 16 cycles unless a grant comes first.

A read of the rows comes at least ``LEVELS`` + 2 cycles after the last grant,
and a grant from the held rows at least ``LEVELS`` + 1 cycles after it, so a
request raised in the cycle after a grant can wait up to ``LEVELS`` + 12
cycles. The builder holds ``rd_req`` and ``rd_slot`` steady until it sees
``rd_grant`` and drops the request in the next cycle. A request still
registered in the cycle after its grant is not granted again.

When ``rd_req`` and a message start meet in one cycle, the read is granted
first and the message waits at most two cycles. The record state is that
after every message taken before the grant.

The engine sends the record as ``1 + LEVELS`` beats in consecutive cycles,
the first 4 cycles after the grant, with ``rd_valid`` high in each. Beat 0
holds the header fields and every later beat two levels of the record's
level sequence (bid 0 to bid L-1, then ask 0 to ask L-1), so beat *k* holds
levels 2k-2 and 2k-1. At five levels beat 3 holds the last bid and the first
ask. ``rd_data`` is zero outside the beats, but only the cycles of
``rd_valid`` are defined.

=====  ========  =====================================================
Beat   Bits      Field
=====  ========  =====================================================
0      127:115   zero
0      114:112   flags: bit 112 stale, 113 bid side empty, 114 ask side
                 empty
0      111:109   zero
0      108:96    feed ID, bit 108 valid
0      95:64     ``rxtime``
0      63:0      ``lastseq``
k      127:96    price of level 2k-2, absolute, zero where absent
k      95:64     quantity of level 2k-2, zero where absent
k      63:32     price of level 2k-1
k      31:0      quantity of level 2k-1
=====  ========  =====================================================

The layout of the level beats is that of the publication's level words, so
the builder writes them unchanged.

Engine counters
~~~~~~~~~~~~~~~

Each counter is 32 bits and wraps.

=======================  ===================================================
Counter                  Counts
=======================  ===================================================
stat_messages            messages taken
stat_out_of_window       level sets with a price outside the window
stat_insert_fail         inserts that failed
stat_missing_delete      deletes of a level not in the book
stat_displacements       displacements
stat_stash_peak          highest stash occupancy of either side (8 bits)
stat_epoch_waits         clears that waited for an epoch
stat_max_cycles          largest number of cycles one message took (8 bits)
=======================  ===================================================

Receive FIFO, book side
-----------------------

The feed port's receive FIFO presents its committed words to the arbiter.

==========  ===  =====  ===================================================
Port        Dir  Width  Meaning
==========  ===  =====  ===================================================
rx_valid    out  1      a committed word is at the head
rx_word     out  128    head word, descriptor first for each frame
rx_pop      in   1      take the head word
rx_level    out  10     committed words in the FIFO
rx_flush    out  1      the FIFO was flushed, any frame in progress is gone
rx_link     out  1      the PHY reports link (RX_CTL in-band status)
==========  ===  =====  ===================================================

Transmit FIFO, book side
------------------------

The builder writes UDP payloads into each output port's transmit FIFO.

==========  ===  =====  ===================================================
Port        Dir  Width  Meaning
==========  ===  =====  ===================================================
tx_write    in   1      write ``tx_word`` after the last word written
tx_word     in   128    payload word
tx_commit   in   1      commit the frame, ``tx_length`` bytes of payload
tx_length   in   11     payload length in bytes
tx_space    out  10     free words
tx_queued   out  1      a committed frame has not begun to send
tx_idle     out  1      no committed frame queued and none being sent
tx_flush    out  1      the FIFO was flushed, the frame being written is gone
==========  ===  =====  ===================================================

Register port
-------------

The host's register bus reaches each clock domain through its own crossing.
In the domain, every unit sees the same register port and answers only its
own addresses. Addresses are 16-bit word addresses and data is 32 bits.

============  ===  =====  ==================================================
Port          Dir  Width  Meaning
============  ===  =====  ==================================================
reg_valid     in   1      access request, high for one cycle
reg_write     in   1      write (1) or read (0)
reg_addr      in   16     word address
reg_wdata     in   32     write data
reg_ack       out  1      access done, exactly one pulse per request of the
                          unit's own addresses, within 8 cycles
reg_rdata     out  32     read data, valid with ``reg_ack``, zero otherwise
reg_snapshot  in   1      copy every counter to its holding register
============  ===  =====  ==================================================

A counter read returns the holding copy made by the last ``reg_snapshot``,
so a set of counters read after one snapshot is consistent and never torn.
The host requests a snapshot through the global snapshot register, which
pulses ``reg_snapshot`` in every domain. ``reg_rdata`` of all units in a
domain are ORed, so a unit drives zero when it does not ack.

Address map
~~~~~~~~~~~

==================  ==========  ===========================================
Range               Domain      Unit
==================  ==========  ===========================================
0x0000-0x00FF       usb_clk     bridge, global, resets, MDIO
0x0100-0x01FF       tx_clk      time base
0x1000 + 0x100 n    rx_clk[n]   feed port *n*, receive side
0x1800 + 0x40 n     tx_clk      feed port *n*, IGMP sender
0x2000 + 0x100 c    book_clk    line arbiter and decoder of channel *c*
0x3000 + 0x40 e     book_clk    engine *e* counters
0x4000 + 0x1000 c   book_clk    instrument map of channel *c*, one word per
                                feed ID
0x6000 + 0x80 e     book_clk    window base of engine *e*, one word per slot
0x7000 + 0x100 q    book_clk    builder, output port *q*: subscription mask
                                and counters
0x7400 + 0x40 q     tx_clk      output port *q*: headers and counters
0x7800-0x78FF       book_clk    latency histograms
==================  ==========  ===========================================

The registers of each unit are listed in its own section below.

Feed port
---------

Module ``feed_port``, parameter ``PORT`` (0 to 3). The receive side runs on
``rx_clk``, the IGMP sender on ``tx_clk``, and the receive FIFO's read side
on ``book_clk`` with the ports of *Receive FIFO, book side*.

================  ===  =====  =============================================
Port              Dir  Width  Meaning
================  ===  =====  =============================================
rx_clk            in   1      RXC through its global buffer
rx_reset          in   1      receive-domain reset
rgmii_rx_ctl      in   1      RX_CTL pad
rgmii_rxd         in   4      RXD pads
tx_clk, tx_reset  in   1      transmit domain
rgmii_txc         out  1      TXC pad, forwarded clock
rgmii_tx_ctl      out  1      TX_CTL pad
rgmii_txd         out  4      TXD pads
book_clk          in   1
book_reset        in   1
time_gray         in   32     time base, Gray code, tx_clk domain
delay_setting     in   8      ``rx_target`` *n* of the host bridge, usb_clk
                              domain, ``SWAP`` in bit 7 and ``TAP`` in bits
                              6:0 (*Receive delay*)
rx_*              ...         *Receive FIFO, book side*
rx_reg_*          ...         register port in the rx_clk domain
tx_reg_*          ...         register port in the tx_clk domain
================  ===  =====  =============================================

.. include:: interface/feed_port.rst

Output port
-----------

Module ``output_port``, parameter ``PORT`` (0 or 1). The transmit FIFO's write
side runs on ``book_clk`` with the ports of *Transmit FIFO, book side*; the MAC
runs on ``tx_clk``.

================  ===  =====  =============================================
Port              Dir  Width  Meaning
================  ===  =====  =============================================
book_clk          in   1
book_reset        in   1
tx_*              ...         *Transmit FIFO, book side*
tx_clk, tx_reset  in   1      transmit domain
rgmii_txc         out  1      TXC pad, forwarded clock
rgmii_tx_ctl      out  1      TX_CTL pad
rgmii_txd         out  4      TXD pads
reg_*             ...         register port in the tx_clk domain
================  ===  =====  =============================================

.. include:: interface/output_port.rst

.. include:: interface/line_arbiter.rst

.. include:: interface/snapshot_builder.rst

.. include:: interface/host_bridge.rst
