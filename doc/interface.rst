Graph-cut segmentation engine: interface
========================================

The engine takes tiles and configuration packets on a 64-bit valid/ready
input stream and returns status words, label words and configuration
responses on a 64-bit valid/ready output stream. Both streams are
synchronous to ``clk``. A beat is transferred in a cycle in which valid and
ready are both high at the rising edge.

Ports
-----

=========== ===== ====== ====================================================
Port        Dir   Width  Function
=========== ===== ====== ====================================================
clk         in    1      clock, 83.3 MHz (100 MHz in release 1.3)
rst_n       in    1      asynchronous reset, active low
in_data     in    64     input beat
in_valid    in    1      input beat valid
in_ready    out   1      the engine takes the beat
out_data    out   64     output word
out_valid   out   1      output word valid
out_ready   in    1      the consumer takes the word
scan_en     in    1      scan shift enable
test_mode   in    1      test mode (reset bypass, SRAMs deselected)
scan_in     in    8      scan chain inputs
scan_out    out   8      scan chain outputs
=========== ===== ====== ====================================================

``in_ready``, ``out_valid`` and ``out_data`` come straight from
registers, and ``in_data`` and ``in_valid`` go straight into registers.
``clk`` may run at its rated period or any longer one. ``test_mode``
changes only while ``rst_n`` is low. In functional use ``scan_en``,
``test_mode`` and ``scan_in`` are held at 0.

Input beats
-----------

The kind of an input beat is in bits [63:56], and the table gives the
payload of each kind. Bits outside a beat's payload are ignored, so bits
[55:48] are read only in a first-pixel beat, where they hold the tile
identifier.

====== ================= ===================================================
Kind   Name              Payload
====== ================= ===================================================
0x01   pixel             [7:0] c(N), [15:8] c(E), [23:16] c(S),
                         [31:24] c(W), [39:32] source s, [47:40] sink t
0x02   first pixel       as pixel, and [55:48] tile identifier; starts a
                         tile
0x10   config write      [47:40] register address, [15:0] value
0x11   config read       [47:40] register address
other  (none)            accepted and dropped, with no response
====== ================= ===================================================

A tile is a first-pixel beat followed by the remaining 4 R C - 1 pixels in
raster order (1,999 pixel beats at 80 x 25). Neighbor capacities that
point out of the tile are ignored.

Registers
---------

========= ================== ====== ======= =================================
Address   Name               Bits   Reset   Function
========= ================== ====== ======= =================================
0x00      SWEEP_BUDGET       16     1024    sweeps before a tile is returned
                                            unconverged; 0 runs no sweep
0x01      RELABEL_INTERVAL   16     16      sweeps between periodic global
                                            relabels; 0 means none
========= ================== ====== ======= =================================

Registers are written only between tiles. A value takes effect from the next
tile.

Output words
------------

A tile returns a status word followed by its label words. A configuration
packet returns one response word. The tag is in bits [63:56] of status and
response words. Label words use all 64 bits and are framed by count.

Status word (tag 0x80):

=========== =================================================================
Bits        Field
=========== =================================================================
[15:0]      sweeps run
[31:16]     global relabels run (initial, periodic and final)
[32]        converged
[33]        malformed: the tile was cut short; no label words follow
[47:36]     length of one sweep in cycles, or 0 when no sweep ran
[55:48]     tile identifier, from the tile's first-pixel beat
other       0
=========== =================================================================

Every status word carries its tile's identifier, whether the tile
converged, stopped on its budget or was malformed.

Label words: word w, bit b holds the label of pixel 64 w + b in raster
order (1 = defect, 0 = background). There are ceil(4 R C / 64) words, 32 at
80 x 25, and bits past the last pixel are 0.

Configuration response (tag 0x81):

=========== =================================================================
Bits        Field
=========== =================================================================
[15:0]      the register's value after the access (0 on error)
[32]        error: unknown register address; nothing was written
[33]        1 for a write, 0 for a read
[47:40]     register address, as received
other       0
=========== =================================================================

Stream rules
------------

``in_ready`` is high between tiles and while a tile loads, with these
exceptions:

* it is low from the cycle after a configuration beat between tiles is
  decoded until the response word has been accepted;
* it is low from the cycle after a tile's last pixel beat is decoded until
  the tile's last output word has been accepted;
* it is low from the cycle after a first-pixel beat that cuts a partial
  tile short is decoded until the malformed status word has been accepted;
* it is low while any part of the engine is in reset.

In the first three cases ``in_ready`` rises at the rising edge after the
one at which the awaited word is accepted, and a held beat is decoded in
the cycle that follows that edge.

The loader registers every beat at the pins and decodes it in the cycle
after its transfer, or, for a held beat, in the cycle given above.
``in_ready`` is therefore still high in the cycle in which one of these
beats is decoded, and a beat transferred in that cycle is held at the
input. The held beat is decoded in order and with its identifier. At most
one beat is held, and a source that offers no beat in that cycle simply
waits with ``in_ready`` low. A source may lower ``in_valid`` or change
``in_data`` in any cycle in which no beat is transferred.

``out_valid``, once high, stays high until the word is accepted or
``rst_n`` falls, and does not wait for ``out_ready``; ``out_data`` holds
meanwhile. A configuration response or a malformed status word is offered
4 cycles after its beat is decoded, and each label word at most 26 cycles
after the previous word of its tile is accepted. The time from a tile's
last pixel beat to its status word depends on the data.

Outside a tile, pixel beats are dropped; after a reset the input realigns
on the next first-pixel beat.

Where requests meet
-------------------

=============================================== ============================
Case                                            Outcome
=============================================== ============================
first-pixel beat in mid-tile                    the partial tile ends: a
                                                status word with malformed
                                                = 1, the partial tile's
                                                identifier and no labels;
                                                the beat starts a new tile
                                                in the same cycle
configuration beat in mid-tile                  dropped, no response; the
                                                tile goes on
unknown kind in mid-tile                        dropped; the tile goes on
pixel beat between tiles                        dropped
configuration write to an unknown address       error response, no change
configuration read, then another, with          the second beat waits,
out_ready low                                   held at the input if it came
                                                in the cycle after the first
                                                read's transfer, with
                                                in_ready low until the edge
                                                after the one at which the
                                                first response is accepted
status or label word under backpressure         held in out_data until
                                                accepted
bank owner change                               only when every owner is
                                                idle with no access in
                                                flight; not visible at the
                                                ports
read and write of one SRAM word in one cycle    never happens; asserted
=============================================== ============================

Reset
-----

``rst_n`` may be asserted at any time and must stay low for at least 8
rising edges of ``clk``. ``in_ready`` and ``out_valid`` fall as soon as
``rst_n`` falls and stay low until the engine has left reset. ``in_ready``
rises again at the 8th rising edge after ``rst_n`` rises (the 6th with
``test_mode`` high, which bypasses the reset synchronizer). A reset ends any
tile and any pending response, and drops a beat held at the input. A reset
during unload truncates the tile's output, so the consumer must be reset
with the engine. Configuration registers return to their reset values. The
first beat after reset can be taken in the first cycle in which ``in_ready``
is high.

============================== =============================================
Reset in state                 After reset
============================== =============================================
idle                           idle
loading                        the partial tile is dropped without a status
                               word; pixel beats are dropped until a
                               first-pixel beat arrives
relabel or sweep               the tile is dropped
unload                         the rest of the tile's output is dropped
configuration response pending the response is dropped
============================== =============================================

A reset does not clear the tile identifier. A status word after a reset
always carries an identifier taken from a first-pixel beat after that reset,
because every status word follows the first-pixel beat of its own tile.

Release 1.0
-----------

This manual describes release 1.1. Release 1.0 reserved bits [55:48] of
every input beat and ignored them, and its status word had 0 in bits
[55:48]. Label and response words, the registers and all latencies are the
same in both releases, so release 1.0 behaves as release 1.1 does with
identifier 0 on every tile.
