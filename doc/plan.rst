===================================
Rizhao-RX specification and plan
===================================

Rizhao-RX is a 16-lane V-by-One HS receiver for an 8K television timing
controller. It takes four screen sections of four lanes each, realigns them in
a line buffer and delivers one 2,560-pixel span in raster order at 8 pixels per
120 MHz core cycle (960 Mpixel/s). The controller carries three of these
blocks. The lane PHYs (CDR and deserializer) are the south neighbour and lie
outside the block.

The block is built in IHP SG13G2 as one top level, ``rizhao_rx``, with four
copies of the hardened partition ``rx_section`` (instances ``u_section0`` to
``u_section3``, section 0 at the west end) and 16 two-port SRAMs
(``RM_IHPSG13_2P_512x32_c2_bm_bist``) at the top. The targets come from the
block owner's requirements (Rizhao-RX requirements, sections Function, Clocks,
Interfaces, Physical and Targets). What is seen at the ports and registers is
given in the interface specification (doc/interface.rst).

.. contents::
   :local:
   :depth: 1

Data flow
=========

A section is lanes 4s to 4s+3. Pixel n of a section's line travels on logical
lane n mod 4, as that lane's pixel n div 4. Every lane delivers half a pixel
per core cycle in four-byte mode, so a section delivers two pixels per cycle
and the block eight.

.. code-block:: text

   lane_data_N --> capture --> comma align --> 2 x 8b/10b --> elastic buffer (wr)
     (lane_clk_N, in rx_section)                                   |  Gray pointers
   core_clk, in rx_section:                                        v
     elastic buffer (rd) --> deskew (DESKEW_DEPTH) --> lane map --> packer --> pair FIFO
                                          lock controller --> sec_lock, stat_*
   core_clk, in rizhao_rx:
     px_* (x4) --> write arbiter --> 16 x lb_bank --> raster readout --> crossbar --> pix_*
     cfg_in/cfg_out <--> configuration decoder and registers

Link format
===========

Each lane word is 20 bits on ``lane_data_N``, sampled on the rising edge of
``lane_clk_N``. Bit 0 is the earliest bit on the wire. A word holds two 8b/10b
symbols, symbol 0 in the lower ten bits. A symbol is written in the usual
``abcdei fghj`` order with ``a`` in its lowest bit, so ``a`` is sent first.

The transmitter sends these words. Every control word has a K symbol in
symbol 0.

.. list-table::
   :header-rows: 1

   * - word
     - symbol 0
     - symbol 1
     - use
   * - TRAIN
     - K28.5
     - D10.2
     - training, until ``sec_lock`` is asserted
   * - FILL
     - K28.5
     - D21.5
     - horizontal and vertical blanking
   * - LINE
     - K28.0
     - D0.0
     - first word of a line, on all four lanes of a section in the same word
   * - FRAME
     - K28.2
     - D0.0
     - first word of line 0 of a frame, in place of LINE
   * - data
     - Dx.y
     - Dx.y
     - pixel bytes, symbol 0 first

A word is a marker when symbol 0 decodes as K28.0 or K28.2, also with a
disparity error, whatever symbol 1 holds.

In four-byte mode a pixel takes two words on its lane: ``{byte1, byte0}`` and
then ``{byte3, byte2}``. The 30-bit pixel is ``{byte3[5:0], byte2, byte1,
byte0}`` and bits 7 and 6 of byte 3 are ignored. In three-byte mode a pixel
takes three bytes, sent in the order byte0, byte1, byte2 and packed two to a
word, so two pixels take three words. The 24-bit pixel ``{R, G, B}`` is
``{byte2, byte1, byte0}``, and each 8-bit colour c is widened to ten bits as
``{c, c[7:6]}``.

A line on one lane is the marker word, then the line's data words (W/2 words
in four-byte mode, 3W/8 in three-byte mode, for a section width of W pixels),
then FILL words until the next marker. The source keeps these rules, which the
alignment limits below rely on:

- the line period H, from marker to marker, is the same for every line of
  a frame, at least W/2 + 16 words, where W is the larger of the old and
  the new width while a width change takes effect, and at most 12,000
  words;
- vertical blanking, from the end of a frame's last line to the next FRAME
  marker, lasts at least three line periods of the frame that it ends;
- a frame has at least three lines, and each of them is sent with its
  marker (a line is never left out in favour of FILL words);
- the lanes of a section are skewed by at most DESKEW_DEPTH - 8 words (16),
  which leaves the drain eight words for the slips that a re-alignment adds
  before it acts.

The longest line period, 12,000 words, takes 16,000 core cycles in
three-byte mode, inside the top's line period measure of 16,383 cycles
(line numbering, rule 2). It is 32 times a section's line in 8K video at
60 Hz (375 words).

Lane path
=========

Capture
-------

The 20 capture flops are the first flops after the pins and sit in a
placement group beside the lane's pins. Nothing else is in front of them.

Comma alignment
---------------

The aligner forms a 40-bit window from the previous and the current captured
word, the previous word in the lower half. Offset k, from 0 to 19, selects
``window[k+19:k]`` as the aligned word. While unlocked the aligner looks for
K28.5 (either disparity, ``001111 1010`` or ``110000 0101``) as symbol 0 at
each offset, and takes the lowest offset where it is found. A word whose comma
lies at the candidate offset adds one to a count, a word with a comma
elsewhere makes that offset the candidate with a count of one, and a word with
no comma clears the count. At a count of four the lane has word lock at the
candidate offset, which then stays fixed.

A locked lane counts consecutive words with a code or disparity error in
either symbol. At four it drops word lock and hunts again.

Decoding
--------

Two decoders per lane follow the 8b/10b code tables. Running disparity is
carried from symbol 0 to symbol 1 and on to the next word's symbol 0. A
symbol with the wrong disparity is still decoded and flagged, and the running
disparity then follows the received symbol. A symbol that is not in the
tables is flagged as a code error, decodes as 0x00 and has its K flag
clear. After every symbol,
code errors included, the running disparity is that of its last unbalanced
sub-block, or is unchanged when both sub-blocks are balanced. Each symbol
gives a byte, a K flag and one error flag (code or disparity error).

Elastic buffer
--------------

Each lane has an eight-entry buffer from its lane clock into ``core_clk``. An
entry is 20 bits: two bytes, two K flags and two error flags. The pointers are
four-bit Gray counts, each passed to the other side through a two-flop
synchronizer. Clock compensation works on the write side alone, so both
pointers advance by at most one per cycle:

- the write side writes every decoded word of a locked lane, except a FILL
  or TRAIN word while its view of the occupancy is more than five (the word
  is dropped, so a long training run cannot overflow a fast lane);
- the read side reads one entry in every cycle in which its view of the
  occupancy is not zero, unless the deskew drains (below), and marks the
  word valid;
- a write while the write side's view of the occupancy is eight is an
  overflow. The word is lost and the section is declared lost.

The write side's view includes the pointer round trip through the two
synchronizers, so in steady running at equal clocks it reads four or five
entries, and five when the two clocks' edges line up. A limit of four made a
lane in that phase drop about one FILL word in ten during vertical blanking,
which overflowed the deskew of the other lanes. At more than five a word is
dropped only when the lane clock is really faster, and three entries remain
before overflow.

In three-byte mode the lanes run at 90 MHz, so the read side finds the
buffer empty about one cycle in four. The valid flag carries that gap
through deskew and packing.

Section core path
=================

Deskew
------

Each lane has a FIFO of DESKEW_DEPTH entries (24, the top of the planned 8 to 24, see Sizes)
for valid elastic buffer words. Normally the four head words leave together,
in the first cycle in which all four FIFOs hold a word. Before the first
alignment, and whenever a marker reaches the head of any lane, the deskew
aligns instead: a lane holds a marker at its head, and the other lanes drop
head words that are not markers, until all four hold one. The four markers
then leave together. This re-alignment on every marker undoes the one-word
slips that each lane's own clock compensation can leave. The marker is FRAME
if any of the four lanes carries FRAME.

A lane whose clock runs at or above the core clock never lets its elastic
buffer run dry, so its FIFO gains a word at each re-alignment that holds it
back and never loses it again. At 100 ppm each lane slips about once in
10,000 cycles, and the FIFOs would fill within a few hundred lines. The
deskew therefore drains: in a cycle in which every lane's FIFO holds more
than two words and every lane's head is a FILL or TRAIN word, all four
elastic buffer read sides skip their read, and the next skip waits at least
eight cycles. The words go back into the elastic buffers, whose fill
dropping absorbs them. The skip waits for blanking because an elastic buffer
can drop only FILL and TRAIN words, and it comes one at a time because a
skip shows in the FIFO counts only two cycles later. With a skip during a
line, or two in a row, a lane at +600 ppm with 16 words of skew overflowed its
elastic buffer.

A FIFO that is full when a word arrives is a deskew overflow. In the LOCKED
and ACTIVE states the section is then lost. Before the first alignment (the
WORD_LOCK and DESKEW states) a lane that leaves training mid-line misses the
marker that the others hold, so an overflow there only empties the FIFOs and
starts the search again at the next marker.

Lane map
--------

After deskew, logical lane i takes physical lane ``map[2i+1:2i]``, from the
section's byte of the lane map register. The map need not be a permutation.

Packer and pair FIFO
--------------------

The packer turns the line's data words into pixels, pixel 4m+i from logical
lane i, and writes pixel pairs (2q, 2q+1) in order into a 16-entry pair FIFO.
An entry holds two 32-bit words, each a pixel in bits 29:0 with two flags.

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - set when
   * - 30
     - ``err``
     - any symbol of the pixel had a code or disparity error, or a K symbol
       stood in a data word
   * - 31
     - ``pad``
     - the next marker came before the pixel, so the line was cut short and
       the packer padded it with zero pixels

A line always yields exactly W/2 pairs. The first pair of a line is offered to
the top once the FIFO holds four pairs, which covers the elastic buffer gaps of
a line, or once the whole line is in. The first pair carries
``px_line_start``, and also ``px_frame_start`` on a FRAME line.

Configuration in the section
----------------------------

The section takes the committed width, byte mode and its lane map from the
top and latches them when a FRAME marker leaves the deskew in the LOCKED or
ACTIVE state, before it packs the frame's first pixel. LINE markers use the
values latched at the frame's start.

Section lock controller
-----------------------

.. list-table::
   :header-rows: 1

   * - state
     - code
     - ``sec_lock``
     - leaves when
   * - TRAINING
     - 0
     - 0
     - all four lanes have word lock (to WORD_LOCK)
   * - WORD_LOCK
     - 1
     - 1
     - every lane has delivered a word other than TRAIN (to DESKEW)
   * - DESKEW
     - 2
     - 1
     - four markers leave the deskew together for the first time (to LOCKED);
       that line is dropped
   * - LOCKED
     - 3
     - 1
     - a FRAME marker leaves the deskew (to ACTIVE)
   * - ACTIVE
     - 4
     - 1
     - any loss (to LOST)
   * - LOST
     - 5
     - 0
     - after 16 cycles (to TRAINING)

A section is lost when, in any state but TRAINING and LOST, a lane loses word
lock, a lane is reset or an elastic buffer overflows, in the LOCKED and
ACTIVE states also when the deskew overflows, and in the ACTIVE state when a
beat breaks the line structure (below). A loss takes priority over every
other exit in the same cycle. LOST empties the deskew FIFOs, the packer and
the pair FIFO, and a line in progress is abandoned. Lines before the first
FRAME marker are dropped. The section rejoins at the next frame start, as
``Alignment limits`` says.

Line structure checks
~~~~~~~~~~~~~~~~~~~~~

A section must never put one source line into another line's index, and
no frame may get a line that its source did not send. On a lane, a legal
line is its marker, data words, and FILL words up to the next marker, and
only a frame's first marker follows vertical blanking. A marker lost, made
or changed by errors on all four lanes in the same beat passes the deskew
as a normal beat, so the lock controller checks the beats that leave the
deskew against this structure. In the ACTIVE state the section is lost on
any of these beats:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - beat
     - condition
     - source fault
   * - data after blanking
     - no lane has a K symbol 0, at least one lane carries a clean data word
       (two data symbols, neither with a code or disparity error), and a
       beat with FILL or TRAIN on every lane has left since the last marker
       beat
     - a LINE or FRAME marker corrupted on all four lanes, into a code error
       or a data symbol, followed by its line
   * - TRAIN on every lane
     - every lane carries TRAIN
     - a training run that reached the section after it was ACTIVE again,
       which may cover a marker and its whole line
   * - marker without blanking
     - a marker beat, and no beat with FILL or TRAIN on at least one lane has
       left since the last marker beat
     - a marker made inside a line's data, or a line cut short by its next
       marker, which the line period rule excludes
   * - K symbols before the line's data
     - a beat, marker beats included, has a K symbol 0 on every lane, with
       or without a symbol error, and no beat with a data symbol 0 on two
       lanes or more has left since the last marker beat
     - a marker made inside blanking, also where the words after it carry
       errors on one lane
   * - LINE after a long gap
     - a marker beat with LINE on every lane, after a LINE beat, whose gap
       is at least twice the last gap
     - a FRAME marker changed into LINE on all four lanes
   * - FRAME inside a frame
     - a marker beat with FRAME on at least one lane, right after a FRAME
       beat, or whose gap is less than twice the last gap and below 65,535
     - a LINE marker changed into FRAME

Only words without a symbol error count as FILL or TRAIN. A beat counts when
it leaves the deskew, once however long the packer holds it, and the beats
of lines that the section drops count as well. The gap of a marker beat is
the number of beats that left after the last marker beat, counted up to
65,535, and the last gap is the previous marker beat's gap. The flags and
both gaps are kept in every state, and every marker beat clears the flags
and moves the gap to the last gap. A loss acts at the next edge as every
other loss.

The LOCKED state takes a FRAME beat for its frame start only when a marker
beat has left since the alignment and the beat passes the third and the
last row. Otherwise the section stays in LOCKED, latches nothing and packs
nothing, and waits for the next frame. The alignment marker's own gap was
counted from before the search, so the first marker after it gives the
first gap that can be trusted. A section that aligns on a frame's last
line therefore joins one frame later.

The checks follow from the source rules. A line period H of at least W/2 +
16 words leaves at least 15 FILL words before every marker, and the first
word after a marker is data on every lane. A marker made inside blanking is
followed by FILL (a K symbol in either column) on all four lanes up to the
next marker, which a disparity error from the made symbol does not hide. An
error on one lane of a FILL word after it leaves data on one lane at most,
so the flag of a data beat stays clear, and the next FILL word, or at the
latest the next marker, loses the section. A symbol 0 without the K flag
counts as data, code errors included. Errors on two or three lanes of a
line's first data word leave data on two lanes or one, and the first data
word without such errors sets the flag at the latest, so those symbols stay
error pixels. Every line of a frame has the same period, so after a LINE
beat the last gap is H - 1. Vertical blanking of three of the frame's line
periods makes the gap of a FRAME marker at least 3H plus the line's data
words, more than twice that, and a frame of at least three lines puts a LINE
beat before every FRAME beat. The gap after a FRAME beat spans vertical
blanking and may differ from the next frame's period, so the LINE that
follows a FRAME is never judged by its gap. Clock compensation and
realignment move a gap by a few beats (about 7 in a 12,000-word line at 600
ppm), far less than the factor of two. With H at most 12,000 words twice the
last gap of a LINE beat is at most 23,998, far below 65,535, the saturated
count, so both checks decide for every legal line period. A gap that spans
vertical blanking can saturate, which a FRAME beat passes and a LINE beat
after a LINE beat does not.

Every condition needs the fault on all four lanes, except a FRAME beat
inside a frame, which one lane's error can make. So a LINE word that one
lane's error turns into FRAME loses the section inside a frame, and a FRAME
marker that arrives as LINE on one to three lanes still starts the frame. A
line whose words each carry an error on one lane still meets the first row.
A made marker passes the check on K symbols only where a beat after it has
data on two lanes, which needs errors on two lanes of one FILL word besides
the four of the marker, and a legal line fails it only where errors leave K
symbols on three lanes or more in every data word up to a beat with K
symbols on all four. An error on one lane in each of the five words after a
made marker (four in three-byte mode) delays the loss until the pair FIFO
has offered the made line's first pair, and the top then gives the line an
index whose region reads zero, an added line of the frame where it was made
in the frame's last line. The checks are off before ACTIVE, where lanes may
leave training at different times. A source line that is longer or shorter
than the committed width still ends in FILL words before its next marker and
meets none of them. Without the checks, the packer pads the line in progress
at a made marker and the next lines go one index ahead, a missed marker
drops a line and the next marker takes the following source line into its
index, a missed frame start adds lines to the old frame, and a false one in
LOCKED starts a frame at the wrong line.

ECO 2 added the first two checks to the routed partition, with one flop (the
flag of a beat with FILL or TRAIN on every lane), and changed the next state
of ``state[0]`` and of ``sec_lock``. ECO 3 adds the other four and the
LOCKED state's frame check to ECO 2's routed partition, with 28 flops: the
flag of a beat with FILL or TRAIN on one lane, the flag of the first beat
after a marker, the type of the last marker, the flag of a marker since the
alignment, and the two gaps, then of 12 bits. ECO 4 widens both gaps to 16
bits and makes the check on K symbols after a marker ask for every lane,
with 9 flops: four more bits of each gap, and a flag that holds the compare
of the gap with twice the last gap, since a compare behind the counter
leaves too little of the cycle for the state logic. ECO 3 and ECO 4 change
the next state of the lock controller's state and ``sec_lock``, and the
enable of the lane map's configuration latch and of its line start flag, and
ECO 4 that of the gap as well. ECO 5 extends the check on K symbols from the
first beat after a marker to every beat up to the first one with data on two
lanes, marker beats included. The flag of a data beat since the last marker
takes the place of the flag of the first beat after a marker, in the same
flop, and ECO 5 changes the next state of that flop, of ``state[0]`` and of
``sec_lock``, with no new flop. Each ECO copies the patched cones of the
changed and new registers whole from the patched synthesis, and sweeps the
gates of the old cones that nothing else reads. The new flops join the
partition's scan chain that passes nearest them, and a flop whose register
the patch replaces keeps its place, clock leaf and chain under the new name.
The top keeps ECO 1's layout with no cell changed, and takes the new
partition's views and GDS.

Buffers for far sources and the repair of the new cells may double the
cells copied, which sets each ECO's targets. ECO 5 keeps those of ECO 4:

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 2
     - ECO 3
     - ECO 4
     - ECO 5
   * - cells copied (gates and flops of the patched cones)
     - 120
     - 337
     - 296
     - 128
   * - cells added, at most
     - 250
     - 700
     - 700
     - 700
   * - cells removed, at most
     - 50
     - 250 (ECO 2's copied cones, the latch enables and their buffers)
     - 450 (ECO 3's 387 added cells and the gates of the old gap cones)
     - 450
   * - cells moved or resized
     - 0
     - 0
     - 0
     - 0
   * - nets routed again, at most
     - 500
     - 2,100 (three a cell added)
     - 2,100
     - 2,100

Top
===

Write arbiter
-------------

Each section writes pixel pairs at the top under a fixed four-phase schedule.
A free-running counter c counts core cycles. In cycle c, section s may write
only the bank pair ``(2c + 4s) mod 16`` and the next bank, and the four pairs
never overlap, so writes need no conflict resolution. At its first write of a
line the section records the rotation ``r = (2c + 4s) mod 16`` for that line's
slot, and stores pixel p at linear index n = p + r, in bank n mod 16 at word
``base + n div 16``. ``px_ready`` is asserted in exactly those cycles in which
the section's next pair falls on its scheduled bank pair, and in every cycle
while the section is blanked. A section with data
every cycle therefore writes every cycle, and after a gap it waits up to seven
cycles for its pair to come round, which the pair FIFO absorbs.

The rotation is kept per section and per line slot (12 registers), since a
section starts its next line while the readout still needs the old rotation.

Line buffer
-----------

Each of the 16 banks is an ``lb_bank`` wrapper around one SRAM, port A writing
and port B reading. A word is one pixel in bits 29:0 with the ``err`` and
``pad`` flags in bits 30 and 31. Lines occupy three slots, by the line's index
modulo 3, and each slot has one region per section. A region is 41 words per
bank (656 pixels, which holds 640 pixels at any rotation), at base
``41 * (4 * slot + s)``. The three slots use 492 of the 512 words.

The wrapper registers the write address, data and enable and the read address
and enable, and has a read register on every ``B_DOUT`` bit with nothing in
between. ``A_DLY`` and ``B_DLY`` are tied high and the BIST inputs inactive.

Line numbering
--------------

The top numbers lines with a running index G that counts on across frames,
so a line's slot is G mod 3 whatever frame it belongs to. A frame is opened at
some index F, its line 0, and a section that starts a line goes to the next
index. The top keeps, for each section, whether it is joined (taking part)
and the index of its current line.

When a section offers a frame's first pair, the top decides:

1. If a frame is open, no joined section has started beyond line 1 of it
   (index F + 1), and the section is pending in every open line of that
   frame (see below), the section joins that frame at index F.
2. Otherwise, if no section is joined, or the joined sections are in vertical
   blanking, the section opens a new frame at the next index and joins it.
   The joined sections are in vertical blanking when none of them has started
   a line for more than H + A cycles, where H is the last measured line
   period (the interval between the last two new line indices, counted up
   to 16,383 cycles) and A = W/2.
   Mid-frame, line starts are at most H apart. At a leader's frame start the
   last line start of a section lagging by the full 2H - A lies at least
   H + 2A back, since vertical blanking lasts 3H after the last line's data.
3. Otherwise the section stays blanked until its next frame start.

Until two new line indices have been seen since the readout last restarted,
no line period is known and rule 2 applies only with no section joined. A
section whose enable bit in the committed configuration is 0 never joins.
When a frame opens, every joined section that has not finished the newest
line is blanked, and so are the pending regions of sections that are not
joined. Joined sections that have finished the newest line stay joined,
so they are pending in lines F and F+1 and join at their own frame start
by rule 1. When the readout restarts (no section joined) the open frame is
closed with it, and the next frame opens by rule 2 at index 0. A section that stalls mid-line, or that skipped a line, then holds up
no line of the old frame. The pairs of a blanked section are accepted and
dropped.

A section that rejoins may lag the sections already joined by up to the
alignment limit, and the readout must not read line F or F+1 without it. So
when the slots of lines F and F+1 of the open frame are opened, every enabled
section in the LOCKED or ACTIVE state that is not joined is pending in them. A
section reaches its frame start only from one of those states, so a section
that was neither when line F opened cannot belong to that frame. A pending
section that joins writes its part as usual. One that has not joined when a
section starts line F+2 is blanked in those two lines, like any late section,
and a pending section that is lost is blanked at once. In later lines a
section that is not joined is blank from the start.

Alignment limits
----------------

When a joined section starts line L+2 while another joined section has not
finished line L, the late section is blanked and rejoins at its next frame
start. A section that has not yet started line L has not finished it either. The leaders never wait, and line L is read out before its slot is
needed again. The largest skew between sections is therefore 2H - A cycles,
for a line period of H cycles and an active line of A = W/2 cycles (about 430
cycles at H = 375 and A = 320). When a section is lost (its state leaves
ACTIVE), it is blanked at once.

Raster readout
--------------

Line G is read once every section that is joined for it has finished its part
and every other section's region is marked blank. The readout then reads the
four regions in order, one octet k (pixels 8k to 8k+7 of the region) per cycle,
W/8 cycles per section and W/2 cycles per line. Slot j of octet k reads bank
``(8k + r + j) mod 16`` at its own word address. A blanked region reads as
zero, and so does a pixel whose ``err`` or ``pad`` flag is set.

``pix_valid`` is high for every beat of a line, with ``pix_line`` on its first
beat and ``pix_frame`` also on the first beat of a frame's line 0. Lines that
are ready follow each other without a gap. ``pix_data`` is zero while
``pix_valid`` is low. When no section is joined, the readout finishes the line
that it is sending, drops every unread line and restarts its index at 0.

Crossbar
--------

Slot j takes its 30 bits from one of the eight banks of its parity, selected
by ``((8k + r) mod 16) / 2`` with the slot's own offset. The select is delayed
to line up with the bank read registers, and the path from the read registers
through the crossbar to the output register is one cycle. From the read
address register to the pins the latency is three cycles plus clock to
output.

Protocol model
--------------

The slot protocol above was model-checked before its RTL with a Murphi model
(model/murphi/line_slots.m, run by ``make model``). The model has two sections
(the smallest size at which writers collide), three slots and line indices
modulo 6. Its rules are a section reaching LOCKED, a section lost, a frame
start, a line start, a line finished and a line read. It checks that no
section writes a slot that holds another line or a closed region, that a line
is read only with every region finished or blank and each written region
holding that line's pixels, that lines are read in order, that line L is
complete whenever line L+2 starts, and that the readout is idle with no
section joined. It reports how often a rejoin, a frame opened in vertical
blanking (also past a stalled section), a late section's blanking and a line
with a blank region occur, so a rule that never fires is seen. The model has
9,916 states with two sections and 229,760 with three, and both runs are
clean.

The first runs found four faults in the earlier rules, each now fixed above
and each a bench and model test:

- a section that reached LOCKED after line F opened could still join F, and
  then write a region already marked blank;
- a pending section that was lost kept its regions pending, and a later join
  wrote a blank region of line F+1;
- the L+2 rule looked only at sections still writing line L, so a section
  that had finished line F but not started F+1 was never blanked, and line
  F+1 stayed open;
- candidates were pending in line F+2 as well, which nothing ever resolved.

The bench's ``frame_end`` run later showed that rule 2 still asked every
joined section to have finished its line, so a stalled section kept any frame
from opening. With that condition removed, the model found that a joined
section which had finished an older line, but not started the newest one,
kept its regions pending across the frame opening. Opening a frame now blanks
every joined section behind the newest line and every pending region of a
section that is not joined.

The model leaves out the widths, the byte mode, the enable bits and all
timing. Vertical blanking is a free choice, allowed once the readout has read
every line that could complete, which the source rules guarantee. Frames may
be as short as one line, which the source rules do not allow.
The line start of a section waits until its slot is free, which the source's
minimum line period guarantees in the RTL (the model checks the cause, that
line L is complete when L+2 starts). There is no pipeline model, because the
plan states no pipeline that reads the slot state and writes it back later.

Configuration
=============

The configuration port, the packet format and the registers are given in the
interface specification. New width, byte mode, lane map and section enable
values are written into pending registers. They are frozen into the committed
set when a joined section starts line F+2 of the open frame, or at once while
no section enabled in the committed set is in the LOCKED or ACTIVE state.
Every section that belongs to the open frame has latched its values by line
F+2, and a section that reaches its frame start later cannot join that frame. A freeze from a
section that is not joined could fall between the opener's latch at its
FRAME marker and its first pair, so only joined sections freeze. Disabled
sections never join, so with every enabled section out of lock the values
are taken at once.

Each section applies the committed set at its own next frame start. The top
records the set with the frame that it opens, and each line slot keeps the
width of its line's frame for the write arbiter and the readout. A leading
section therefore packs a new frame's first pixels with the new values, and
every section and the readout switch at the same frame. A commit taken at
once between a section's FRAME marker and its first pair leaves that frame
packed with the section's latched values, and its region of that frame may
read zero. A value written while frames run takes effect at the first or the
second frame start after the write, or later, when every joined section of a
frame is lost before its line F+2 start.

The ECO of release 1.2 adds the ``LOST`` register (0x0B), with one sticky
bit a section. For each section the decoder registers "enabled in the
committed set and in LOCKED or ACTIVE", with the state taken from the
registered copy that ``STATUS`` reads. It sets the section's bit in the
cycle after that register is 1 and the ``STATUS`` copy shows neither state,
so a bit is set one cycle after ``STATUS`` shows the loss. A clearing write and a new loss in the same cycle
leave the bit set. The change adds eight flops and the read and clear logic
to the configuration decoder, and nothing in the partition.

The ECO's targets come from the patched synthesis, whose cones of the four
changed read-data registers and the eight new flops hold 172 cells. Buffers
for far sources and the repair of the new cells may double that, so the
targets are at most 350 cells added, 50 removed, none moved or resized, and
at most 700 nets routed again.

Resets
======

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum low time
   * - ``rst_n``
     - every domain of the block and its partitions
     - 50 ns
   * - ``lane_rst_n_N``
     - lane N's domain, and the read side of its elastic buffer
     - 50 ns

Both assert asynchronously and are released by a two-flop reset synchronizer
in each domain, so a domain leaves reset two or three cycles of its own clock
after the pin rises. 50 ns covers four cycles of the slowest lane clock
(90 MHz). While ``rst_n`` is low, ``cfg_in_ready``, ``cfg_out_valid``,
``pix_valid`` and ``sec_lock`` are low, and no port accepts a transfer until
the core domain has left reset. A lane reset makes its section lost. The other
lanes, sections and the configuration are not disturbed. With ``test_mode``
high the reset synchronizer passes the raw ``rst_n``, so a shifted zero can
never clear a domain, and the lane resets are ignored, since the PHYs that
drive them are not under the tester's control. The tester holds ``rst_n``
high while it shifts, and moves it only while ``scan_clk`` is low.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
   * - ``core_clk``
     - 8.333 ns
     - controller clock generator, north edge centre
   * - ``lane_clk_0`` to ``lane_clk_15``
     - 8.333 ns (11.11 ns in three-byte mode)
     - each lane's PHY, south edge beside the lane's data pins
   * - ``scan_clk``
     - 40 ns
     - test pin, shift only

The lane clocks are asynchronous to each other and to ``core_clk``. In the
``func`` mode ``test_mode`` and ``scan_en`` are 0. In the ``shift`` mode both
are 1 and only ``scan_clk`` runs, selected by clock-mux wrappers at the top
(ahead of the core tree) and in every lane domain of the partition. Its
constraints hold ``test_mode`` alone and time ``scan_en`` as a tester input
that moves while ``scan_clk`` is low, so they cover the capture cycles as
well as the shift. Setup
uncertainty is 250 ps and hold uncertainty 50 ps in both modes, with 5%
on-chip variation derates.

Crossings are the elastic buffer Gray pointers through two-flop synchronizer
wrappers, the buffer words as qualified data, lane status into the core
domain through synchronizers, and resets through reset synchronizer wrappers.
Each gets ``set_max_delay -ignore_clock_latency`` with ``set_false_path
-hold``: 4.0 ns on the Gray pointer bits, so that clock skew cannot mix two
increments, and 6.0 ns elsewhere.

Timing exceptions
-----------------

Only the crossings and the functional reset paths are excepted. Each keeps a
``set_max_delay -ignore_clock_latency`` bound with a ``set_false_path
-hold`` on the same paths, so each row below stands for both lines. The
shift mode has no exception. Endpoints are path ends as the timer counts them on the
routed layouts, in a session per level and mode (``checks/exceptions.tcl``
and ``checks/exceptions.py``, which fail on an exception that names nothing,
reaches no endpoint or has no written reason).

.. list-table::
   :header-rows: 1

   * - level
     - paths
     - bound
     - endpoints
     - reason
   * - ``rx_section``
     - Gray pointer bits into the first synchronizer stage, both directions
     - 4.0 ns
     - 32
     - under half the period, so clock skew cannot let the second stage see
       two increments at once
   * - ``rx_section``
     - lane clocks into the read sides' word registers
     - 6.0 ns
     - 80
     - an entry is read only after the write pointer that covers it has
       passed the synchronizer
   * - ``rx_section``
     - word lock into its synchronizer
     - 6.0 ns
     - 4
     - a level, sampled by a two-flop synchronizer
   * - ``rx_section``
     - ``rst_n`` and ``lane_rst_n_*``
     - 6.0 ns
     - 27
     - asserted at any time and released by each domain's reset
       synchronizer; 18 synchronizer reset pins and the raw inputs of nine
       reset bypass muxes, which ``test_mode`` at 0 blocks
   * - ``rizhao_rx``
     - ``rst_n`` and ``lane_rst_n_*``
     - 6.0 ns
     - 27
     - the same; the core synchronizer's two reset pins, the 20 reset pins of
       the partitions, four antenna diodes and the raw input of the top's
       bypass mux

The partition times 15,216 endpoints in ``func`` and 20,350 in ``shift``,
the top 10,088 and 12,615. The shift counts include the scan enable pins,
which that mode times since ``scan_en`` is no longer held there.
Sign-off's constraint check adds the endpoints of every exception line over
both modes, so each bound and its hold line count twice there (286 at the
partition, 54 at the top).

Scan
====

Full scan uses ``sg13g2_sdfrbpq`` flops, the Q-only variant of
``sg13g2_sdfrbp``, stitched by location and shifted at 25 MHz. Every
register uses Q alone, and the unused Q_N stage of ``sg13g2_sdfrbp``
switches with each data change (about 2 mW a partition at the sustained
workload). A chain stays in one clock domain or has a lockup latch
(``sg13g2_dllrq_1``) where it changes domain. No chain ends on a
synchronizer's first stage. The scan ports stand in the RTL at both levels,
with their outputs tied low until the chains are stitched:

- ``rx_section`` has four chains, ``scan_in[3:0]`` and ``scan_out[3:0]``;
- ``rizhao_rx`` has 19, chains 4s to 4s+3 through section s and chains 16
  to 18 through the top's own flops.

The chain count aims at about 1,000 flops a chain and is fixed from the first
synthesis.

Floorplan
=========

Outlines
--------

Both outlines follow from the first synthesis, with every flop counted at
the area of ``sg13g2_sdfrbp``, since the scan swap adds about a quarter to a
flop. The Q-only scan flops used since release 1.3 are 8% smaller, so the
partition now starts at 54.8% of its fixed core and the top at 51.9%.
They were fixed at RTL freeze and stand as coordinates in each level's
floorplan settings, with the core inset 4.80 x 7.56 um in the partition and
9.60 x 11.34 um at the top.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - core area
     - starting utilization
   * - ``rx_section``
     - 1,191.36 x 680.40
     - 1,181.76 x 665.28
     - 786,201 um2
     - 58% (cells over core)
   * - ``rizhao_rx``
     - 5,027.04 x 2,298.24 (2.19:1)
     - 5,007.84 x 2,275.56
     - 11,395,640 um2
     - 52% (cells, SRAMs and partitions over core)

The partition came out about 8% wider than the planned 1,100 x 620 um,
because DESKEW_DEPTH went from 16 to 24. The top grew with it: four
partitions of 1,191 um and three 40 um channels take 4,885 um of the width.

Partition
---------

Lane pins run along the south edge in lane order, each lane's 20 data pins
and its clock together, with ``sec_lock`` beside them. The pixel pair,
configuration and status pins face the top on the north edge, with
``core_clk`` and ``scan_clk`` side by side at its middle and ``rst_n`` and
the other scan and test pins at its west end, nearest the top's west edge. The 20 capture flops of each lane sit
in a fence of 76.8 x 34.0 um (nine rows) right above that lane's pins, with the data port
buffers inside it. Signals route on Metal2 to Metal4, and Metal5 carries the
grid and the supply pins.

Top
---

The four partitions sit in a row along the south edge, R0, 40 um apart,
section 0 at the west end. Each top lane pin stands at the x of its
partition's pin, and one buffer stands between the two, so the top-level
path to a capture flop is a straight rise through a single cell. The
buffers take a band of two rows between the core's south edge and the
partitions:

- A lane's 20 data pins and its reset pin stand 2.4 um apart, which is the
  width of ``sg13g2_buf_2``, so these 21 buffers abut in the lower row, each
  at the same offset from its pin.
- The clock buffer (``sg13g2_buf_4``, 3.84 um) is wider than its slot and
  takes the upper row.
- The partitions stand 1.26 um (three horizontal tracks) above the band, so
  that the upper row's rail and its supply vias keep off their pin edge.
  Their halo ends there on the south side.

The band's 8.82 um come out of the band above the array, so the die keeps
its size and the band below the array loses only what the row grid leaves
over (1.26 um).

The 16 banks form a 4 x 4 array centred above the partitions. Rows are
paired pin edge to pin edge across two 110 um logic channels, which hold the
bank input and read registers, each fixed beside its SRAM pin. The
constant SRAM inputs share a tie cell for each run of up to eight pins of one
value (the cells' fanout limit), fixed beside the read registers. Every
section's write data runs along both channels to the banks' write
multiplexers, and at 80 um the channels held most of the routing stage's
overflow. The columns
stand 160 um apart. At the planned 120 um the middle gap stayed at its limit,
because nothing vertical crosses an SRAM below Metal5 and each row sends about
700 nets through the gaps. The write multiplexers sit in the band between the
array and the partitions, below their banks. The crossbar, readout and output
registers take the band above the array, each crossbar bit under its pixel
pin, and the configuration decoder the west flank. Signals route on Metal2 to
Metal5, Metal5 straps cross the SRAMs' Metal4 supply pins, and TopMetal1 and
TopMetal2 carry the grid. The layout's runs (runs/) give the congestion that
led to each of these choices.

The flanks west and east of the array hold no logic, and two regions there
(260 to 770 um and 4,260 to 4,960 um in x, 760 to 2,240 um in y) have no
rows. The fill stage draws Activ and GatPoly fill in them, since the
kit's filler cells draw Activ over a third of their area and would leave
the die under the kit's 35%.

Spare cells and fill
====================

Both levels carry spare groups for a metal-only change, each of twelve
cells (two each of nand2, nor2 and inv, a mux2, an a21oi, an o21ai, an
xor2, a buf_4 and a Q-only scan flop) with four shared tie-low cells.
Every input is tied low and every output open. The spare flop's clock and
reset are tied too, so it holds 0 and stays off the scan chains. The
groups are placed in free sites after the global route's repairs, so the
logic's placement, clock trees and repairs are those of a layout without
them, and every register lies within 150 um of a cell of some group. The
partition has 25 groups (400 cells, 1.9% of its placed cells). The top's
registers stand in five lines across the array, 350 to 600 um apart, and
need 84 groups (1,344 cells) for the same distance. The spare maps list
the groups (doc/spare_map_rx_section.rst, doc/spare_map_rizhao_rx.rst).

Each level's GDS is filled after the final route, in its top cell alone:
metal fill on Metal1 to Metal5 in the partition; at the top metal fill on
Metal1 to Metal5 outside the partitions, TopMetal fill over the whole die
and Activ and GatPoly fill in the rowless regions. The fill meets every
global and local density rule of the kit on the top with the partitions
merged in, and the top's sign-off checks them. Top-level fill keeps 1.0 um
beside signal wires and 0.5 um clear of the wires on the routing layers
next to it, so that the long wires of the top keep their setup margin.

Clock trees
===========

- In the partition the core tree reaches 3,707 sinks with a latency of 1.09
  to 1.30 ns at the slow corner, mean 1.219 ns, inside the 1.5 ns budget.
  The registers behind one clock gate (22 at the median) span about 250 um,
  so the leaf clusters may be 120 um across, and each gate's tree starts
  with a buf_8. Each lane tree runs up from its clock pin through its clock
  mux, with at most 0.20 ns of skew and 0.04 ns across the capture flops.
- At the top one tree leaves ``u_core_clk_mux`` under the north-centre pin
  and reaches the 16 SRAMs, the top's flops and the four partition pins. The
  bank registers stand about 20 um apart along the pin edges, so its leaf
  clusters are 120 um across as well. It is built against a copy of the
  partition's slow view whose clock path is the partition's mean sink
  latency, so each partition pin is reached about 1.2 ns earlier than a top
  flop and the partition's flops line up with the top's. No SRAM is tapped
  early.
- In shift the core tree carries ``scan_clk`` from the top's clock mux.
  Each partition's ``scan_clk`` pin, which feeds its lane clock muxes, hangs
  on the same leaf net as its ``core_clk`` pin. The partition's own shift
  timing assumes both pins clocked at once, and this keeps them so at every
  corner. A delay chain matched at one corner had left the lane domains
  1.4 ns behind the core domains in the flat shift timing.
- Insertion from the ``core_clk`` pin must stay within 5.1 ns at both
  corners and skew within 0.7 ns over all sinks of both levels. The clock
  report of the own checks measures both on the flat layout.

Power grid
==========

The partition has Metal1 rails, Metal4 straps every 50.4 um and Metal5
straps every 37.8 um, which are its supply pins. The top has TopMetal1 and
TopMetal2 straps every 75.6 um over the whole core, which land on the
partitions' Metal5 pins and, through Metal5 straps every 20 um, on the SRAMs'
Metal4 supply pins. The static drop budget of 3% per rail is split as 1.0%
inside a partition and 2.0% at the top, since the drops add.

Sizes
=====

The planned estimates were 17,000 cells for each ``rx_section`` (deskew about
3,000 at depth 16), 14,000 for the top's own logic (crossbar about 2,000,
bank write multiplexers about 2,000 and 2,000 to 2,800 SRAM hold delay cells
from layout) and about 82,000 placed cells in all.

Synthesis results
-----------------

The first synthesis (slow corner, registers kept by name) gave 15,112 cells
for ``rx_section`` at depth 16, of which deskew took 3,610. Each deskew entry
of the four lanes costs about 56 cells, so the depth that brings the partition
nearest 17,000 within the allowed 8 to 24 is 24, and DESKEW_DEPTH is set there.
It also leaves 16 words for lane skew. The present RTL gives these counts.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - estimate
   * - ``rx_section``, each
     - 16,708
     - 5,004 (3,704 on ``core_clk``, 325 on each lane clock)
     - 17,000
   * - ``rizhao_rx`` own logic, before hold cells
     - 11,955
     - 2,820
     - 14,000 with hold cells
   * - total before layout
     - 78,787
     -
     - about 82,000 placed

With 2,000 to 2,800 hold delay cells the top lands near its estimate. At
depth 16 the top's units were: write arbiter with the bank write multiplexers
5,393, crossbar 2,172, bank wrappers 2,032, line control 1,148, configuration
decoder 1,019 and readout 722. The partition's were: four lane domains 6,446,
deskew 3,610, pair FIFO 2,115, elastic buffer read sides 1,003, packer 686,
lane map 563 and lock controller 98.

The scan chain count follows from these registers at about 1,000 flops a
chain: four chains in the partition (about 1,250 each) and three at the top
(about 950 each).
