Design review
=============

Two reviews of the plan, made from the requirements and the plan alone, worked concrete cases
through it before design work. Every finding below is folded into the specification
(doc/plan.rst, doc/interface.rst). The last column names the test or run that covers it; a
bench run is named by its plusarg (+test=NAME).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - After a power-up, tx_on written during tap 23 takes effect at tap 24, but the arrays
       swap copies only at the sweep boundary, so taps 24 to 31 read a transmit copy that was
       never written. A reload during the held transmit reset is lost, and after the release
       the interpolator claims the slots that the reload needs.
     - high
     - The transmit reset is released first and the interpolator stays idle until its drops
       are marked loaded. Each copy has a valid flag on the always-on side, cleared by the
       reset. Bypass ends and the clamps open only at the sweep boundary that swaps to the
       first valid copy. The same path follows rst_n.
     - bench tx_off (tx_enable set in mid-sweep after a power-up); VDD_TX-cut netlist
       simulation (scripts/vddtx_cut.sh)
   * - R2
     - The last P word of tap n-1 reaches the corner-turn input at B+5 or later. Switching the
       input to bypass at B drops it, and 16 of the 64 coefficients of tap n-1 come out wrong
       at every power-down.
     - high
     - The corner-turn input is selected per word by the mode tag of its tap. The clamps close
       only after the last P word of tap n-1 is written, counted on the always-on side.
     - bench tx_off (every coefficient of the taps around the boundary)
   * - R3
     - The kit's models OR a write into the old word, so 0x00FF then 0xFF00 reads 0xFFFF, and
       a memory that starts unknown is never cleared. fakeram7_128x64 has no model at all.
     - high
     - The project's own models in sim/ (plain overwrite, unknown read data after a cycle
       without ce_in, whole array unknown on a write with unknown address or enable) are used
       by every simulation and named as the [[macro]] models of both configurations.
     - bench identity (a gain word and a drop slot overwritten with fewer bits set)
   * - R4
     - At S = 165 um a 0.6S by 0.36S partition is 58% full before scan and repair and 61 to 68%
       after, against 51.6% for the rest of the L.
     - high
     - The partition is sized from its own content after scan and repair to at most about
       60%, first estimate 0.6S by 0.40S (52% at synthesis).
     - scm_tx placement record with its own utilization; the floorplan check over the L
   * - R5
     - Tap 5 is read from cycle 1,280 and its update starts at 1,270. Words 0 to 9 are written,
       word 10 meets the read and waits, so the tap is formed from 20 new and 44 old gains.
     - medium
     - An update is one tap's 32 words as a burst in index order, and its word 0 waits when the
       tap's window starts within 34 cycles. A burst with gaps leaves the words not written by
       the window's start at their old values for that sweep.
     - bench conflicts (a burst 16 cycles before its tap, and a burst with a gap)
   * - R6
     - At COLUMNS = 4 with the second pair on q+1 the receive columns need two corner-turn
       words a cycle from one single-port half, so the tap stays at 256 cycles.
     - medium
     - At COLUMNS = 4 the second pair works on row i+1 with the same q and shares the right
       word, one cycle behind the first pair.
     - record of the COLUMNS choice in runs/synthesis.rst; bench workload figures if 4 is chosen
   * - R7
     - The interpolator reads its root store 128 times in a row after a sweep boundary. A drop
       loading over the ring then puts about four writes into that burst, so a ring word or a
       root of the next copy is lost.
     - medium
     - A ring write to the root store takes the next cycle and the interpolator pauses for it.
     - bench ring (a drop loaded during the receive interpolator's read burst)
   * - R8
     - The receive array must start tap n at most 7 cycles after the last P word of tap n is
       written, or the first P word of tap n+2 meets the last reads of tap n on one half.
     - condition
     - The receive offset is derived from the array depth so that the start is within 7 cycles.
     - RTL assertion that no corner-turn half is read and written in one cycle, active in every
       bench run

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Power-up "when pwr_tx_rail_good rises" fails either way. As a level, power-up starts
       right after the ack while the rail is still good, and a later cut and return leaves the
       transmit side unreset behind open clamps. As an edge, a manager that withdraws the
       request without cutting the rail never makes a rise, and the block stays in bypass.
     - high
     - A four-phase handshake: power-up starts only with the request low and the rail good,
       the ack falls then, and any rail_good low outside OFF closes the clamps and forces a new
       transmit reset.
     - bench power (request withdrawn before and after the ack, rail cut and return with the
       request high, rail loss while active)
   * - S2
     - With one sweep boundary for both arrays, the receive array, one tap plus its depth
       behind, reads the last words of tap 30 and all of tap 31 with the new receive root and
       products of the old transmit root. Starting the receive build at the transmit boundary
       instead overwrites the idle copy that is still waiting to be used.
     - high
     - Each side swaps at its own sweep boundary, the receive one at its first read of tap 0,
       and the receive build starts from that swap, using the position latched at the
       transmit boundary.
     - bench workload and backpressure (roots change every sweep, every coefficient checked)
   * - S3
     - After a transmit restart, or when the two sides' drops finish loading on different
       sides of a sweep boundary, the interpolators run at different drop positions, and the
       lag persists because both step once a sweep.
     - medium
     - One position (drop index and weight) on the always-on side serves both interpolators.
       The transmit side starts at the current position, and software reloads its slots a and
       a+1 (and a+2 near the end of a drop) from POSITION.
     - bench tx_off (power-up at a nonzero position with every coefficient checked)

Clock tree review
-----------------

The plan's section "Clock tree" was reviewed against the requirements, the clock tree stage
(flow/cts.tcl) and the sign-off limits. The cases were worked on a trial build of that stage
at each level, with placement parasitics. Figures are at SS unless FF is named. In that trial
the partition's registers sit at a mean of 196 ps with 26 ps of skew, and the top's at 279 ps
with 34 ps.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The budgets leave out the clk port net. The builder places the root buffer at the middle
       of its sinks, (82.3, 83.7) in the trial, so the port's driver carries 103 um of wire to
       it, besides the transmit clock gate and a delay buffer, and the root sees 63 ps of slew.
       The stage delays used (25 to 40 ps) are below those measured (root 44 to 54 ps, leaf
       BUFx8 up to 57 ps), the transmit clock gate path takes 64 ps rather than 40 ps, and the
       budget does not say whether it bounds the mean or the latest register. The latest top
       register is at 293 ps, which leaves 7 ps of the 300 ps for routing, against a routed
       insertion of 534 ps in the first full pass.
     - medium
     - Partly done (4d1a7bc). A BUFx12 now sits at each clock pin and takes the wire to the root;
       the plan's budgets use measured stage delays, name every stage and bound the mean.
     - tree reports of runs F6 and T3 (runs/closure.rst)
   * - C2
     - The section gives each level an insertion budget but no limit on the offset between the
       partition's registers and the top's mean, and aligns them once, at SS, in 25 ps steps
       that round anything under 12.5 ps away. In the trial the partition's registers end
       19 ps early at SS and 23 ps early at FF (detailed placement after the step moved them
       further), and registers over both levels span 243 to 293 ps. Every ps that the
       partition's insertion moves after the top was balanced goes into that offset. Late,
       it costs a ps of hold on each of the partition's 131 inputs against a top register,
       since the partition's SDC gives them a minimum input delay of 0 at its own mean (a
       30 ps move is about 390 hold buffers at three a pin). Early, it costs hold on each of
       its 74 outputs. The transmit clock gate already takes the port net, so once the
       partition passes its 230 ps budget the only correction left is to delay the whole top
       tree. The port reference paragraph also rests on this balance.
     - high
     - Partly done (4d1a7bc). The partition's latency is written per corner beside its views and
       the top aligns to the routed partition's SS figure after every step; the plan states
       the 12 ps window. Alignment at FF is not done.
     - tree report of run T3 (partition clock pin line), flat timing of T3
   * - C3
     - Copying gates to groups of 16 puts every gate at the leaf and gives one enable up to 34
       copies across an array, but the section budgets no clock gating check. A copy's clock
       pin leads the registers' mean by 40 to 60 ps, and ICGx8DC needs 62 to 97 ps of setup.
       In the partition the hold input reaches clock_gate_copy_16 with 5.9 ps to spare after
       six buffers. At the top u_packer.hold_reg reaches its clock_gate_copy_16 with 9.5 ps to
       spare, and 25 of the 408 gate enables have less than 50 ps.
     - high
     - Done in the plan: the gating check is timed as a setup check with the copy's lead; repair
       buffers the enables (repair_design after the copies).
     - signoff slack of runs F6 and T3
   * - C4
     - SRAM taps are balanced to the registers' mean, while the SRAMs have a flat 50 ps hold at
       every corner (typical view only) and hold repair stops at a 5 ps margin. In the trial
       232 of the top's 618 SRAM inputs end within 15 ps of a hold failure at FF, the worst at
       4.9 ps. The tap of corner-turn half 1 is still 23 ps late at SS and 14 ps at FF after
       the late-tap rule. The earlier routed top failed on the other half's addr_in[3] by
       2.1 ps. The worst setup slack at any SRAM input is 80 ps.
     - high
     - Done (4d1a7bc). SRAM taps aim 20 ps ahead of the registers' mean. The hold margin stays at 5
       ps everywhere.
     - signoff slack (hold at FF) of run T3, SRAM lines of its tree report
   * - C5
     - The section says that gates and ungated registers are sinks of one tree, each register
       one stage below the last level. The builder makes a separate tree for the ungated
       registers with no leaf stage, behind three delay buffers of its own (105 ps) and any
       balance buffers. A BUFx12 with 12 loads (29.5 fF) then drives
       u_rx.u_array.last_addr[0]_reg/CLK at 103 ps of slew. The 105 ps chain is uncommon path
       for OCV between ungated and gated registers, and it sits ahead of u_packer.hold_reg,
       the enable source of C3.
     - high
     - Done (4d1a7bc). Registers outside gates get a BUFx8 for every group of 16 within 20 um, fed
       from the nearest last-level driver of the same clock; the stage fails if a register
       changes clock port (seen to fail on a copy that ignored the clock).
     - signoff clocks (slew at TT) of runs F6 and T3
   * - C6
     - The partition's root buffer sits at its middle (53.5, 34.0), 78 um of wire from its clk
       pin at (98.9, 1.7). The latency file is written with no driver on clk, the partition's
       own run drives clk with a BUFx4 (67 ps of slew at clkbuf_0_clk/A), and its view gives
       the pin 4.9 fF, while at the top an ICGx4 drives the whole wire. The alignment at the
       top leaves out that drive, which only flat timing sees.
     - medium
     - Partly done. The partition's clk pin now drives one BUFx12 beside it. The latency is still
       written with no driver on clk.
     - flat timing of run T3
   * - C7
     - The section states no clock slew limit and no set of pins that it applies to. Sign-off
       holds register clock pins to 60 ps at TT, the requirements ask for a tree built to the
       limit at SS, and the stage's own check counts every clock input pin at SS. Gated groups
       have margin (16 registers over a 19.3 um span show 25 ps), but 32 pins of the top are
       over at SS (C5, and the root net at 63 to 79 ps), the partition's root input is at
       67 ps, and its leaf buffer inputs show 48 to 52 ps before routing.
     - medium
     - Done in the plan: 60 ps at every clock pin at SS is the stage's target, sign-off's 60 ps at
       TT on register clock pins the limit.
     - signoff clocks of runs F6 and T3, stage summaries
   * - C8
     - "Within 30 ps of the mean (5% of the period is 47 ps)" reads as the limit. Sign-off's bar
       is the larger of 5% of the period and 30 ps, so 47 ps for clk, 250 ps for ring_clk and
       500 ps in shift. The balance step holds port registers no closer to the mean than the
       level's skew budget, and the top's 50 ps lets one sit 50 ps off. The trial passes at
       14 ps, and the earlier routed top failed at 70 ps.
     - low
     - Done in the plan: the bars are given, with 30 ps as the stage's own target.
     - signoff clocks (port skew) of runs F6 and T3
   * - C9
     - The hold-buffer budget of 2,000 over both levels is not derived. The trial clock tree
       stage alone took 1,621 (604 in the partition and 1,017 at the top), which leaves 379 for
       global route, the ECO and any offset between the levels (C2).
     - medium
     - Done in the plan: the budget is derived from the shift paths and SRAM inputs, about one
       buffer for every three registers.
     - hold-buffer counts of runs F6 and T3 in runs/README.rst
   * - C10
     - With scan_enable held at 1 on the port, as the shift SDCs do, an OpenROAD session on a
       database passes no clock through the ICGs. On the trial partition 19 of 1,636 registers
       get a clock arrival and no path reaches a gated flop's SI, and the routed partition of
       the first full pass gives the same 19. Sign-off's own shift run counted all 1,639 pins
       as clocked. The section does not say how hold from Q to SI between gate groups at FF is
       checked on the built tree.
     - medium
     - Open. The flow's sessions repair hold with scan_enable free, and sign-off's shift run times
       the gated registers; no own session measures shift hold on the built tree.
     - signoff slack (scan_shift at FF) of runs F6 and T3
   * - C11
     - ring_clk has no row in the budget table. The trial tree gives 297 registers at a mean of
       113 ps (66 ps at FF) with 20 ps of skew, on a root buffer near its pin.
     - low
     - Done: the plan's table has a ring_clk row.
     - tree report of run T3 (ring_clk lines)
   * - C12
     - The farthest register lies 260 um from the pin only with clk at the left end of its
       range (0.62S, 103 um). The section allows up to 0.98S, which puts the gain zone's top
       left corner 327 um away, and the budget has no term for the longer port net.
     - low
     - Open. The pin order along the bottom edge is unchanged; the plan's budget covers 330 um.
     - floorplan check

Cases that gave no finding: a group of 16 registers over a 19.3 um span (25 ps of slew at its
farthest clock pin), the farthest register of the gain zone (u_gain_port.input_data[57]_reg,
253 um from the pin, within 2 ps of the mean), and tx_off, where the closed transmit clock gate
holds the partition's clk pin low and the top's tree is unchanged.

Release 1.0 findings
--------------------

Two findings on the signed-off release 1.0 (run R1) were folded into the rebuild of release
1.1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R-1
     - The SDCs set no clock-path transition limit, and the top's H-tree drove leaf buffer
       inputs with 60 to 80 ps of slew at SS. Sign-off judges only register clock pins, at TT.
     - medium
     - Done: every mode's SDC sets ``set_max_transition -clock_path 85`` (plan, "Clock slew
       limit"), the tree stage fails on a clock network pin over it, and the flat timing
       check reads every clock network pin of both levels at SS, TT and FF in every mode.
     - own check clock_slew in make signoff (9 runs, 7,103 pins on release 1.0, worst
       70.5 ps); tree stage report
   * - R-2
     - The receive array's worst setup paths crossed one BUFx6f driving 53 to 56 multiplier
       inputs, behind a leaf about 20 ps late, and met timing by 11.3 ps only.
     - medium
     - Done: placement cuts every data net over 32 loads by location into groups of up to 32,
       each driven by a BUFx12 at its middle and marked dont_touch so that later repair keeps
       it, and paths still short are sized up (flow/place.tcl). repair_design's own fanout
       repair was tried first and left BUFx2 trees with up to 280 ps of slew, one 58-load net,
       and a 59-load net after the tree stage's repair removed half of its buffers.
     - placement report of each level (receive array paths, nets over 32 loads)

Release 1.1 review
------------------

The changed sections of the plan ("Word layout", "Clocks", "Clock tree", "Modes", "Power" and the
last row of "RTL freeze"), the wrapper clock gates and the clock tree and placement stages were
worked through on the trial partition at the tree stage (placement parasitics) and on the release
1.0 databases of the top. Figures are at SS unless FF is named. The trial top had not reached the
tree stage, so figures for the top come from release 1.0, corrected by the offset measured on the
trial partition.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The enable budget rests on "about 80 ps of setup to spare" at the macro inputs and names
       the partition's root store as the worst case. On the trial partition a gate's ENA has 61 ps
       less than its macro's ce_in (root store: ce_in 99.5 ps, ENA 38.6 ps, because the gate's
       CLK leads the macro by 55.4 ps of ICGx5 delay plus 3.1 ps of wire and its setup is 55.6 ps
       against the macro's 50 ps). At the top of release 1.0, gain bank 3's ce_in had 53.4 ps at
       the tree stage and 93.1 ps on the routed layout. Its path runs from
       u_gain_port.waiting_valid_reg through the arbiter's grant (757 ps of logic). That bank's
       ENA therefore comes out near -8 ps before setup repair and near +32 ps routed. The stage
       only reports the ENA slacks and never fails on them.
     - medium
     - Done in part: "Power" names the gain bank enable as the worst and gives its budget.
       The tree stage still only reports the gate lines, because an enable is an ordinary
       setup check that the repairs after the tree and the ECO rounds mend like any other, and
       sign-off judges it on the routed layout. The gain port was not changed, since the
       routed enable slack did not call for it (release 1.1 record).
     - gate lines of the top's tree stage report, sign-off setup at SS (clock gating checks) on
       the routed top
   * - P2
     - The "Power" section gives the gate area as "twelve gates (ICGx8DC, 2.9 um2 each), 35 um2".
       The tree stage raises every SRAM gate to ICGx5 (as the trial shows), which is
       1.188 x 0.27 um (0.32 um2) in the kit's LEF, so the twelve gates take 3.8 um2. An ICGx8DC
       is 2.592 x 0.27 um (0.70 um2). The section also says that the gate takes the place of the
       BUFx12 tap. In the trial all three partition gates were fed one level up from H-tree nets
       (clkbuf_2_3_0_clk with 20 loads for the root store) and sit 11.2 to 16.4 ps ahead of the
       mean (9.9 to 12.7 ps at FF) rather than 20 ps. That is within the stated 12 ps window, but
       it is not the tap's place.
     - low
     - Done: "Power" gives ICGx5 and 3.8 um2, and says that the balance step feeds most gates
       one level further up. The plan gives 53 ps of slew and about 55 ps of delay for the
       ICGx5 into the 25 fF pin. The stage's comment still says 55 ps of slew; it was left as
       it is, because an edit would rerun the stage after the release build had started.
     - design area line and SRAM lines of each level's tree report

Cases that gave no finding:

- Reads. Hold cycles repeat the last issued read at the gain banks, the corner-turn halves and
  the working copies (last_read in the root array). The interpolator takes root data only on
  read_valid, the cycle after read_issue. Bank writes are refused while the bank repeats a read
  in a hold cycle. No reader uses read data after a cycle without ce, so the held data of a
  gated macro is never seen.
- Resets and power. The registers that form ce are reset, so ce is low in every reset and the
  first access after a reset opens its gate through the latch in the low phase. The three
  partition gates lie in PD_TX, take SE from the partition's existing scan_enable input and
  drive only its own macros, so the clamp list is unchanged.
- Scan. The partition's chains keep 546, 545 and 545 flops, and SE opens every SRAM gate in
  shift.
- Hold. ENA hold at FF is 109.5 to 131.3 ps, because the gate's clock leads. SRAM input hold at
  FF is 5.2 to 6.1 ps after repair.
- Slew. ICGx5 has an SS/TT rise ratio of 1.52 at 36.1 fF, so 85 ps at SS stays under 60 ps at
  TT. At 60 ps of TT rise, the TT fall of each tree cell is 47 to 51 ps. The worst clock pin of
  the partition is 58.6 ps (leaf input).
- Fanout. 53 nets got 124 buffers (123 made BUFx12, about 20 um2 more than BUFx2). The partition
  is at 59% when placed and 61% after the tree.
- Skew. The partition's mean is 204.4 ps with 23.5 ps of skew (budget 240 ps and 35 ps).
- Power. The macro's clock energy is 1.345 pJ over the whole slew index (9 to 227 ps), so the
  gate's slower edge does not change the prediction.

Not worked: the trial top's tree (it had not been built), TT and FF slews at the top, any routed
1.1 database and the gate-level simulations.

Release 1.2 review
------------------

The changed text (interface, "Which gains a tap matrix uses", "Held words", the register map
and "Where requests meet"; plan, "Release 1.2 ECO") was worked through against the released
scm_gain_port, scm_regs, scm_ring_bridge, scm_ring_node, scm_schedule and scm_pkg before any
patch was written. The released scm_schedule and scm_gain_port ran in Icarus beside a model of
the planned counter, and a Python model of the interface rules predicted every write edge and
count edge from the edges at which words were taken. A model with word_held missing its
waiting_valid term failed all 10 of its random runs. Layout figures come from release 1.1's
final top and cell figures from the LVT Liberty files at SS and TT. No ECO database existed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The window, bank and word-0 rules were given in edges from R(n). One hold edge at 100
       (COLUMNS = 2) moves the reader to odd offsets, so a tap 4 word taken at 150 is allowed
       by the note and held by the arbiter, and one taken at 151 the other way round. The
       word-0 rule depended on holds still to come. 39 of 40 random runs with holds gave other
       count edges than the RTL. Release 1.1 had the same text, and no bench run combined gain
       bursts with back-pressure.
     - medium
     - Done: the rules are stated in reader steps E(n, s), with hold edges repeating a step
       and every hold edge of a window busy on the tap's bank.
     - bench: back-pressure run with gain bursts that meet bank reads, windows and word 0,
       checking HELD_WORDS
   * - E2
     - "The leaf net of the nearest existing register" is almost always a gate copy's output:
       113 of the 121 u_regs flops outside u_interp are gated, the nearest to the counter on
       a gate enabled by access_valid, and input_new's nearest on one enabled by gain_ready.
       The counter would then see edges only at ring accesses (52 counted for 21).
     - high
     - Done: the new clock pins join the leaf net of the nearest register that synthesis
       clocks straight from clk, and the ECO stage fails if a new clock pin would sit behind
       a gate.
     - ECO stage check; gate simulation of the ECO netlist with the patched bench
   * - E3
     - Synthesis gates held_count with an ICGx1, which gives 89 ps of rise at SS into the 16
       clock pins alone and about 153 ps with wire, over the 85 ps clock-path limit.
     - medium
     - Done: the ECO places an ICGx8DC, the tree stage's gate cell, at the middle of the 16
       flops.
     - own check clock_slew and sign-off's clock checks on the ECO database
   * - E4
     - Chain 3 holds two clk synchronizer first stages inside u_regs' flop area, so a flop
       spliced after the nearest chain flop could split a pair. Splicing after a chain's last
       flop was not covered.
     - medium
     - Done: a flop is spliced after the nearest flop that is neither a first stage nor a
       chain's last flop, and the new lengths are given.
     - make scan-sim on the ECO netlist; sign-off crossings
   * - E5
     - Started at the middle of all its cells, word_held lands inside the partition, about
       145 um from the arbiter, so the grant would drive a branch of about 100 um while its
       bank enables had +57.0 ps.
     - medium
     - Done: a new flop starts at the middle of the cells that drive it.
     - ECO stage report (new cell places), SRAM gate enable slacks at SS on the ECO database
   * - E6
     - With uniform random states, a response_data bit differs only for a read of 0x008 with
       that count bit set (1 in 32,768), so 8,192 states miss each bit with a probability of
       0.78.
     - low
     - Done: the states use per-bit rates from 1/16 to 15/16, and the stage fails unless its
       list of changed registers equals the plan's.
     - ECO stage comparison with eco/changes.txt
   * - E7
     - A tap 2 burst offered inside its own window counts 2, not 32, because only the words
       taken count. The note implied it without saying so.
     - low
     - Done: "Held words" says that only taken words count.
     - bench: burst in its own window, HELD_WORDS read after the window
   * - E8
     - The read and clear rules stood twice, the clear result could not be checked at the
       ports, no range was given for a ring access's core edge, and the plan cited the wrong
       section for the grant's timing.
     - low
     - Done: each rule stands once, the access edge range is given under "Register ring", and
       the citation is corrected.
     - bench ring checks of HELD_WORDS over that range

Cases worked with no finding:

- A clear at a counting edge. Tap 4 words count at 53, 54, 59 and 60. A write at 59 leaves 1
  after 59 and 2 after 60, and a write at 58 leaves 0, then 1 and 2.
- Saturation. From 0xFFFE after edge 52 the count reaches 0xFFFF at 53 and stays there at 54.
  A write at 57 gives 0, then 1 at 59.
- A core reset mid-burst. With both port registers full and a count of 2, rst_n low from edge
  700 clears the count and both words. At the new edge 3 tap 0 word 0 is taken, held by its
  window and counted at 5, and a read at edge 4 returns 0. A request during the reset gets op 3.
- A ring reset during a read of 0x008 changes no count, and the response is lost. A frame whose
  byte 0 arrives at the first ring edge after the reset is taken (reasoned from the RTL, not
  simulated).
- A conflict burst at COLUMNS = 2 without hold. A tap 4 burst during tap 0 counts 21 (two of
  every three words, each third word held behind the second), a tap 2 burst in its own window
  2, and a tap 5 burst whose word 0 is taken at 1255 counts 2, written from 1540.
- The full 12-bit decode keeps 0x009, 0x00F and 0x7FF unmapped, and ID reads 0x5343_0202 at
  COLUMNS = 2.

Not worked: COLUMNS = 1 and 4, a gate-level or full-chip simulation, and any timing run.

The rows' tests ran on run E1 (runs/release12.rst). The patched bench passes with the checks of
E1, E7 and E8 in its conflicts, backpressure, resets, power and ring runs; the ECO stage
traced every new clock pin to clk through buffers only (E2) and found the changed registers
equal to eco/changes.txt (E6); the gate simulation of the ECO's netlist passed 24 of 24; the
clock slew check read 70.5 ps at worst against 85 ps (E3); make scan-sim shifted chains of
852, 852, 851 and 851 flops and sign-off's crossings passed (E4); and word_held was placed in
the gain zone, with the SRAM gate enables passing sign-off's timing at SS (E5). The bench
cannot tell the hold clauses of E1 apart at COLUMNS = 2 (runs/function.rst).

Release 1.2 ECO stage review
----------------------------

After run E1 the ECO stage (flow/function_eco.tcl and .py, scripts/eco_sources.sh and
scripts/eco_frozen.py) was read against run E1's inputs and outputs, with nine small database
and synthesis pairs in the stage's own formats run through the planner. The planner run again
on E1's inputs gave the same edits, chains and change list byte for byte. The findings below
could make a wrong netlist or a silent skip on some other patch; none of them changed E1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - Only the D function of a kept register was compared. A register moved to a new gate
       (enable e1 or e2) kept its old gate, and the new gate drove nothing.
     - high
     - Done: every matched register must keep its clock, the same port or a gate whose enable
       z3 proves equal, or the stage fails.
     - planner run on E1's inputs: 3,685 matched registers keep their clocks, 474 gate
       enables proved equal
   * - V2
     - Gate enables were matched on random patterns only; a rare extra term was dropped.
     - high
     - Done, with V1: the enables are proved, the RTL-named SRAM gates too.
     - as V1
   * - V3
     - An inverted register alias was used in the proofs but not in the built netlist.
     - medium
     - Done: a cone that reads an inverted alias gets an inverter.
     - none on E1 (no inverted alias); the toy case of the review
   * - V4
     - New names were fixed counters, and a second ECO on this database would join new cells to
       existing nets (odb returns NULL for a taken name, silently).
     - medium
     - Done: names skip every name in the database, and a creation that fails stops the edits.
     - planner run on E1's inputs
   * - V5
     - A new register whose name another renamed register holds crashed the edits.
     - low
     - Done: the planner stops with the name.
     - the toy case of the review
   * - V6
     - A macro that the patch removes was not noticed.
     - medium
     - Done: macros join the check for dropped cells.
     - the toy case of the review
   * - V7
     - The offset check of eco_sources.sh could not fire under ``patch -s``.
     - low
     - Done: patch runs without -s, and an offset or fuzz in its log stops the build (a copy
       of rtl/scm.sv shifted by one line gives "Hunk #1 succeeded at 128 (offset 1 line)").
     - make eco-sources
   * - V8
     - The goal cells_moved - cells_resized reads -2 on E1, so a moved cell that was not resized
       could hide behind resized cells that stayed.
     - low
     - Not changed: the [frozen] placement check fails on any start cell moved beyond except,
       and signoff/scm_eco.toml says so.
     - frozen check
   * - V9
     - The z3 files differed between identical runs (output ports taken in set order).
     - low
     - Done: ports in sorted order.
     - planner run on E1's inputs
   * - V10
     - The stage's folder kept files of earlier runs, and make clean left build/eco and
       build/scm_eco.
     - low
     - Done: the stage empties its folder, make clean removes both.
     - make
   * - V11
     - The run record cited a commit that is not in the repository and wrote "buffers only"
       where the code took any single-input cell; the plan left held_count[0] out of the
       clocking text, and two comments overstated what the code does.
     - low
     - Done: the texts are corrected, and the clock trace now accepts only buffers and
       inverters before a gate.
     - reading

Checked with no finding: every matched register's gate enable on E1 (464 gate pairs, all
equal), the scan chains 3 to 7 of E1's final DEF against the order file, the 56 removed cells
(all logic, no buffer, tie, clamp, clock, scan or dont_touch cell), new cells at least 2.1 um
from every macro, multi-output cells and constants, and the stage's failure on a removed
register, a changed output port and a new macro. Not checked: the placement, routing, repair
and final stages themselves, and the contents of the patches.

Release 2.0 review
------------------

We worked the plan's section "Release 2.0 speed grade" through release 1.2's routed design (run
E2) timed flat at 833 ps, with the endpoint lists and path reports behind the section's tables,
and through the first run of both levels at 833 ps, which had reached global route. In sta
sessions of scripts/flat_timing.tcl on run E2 (tx_on, SS and FF) we read the paths into and out
of the operand registers and their gates, the whole fan-out of u_packer.hold_reg, the H-tree nets
that the skew lever would load and the FF hold paths, repeated the SLVT trial until no cell
changed, and sized the worst path's fan-out. Figures are at SS unless FF is named. The slew of a
gate moved onto an H-tree net and the area of the retiming lever are estimates from the kit's
Liberty and LEF, not timed or placed.

Power gave no finding. Release 1.2's 61.3 mW at TT (46.7 mW of it SRAMs, with their fixed
charge) scales to 69.2 mW at 833 ps, since sign-off runs the workload at the new period, and
5,798 SLVT cells add under 0.1 mW at TT (5 to 12 nW a cell against 0.5 to 1.2 nW for LVT).
The operand registers' own inputs have at least 249 ps of setup at their D pins and 106.8 ps
at their gates' enables, so moving their clock costs them no setup. We did not check tx_off,
scan_shift or TT in our own sessions, the first run's routed or flat timing (not yet built),
the skew lever with extracted parasitics, IR drop or any bench run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The section concludes from the SLVT trial that SLVT is half the answer. The trial swapped
       the worst path of each endpoint once, so the next path to the same endpoint stayed LVT
       (its -49.6 ps at byte_product[1][67] runs from right_element[0][34] through mostly LVT
       cells).
       Repeated until nothing changes (six rounds, five paths an endpoint), the swap closes flat
       timing at +0.8 ps with 5,798 SLVT cells of 45,773 (12.7%). The first run at 833 ps closes
       the top at +1.2 ps after global-route repair with 1,419 VT swaps and 284 upsizes. The
       plan's sum for the worst path (48, 30 to 40 and 30 ps against 97.4 ps) counts the fan-out
       twice. Its four cells were LVT and swapped in the trial, and INVx1 to INVx3 or INVx4
       gains 17.8 to 19.1 ps alone and nothing once the fan-out is SLVT (the pair stays at
       -70.3 ps through another branch).
     - medium
     - The levers are ordered by the runs: repair_timing's VT swap and sizing as they stand,
       then S4. Skew and RTL changes are kept for endpoints that the routed flat check still
       fails, each with a trial of its own. The trial repeats its swap until no cell changes,
       and the plan quotes that result and the first run's figures.
     - scripts/slvt_trial.tcl with the repeated swap; flat timing check (scripts/flat_timing.sh)
       at 833 ps on the first routed run
   * - S2
     - Feeding the operand registers' gates one level up does not survive the tree stage. Its
       balance step gives every last-level driver that is early against the mean
       round(early / 25 ps) BUFx12 delay buffers, so a gate raised 35 ps gets one buffer back
       (about 25 ps). Two of the 16 receive operand gates already sit behind such buffers
       (clock_gate_copy_110 and clock_gate_copy_114). In the partition the left_element
       registers are reached from its hold input (249.0 ps from u_packer.hold_reg), so they are
       port registers there. They sit 1 to 4 ps ahead of the partition's registers and would
       end 36 to 39 ps off, against 41.7 ps at sign-off and 30 ps in the stage. At FF, 101
       endpoints whose worst hold path starts at an operand register have under 60 ps (worst
       5.7 ps). The move is about 21 ps at FF, where arrivals are 0.62 of those at SS, and takes
       51 of them below zero.
     - medium
     - The lever is dropped, since S1 closes without it. If a routed run calls for skew, the
       raised gates are named in the balance step and left out of it, the partition's port
       registers are not moved, and the hold buffers are counted.
     - tree reports of both levels (delay buffers, port skew lines); sign-off clocks (port
       skew) of scm_tx; flat timing check at FF
   * - S3
     - The section leaves the clock tree out, and the note in "Clock slew limit" quotes release
       1.0. In run E2 the pins of clknet_4_7_0_clk sit at 33.9 ps, and the worst clock pin is
       70.5 ps at u_tx/u_side.u_root_store.u_clock_gate.u_icg/GCLK. The first run at 833 ps has
       12 clock pins over 60 ps after global route, the worst 82.8 ps at clkbuf_leaf_27_clk/A,
       2.2 ps under the 85 ps limit. The skew lever would load such nets further. Six of the 16
       receive operand gates would move onto clknet_4_2_0_clk (22.3 to 25.3 fF, 12 loads,
       50.8 ps at its far pin), each adding 3.5 to 5.75 fF of clock pin and its wire, and a
       BUFx12 alone gives 70.4 ps at 60 fF in the SS table.
     - medium
     - The section states the slew left after global route and how the tree stage keeps it,
       for example by splitting the net ahead of clkbuf_leaf_27_clk. No lever adds loads to an
       H-tree net. The note in "Clock slew limit" takes run E2's figures.
     - flat timing check's clock pin slews at SS, TT and FF in make signoff; tree stage and
       global route summaries (clock pins over 60 ps)
   * - S4
     - The section times only the flat design, while the partition's sign-off holds its hold
       input to 40% of the period (333.2 ps after its mean, signoff/scm_tx.toml). The first run
       ends the partition's global-route repair at -8.5 ps on
       u_side.u_root_store.u_clock_gate.u_icg/ENA from hold, with every cell on the path already
       SLVT, where repair_timing gives up. The balance step fed that gate two levels up,
       its macro pin lands at 172.4 ps against a mean of 210.0 ps (aim 190 ps), and the gate's
       clock pin sits at 114.2 ps against the reference register's 232.4 ps. In release 1.2 the
       gate was one level up and 9.5 ps late. In flat timing of run E2 the same path has more
       than 60 ps.
     - high
     - The partition's hold input gets its own budget from the flat figure in
       signoff/scm_tx.toml, with a written reason, and flat timing holds the top's side to it.
       The SRAM taps are brought within about 5 ps of their aim with a step finer than 25 ps. A
       root store tap 10 ps later costs about 6 ps of the 17.0 ps of FF hold at its inputs.
     - sign-off timing of scm_tx (gating check of the root store gate); gate lines of the
       partition's tree report; flat timing check
   * - S5
     - The enable budget "the period less the copy's lead of 40 to 60 ps" does not match the
       class. On u_packer.hold_reg to clock_gate_copy_76/ENA (-76.8 ps) the copy leads its
       registers by 18.8 ps, and the failing copies lead theirs by 17 to 27 ps (the bank gates
       by 50 ps). The time goes to the launch (hold_reg at 288.0 ps, 25.8 ps after the top's
       mean, behind clkbuf_leaf_15 and clock_leaf_copy_6 in series), to 11 buffers and an AND2
       (228 ps in four RVT BUFx16f from repair) and to 86.5 ps of ICGx8DC setup. hold_reg
       reaches 516 gate enables, 88 SRAM pins and 167 D pins. 57 enables fail and 97 have under
       40 ps.
     - low
     - The budget names the gate's setup and the launch. If a routed run still fails the
       class, hold_reg is fed one level up (its D has 329.2 ps) and then duplicated by region,
       kept apart in synthesis. The first run closes the top's class at global route.
     - scripts/path_classes.py on the placed and routed databases (arbiter class); tree
       reports
   * - S6
     - The retiming lever is open to any class, but hold cannot be moved. It is registered once
       from count >= 2 and the sampled coef_ready, and the FIFO holds four words. One more
       register stage lets a fifth word in, which the FIFO's assertion catches. A threshold of
       one word keeps the FIFO safe but adds hold cycles, which changes coef_valid under
       back-pressure and, since hold edges repeat reader steps, gain_ready and HELD_WORDS. A
       copy of the left operand register for each column keeps the ports cycle for cycle, but
       adds 64 flops to each array's chains.
     - medium
     - RTL changes are limited to register duplication with the same D and enable (hold_reg by
       region, operand registers by column). Retiming hold or changing the FIFO threshold is
       ruled out. The chain lengths in "Modes" follow any added flop.
     - bench +test=backpressure and +test=conflicts with a cycle-by-cycle trace of coef_valid,
       gain_ready and HELD_WORDS compared against release 1.2's RTL (new); make scan-sim
   * - S7
     - The 53.6% is now measured. The first run places 8,496 um2 at the top and 3,763 um2 in
       the partition, 12,259 um2 of the L's 22,869 um2, which leaves 90 um2 under 54%. The
       retiming lever alone takes about 52 um2 (128 SDFHx1 at 0.36 um2 and eight ICGx8DC
       copies at 0.70 um2), 53.8% before its fan-out buffers, and each BUFx12 of the fan-out
       split takes 0.23 um2. After global route the two levels hold 12,901 um2 (56.4%, against
       55.1% final in release 1.2).
     - medium
     - The section gives each lever its placed area against the 90 um2 left. Repairs after the
       tree are not part of the placed figure, so they come first. An RTL lever is taken only
       with its placed area shown under 54%.
     - own check utilization (scripts/check_floorplan.tcl on both 5_scan databases) in make
       signoff; CI floorplan step
   * - S8
     - The +1.0 ps at the partition's root store input (store_data_q[1] to wd_in[1]) is
       release 1.2's signed-off hold at FF, 4 ps under the 5 ps margin of hold repair, and 26
       flat endpoints have under 5 ps at FF (432 under 8 ps). The levers move them. After the
       repeated swap of S1, FF hold falls to -2.2 ps on 8 endpoints (scan inputs behind SLVT
       flops, worst u_tx/u_side.u_interpolator.copy_wdata[12]_reg/SI) with 97 under 5 ps, and
       the skew lever adds the 51 of S2.
     - low
     - The section says that every VT swap round is followed by hold repair, as the tree and
       global route stages do, and gives the first run's hold buffers (370 and 692 at the
       tree stage, 8 and 75 after global route, 1,145 of the 2,000 budget).
     - flat timing check at FF; sign-off hold at FF of both levels; hold-buffer counts in
       runs/README.rst
   * - S9
     - The worst path's account does not add up. The multiplier starts 317.1 ps after the
       launch register's clock pin (283.2 ps), and the Booth cell and adder take 532.9 ps
       (477.4 ps from the Booth cell's output), so 317 and 480 ps leave out 55.5 ps. The launch
       clock pin is 50.6 ps after the capture's with the derates and 10.2 ps nominal, not
       60 ps, and 19.0 ps comes back as reconvergence pessimism.
     - low
     - The section gives the path as 89.2 ps clock to output, 228.0 ps of fan-out and 532.9 ps
       of multiplier and adder, 850.1 ps against the 752.6 ps that the period leaves after
       uncertainty, setup and the net clock offset of 31.7 ps.
     - reading

Every finding is folded into doc/plan.rst, "Release 2.0 speed grade", and the first run at 833 ps
answered the ones that depended on closure:

- S1, S9: the plan quotes the repeated trial (+0.7 ps, 12.7% SLVT) and the corrected account of
  the worst path. Release 1.2's flow closed both levels with Vt swap and sizing alone.
- S2: the useful-skew lever is dropped and the tree is unchanged.
- S3: the plan gives the first run's clock pins after global route. The final trees' worst
  clock network pin is 70.6 ps at SS and 56.1 ps at TT (runs/release20.rst, "Clock trees").
- S4: the routed partition met the root store's gate enable (worst setup +5.8 ps at its own
  sign-off), so the hold input's budget stays at 40% of the period. The thin margin is listed
  as open in the README.
- S5, S6: the hold class's budget is restated, and RTL changes are limited to register copies.
  No RTL changed, so the proposed cycle trace against release 1.2's RTL was not needed and was
  not built.
- S7: the placed figure of 53.6% is recorded at every run by the own check utilization.
- S8: hold repair follows every repair round, and the hold-buffer counts are in
  runs/release20.rst (1,183 over both levels against the budget of 2,000).

Release 2.1 review
------------------

We worked the repaired ring handshake (plan, "Clocks"), the order of a root write against a
transmit sweep boundary (plan, "Interpolation") and the resets of the ring (interface, "Register
ring", "Drop slots", "Where requests meet" and "Resets") through concrete cases, from the
requirements and these two documents alone. Times put byte 0 of a frame at ring_clk edge 0
(t = 0), with ring_clk at 5 ns and clk at 833 ps. We read the plan as writing the fields and
request_open at ring edge 7 and raising the request at ring edge 8 (40 ns), and we let any
synchronizer stage take one edge more where it resolves late.

Normal operation gave no finding. The request is taken near 44 ns and carried out by about
47 ns, and its acknowledge reaches the node by ring edge 13 even when both synchronizers resolve
late. The node is idle again by ring edge 17, five cycles before byte 6 of a frame that starts
16 cycles after the first, so back-to-back frames for this node are both carried out. The plan
does not name the ring edge of the deadline. Any edge from 13 to 15 keeps the op 2 promise, and
the last access after request_open falls then comes about 3.3 ns after the deadline, inside the
window.

Clock stops outside H1, H2 and H5 gave no finding. A stop before the request's first sample,
or earlier than the last cycles before the access edge, is refused on a request_open sample
taken after the restart, also when request_open's synchronizer froze at 1 before the request was
sampled. A stop with the acknowledge high keeps later frames refused until the acknowledge falls
after the restart, and a frame that arrives while one waits leaves the waiting one's fields
alone. Neither side can deadlock while clk runs, because the node waits for the acknowledge to
fall and the bridge for the request to fall.

Resets outside H2 to H5 gave no finding. With both resets from power-up at the issue's phases
(clk from 0.4 ns, ring_clk from 4.5 ns, each reset at its minimum length), the clk side sees the
ring reset from about 1.2 to 41.7 ns, the power-up request raised at 9.5 ns is refused, and no
register changes. A ring reset alone is seen by the bridge two clk edges after ring_rst_n falls,
and the bridge's acknowledge falls within 3.3 ns of the node's reset, long before the 40 ns
reset ends. A core reset between the take and the access refuses the request at the end of the
reset.

Root writes at B outside H6 gave no finding. A write to slot a + 2 is refused while the position
advances, and accepted with w = 4096 and ERROR[1] when the transmit side lacks slot a + 2. A
write to the old slot a is refused because it is the build slot, and one to a + 3 is accepted.
A DROP_LOADED write at B is seen by the next boundary, and its set wins over the advance's clear.
The receive boundary C leaves the slots in use unchanged, and a side started by a DROP_LOADED
write cannot meet another ring access, since frames are 80 ns apart.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The row "clk stops during a ring access" first promises an access inside its window or
       not at all, and then delays one to the first clk edges after a restart. "Register ring"
       still puts every access edge before byte 0 of the response leaves, and the op table
       calls op 3 "refused or not done". Case: INTERP_STEP = 0x111, then a write of 0x222
       whose access edge with clk running is near 45 ns. clk stops one cycle before that edge
       and runs again at 200 ns. The response leaves at 80 ns with op 3, a write of 0x333
       80 ns later gets op 3, and at the first clk edges after 200 ns the write of 0x222 is
       carried out, 120 ns after its op 3 left. A HELD_WORDS clear delayed the same way drops
       counts after software was told that it was not done. A stop just after the access edge
       also gives op 3 for a write that was done inside its window. The row's "last three clk
       cycles" cannot be checked, because the plan fixes neither whether the request's first
       sample is the first synchronizer stage or the bridge's first sight of the level, nor
       whether the access is at the take edge or the one after. By reading, the stops that
       delay rather than refuse span two to four cycles.
     - medium
     - The row now says that a stop in the last three clk cycles before the access edge can
       carry the access out after its op 3 response, "Register ring" points to it and says that
       op 2 means the access was carried out, and the plan fixes the take edge, the access edge
       and the sample of request_open.
     - Ring runs, clock-stop trials at 31 stop points 10 to 40 clk edges after byte 6: stops at
       21 to 23 give the delayed access (op 3, INTERP_STEP then reads 0x222). The bench does not
       locate the three-cycle window itself
   * - H2
     - A frame for this node that meets the tail of an earlier request's refusal gets op 3
       and is not carried out, although the core runs through its whole window, and no
       document gives that outcome. Case: rst_n low from 0 to 1,000 ns and reads of ID for
       this node every 80 ns. The first frame in the reset holds the request, since the plan
       gives the bridge no answer during the core reset, and the later ones get op 3 as
       documented. The core is released at about 1,002.5 ns. The bridge refuses the held
       request near 1,005 ns, the node sees the acknowledge at ring edge 1,020 ns and lowers
       the request, and it is idle again at 1,035 ns. A frame with byte 0 at 1,000 ns has
       byte 6 at 1,030 ns and its window from 1,030 to 1,080 ns, wholly after the release, and
       it is refused. If the node samples the acknowledge's fall one edge late, a frame whose
       byte 0 enters at 1,005 ns is refused the same way. A clk restart after a long stop
       leaves a tail of 28 to 47 ns, and "arrive while an earlier one still waits for clk"
       does not cover a frame in it. "Register ring" gives op 3 here only with the core in
       reset or its clock stopped, and the requirements ask for an access in the first cycle
       after each reset.
     - medium
     - The clk side now refuses requests during the core reset too (scm_ring_bridge), so the
       node is idle for the first frame after the reset. The row gives the 10 ring_clk cycles
       after a clk restart in which later frames are refused.
     - Resets runs, long_reset_trial: a core reset of about 1 us with frames for this node
       every 80 ns, then a write whose byte 0 enters -25 to +60 ns from the release. The
       bridge before the fix refuses it at -25 to -15 ns and refuses the train's last read at
       55 and 60 ns
   * - H3
     - A request that is still high when the core reset ends is refused with a response of
       its own, but its acknowledge, which has no reset, may already be high with the done
       response that the node is about to take. The refusal then rewrites the response
       registers under a high acknowledge. Case: a read of SWEEP_COUNT at a count of 0x0005
       is carried out and its acknowledge rises at 48.3 ns. rst_n falls at 48.4 ns for 8 clk
       cycles, and the core is released near 57.5 ns. The bridge sees the request high for
       three edges and refuses it at about 60.0 ns, writing done 0 and data 0. The node
       synchronizes the acknowledge at ring edges 50 and 55 ns and samples the response at
       60 ns, the same instant, so done and the data bits can be taken partly old and partly
       new (op 2 with 0x0001, say). Reset lengths from 8 to 12 clk cycles move the rewrite
       across the node's sampling edge at other phases. The plan's statement that the response
       sits in registers for the whole handshake, on which the crossing waiver rests, then does
       not hold.
     - medium
     - None in the RTL, which refuses only with the acknowledge low and has no reset on the
       acknowledge, so a high acknowledge and its response stand through a core reset. The plan
       now says so.
     - An assertion in scm_ring_bridge that the response holds while the acknowledge is high, in
       every bench run
   * - H4
     - "Resets" states that no ring request is carried out until both resets have acted. The
       plan refuses requests only while the synchronized ring_rst_n is low, and no document
       gives the power-up order of the two resets. Case: clk from 0.4 ns and ring_clk from
       4.5 ns, rst_n low from power-up for 8 clk cycles (core released near 8.7 ns), and
       ring_rst_n high until 200 ns, then low for 8 ring_clk cycles. The node powers up with
       a local request pending, request low, request_open high and fields write 0x003 data
       0x3. It raises the request at its second edge (9.5 ns), the bridge takes it near 12 ns
       with no ring reset asserted and writes DROP_LOADED = 0x3, and the ring reset changes no
       register. After both resets STATUS shows rx_started and the first receive root write of
       the bring-up (0x800) is refused with op 3, the outcome of the power-up fault that this
       change repairs. A refusal held until the clk side has seen a ring reset would instead
       stop the ring after a core reset alone, which "Resets" says leaves the ring side as it
       is. Either reading breaks one of the two statements.
     - medium
     - "Resets" in the interface and integration notes: at power-up ring_rst_n must be low by
       the time rst_n rises.
     - Not tested: a stated limit. The power-on case inside it is tested by the resets runs
       (check_power_on) and by scripts/power_on.sh from 512 random power-up states
   * - H5
     - No document gives the outcome of a ring reset while clk is stopped. The length column
       asks for clk running, but a ring reset is what software has to clear a node that
       refuses every frame while clk is stopped, and the bridge cannot see it. Case: a write
       of 0x222 to INTERP_STEP with byte 0 at 0 ns. clk stops after the bridge has taken it
       and before its access edge, near 44.5 ns, and the response leaves with op 3.
       ring_rst_n is low from 100 to 140 ns with clk still stopped, which clears the node's
       request and its acknowledge synchronizer. A write of 0x333 with byte 0 at 200 ns finds
       the node idle, and its request rises at 240 ns while the bridge's synchronizer still
       holds the first request's level. clk runs again at 245 ns. The bridge carries out the
       delayed write of 0x222 and raises its acknowledge, and the node takes it at ring edge
       260 ns, before the second frame's deadline, and answers op 2. INTERP_STEP reads 0x222,
       the second write was never carried out, and the first was carried out after a ring
       reset.
     - low
     - "Resets" asks for clk running during a ring reset, and the clock-stop row refers to it.
       The outcome outside that limit is not given.
     - Not tested: a stated limit
   * - H6
     - The order of a root write is given against the position and build slot at B, but not
       against the other refusal conditions when they change at the write's edge. (a) At
       a = 0, a transmit root write to slot 3 (0x9C0), which is not in use, with its access
       edge at the edge at which the controller goes from DRAIN to OFF. Judged before that
       edge it gets op 2 and is issued then, and it is due in the partition at the next edge,
       when the transmit clock is stopped and the transmit reset is asserted, so it is
       answered done and never written. Judged after, it is refused with op 3 and ERROR[0].
       (b) A transmit DROP_LOADED write at the edge at which RESET ends is refused or sets its
       bits by the same choice. (c) INTERP_STEP = 4096 at a = 0, every receive slot loaded,
       and transmit slots 1 and 2 loaded but not 0 after a power-up. The advancing B makes
       slots 1 and 2 current, which starts the transmit side. A transmit root write to slot 1
       (0x940) at that B is refused if this start counts as after the boundary. If the started
       flag is set at the next edge, the write is accepted, clears slot 1 and keeps the side
       from starting.
     - low
     - "Drop slots": a transmit write is judged against the power state before its edge, so one
       accepted as the state enters OFF is lost (a), and the same rule decides (b). A side
       starts at the edge after its position's slots are loaded, so the write in (c) is accepted
       and the side starts later (root-write row).
     - Not tested
