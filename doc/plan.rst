Serandite-SCM specification
===========================

Serandite-SCM is the spatial correlation mixer of the channel emulator. For each of the 32
taps of one emulated link it forms the 8x8 complex channel matrix H = R G T from the tap's
gain matrix G, the transmit root T and the receive root R, and sends H to the convolution
engine. The emulator carries four copies, one per link. The ports, protocols and registers
are in doc/interface.rst. This note gives the units, the cycle-level schedule, the number
formats, the memories, clocks, resets, modes, power sequences and the floorplan.

Data flow
---------

Gains arrive on the gain stream and are written into four gain banks. The tap reader sweeps
taps 0 to 31 and feeds each tap's gains to the transmit-root array, which forms P = G T. P
goes through the clamps into the corner-turn buffer. The receive-root array forms H = R P
from it, and the output packer sends H. In bypass the gain words go from the bank straight
to the corner-turn buffer, so P = G. Two interpolators blend root drops, loaded over the
register ring, into the working copies that the arrays read.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - domain
   * - schedule
     - scm_schedule
     - always-on
   * - gain port and bank arbiter
     - scm_gain_port
     - always-on
   * - gain banks, tap reader and bypass path
     - scm_gain_banks
     - always-on
   * - transmit side (partition)
     - scm_tx, holding scm_side
     - VDD_TX
   * - clamps
     - scm_clamp
     - always-on
   * - corner-turn buffer
     - scm_corner_turn
     - always-on
   * - receive side
     - scm_side
     - always-on
   * - output packer
     - scm_packer
     - always-on
   * - register ring node
     - scm_ring_node (ring_clk), scm_ring_bridge (clk)
     - always-on
   * - configuration and status registers, drop bookkeeping
     - scm_regs
     - always-on
   * - power controller
     - scm_power_ctrl
     - always-on

scm_side holds one root store, one interpolator, one working copy pair and one root array
(scm_root_array). The transmit and receive sides are the same module, with the parameter
TRANSMIT choosing which operand comes from the working copy.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - gain G, product P, coefficient H
     - 16-bit signed, 15 fraction bits
   * - root in the root store and on the ring
     - 12-bit signed, 10 fraction bits, so 1.0 is 1024
   * - root in a working copy
     - 16-bit signed, 14 fraction bits, so 1.0 is 16384
   * - interpolation weight w
     - 13-bit unsigned, 0 to 4096, where 4096 is 1.0

Array arithmetic. Each output element is

    acc = sum over k of left(i, k) * right(k, j)   (complex, exact)

    out = sat16((acc + 2^13) >> 14)

where >> is an arithmetic shift, applied to the real and imaginary parts separately, and
sat16 limits to -32768 and 32767. Both arrays use this rule: a 15-bit and a 14-bit fraction
give 29 fraction bits, and the shift leaves 15. With an identity transmit root (16384 on the
diagonal, 0 elsewhere) P equals G bit for bit, which is also what the bypass writes.

Interpolation. For drop slots a and b = a + 1 (mod 4) and weight w, each part of each root is

    x = (root_a * (4096 - w) + root_b * w + 128) >> 8

which is exact at w = 0 and w = 4096 (root times 16) and always fits 16 bits.

Word layout
-----------

Every matrix is 32 words of two complex elements (interface, "Word format"). Word (r, q)
holds elements (r, 2q) and (r, 2q + 1) and has index {r[2:0], q[1:0]}.

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - address
     - content
   * - gain bank b
     - fakeram_256x64
     - 4
     - {tap[4:2], r, q}
     - taps with tap[1:0] = b
   * - root store
     - fakeram7_256x32
     - 1 a side
     - {slot[1:0], r[2:0], c[2:0]}
     - one root: [11:0] real, [27:16] imaginary
   * - working copy half
     - fakeram7_128x64
     - 2 a side
     - {2'b00, r, q}
     - one root matrix, 16-bit roots
   * - corner-turn half
     - fakeram7_128x64
     - 2
     - {2'b00, i, q}
     - one P matrix

The macros have a typical view only. Simulations use the project's own models in sim/: a
write overwrites the word, read data are unknown after a cycle without ce_in, and a write with
an unknown address or enable makes the whole array unknown. Read data are used only in the
cycle after an enabled read.

Each macro is clocked through its own clock gate in its wrapper, enabled by the macro's ce
(ce_in stays connected as well) and opened by scan_enable in shift. The macro therefore sees
no clock edge in a cycle without ce, and its read data keep their last value instead of
turning unknown, which the design never reads either way. The gate is the macro's clock tap
("Clock tree") and its enable is timed by the gate's clock gating check.

Tap schedule
------------

A tap takes T = 512 / COLUMNS steps, and a sweep is 32 taps. The schedule issues one step a
cycle, except in hold cycles. Without hold, the first gain read of tap n of sweep m is at edge

    R(n) = 4 + (32 m + n) T

counting from edge 0 of the core reset release. R(0) of a sweep is the transmit sweep
boundary.

Loop order within a tap. Column c of pair p computes out(i, 2q + c). The step count s
decodes as follows.

.. list-table::
   :header-rows: 1

   * - COLUMNS
     - T
     - step s
     - left word read
     - right word read
     - words out
   * - 1
     - 512
     - i = s[8:6], j = s[5:3], k = s[2:0], q = j / 2
     - (i, k / 2) at even k
     - (k, q)
     - (i, q) after j odd, k = 7
   * - 2
     - 256
     - i = s[7:5], q = s[4:3], k = s[2:0]
     - (i, k / 2) at even k
     - (k, q)
     - (i, q) after k = 7
   * - 4
     - 128
     - rows 2u and 2u + 1 with u = s[6:5], q = s[4:3], k = s[2:0]
     - (2u, k / 2) at even k, (2u + 1, k / 2) at odd k
     - (k, q)
     - (2u, q) then (2u + 1, q)

At COLUMNS = 4 the second pair runs one cycle behind the first and shares the right word
through one register, so each left word is used in two consecutive cycles and no memory sees
two accesses in a cycle. The receive array then gives word (2u + 1, q) one cycle after word
(2u, q), and the packer holds the odd row and sends it after word (2u, 3), so that the
coefficient stream keeps its index order; this adds three cycles to the latency. The gain bank of the tap being read is then busy at every step.

The transmit array reads left words from the gain bank and right words from its working
copy. The receive array reads left words from its working copy and right words from the
corner-turn half of its tap. Tap n writes corner-turn half n mod 2.

Pipeline depths. An operand for step s reaches scm_side two non-hold cycles after the cycle
in which s is issued (memory read, then a register after the bank or half mux). Output word
(i, q) leaves scm_side ARRAY_LATENCY non-hold cycles after the cycle in which its last step is
issued; ARRAY_LATENCY is set in scm_pkg. The P word is registered once after its clamp and
written into the corner-turn buffer. The receive schedule runs RX_OFFSET steps behind the
transmit schedule plus one tap, so receive tap n starts at R(n) + T + RX_OFFSET. RX_OFFSET is
chosen so that the receive array starts tap n at most 7 cycles after the last P word of tap n
is written. Later than that, the first P word of tap n + 2 would meet the last reads of tap n
on the same single-port half. An assertion checks that no corner-turn half is read and
written in one cycle.

The latency from R(n) to the last coefficient of tap n is 2T plus the depths of both arrays,
the corner-turn write and read, and the packer, and must stay within 2T + 24. The figures are
given in the latency budget table, filled in from the RTL.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - transmit array, last step to P word out (ARRAY_LATENCY)
     - set in scm_pkg
   * - clamp register and corner-turn write
     - 1
   * - receive start after the last P word written
     - RX_OFFSET - ARRAY_LATENCY
   * - receive array, last step to H word out
     - ARRAY_LATENCY
   * - packer FIFO and output register
     - 2
   * - less one step per array, since a tap's last step is T - 1
     - -2
   * - total above 2T
     - at most 24 (18 at COLUMNS = 2 with ARRAY_LATENCY = 8)

Bypass. The bypass path carries gain word (i, q) from the bank read of step (i, q, k = 2q)
(at COLUMNS = 1 the step with j = 2q + 1; at COLUMNS = 4 k = 2q for row 2u and 2q + 1 for row
2u + 1) through a delay line, so that it reaches the corner-turn input in the cycle in which
the transmit array's P word (i, q) would. The corner-turn input is selected for each word by
the mode tag that travels with its tap. Tap tags (tap number, sweep parity and mode) travel in
the always-on side in delay lines of the same depths, so the corner-turn buffer, the receive
array and the packer never depend on a transmit output for control.

Back-pressure
-------------

The packer's FIFO holds four words. hold is a register, high after edge e when the FIFO held
two or more words before e and coef_ready was sampled low at edge e - 1. In a hold cycle no
step is issued, and every datapath register keeps its value: the schedule, the tap reader,
operand and pipeline registers, accumulators, tag delay lines, the bypass delay line and the
clamp register. Each datapath memory sees the same ce_in and addr_in in a hold cycle as in the
last cycle without hold, with we_in low, so its read data after the hold cycle are those from
before it. The datapath writes no memory in a hold cycle. The gain port, the interpolators,
the registers and the ring are not held. The FIFO therefore never receives more than two words
after hold is raised, and no word is lost. The latency bound is not promised for a tap that
meets a hold.

Gain banks and arbiter
----------------------

A taken word sits in the input register, and the arbiter checks and grants it in the next
cycle: the bank write is issued at the next edge if the rules of the interface note allow
(interface, "Which gains a tap matrix uses"), or the word moves to the one-word holding
register. gain_ready comes from a register, low while the holding register is full or about to be
filled, and is gated low by the synchronized core reset, so that it is already low at the edge
at which that reset takes hold. A bank read through its bank mux to the transmit
array column takes one cycle, and the bank mux output is registered on the always-on side.
The tap reader keeps R(n) of the next read of every tap implicit in the schedule: the next
window of tap n starts when the schedule reaches step 0 of tap n.

Interpolation
-------------

Each side keeps four drops in its root store. One position (a, w) on the always-on side
serves both sides, so the two roots of a tap matrix always come from the same drops and
weight.

At each transmit sweep boundary B, in this order:

#. If a transmit build was started at the previous boundary, its half becomes valid if the
   build started from loaded slots. The transmit side then swaps to its idle half if that
   half is valid.
#. The build position is latched: (a_b, w_b) = (a, w), with the loaded state of slots a_b
   and a_b + 1 on each side, and whether the receive side was started.
#. A started transmit side starts building its idle half from (a_b, w_b) and clears that
   half's valid bit.
#. If the receive side is started, the position steps: w' = w + INTERP_STEP. If w' < 4096,
   w = w'. Otherwise, if slot a + 2 is loaded on the receive side, and also on the transmit
   side while the transmit side is started, a = a + 1 and w = w' - 4096, and slot a (the old one) is no
   longer loaded on either side. Otherwise w = 4096, the roots hold at drop a + 1, and
   ERROR[1] is set.
#. The power controller takes its decision for the tap that starts at B.

At each receive sweep boundary C, the receive array's step 0 of tap 0:

#. If a receive build was started at the previous boundary, its half becomes valid if the
   build started from loaded slots. The receive side then swaps to its idle half if valid.
#. If the receive side was started at the last B, it starts building its idle half from
   (a_b, w_b) and clears that half's valid bit.
#. Coefficients are enabled while the receive active half is valid.

So sweep m + 1 at both arrays uses roots built from the position latched at B of sweep m,
and the receive array changes roots exactly at its own first read of tap 0. A build reads
128 roots and writes 32 words, and ends within 200 cycles even with a ring write every
fourth cycle, far inside the shortest sweep of 4096 cycles. A build is therefore complete at
the next boundary of its side, and the always-on side marks its half valid then, without
reading any transmit output. An assertion checks that no build is busy at a boundary.

A root write from the ring is issued to the side in one cycle and done in the next. The
interpolator pauses its read in that cycle and retries the same address. A root write is judged
against the slots in use after the edge at which it is taken, so at B the boundary goes first.

After the core reset the position is (0, 0) and stays there until the receive side is
started. Before the transmit side can serve after a power-up, software reloads the transmit
slots of the current position, a and a + 1 from the POSITION register, and also a + 2 if the
weight is near 4096. The transmit side then builds from the same position as the receive side.

Power controller
----------------

.. list-table::
   :header-rows: 1

   * - state
     - clamps
     - transmit clock
     - transmit reset
     - path
     - leaves
   * - OFF
     - closed
     - stopped
     - asserted
     - bypass
     - to RESET when pwr_tx_off_req is low and pwr_tx_rail_good high
   * - RESET
     - closed
     - running
     - asserted
     - bypass
     - to IDLE after 16 cycles
   * - IDLE
     - closed
     - running
     - released
     - bypass
     - to OFF on a request; to ACTIVE at a sweep boundary B where tx_enable is set, no
       request is present and the transmit active half after the swap at B is valid
   * - ACTIVE
     - open
     - running
     - released
     - transmit
     - to DRAIN at a tap boundary with a request or with tx_enable clear
   * - DRAIN
     - open
     - running
     - released
     - bypass for new taps
     - once the last P word of the last transmit tap is written: to OFF with a request,
       else to IDLE

The core reset puts the controller in OFF, so the chip starts in bypass and runs a transmit
reset as soon as the rail is good. pwr_tx_rail_good low in RESET, IDLE, ACTIVE or DRAIN takes
the controller to OFF in the next cycle and sets ERROR[2]. The power inputs are registered
once, so a request first sampled at edge e acts at the first tap n with L(n) > e (interface
note, "Which gains a tap matrix uses"), which is the first tap boundary at or after e + 2
without hold. While the state is OFF or RESET the transmit loaded bits, started flag, copy valid
flags and active half are held clear on the always-on side.

The data clamps' enable is the controller's registered clamp-open bit ORed with scan_mode. The
three scan-output clamps open on scan_mode alone. Both enables are always-on signals. The transmit clock gate is an ICG on the always-on side, enabled in
RESET, IDLE, ACTIVE and DRAIN, with its test enable on scan_enable. The transmit reset is a
register on the always-on side.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - relation
   * - core
     - clk
     - 833 ps (1.2 GHz; 941 ps up to release 1.2)
     - drives the core and, through the transmit clock gate, scm_tx
   * - ring
     - ring_clk
     - 5 ns
     - asynchronous to clk
   * - scan shift
     - clk and ring_clk
     - 10 ns
     - shift mode only

The only crossings are the resets and the ring handshake. Each reset enters a two-stage
synchronizer in its own domain, and ring_rst_n also enters one in the clk domain, so that the
clk side refuses ring requests until the ring reset has reached the node.

The ring handshake is four-phase, and the request fields and the response sit in registers
for the whole of it:

- The ring node takes a frame for this node only while the handshake is idle, that is with
  the request low and its synchronized acknowledge low. It writes the frame's fields, raises
  request_open, and raises the request one ring_clk cycle later.
- The request and the fields stay until the acknowledge arrives, even past the frame's
  deadline. request_open falls at the deadline.
- The clk side takes the request at the third edge at which its synchronized level is high,
  captures the fields then, and carries out the access at the next edge. It does so only if
  request_open is still high in a sample whose first synchronizer stage was taken two edges
  after the request's (three edges before the access edge), and the ring reset is not
  asserted. Otherwise it refuses the request. Either way it raises an acknowledge with the
  response (done and data) in registers, and lowers it once it sees the request low.
- The ring side takes the response when its synchronized acknowledge is high, lowers the
  request, and waits for the acknowledge to fall before it takes another frame.
- The response byte is op 2 only if an acknowledge of a done access arrived before the
  deadline, and op 3 otherwise.

The clk side also refuses requests during the core reset, so the node is free for the first
frame after it. A request taken before a core reset that has no response at the edge at which
the synchronized reset takes hold is refused, because it may already have been carried out. A
response that is ready at that edge is acknowledged, unless its access is a receive root write:
the reset clears the store write that is still due for it, so that request is refused and the
root keeps its old value. A transmit root write at that edge lands, because the transmit side is
reset one edge later, and is answered op 2. The acknowledge and the response registers have no reset,
and a refusal waits until the acknowledge is low, so a response that the ring side may be
sampling stays stable through a core reset. The clk side refuses requests while the
synchronized ring_rst_n is low, and at power-up ring_rst_n must be low before rst_n rises, so
no request from the node's power-up state is carried out. When clk stops, the window is checked
on a sample taken after the stop, unless the stop began in the last three clk cycles before the
access edge (interface note, "Where requests meet").

Clock gating is used throughout. Synthesis puts an ICG on every register group that shares an
enable, and every such gate is enabled during reset so that synchronous resets reach its
registers. Clock gates and synchronizers sit behind wrappers (scm_clock_gate, scm_sync).

Clock tree
----------

Both levels build their trees the same way in the clock tree stage (flow/cts.tcl). Delays
below are SS figures of the LVT cells with placement parasitics, the clock wires estimated at
M5's 19 ohm/um and 0.17 fF/um. The tree's nets are routed on M4 to M7.

Entry points. clk and ring_clk enter on the bottom edge of the lower right arm (x from 0.62S
to 0.98S). The partition's clk pin sits on its right edge, 1 to 13 um above the die's bottom
edge, so the path from the top's clk pin to it runs along the bottom of the die. The transmit
clock gate (u_power.u_tx_clock_gate, ICGx4) is the only cell between them.

Clock gates. Synthesis gives one gate to each enable, and a gate then clocks up to 535
registers spread over a whole array. Before the tree is built, each gate is copied for every
group of up to 16 registers within a 20 um span (width plus height), and each copy (ICGx8DC)
is placed at the middle of its group and drives it alone, in about 25 ps with about 30 ps of
slew. The tree builder is given only the root nets, so it takes gates and registers outside
gates as sinks and builds nothing behind a gate. Every gated register therefore sits exactly
one gate below the tree's last level. A copy's enable is repaired with the rest of the logic,
and its clock gating check is timed like any setup check: the enable has the period less the
copy's lead on the registers (40 to 60 ps), the gate's setup and the 28 ps of uncertainty.

Trunk and levels. The builder puts an H-tree of BUFx12 across the level's area, with leaf
BUFx8 taking up to three gates within 20 um. Each clock pin gets a BUFx12 beside it, because
the builder's root buffer sits at the middle of the sinks, up to 100 um away, and the port's
driver gave that wire 95 ps of slew. Registers outside gates get a BUFx8 leaf for every group
of 16 within 20 um, fed from the net ahead of the nearest last-level driver of the same clock
(one leaf a net), since the builder drove some of them straight from an H-tree buffer 50 um
away (106 ps of slew). The stage fails if any register ends on another clock port than before the tree.

Slow nets. A tree net that still gives a pin more than 75 ps at SS (10 ps under the SDC's
clock path limit) gets a BUFx12 at the middle of its loads, which takes them over. SRAM taps
and their delay chains stay on the net, because they are balanced on their own. The split runs
before late branches are raised, so that a split branch that runs late is fed one level up, and
again after the SRAM taps are fed up. An H-tree buffer placed 40 um below its leaves, with two
SRAM taps fed up onto its net, otherwise gave its leaf buffers 104 ps.

SRAMs. Each SRAM is clocked through the clock gate in its wrapper, and that gate is its tap.
The gates are taken off the tree before it is built, raised to ICGx5 and placed just outside
the macro's clock pin edge (about 3.5 um from the pin). After the tree each gate is fed from
the net ahead of the nearest last-level driver. ICGx5 drives the 25 fF pin in about 53 ps of
slew at SS and loads the tree with 2.1 fF. ICGx8DC drives it in 35 ps, but its enable setup
is about 40 ps longer and left the partition's root store enable with 3 ps. The aim at the
SRAM pin, behind its gate, is 20 ps ahead of the registers' mean: the SRAM needs 50 ps of hold
at every corner, while its inputs had about 80 ps of setup to spare. A gate's enable is the
SRAM's ce, checked at the gate's clock pin by the ICG's clock gating check, so it has the
period less the gate's delay and the SRAM's lead. The stage fails if an SRAM is not clocked
alone through a gate on clk, and reports each gate's enable slack and the SRAM inputs' hold.

Balance. The SRAM gates are balanced first, because a gate fed from an H-tree net loads it
and makes that net's registers later. A gate whose SRAM lands late is fed one level further
up, from the branch at that depth that passes nearest to the gate, until it is early, and an
early one gets delay buffers ahead of its clock pin. After that, every last-level driver whose
registers are early against their clock's mean at SS gets delay buffers (BUFx12, about 25 ps
each) ahead of it. Before both, the highest buffer of any H-tree branch whose registers run
more than 25 ps late as a whole is fed one level further up. Late leaves are not moved one by
one, since that loads the H-tree's nets and makes the rest later. The steps leave groups within
about 12 ps of the aim. At the top, the partition's registers sit the partition's own
insertion below its clk pin, which the abstract stage writes beside the timing views. The
transmit clock gate is fed as far up the tree as needed for the partition's pin to lead the
top's mean by that insertion; if even the port's net is late, the rest of the top's tree is
delayed instead. The offset between the two levels' means is therefore within about 12 ps at
SS once both are routed as placed.

.. list-table::
   :header-rows: 1

   * - clock and level
     - stages from the pin to a register
     - insertion budget at SS
     - skew budget at SS
   * - clk, scm_tx
     - pin buffer, root, two or three H-tree levels, leaf, gate
     - 240 ps
     - 35 ps
   * - clk, scm
     - pin buffer, root, four or five H-tree levels, leaf, gate, delay buffers
     - 320 ps
     - 50 ps
   * - ring_clk, scm
     - pin buffer, root, two or three levels, leaf
     - 160 ps
     - 30 ps

The partition's budget is seven stages of 25 to 35 ps. The top's registers lie up to 260 um
(Manhattan) from the clk pin when it sits at 0.62S, and up to 330 um at 0.98S, which the
H-tree covers in four or five levels of 35 to 45 ps, plus the pin buffer, the leaf and the
gate, so 250 to 290 ps. The partition's registers are reached through the pin buffer, the
transmit clock gate and its wire (about 60 ps) and the partition's insertion, so the two
levels meet near 260 to 280 ps, and the budget leaves about 40 ps for the routed wires. The
budgets bound the mean, and every register lies within the skew budget around it.

Sign-off holds the registers on port paths within the larger of 5% of the period and 30 ps of
their clock's mean at every corner (41.7 ps for clk at 833 ps, 250 ps for ring_clk), and register clock
pins to 60 ps of slew at TT. The stage's own targets are 30 ps for port registers and 60 ps
of slew at SS at every clock pin, which leaves margin for routing, and it fails on any clock
network pin over the SDC's clock-path limit.

Hold. Hold is repaired with a margin of 5 ps at the tool's default buffer cap, in the tree
stage, after global route and in the ECO, with scan_enable free so that the shift paths into
SI are repaired too. Most hold buffers sit on those shift paths, where the next register's SI
is a short wire from the last one's QN and the 5% early and late derates on the unshared
clock path add about 10 ps, and on the SRAM inputs (50 ps of hold). The budget is 2,000 hold
buffers over both levels, about one for every three registers.

Port reference. The block's port budgets count from the mean clock arrival at the top's own
registers, as the sign-off SDC helper takes it on the top with the partition as a timing
view. The flat timing check (scripts/flat_timing.sh) finds that reference on the top alone
and applies the same register in the flat run. The timing views and the self-contained SDCs
of the hand-off carry this reference, so flat timing must judge the same budgets, and since
the tree balances the partition's registers to the same mean, the partition's registers
would move it by only a few picoseconds.

Clock slew limit
~~~~~~~~~~~~~~~~

Every mode's SDC at both levels sets ``set_max_transition -clock_path 85 [all_clocks]``. The
limit carries sign-off's bar on clock pin slew (clock_slew_ps, 60 ps at the typical corner for
ASAP7) to the slow corner, where the tree is built and checked.

We read the output transition tables of the tree's cells in the kit's LVT Liberty files at TT
and SS. For each cell we find the load at which it gives 60 ps at TT when driven with 60 ps,
and read the SS table at the same input slew and load. The rise edge is the slower one at both
corners, so it sets the limit.

.. list-table::
   :header-rows: 1

   * - cell
     - use in the tree
     - load for 60 ps at TT
     - SS/TT, rise
     - SS/TT, fall
     - 60 ps at TT seen at SS
   * - BUFx4_ASAP7_75t_L
     - tree buffer for small loads
     - 28.6 fF
     - 1.51
     - 1.40
     - 90.8 ps
   * - BUFx8_ASAP7_75t_L
     - leaf buffer
     - 53.9 fF
     - 1.48
     - 1.37
     - 89.0 ps
   * - BUFx12_ASAP7_75t_L
     - H-tree, pin, SRAM and delay buffer
     - 75.6 fF
     - 1.46
     - 1.33
     - 87.3 ps
   * - BUFx12f_ASAP7_75t_L
     - kit alternative to BUFx12, not chosen by the stage
     - 77.1 fF
     - 1.45
     - 1.33
     - 87.1 ps
   * - ICGx8DC_ASAP7_75t_L
     - clock gate copy
     - 60.9 fF
     - 1.54
     - 1.40
     - 92.3 ps
   * - ICGx4_ASAP7_75t_L
     - transmit clock gate
     - 29.7 fF
     - 1.53
     - 1.39
     - 91.7 ps

The lowest rise ratios, 1.45 for BUFx12f and 1.46 for BUFx12, put 60 ps at TT at 87 ps at SS.
We take 85 ps, so a pin that meets the limit at SS stays within about 58 ps at TT wherever its
driving cell sets the slew. The limit holds at every corner and for every pin of the clock network of both
levels: buffer inputs and outputs, clock gate pins, register clock pins and SRAM clock pins.
The timer's slew report leaves -clock_path limits out, so the flat timing check
(scripts/flat_timing.sh) reads the slew of each of these pins at SS, TT and FF in every mode,
with both levels linked, and fails on any pin over the limit or any run that could not read a
limit or a slew.

Note that the ratio does not hold on a net whose wire sets the slew. The kit has one set of
wire parasitics, so the wire's share of the slew does not change with the corner. In release
1.0 the H-tree net clknet_4_7_0_clk gives its leaf buffer inputs 70.5 ps at SS, 66.6 ps at TT
and 67.4 ps at FF. Such a pin can meet 85 ps at SS and still be over 60 ps at TT. Sign-off's
own check at TT covers only register clock pins, and the flat check's TT runs report the rest.

Resets
------

Flip-flops use synchronous resets, because the ASAP7 scan flops have no asynchronous reset.
The lengths and effects are in the interface note ("Resets"). The core reset is released at
edge 2 after rst_n is sampled high at edge 0. The transmit reset is held for 16 cycles with
the clock running, which clears every register of scm_tx in its first cycle and leaves margin
for the clock gate to open.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - scm
     - scm_tx
   * - tx_on
     - both rails up, clamps open or closed by the controller
     - functional
   * - tx_off
     - VDD_TX off, clamps closed, bypass
     - not run
   * - scan_shift
     - both rails up, scan_enable and scan_mode high, clamps held open
     - shift

Scan chains never mix domains or clocks. Chains 0 to 2 lie in scm_tx on clk, are stitched
inside it and leave through clamps. Chains 3 to 6 are the always-on clk chains and chain 7 the
ring_clk chain. Every flop is an SDFHx1, whose only output is QN, so a chain of odd length
inverts. The chains are stitched on the placed database in location order (flow/scan.tcl), and
lengths within one clock differ by at most one. No chain ends on a synchronizer's first stage,
and every first stage is followed in its chain by its own second stage. Each scan input enters
through a port buffer of its own. Outside scan mode the always-on chains' scan outputs are held
low by an AND with scan_mode, as the partition's are by their clamps, because the last flop of a
chain has no reset and would otherwise leave the port unknown after reset.

.. list-table::
   :header-rows: 1

   * - chains
     - level
     - clock
     - domain
     - flops per chain (RTL ade28ac)
   * - 0 to 2
     - scm_tx
     - clk, through the transmit clock gate
     - VDD_TX
     - 546, 545, 545
   * - 3 to 6
     - scm
     - clk
     - VDD
     - 847, 847, 847, 847
   * - 7
     - scm
     - ring_clk
     - VDD
     - 297

The lengths move with the RTL; runs/scan.rst has the run that gave them.

Internal interfaces
-------------------

scm_side ports (both sides):

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - clk, rst
     - in
     - 1
     - clock and synchronous reset, active high
   * - scan_enable
     - in
     - 1
     - test enable of the clock gates
   * - hold
     - in
     - 1
     - hold cycle (registered)
   * - step_valid
     - in
     - 1
     - a step is issued in this cycle
   * - step
     - in
     - 9
     - step within the tap, 0 to T - 1
   * - copy_select
     - in
     - 1
     - working copy half read by the array; changes only with step 0 of tap 0
   * - operand
     - in
     - 64
     - the word from outside for the step issued two non-hold cycles before: the gain word
       (transmit) or the corner-turn word (receive)
   * - store_write, store_addr, store_data
     - in
     - 1, 8, 24
     - root store write, done in the next cycle; store_data is {imaginary, real}
   * - build_start, build_half, build_slot, build_weight
     - in
     - 1, 1, 2, 13
     - start a build of the given half from slots build_slot and build_slot + 1
   * - build_busy
     - out
     - 1
     - a build is running
   * - out_valid, out_index, out_word
     - out
     - 1, 5, 64
     - one output word (i, q)

scm_tx ports: clk (the gated transmit clock), tx_rst, scan_enable, scan_in[2:0], and every
scm_side input above except clk and rst; outputs p_valid, p_index[4:0], p_word[63:0],
build_busy and scan_out[2:0]. Every scm_tx output goes through one clamp at the top.

The top raises the partition's step_valid only for steps of taps on the transmit path. The
transmit array therefore idles through bypass taps, and p_valid rises only for words of
transmit taps, which read a working copy that the always-on side holds valid. The clamp
register is never loaded with a word computed from a copy that has not been built since the
transmit reset.

Power
-----

Power is judged at TT on the bench's sustained workload (+test=workload), with each SRAM
charged the fixed 2.5 mW of the requirements' estimate on top of its Liberty view. Release
1.0 drew 86.8 mW at the top, the partition's 23.5 mW included (runs/power.rst). The goal of
release 1.1 is 73.8 mW, 15% below that, with every other target kept. Release 1.1 draws
61.2 mW, the partition's 16.6 mW included (run R2, runs/release11.rst).

.. list-table::
   :header-rows: 1

   * - release 1.0 (mW)
     - scm_tx
     - scm, scm_tx included
   * - SRAM Liberty views (clock pins 8.6 and 25.8)
     - 9.0
     - 27.0 + 9.0
   * - SRAM fixed estimate
     - 7.5
     - 22.5 + 7.5
   * - clock tree
     - 1.7
     - 4.4 + 1.7
   * - sequential and combinational
     - 5.4
     - 9.3 + 5.4
   * - total
     - 23.5
     - 86.8

Each SRAM view charges 1.345 pJ on every clock edge whatever ce_in is, about 2.86 mW a macro
at 1.0625 GHz, and the twelve macros are accessed on 1% (root stores) to 56% (corner-turn
halves) of the workload's cycles. The macros' clock pins are therefore the first lever. The
levers below were each chosen from the analysis, and the predicted savings are its figures.

.. list-table::
   :header-rows: 1

   * - lever
     - predicted saving
     - cost
     - test
     - status
   * - SRAM clock gates
     - 26.4 mW (19.4 at the top, 7.0 in the partition), 60.4 mW in all
     - see below
     - bench and gate simulation unchanged, power and goals in sign-off, tree report,
       clock gating checks in sign-off's timing
     - done
   * - step the receive array only while coefficients are sent
     - 4.3 mW on this workload, none in steady operation
     - a mode in the schedule, new RTL in the array's control
     - not made
     - not done, since the saving comes only from the link's start-up, which is half of the
       workload's window
   * - balance the tree without delay buffers
     - up to 0.4 mW
     - tree redesign
     - not made
     - not done
   * - gate registers that rarely change
     - up to 0.3 mW (198 registers)
     - 10 to 20 new gates, hold on their enables
     - not made
     - not done
   * - hold buffers, downsizing with slack
     - under 0.1 mW
     - an ECO round
     - not made
     - not done
   * - Vt recovery (LVT to RVT by slack)
     - under 0.1 mW at TT, about 0.3 mW at SS 100 C
     - setup slack on swapped paths
     - not made
     - not done, since the cells leak 0.56 mW at SS 100 C (0.06 mW at TT) over both levels
       and SLVT is under 1% of cells

SRAM clock gates. The gate in each wrapper is the macro's clock tap. Its costs are these:

- Timing. The gate's enable is the macro's ce, which also reaches ce_in. The gate's clock
  pin sits ahead of the macro's by the gate's own delay, so the enable's budget is the
  macro's ce_in budget less that delay and the gate's setup, with the same 28 ps of
  uncertainty. The macro inputs had about 80 ps of setup to spare in release 1.0, and the
  gate's clock pin leads the macro's by about 58 ps (the ICGx5 and its wire), so an enable
  has about 60 ps less than its ce_in. The worst enables are the gain banks', whose ce comes
  from the arbiter's grant (u_gain_port), and the partition's root store, whose ce starts at
  the hold input with its 376 ps input delay. At the tree stage, with placement parasitics,
  they have +53.3 ps (bank 2) and +39.3 ps at SS, and on the routed layout +57.0 and
  +49.1 ps without the derate (runs/release11.rst).
- Clock tree. The gate takes the place of the BUFx12 tap, so the macro's clock is not one
  stage deeper, but the ICGx5 takes about 55 ps against the buffer's 25 ps, so the balance
  step feeds most gates one level further up. The aim at the macro's clock pin is 20 ps ahead
  of the registers' mean at SS, within the step's window of about 12 ps.
- Hold at FF. The macro's inputs keep their 50 ps of hold, since the arrival at the macro
  pin is aimed as before. The gate's enable hold is checked at its clock pin, which leads the
  macro pin, so it comes from the registers that launch ce at the mean, behind that lead.
- Area. Twelve gates (ICGx5, 0.32 um2 each), 3.8 um2 over both levels.
- Scan. scan_enable opens every gate in shift, so the macros are clocked as in release 1.0
  there. The gates are not scan cells and no chain changes.
- VDD_TX cut. The partition's three gates lie in PD_TX and drive only its own macros, so no
  domain output is added and the clamp list is unchanged. The cut simulation must still pass
  on the new netlists.

The fanout limit of review finding R-2 and the clock-path slew limit of R-1 come into the
same rebuild (see "Clock tree" and design review findings R-1 and R-2). Neither is a power
lever. Placement cuts every data net over 32 loads by location into groups of up to 32, each
driven by a BUFx12 at its middle and kept from removal by later repair (flow/place.tcl), which
adds about 100 buffers to each level.

Floorplan
---------

The die is an L of bounding box S by S with the top-right 0.4S by 0.4S notch kept for the
convolution engine's delay lines. The L's area is 0.84 S squared.

The outline is fixed at RTL freeze (RTL ade28ac) at S = 165 um, a bounding box of 27,225 um2
(0.0272 mm2) and an L of 22,869 um2. Utilization is the placed content over the L: standard
cells after placement repair, port buffers, scan stitching and taps, plus the macros, at both
levels. At the frozen netlist that is 11,922 um2 (5,678 um2 of macros), so 54% needs an L of
22,078 um2 and S = 162.1 um. We round up to 165 um, which gives 52.1% and leaves about two
points for later fixes. The clock trees and hold repair add roughly four points more by the
final layout, which is reported beside the placed figure and not held to 54%. The die area
is a goal of the top's sign-off configuration.

.. list-table::
   :header-rows: 1

   * - zone
     - place
     - holds
   * - transmit partition
     - x 0 to 0.6S, y 0 to 0.40S
     - scm_tx with its root store and working copies facing its logic
   * - gain zone
     - left edge, above the partition
     - gain pins, gain port, the four banks in two facing pairs, bank mux, tap reader
   * - corner zone
     - around the inner corner (0.6S, 0.6S)
     - clamps along the partition's output edge, bypass mux, corner-turn buffer, receive
       working copies, receive array, packer
   * - lower right arm
     - x 0.6S to S, y 0 to 0.6S
     - receive root store and interpolator, ring node, registers, power controller

Gain pins enter on the left edge, coefficient pins sit on both notch edges near the inner
corner, and ring, power, test, clock and reset pins use the bottom edge of the lower right
arm. Signals use M1 to M7, power M8 and M9. Bumps sit on a 40 um pitch, and VDD_TX bumps only
over the partition.

The grid is the same at both levels, with rails on M1 and M2, 0.12 um M5 straps every 1.35 um
for each net, and 2.0 um M8 straps every 6 um. The top adds M9 straps at the same pitch, and
VDD_TX straps on M9 over the partition land on its M8 pins. The drop along the rails sets the
M5 pitch: at 2.7 um the partition's static drop was 0.55% against its 0.4% budget. Each stack
from M5 to M8 has at most eight rows of cuts, because the stack's M6 pad takes the height of
the cut array and M6 may be at most 0.64 um wide.

RTL freeze
----------

The RTL is frozen at commit ade28ac, the last change to rtl/, sim/, design.json and
designs/. The first full pass of both levels called for one RTL change, which is in the
frozen RTL: the top's first whole sign-off run failed its RTL comparison because synthesis
split two unpacked arrays into halves with other names, and they are now declared packed
(no change of function). A later RTL change needs a reason from a report, a review finding
or a failing test, and is listed here with it.

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - files
     - commit
   * - The top issues steps to the partition only for transmit taps, and the array output
       check expects product words for transmit tags only.
     - The VDD_TX-cut netlist simulation failed on the routed netlists of both levels. Eight
       cycles after pwr_tx_active rose again after a power-down, the 64 flops of
       u_tx_clamps.product_word took word 31 of the last bypass tap, which the partition had
       computed from a working copy half not written since the transmit reset.
     - rtl/scm.sv, doc/plan.rst
     - 4e74a63
   * - Each SRAM wrapper clocks its macro through a clock gate (scm_clock_gate), enabled by
       the macro's ce and tested on scan_enable.
     - The power analysis of release 1.0 (runs/power.rst): the SRAM views charge their clock
       pin on every edge whether ce_in is set or not, about 2.9 mW a macro, while the twelve
       macros are accessed on 1% to 56% of the workload's cycles.
     - rtl/scm_sram_128x64.sv, rtl/scm_sram_256x32.sv, rtl/scm_sram_256x64.sv,
       rtl/scm_gain_banks.sv, rtl/scm_corner_turn.sv, rtl/scm_side.sv, rtl/scm.sv,
       designs/scm_tx.json
     - 734a93e

Release 1.2 ECO
---------------

Release 1.2 adds the HELD_WORDS register (interface, "Held words") and reads 0x02 in ID[7:0].
The change is made as a functional ECO on release 1.1's routed and repaired top, so release
1.1's RTL, constraints and stages stay as they are and still rebuild its databases. The
partition, its GDS and its views are release 1.1's.

Logic. Only u_gain_port and u_regs change, with one new wire between them in scm.

- u_gain_port gets two flops with a synchronous reset. input_new is set when a word is taken.
  word_held is set at the next edge when that word is not written then, which is when the
  holding register is busy or the arbiter does not grant it. A word in the input register is
  the arbiter's candidate only in its first cycle, because it stays there only behind a busy
  holding register.
- u_regs gets the 16-bit held_count. It counts word_held, saturates at 0xFFFF, and is set to
  word_held by a write to 0x008, so that a count at the clear edge is kept. The address is
  decoded on all 12 bits, so that 0x008 cannot alias ID. The read mux gets the new address,
  the unmapped decode leaves it out, and ID_VALUE[7:0] (scm_pkg) becomes 0x02.
- The event is registered in the gain port because the grant is the arbiter's critical path
  (its bank enables had +57.0 ps in release 1.1, see "Power"), and word_held then crosses the
  die from the gain zone to the registers in the lower right arm with a whole cycle. The count
  therefore moves at t + 2 for a word taken at t.

Registers changed. Synthesis of the patched RTL gives the registers whose next state differs
from release 1.1's: the 18 new flops, response_data[15:0] and response_done of the read
response (response_done for writes to 0x008 too), and ERROR[3]. The ECO stage finds them by
simulating both netlists on the same 8,192 register states, drawn with per-bit rates from 1/16
to 15/16 so that the 12-bit address decodes are hit, and it fails unless the list equals this
one (eco/changes.txt). The sign-off equivalence check then proves the result against the
patched synthesis. Register names are only a first guess in that comparison, because the
names of split arrays move between synthesis runs (u_ring_node.line_data).

Size. The patched RTL synthesizes to 23,723 cells against release 1.1's 23,699, with 18 more
flops and one more clock gate. The cone comparison on release 1.1's routed top brought in 152
cells in its first trial (the 18 flops, the gate and 133 gates of logic), reusing 24 existing
nets whose function z3 proves equal, and removed 56 gates of the old read mux and decode that
nothing reads any more. The ECO's goals were set from that estimate while the trial was still
routing, before any ECO run had finished: at most twice the 152 cells added, and no cell moved
that the ECO does not resize. The stage as released brings in 149 cells and reuses 25 nets,
because a reuse that z3 refuses now takes the next candidate before the gate is copied.

Clocking. held_count shares one enable, so it gets one clock gate, as the plan's rule asks (see
"Clocks"), enabled during reset. Synthesis gates bits 15 to 1 with it and leaves bit 0, whose
next state changes with every count, ungated. It maps the gate to an ICGx1, which cannot drive
a group of clock pins within the clock slew limit, so the stage places an ICGx8DC, the cell of
the tree stage's gate copies, at the middle of its flops. Its clock pin, held_count[0] and the
two gain-port flops, which load on every edge, are joined to the leaf net of the nearest
existing register that synthesis clocks straight from clk, never to a gate's output, and the
stage fails if a new clock pin would sit behind a gate. The tree itself is not changed. Every
register that the ECO keeps must keep its clock, the same port or a gate whose enable z3 proves
equal, since the stage does not move registers between gates.

Scan. The new flops are scan flops on scan_enable. Each is spliced into one of the always-on
clk chains 3 to 6, after the nearest flop of that chain that is neither a synchronizer's first
stage nor the chain's last flop, and they are shared out so that the chains still differ by at
most one flop. The 18 flops make the chains 852, 852, 851 and 851 flops long.

Placement. Every release 1.1 cell stays where it is. A new flop starts at the middle of the
cells that drive it and a new gate at the middle of all the cells it joins, and each is then
legalized into the nearest free sites with every existing cell locked. input_new and word_held
therefore land beside u_gain_port in the gain zone, and the counter, its gate and the read mux
beside u_regs in the lower right arm. The long word_held net is left to the repair rounds,
since it has a whole cycle.

Release 2.0 speed grade
-----------------------

Release 2.0 runs release 1.2's function at 1.2 GHz: clk at 833 ps in tx_on and tx_off at both
levels, at SS 0.63 V 100 C with 5% OCV, 28 ps of setup and 8 ps of hold uncertainty, hold also
at FF. The ring clock, scan shift, port budgets in ps, outline, layers, IR limits and every
other target stay as in release 1.2. Both levels are built again from synthesis.

Starting point
~~~~~~~~~~~~~~

We timed release 1.2's routed top and partition (run E2) flat at 833 ps with the new SDCs, in
sta sessions of scripts/flat_timing.tcl with ENDPOINTS_FILE set. scripts/path_classes.py sorts
the violating endpoints into classes. No endpoint fails at FF, in scan_shift or on hold.

.. list-table::
   :header-rows: 1

   * - class (tx_on, SS)
     - endpoints
     - worst slack
     - worst path
   * - MAC columns of both arrays
     - 520
     - -97.4 ps
     - u_rx.u_array.left_element[0][23] to g_column[1].u_mac.byte_product[2][16]
   * - hold and arbiter to SRAM ce, address and clock gate enables
     - 82
     - -76.8 ps
     - u_packer.hold to clock_gate_copy_76/ENA
   * - interpolators, accumulator rounding, registers and ports
     - 58
     - -81.0 ps
     - u_tx/u_side.u_interpolator.product_real_low[7] to copy_wdata[47]
   * - gain bank read through the bank mux
     - 0 (none within 60 ps)
     -
     -
   * - clamped nets through the neck
     - 0 (none within 60 ps)
     -
     -
   * - hold at FF
     - 0
     - +1.0 ps
     - u_tx/u_side.u_interpolator.store_data_q[1] to u_root_store wd_in[1]

tx_off has 411 violating endpoints, the same classes without the partition's. The port path
coef_ready to the clock gates' enables has -28.3 ps and belongs to the hold class.

The worst MAC path shows where the time goes. The operand register (SDFHx1) takes 89.2 ps from
its clock pin to QN, and its bit then fans out to eight Booth multipliers through a BUFx10, an
INVx1 and two more buffers (228.0 ps), and the Booth cells, the carry-save tree and the final
adder take 532.9 ps. That is 850.1 ps against the 752.6 ps that the period leaves after the
uncertainty, the setup time and the net clock offset. The launch clock pin is 50.6 ps after the
capture's with the derates (10.2 ps nominal), and 19.0 ps of that comes back as reconvergence
pessimism. Release 1.2 spent only 84 endpoint repairs at 941 ps, and the placer's resizer had
put most of synthesis' SLVT cells back to LVT, so 0.5% of the cells are SLVT.

In the hold class, u_packer.hold_reg reaches 516 gate enables, 88 SRAM pins and 167 D pins. On
the worst path the gate copy leads its registers by 18.8 ps, hold_reg launches 25.8 ps after the
top's mean, and the time goes to eleven buffers, an AND2 and 86.5 ps of ICGx8DC setup.

Levers
~~~~~~

The timer trial (scripts/slvt_trial.tcl) gives every LVT cell on the five worst paths to each
violating endpoint its SLVT twin, in rounds until no cell changes, with the parasitics as
extracted. On run E2 at 833 ps it takes 8 rounds and 5,583 cells and ends at +0.7 ps, with 12.7%
of the cells SLVT. The first round alone ended at -49.6 ps, because a swap makes the next path
to the same endpoint the worst. Vt swap by itself therefore closes every class in the timer,
at under half the allowed share, and it costs no area.

repair_timing's default sequence after the tree and after global route swaps Vt before it
sizes, so release 1.2's flow already has this lever. We run it at 833 ps unchanged first, and
take the other levers only for endpoints that the routed flat check still fails, each with a
trial of its own.

.. list-table::
   :header-rows: 1

   * - lever
     - class
     - gain
     - status
   * - Vt swap by repair_timing after the tree and after global route
     - every class
     - 97.4 ps in the trial
     - in the flow, taken
   * - sizing the operand fan-out (the INVx1 to INVx3 or INVx4)
     - MAC columns
     - 17.8 to 19.1 ps with LVT, nothing once the fan-out is SLVT
     - in the flow's repair
   * - feeding the operand registers' gates one H-tree level up
     - MAC columns
     - about 35 ps, of which the balance step gives 25 ps back as a delay buffer
     - dropped: in the partition the left operand registers are port registers and would
       end 36 to 39 ps off the mean (41.7 ps allowed), and 51 FF hold endpoints go negative
   * - hold_reg fed one level up (its D has 329.2 ps), then a copy for each region
     - hold and arbiter
     - up to 25.8 ps of launch
     - kept for a routed run that fails the class
   * - a copy of the left operand register for each column
     - MAC columns
     - halves the fan-out, 64 flops and about 52 um2 more in each array
     - kept for a routed run that fails the class

RTL changes are limited to copies of a register with the same D and enable, which keep the
ports cycle for cycle. hold cannot be retimed: one more register stage lets a fifth word into
the four-word FIFO, and a threshold of one word adds hold cycles, which moves coef_valid,
gain_ready and HELD_WORDS under back-pressure.

Every Vt swap round is followed by hold repair, as the tree and global route stages already
do, because SLVT cells shorten the scan paths into SI. In the trial, FF hold fell to -2.2 ps on
8 scan inputs behind swapped flops.

The clock tree is not changed. Its worst pin at SS stays under the 85 ps limit only with margin
for routing: in the first run, 12 pins read over 60 ps after global route (82.8 ps at
clkbuf_leaf_27_clk/A), and no lever may add loads to an H-tree net.

The partition holds its hold input to 40% of the period (333.2 ps after the mean), and the root
store's gate enable from it was -8.5 ps after global route in the first run, with every cell on
it SLVT. The same path has more than 60 ps in flat timing. The routed partition met it (below);
if it fails again, the input gets its own budget from the flat figure, with a written reason.

Estimates
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - estimate at 833 ps
     - target
   * - cells over both levels
     - 45,660
     - 47,500 (repair and hold buffers)
     - 64,000 (scm), 36,000 (scm_tx)
   * - SLVT share
     - 0.54%
     - 5 to 13% (the trial's 12.7% bounds it)
     - 32%
   * - utilization at placement
     - 52.3%
     - 53.6% (placed with release 1.2's flow at 833 ps), 90 um2 under the limit
     - 54%
   * - power at TT
     - 61.3 mW
     - 69.2 mW: 61.3 mW scaled by 1.2/1.0625, which scales the SRAMs' 2.5 mW to 2.83 mW, plus
       under 0.1 mW of SLVT leakage (5 to 12 nW a cell at TT against 0.5 to 1.2 nW for LVT)
     - 83.3 mW

Utilization is the tightest target. The placer's timing-driven resizer adds 3.4% of cell area at
833 ps against 0.8% at 941 ps. Turning its changes off kept the partition at 3,600 um2 instead
of 3,763 um2, but the legalized wire length grew by 17%, so the resizer stays on. Repairs after
the tree are not part of the placed figure, and an RTL lever is taken only with its placed area
shown under 54%.

Result
~~~~~~

Release 1.2's flow closed both levels at 833 ps in its first run, with no change to the flow,
the tree or the RTL, so no lever beyond Vt swap and sizing was taken. The table gives setup at
SS in tx_on at each stage, from the stage summaries (the clock ideal before the tree). The
stage's own repair comes after the first figure of each stage.

.. list-table::
   :header-rows: 1

   * - stage
     - scm_tx
     - scm
   * - placement
     - -2.8 ps, 3,763 um2
     - -2.7 ps, 15,030 um2 (53.6% of the L with the partition)
   * - scan stitching
     - -34.5 ps (43 MAC endpoints)
     - -120.3 ps (82 MAC endpoints)
   * - clock tree, before and after repair
     - -88.5, then -1.7 ps (231 Vt swaps, 47 upsizes), -7.4 ps after hold repair
     - -141.3, then +5.0 ps, +4.4 ps after hold repair
   * - global route, before and after repair
     - -81.5, then -8.5 ps (the root store's gate enable from hold)
     - -30.9, then +1.2 ps
   * - detailed route
     - +5.8 ps, hold +3.2 ps at FF, no ECO needed
     - +11.2 ps, hold -0.9 ps at FF on one endpoint
   * - ECO round 1
     -
     - +9.4 ps, hold +4.1 ps at FF; +1.9 ps and +4.3 ps with the fanout cut below (run C2)

Scan stitching costs the operand registers most. Each SDFHx1's QN gets the next flop's SI and
its wire, and on the top's worst path that load took the QN to 284 ps of slew before the tree
stage's repair mended it. The tree stage's repair and the router then give back more than the
placed estimates lose, as in release 1.2.

The tree stage's repair also removed place6044, a buffer below the placement stage's
fanout_buffer_8, and hung its 19 loads on fanout_net_8, which then drove 36 loads through the
rest of the flow. Sign-off does not count loads, so the own check fanout now reads every data
net of both final databases, and the ECO stage treats a data net over 32 loads as a violation:
it keeps the 32 minus n loads nearest the driver and moves the rest behind n BUFx12 cells (n is
1, 2 or 4), kept from removal, before its repair round.
