==============================
Rizhao-RX interface
==============================

This is what is seen at the ports and registers of ``rizhao_rx`` and its
partition ``rx_section``. Structure and timing budgets are in the
specification and plan (doc/plan.rst), whose link format, line numbering and
alignment rules this page uses.

Top ports
=========

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``lane_clk_N``, N = 0 to 15
     - in
     - 1
     - own
     - south
     - lane N's forwarded clock, 120 MHz within 600 ppm of ``core_clk``
       either way (90 MHz in three-byte mode)
   * - ``lane_data_N``
     - in
     - 20
     - ``lane_clk_N``
     - south
     - lane N's word, SDR, center-aligned, tSU 2.2 ns and tH 2.2 ns at the pins
   * - ``lane_rst_n_N``
     - in
     - 1
     - async
     - south
     - lane N's reset from its PHY, active low, ignored while
       ``test_mode`` is high
   * - ``sec_lock``
     - out
     - 4
     - ``core_clk``
     - south
     - bit s is section s's lock status, back to its PHYs
   * - ``pix_data``
     - out
     - 240
     - ``core_clk``
     - north
     - eight pixels, slot j in bits 30j+29 to 30j, pixel 8k+j of the span
   * - ``pix_valid``, ``pix_line``, ``pix_frame``
     - out
     - 1 each
     - ``core_clk``
     - north
     - beat valid, first beat of a line, first beat of a frame's line 0
   * - ``cfg_in_data``, ``cfg_in_valid``, ``cfg_in_ready``
     - in, in, out
     - 16, 1, 1
     - ``core_clk``
     - west
     - configuration requests
   * - ``cfg_out_data``, ``cfg_out_valid``, ``cfg_out_ready``
     - out, out, in
     - 16, 1, 1
     - ``core_clk``
     - west
     - configuration responses
   * - ``core_clk``
     - in
     - 1
     - own
     - north
     - core clock, 120 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - block reset, active low
   * - ``scan_clk``, ``scan_en``, ``test_mode``
     - in
     - 1 each
     - ``scan_clk``
     - west
     - scan clock (25 MHz), shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 19 each
     - ``scan_clk``
     - west
     - scan chains

Partition ports
===============

``rx_section`` has the same lane ports for its four lanes (``lane_clk_0`` to
``lane_clk_3``, ``lane_data_0`` to ``lane_data_3``, ``lane_rst_n_0`` to
``lane_rst_n_3``) on its south edge, with ``sec_lock``, and ``core_clk``,
``rst_n``, ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in[3:0]`` and
``scan_out[3:0]``. It faces the top with these ports.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``px_data``
     - out
     - 64
     - pixel pair, pixel 2q in bits 31:0 and 2q+1 in bits 63:32, each with
       ``err`` in bit 30 and ``pad`` in bit 31
   * - ``px_valid``, ``px_ready``
     - out, in
     - 1, 1
     - a pair moves in a cycle with both high
   * - ``px_line_start``, ``px_frame_start``
     - out
     - 1, 1
     - first pair of a line, first pair of a frame's line 0; valid with
       ``px_valid``
   * - ``cfg_width``
     - in
     - 10
     - committed section width in pixels
   * - ``cfg_byte_mode``
     - in
     - 1
     - committed byte mode, 0 four-byte, 1 three-byte
   * - ``cfg_lane_map``
     - in
     - 8
     - committed lane map for this section
   * - ``stat_state``
     - out
     - 3
     - lock controller state (TRAINING 0 to LOST 5)
   * - ``stat_lane_lock``
     - out
     - 4
     - word lock of each physical lane, synchronized into ``core_clk``
   * - ``sec_lock``
     - out
     - 1
     - high in WORD_LOCK, DESKEW, LOCKED and ACTIVE

Once ``px_valid`` is high it stays high, with the same pair, until
``px_ready`` takes the pair. ``px_valid`` is low while the core domain is in
reset and from the cycle after the section is lost.

Configuration port
==================

Requests arrive on ``cfg_in_*`` and each gets exactly one response word on
``cfg_out_*``, in order. A word moves in a cycle in which both valid and ready
are high.

A request starts with a header word. Bit 15 is 1 for a write and 0 for a read,
bits 14 to 8 are ignored, and bits 7 to 0 are the register address. A write
carries one more word, the data. The response to a read is the register's
value. The response to a write is 0x0000 when the write was taken and 0x0001
when it was refused (an address that is not writable, or a value outside the
register's range), in which case nothing changes.

The decoder takes one request at a time. ``cfg_in_ready`` is low from the
last word of a request until its response has left on ``cfg_out``, and while
the core domain is in reset. ``rst_n`` abandons a request in progress and its
response, and the first word taken after the reset is a header. A response is offered in the cycle after the
request's last word is taken, and ``cfg_out_valid`` then stays high, with the
same word, until ``cfg_out_ready`` takes it.

Registers
=========

``CTRL``, ``WIDTH``, ``LANE_MAP_LO`` and ``LANE_MAP_HI`` hold pending
values, and a read returns the pending value. The committed set, which the
sections and readout use, is taken from these registers at the freeze points
given in the specification. A read of ``LOST`` or ``ERRORS0`` to ``ERRORS3``
returns the register itself, after any clear.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x00
     - ``ID``
     - read
     - 0x5258
     - block identifier
   * - 0x01
     - ``CTRL``
     - read, write
     - 0x00F0
     - bit 0 byte mode (0 four-byte, 1 three-byte), bits 7 to 4 section
       enable; other bits are ignored on a write and read 0
   * - 0x02
     - ``WIDTH``
     - read, write
     - 0x0280
     - section width in pixels, a multiple of 8 from 64 to 640; any other
       value is refused
   * - 0x03
     - ``LANE_MAP_LO``
     - read, write
     - 0xE4E4
     - sections 0 (bits 7 to 0) and 1 (bits 15 to 8); in each byte, bits
       2i+1 and 2i give the physical lane of logical lane i
   * - 0x04
     - ``LANE_MAP_HI``
     - read, write
     - 0xE4E4
     - sections 2 and 3, as ``LANE_MAP_LO``
   * - 0x08
     - ``STATUS``
     - read
     - 0x0000
     - bits 3s+2 to 3s are section s's lock controller state
   * - 0x09
     - ``JOINED``
     - read
     - 0x0000
     - bits 3 to 0 are the sections joined to the open frame
   * - 0x0A
     - ``FRAMES``
     - read
     - 0x0000
     - count of frames started on ``pix_frame``, wrapping at 16 bits. It
       counts at the edge that ends a beat with ``pix_frame`` high
   * - 0x0B
     - ``LOST``
     - read, write
     - 0x0000
     - bit s is set when section s leaves LOCKED or ACTIVE while enabled
       in the committed set; bits 15 to 4 read 0. A write clears each bit whose data bit is 1, and
       a value with any of bits 15 to 4 set is refused. Added by the ECO of
       release 1.2
   * - 0x0C to 0x0F
     - ``ERRORS0`` to ``ERRORS3``
     - read, write
     - 0x0000
     - section s's count of pixels with ``err`` set that are written into the
       line buffer, saturating at 0xFFFF; any write clears it. The dropped
       pairs of a blanked or disabled section do not count

Every address not listed reads 0x0000 and refuses writes. ``ID``, ``STATUS``,
``JOINED`` and ``FRAMES`` refuse writes. Release 1.1 has no ``LOST``
register, so 0x0B reads 0x0000 and refuses writes there.

Loss events
===========

``LOST`` keeps a record of every loss of an enabled section, so that a
section that is lost and rejoins between two reads is still seen. The
register was added by the ECO of release 1.2.

Let edge E be the ``core_clk`` edge at which section s's lock controller
leaves LOCKED or ACTIVE. ``sec_lock[s]`` is low from edge E, ``STATUS`` shows
the new state to a read whose header is taken at edge E+2 or later, and bit s
of ``LOST`` is set at edge E+2, when the section was enabled in the committed
set between edges E and E+1. A read whose header is taken at edge E+3 or later
returns the bit set.

- Every cause counts: loss of word lock, an elastic buffer or deskew
  overflow, a lane reset, and a beat that breaks the line structure
  (below).
- A section that leaves WORD_LOCK or DESKEW for LOST never reached lock and
  sets nothing.
- Disabling a section through ``CTRL`` does not change its lock controller,
  so it sets nothing. A disabled section sets nothing when it is lost.
- The enable is the committed one, not the value that ``CTRL`` reads. Once
  a disable is frozen into the committed set, the section still finishes
  the frame that it has joined, and a loss there sets nothing. An enable
  counts only from the edge at which it is committed.
- A loss takes priority over every other change of the lock controller in
  the same cycle. A section in DESKEW that meets its first aligned markers
  and a loss together goes to LOST and sets nothing. A section in LOCKED
  that meets its FRAME marker and a loss together leaves LOCKED for LOST and
  sets its bit.
- A bit records that at least one loss happened since it was last cleared.
  Further losses while it is set are not counted apart, so software should
  clear only the bits that it has read.
- The bit stays set through the section's return to TRAINING and its rejoin,
  until a write clears it or ``rst_n`` is asserted.
- A lane reset alone never clears ``LOST``. When it hits a lane of an enabled
  section in LOCKED or ACTIVE, the section is lost and its bit is set as
  above.
- A lane reset clears its lane's word lock at once, with no lane clock edge,
  and the lock reaches the lock controller through a two-flop synchronizer in
  ``core_clk``. A section in any state but TRAINING and LOST goes to LOST two
  edges after the first ``core_clk`` edge that samples the cleared lock: at
  the third edge after ``lane_rst_n_N`` falls, or at worst at the fourth, when
  the reset reaches the synchronizer within the setup time of the first edge.
  ``sec_lock[s]`` is low from that edge, which is edge E above for a section
  in LOCKED or ACTIVE, so a bit that the loss sets is set by the sixth edge.
  The lane clock takes no part, so the bound holds at 120 MHz, at 90 MHz and
  with the lane clock stopped. It takes the reset's path on chip to the
  synchronizer, through two asynchronous clears, as shorter than a
  ``core_clk`` period less setup; the timing constraints bound its parts, not
  the whole.
- ``rst_n`` clears every bit.

Where events meet
=================

- A read returns the value that the register holds in the cycle in which the
  header word is taken. A count or status change in that same cycle is not
  seen by that read.
- A write that clears ``ERRORSs`` in the same cycle as error pixels are
  written leaves the count at the number of those pixels (1 or 2), not 0. The
  clear happens in the cycle in which the data word is taken.
- A write to ``LOST`` clears the bits at the edge at which its data word is
  taken. A loss whose bit is set at that same edge (edge E+2 above) leaves the
  bit set, so no event is lost, and the write is still answered 0x0000. A
  write taken at edge E+3 or later clears it.
- A loss is judged by the committed enable in the cycle from edge E to edge
  E+1. While no section enabled in the committed set is in LOCKED or ACTIVE,
  a ``CTRL`` write whose data word is taken at edge W reaches the committed
  set at edge W+1, so a loss at edge W+1 or later is judged by the new enable
  and a loss at edge W by the old one. A freeze at a line F+2 start follows the same rule
  from the edge at which the committed set changes.
- A write to ``CTRL``, ``WIDTH`` or ``LANE_MAP_*`` takes effect only through
  the committed set, as the specification says, at the first or the second
  frame start after it, or later when every joined section of a frame is lost
  before its line F+2 start. Two writes before a freeze leave only the second.
- Two sections that offer a frame's first pair in the same cycle are decided
  in section order, 0 first, so section 0 opens the frame and section 1 joins
  it.
- A section that is lost, or that a lane reset hits, during a transfer loses
  its line in progress. Its region of every line that it has not finished
  reads as zero, and the other sections carry on.
- A marker that an ACTIVE section misses, or that errors make or change on
  all four of its lanes in the same beat, makes the section lost, so its
  region never carries another source line and no frame gets a line that
  its source did not send. The section is lost on a beat that leaves its
  deskew when:

  - no lane has a K symbol 0, one lane at least carries a clean data word,
    and a beat with FILL or TRAIN on every lane has left since the last
    marker beat (a LINE or FRAME marker corrupted on all four lanes, into a
    code error or a data symbol);
  - every lane carries TRAIN (a training run after ``sec_lock`` rose again);
  - it is a marker beat and no beat with FILL or TRAIN on at least one lane
    has left since the last marker beat (a marker made inside a line's data,
    or a line cut short by its next marker);
  - it has a K symbol 0 on every lane, with or without a symbol error,
    marker beats included, and no beat with a data symbol 0 on two lanes or
    more has left since the last marker beat (a marker made inside
    blanking, also where the words after it carry errors on one lane);
  - it is a marker beat with LINE on every lane, the marker beat before it
    had LINE on every lane, and its gap is at least twice the last gap (a
    FRAME marker that arrived as LINE);
  - it is a marker beat with FRAME on at least one lane, and the marker beat
    before it had FRAME too, or its gap is less than twice the last gap and
    below 65,535 (a LINE marker that arrived as FRAME, also on one lane
    only).

  FILL and TRAIN count only without a symbol error. A data symbol 0 is one
  without the K flag, a code error included. The gap of a marker beat
  is the number of beats that left the deskew since the last marker beat, up
  to 65,535, and the last gap is that of the marker beat before it. The
  checks run in ACTIVE only. The loss then acts as every other loss: edge E
  is the edge after that beat leaves the deskew, ``sec_lock`` falls, the
  ``LOST`` bit is set, and the section rejoins at a later frame start.
- A section in LOCKED joins at a FRAME beat only when a marker beat has left
  its deskew since the one it aligned on, and the FRAME beat would pass three
  of the checks above, the only ones that apply in LOCKED: a beat with FILL or
  TRAIN on one lane since the last marker beat, a LINE beat before it, and a
  gap of at least twice the last gap or of 65,535. Otherwise it stays in
  LOCKED with ``sec_lock`` high, and joins a later frame.
