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
