Serandite-SCM interface
=======================

This note gives everything that can be seen at the ports of scm: the signals, the three
stream protocols, the register map, and the outcome wherever two requests can meet on one
address or resource. The testbench is written from this note and from the schedule in the
plan (doc/plan.rst, section "Tap schedule").

Clock edges are counted on clk. "Edge e" is the rising edge with that number, and a signal
"sampled at edge e" is the value that the flip-flops take at that edge. Edge 0 is the first
edge at which rst_n is sampled high after a reset.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - clk
     - in
     - 1
     -
     - core clock, 1.2 GHz (1.0625 GHz up to release 1.2)
   * - rst_n
     - in
     - 1
     - async
     - core reset, active low, synchronized inside
   * - ring_clk
     - in
     - 1
     -
     - register ring clock, 200 MHz, asynchronous to clk
   * - ring_rst_n
     - in
     - 1
     - async
     - ring reset, active low, synchronized inside
   * - gain_valid
     - in
     - 1
     - clk
     - gain word offered
   * - gain_ready
     - out
     - 1
     - clk
     - gain word taken when valid and ready are both high
   * - gain_addr
     - in
     - 10
     - clk
     - {tap[4:0], r[2:0], q[1:0]}
   * - gain_data
     - in
     - 64
     - clk
     - gain elements (r, 2q) and (r, 2q+1)
   * - coef_valid
     - out
     - 1
     - clk
     - coefficient word offered
   * - coef_ready
     - in
     - 1
     - clk
     - coefficient word taken when valid and ready are both high
   * - coef_data
     - out
     - 64
     - clk
     - H elements (i, 2q) and (i, 2q+1)
   * - coef_tap
     - out
     - 5
     - clk
     - tap number n
   * - coef_index
     - out
     - 5
     - clk
     - word index {i[2:0], q[1:0]}
   * - coef_last
     - out
     - 1
     - clk
     - high on word 31 of a tap
   * - ring_in_valid
     - in
     - 1
     - ring_clk
     - ring byte present
   * - ring_in_data
     - in
     - 8
     - ring_clk
     - ring byte from the previous node
   * - ring_out_valid
     - out
     - 1
     - ring_clk
     - ring byte present
   * - ring_out_data
     - out
     - 8
     - ring_clk
     - ring byte to the next node
   * - pwr_tx_off_req
     - in
     - 1
     - clk
     - power manager asks to switch VDD_TX off
   * - pwr_tx_rail_good
     - in
     - 1
     - clk
     - VDD_TX is up and stable
   * - pwr_tx_off_ack
     - out
     - 1
     - clk
     - answers the request: high while the power state is OFF and pwr_tx_off_req is high, so
       VDD_TX may be cut
   * - pwr_tx_active
     - out
     - 1
     - clk
     - coefficients are formed through the transmit root
   * - scan_enable
     - in
     - 1
     - clk, ring_clk
     - scan shift enable, also the test enable of every clock gate
   * - scan_mode
     - in
     - 1
     - clk, ring_clk
     - test mode, holds the clamps open
   * - scan_in
     - in
     - 8
     - clk, ring_clk
     - scan chain inputs
   * - scan_out
     - out
     - 8
     - clk, ring_clk
     - scan chain outputs

Every output comes straight from a flip-flop, with two exceptions. The scan outputs of the
transmit chains come from their clamps. gain_ready, coef_valid and ring_out_valid are each a
flip-flop ANDed with the inverted synchronized reset of its domain ("Resets"). In functional
use scan_enable, scan_mode and scan_in are held low. The chain allocation is given in the
plan.

Word format
-----------

Every matrix word on the gain and coefficient ports, and inside, holds two complex elements.

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - 15:0
     - real part of element (r, 2q)
   * - 31:16
     - imaginary part of element (r, 2q)
   * - 47:32
     - real part of element (r, 2q+1)
   * - 63:48
     - imaginary part of element (r, 2q+1)

Gains and coefficients are 16-bit two's complement with 15 fraction bits. A tap matrix is
32 words, and the word index is {r, q}.

Gain stream
-----------

A word is transferred at every edge at which gain_valid and gain_ready are both high. The
word is written to gain bank tap[1:0] at bank address {tap[4:2], r, q}. gain_ready is low
while the core is in reset, and rises at the first edge after the core reset ends, so the
first word can be taken at edge 3. The port holds two words (the input register and the
holding register). For x >= 2, gain_ready is sampled high at edge x + 1 exactly when every
word taken before edge x has been written at or before edge x.

The generator sends an update of a tap as one burst: its 32 words in index order, 0 to 31.
Other orders are taken too and follow the same rules, but are not promised to be used whole.

Which gains a tap matrix uses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let E(n, s) be the edge at which step s of tap n is read, and R(n) = E(n, 0) the edge of the
first gain read of tap n (plan, "Tap schedule"). L(n) is the last edge before R(n) that is not a
hold edge, at which tap n is decided. Without hold E(n, s) = R(n) + s and L(n) = R(n) - 1. A hold edge
(plan, "Back-pressure") repeats the step of the edge before it, and every later step moves one
edge. The window of tap n runs from R(n) to the edge before R(n + 1), which is R(n) + T - 1
without hold, where T = 512 / COLUMNS. Words are written in the order taken. A word taken at
edge t is written at the first edge w > t at which all of these hold:

- every earlier word has been written at an earlier edge;
- its bank is not read at edge w (at COLUMNS = 1 and 2 a tap reads its bank at E(n, s) for
  even s, at COLUMNS = 4 at every step of its window, and at every hold edge of its window
  the bank of the tap in progress is busy too);
- w is not inside the window of its own tap;
- for word 0 of tap n, the step at edge w is not step T - 33 or later of tap n - 1, that is,
  without hold, w < R(n) - 33 or w >= R(n) + T for the next R(n).

Tap n of a sweep uses the value of each word as written before R(n). A burst whose word 0 is
written at R(n) - 34 or earlier and that has no gap is therefore used whole. A burst that
would start later waits whole until the window ends, and is used at the next sweep. A burst
with gaps that is still going at R(n) leaves its words that were not written by then at
their old values for this sweep, and those words are written once the window ends.

A word held by any rule holds back the words behind it, including those of other taps.

Held words (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~

HELD_WORDS (register 0x008) counts the words that the rules above kept from their earliest
write. A word taken at edge t can be written at edge t + 1 at the earliest. It is a held word
when it is not written at edge t + 1, whether its own bank, its own window or the word-0 rule
held it, or it waited behind an earlier word. Each held word counts once, however long it
waits, and its count moves at edge t + 2. Only words taken at the port count. A word that
gain_ready keeps at the generator is not counted, so a burst that waits whole for its own
window counts two words (the input and holding registers).

The count saturates at 0xFFFF and stays there until it is cleared. A write of any data clears
it and gives op 2. The core reset clears the count, and no word taken before the reset counts
after it, so the first word after the reset can count at edge 5 (taken at edge 3). The ring
reset alone leaves the count as it is. A read and a clear meeting a count at one edge are
given under "Where requests meet".

Coefficient stream
------------------

Each tap gives 32 words in index order, with coef_tap = n, coef_index = {i, q} and coef_last
on index 31. Taps leave in order 0 to 31 and then repeat. A word is transferred at every edge
at which coef_valid and coef_ready are both high. No word is lost or reordered when
coef_ready is low; the datapath then holds (plan, "Back-pressure").

Coefficients are sent only from a valid receive working copy. The first tap sent after reset
is tap 0 of the first sweep whose receive copy is valid, and from then on every tap is sent.
coef_valid is low while the core is in reset.

Without back-pressure the last word of tap n of sweep m is transferred at or before edge
R(n) + 2T + 24.

Register ring
-------------

The ring carries frames of seven bytes. A frame is seven consecutive ring_clk cycles with
ring_in_valid high, with ring_in_valid low in the cycle before and the cycle after. A run of
valid bytes of any other length is dropped whole. Frames start at least 16 ring_clk cycles
apart, so at least 9 idle cycles separate them.

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - command: op[7:6], hop[5:0]
   * - 1
     - address[11:8] in bits 3:0, bits 7:4 zero
   * - 2
     - address[7:0]
   * - 3 to 6
     - data[31:24], data[23:16], data[15:8], data[7:0]

.. list-table::
   :header-rows: 1

   * - op
     - meaning
   * - 0
     - write request
   * - 1
     - read request
   * - 2
     - response, done
   * - 3
     - response, refused or not done

Every frame leaves a node with the same spacing, byte j of it 16 ring_clk cycles after byte j
entered. A request with hop above 0 leaves with hop decremented. A response leaves unchanged. A
request with hop 0 is for this node: it is carried out, and leaves as a response with hop 0 and
the same address. Its access edge, the core edge at which it is carried out, lies after byte 6
of the request has entered and before byte 0 of the response leaves, unless clk stops (see
"Where requests meet"). Seen from the ports, a
read of a counter returns its value at some edge in that range, and a clear keeps exactly the
counts from its access edge on. A write response echoes the written data. A read response
carries the register value. A refused request (below), an unmapped address, or an access that
the core could not complete in time (the core in reset, or its clock stopped) gives op 3, with
data zero for a read and the written data for a write. Op 2 means that the access was carried
out.

While the ring side is in reset ring_out_valid is low and incoming bytes are dropped. A frame
that is cut by a ring reset is lost; if it was a request for this node, its access is
carried out at most once.

Register map
------------

Addresses are word addresses. Write-only fields, and bits that no field names, read as zero.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ID
     - RO
     - [31:16] 0x5343, [15:8] COLUMNS, [7:0] 0x02 (release 1.1 reads 0x01)
   * - 0x001
     - CONTROL
     - RW
     - [0] tx_enable: use the transmit root when the transmit side can serve
   * - 0x002
     - INTERP_STEP
     - RW
     - [12:0] weight step per sweep, 0 to 4096. A data word above 4096 is stored as 4096
   * - 0x003
     - DROP_LOADED
     - RW1S
     - [3:0] receive slots loaded, [7:4] transmit slots loaded
   * - 0x004
     - POSITION
     - RO
     - [12:0] weight w, [17:16] drop index a
   * - 0x005
     - STATUS
     - RO
     - see below
   * - 0x006
     - ERROR
     - RW1C
     - see below
   * - 0x007
     - SWEEP_COUNT
     - RO
     - [15:0] transmit sweep boundaries since the core reset, wrapping
   * - 0x008
     - HELD_WORDS
     - RW
     - [15:0] gain words held back by the arbiter, saturating at 0xFFFF; a write of any
       data clears it ("Held words"); release 1.1 leaves this address unmapped
   * - 0x800 to 0x8FF
     - RX_ROOTS
     - WO
     - receive root store, address {slot[1:0], r[2:0], c[2:0]}
   * - 0x900 to 0x9FF
     - TX_ROOTS
     - WO
     - transmit root store, address {slot[1:0], r[2:0], c[2:0]}

All registers reset to zero with the core reset, except ID. The ring reset alone changes no
register. A write to a read-only register is ignored and answered op 2. Addresses 0x009 to
0x7FF and 0xA00 to 0xFFF are unmapped. A request to one of them gives op 3 and sets ERROR[3],
and a read of one returns zero.

A root write carries one complex root in data[11:0] (real) and data[27:16] (imaginary), each
12-bit two's complement with 10 fraction bits. Root (r, c) of slot s is element (r, c) of that
drop's 8x8 root matrix.

STATUS fields:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - rx_started
   * - 1
     - tx_started
   * - 3:2
     - receive copy valid, one bit per half
   * - 5:4
     - transmit copy valid, one bit per half
   * - 6
     - receive active half
   * - 7
     - transmit active half
   * - 10:8
     - power state: 0 OFF, 1 RESET, 2 IDLE, 3 ACTIVE, 4 DRAIN
   * - 11
     - same as pwr_tx_active
   * - 12
     - coefficients enabled (receive active copy valid)

ERROR fields, each set by hardware and cleared by writing 1:

.. list-table::
   :header-rows: 1

   * - bit
     - set when
   * - 0
     - a root write or a transmit DROP_LOADED bit was refused
   * - 1
     - the weight reached 4096 with no newer drop loaded (underrun)
   * - 2
     - pwr_tx_rail_good fell outside the OFF state
   * - 3
     - a request named an unmapped address or read a write-only one

Drop slots
~~~~~~~~~~

A side is started at the edge after both slots of the current position, a and a + 1 (mod 4),
are marked loaded on that side. The receive side starts after the core reset, the transmit side after
each transmit reset. Until a side is started its interpolator is idle and uses no slot.

Once a side is started, a slot is in use on that side while it is one of the two slots of the
current position or of the build position (plan, "Interpolation"). A root write to a slot in
use is refused. So is a transmit root write, or a transmit DROP_LOADED bit, while the power
state is OFF or RESET. Such a DROP_LOADED write still sets its receive bits, and is answered
op 3. The power state is the one before the write's edge, so a transmit root write accepted at
the edge at which the state enters OFF is lost with the rest of the transmit slots. An accepted root write clears the loaded bit of its slot on its side.
Writing 1 to a DROP_LOADED bit sets it. The core reset clears every loaded bit, and a transmit
reset clears the transmit bits. When the position moves from drop a to a + 1, the loaded bit
of slot a is cleared on both sides.

Power control
-------------

pwr_tx_off_req, pwr_tx_rail_good, pwr_tx_off_ack and pwr_tx_active form a four-phase
handshake with the power manager.

#. The manager raises pwr_tx_off_req and holds it high.
#. The power controller switches the next tap to the bypass path, drains the transmit side,
   closes the clamps, stops the transmit clock, asserts the transmit reset, and then raises
   pwr_tx_off_ack. From IDLE, where the clamps are already closed, it goes straight on.
#. The manager may now cut VDD_TX. pwr_tx_rail_good falls with it.
#. To power up, the manager restores VDD_TX, waits for pwr_tx_rail_good, and lowers
   pwr_tx_off_req.
#. The controller starts power-up only with pwr_tx_off_req low and pwr_tx_rail_good high. It
   then lowers pwr_tx_off_ack and runs the transmit reset.

A request withdrawn before the controller has acted on it (before the next tap boundary in
ACTIVE) is dropped. One withdrawn while the controller drains lets the drain finish and
returns it to IDLE with no ack. One withdrawn after the ack rose starts power-up at once if
the rail is good, and the ack falls. A rail loss (pwr_tx_rail_good low outside OFF) first
sampled at edge e takes the controller to OFF at edge e + 1, closes the clamps in the next
cycle and sets ERROR[2], so a new transmit reset always follows; the ack stays low then
unless a request is present, and power-up starts when the rail is good again. Taps with
L(n) <= e are in flight at such a loss and are sent with wrong coefficients, and later taps
take the bypass path.

pwr_tx_active is high while the power state is ACTIVE, that is while taps are formed through
the transmit root. A request first sampled at edge e acts at the first tap n with L(n) > e. A
state change taken for tap n is registered at edge L(n), so pwr_tx_active and STATUS[10:8]
show it from L(n) + 1.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - gain write and tap read on one bank in one cycle
     - the read goes first, the write waits in the holding register for the next free cycle
   * - gain write to the tap being read
     - waits until the end of the tap's window; the tap uses the old word
   * - word 0 of a burst within 34 cycles of its tap's window
     - waits until the window ends, so the whole burst is used at the next sweep
   * - root write to a slot in use
     - refused, op 3, ERROR[0]
   * - root write and interpolator read on one root store
     - the write takes the next cycle, the interpolator pauses for it
   * - ring register write and a hardware update of the same register in one cycle
     - the write is applied and the hardware update of that cycle is lost for the written
       bits; W1S and W1C bits combine with hardware sets as OR, a set wins over a clear
   * - ring register read during a hardware update
     - the read returns the value before or after the update; the order is free
   * - HELD_WORDS write and a held word counted at the same edge
     - unlike the other RW fields, the hardware update is kept: the clear is applied first and
       the word is counted, so the count after that edge is 1
   * - HELD_WORDS read at an edge at which a word counts
     - the read returns the count without that word
   * - register write and a sweep boundary
     - a write at edge e is seen by every boundary at edge e + 1 or later
   * - power request in mid tap
     - acts at the next tap boundary; the running tap completes on its own path
   * - power request and a sweep boundary at which bypass would end
     - a request first sampled at L(0) - 1 or earlier wins, and a later one acts at the next
       tap boundary
   * - pwr_tx_rail_good falls in mid tap
     - clamps close at once, ERROR[2]; the taps in flight are sent with wrong coefficients
   * - coef_ready low
     - the datapath holds; nothing is lost or reordered
   * - rst_n during a ring access
     - the access is done once or not at all; the response is op 2 only if it was done
   * - ring_rst_n during a ring access
     - the access is done once or not at all; the response is lost
   * - clk stops during a ring access
     - the access is carried out at most once, with its own frame's fields. A stop that begins
       in the last three clk cycles before the access edge, after the core's last sample of
       the frame's window, delays the access to the first clk edges after clk runs again,
       where it can follow its op 3 response. Any other stop that lasts past the window
       refuses the access. The response is op 2 only if the access was carried out in time.
       Until the core has answered the waiting request, up to 10 ring_clk cycles after clk
       runs again, later requests for this node are refused with op 3 and not carried out.
       clk must run during a ring reset (see "Resets")
   * - root write and a transmit sweep boundary at one edge
     - the boundary goes first, and the write is judged against the position, build slot and
       started flags after it. A write to slot a + 2 at the boundary that moves the position
       to a + 1 is refused (op 3, ERROR[0]) and the position advances. A side that the new
       position starts is started one edge later

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - leaves
   * - rst_n
     - 8 clk cycles, with clk running
     - every core register, the schedule, the gain port, the packer, the power controller
       (which then runs a transmit reset), every loaded bit and valid flag
     - the ring side, the memories' contents
   * - ring_rst_n
     - 8 ring_clk cycles, with ring_clk and clk running
     - the ring node and its half of the handshake
     - every register, the core, the coefficient stream
   * - transmit reset (internal)
     - 16 clk cycles, issued by the power controller
     - every register of the transmit side, the transmit loaded bits and copy valid flags
     - the receive side and all always-on logic

Each reset is taken through a two-stage synchronizer in its own clock domain, and ring_rst_n
also in the clk domain, where it makes the core refuse ring requests. At power-up ring_rst_n
must be low by the time rst_n rises, so that no request from the node's power-up state is
carried out. rst_n sampled low at clk edge f puts the core in reset at edge f + 2, the edge
at which the synchronized core reset takes hold. rst_n sampled high at edge 0 releases the
core at edge 2, and the first gain read of tap 0 is at edge 4. ring_rst_n sampled low at
ring_clk edge f clears the ring node at f + 2. Sampled high at ring_clk edge k, it lets the
node take byte 0 of a frame at k + 2.

No port takes part in a transfer while the logic behind it is in reset. gain_ready and
coef_valid are low from the edge at which the synchronized core reset takes hold until the
core is released, so no gain word is taken and no coefficient word leaves at that edge or
after it. A gain word offered then stays with the generator and is written after the reset.
Of the words already in the gain port when the core reset takes hold, a word whose bank
write the arbiter issues at that edge is still written, and the others are lost. A word taken
at f + 1 is written at f + 2 when no earlier word waits and the bank rules allow it.
ring_out_valid is low from the edge at which the ring reset clears the node, and incoming
bytes are dropped from that edge on. Bytes that leave before that edge leave as usual. Ring
requests for this node during a core reset are answered with op 3.
