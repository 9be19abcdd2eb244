Serandite-SCM hand-off views
============================

Chip integration takes scm as a hard block, an L-shaped macro whose notch holds the
convolution engine's delay lines. The transmit partition scm_tx sits inside it on the switched
supply VDD_TX. ``make handoff`` gathers the views of both levels in build/handoff, together
with MANIFEST.txt, which gives the commit of the checkout and the checksum, size and purpose of
every file. The target depends on the routed and filled databases of both levels, the
partition's abstract and the bump map, and it writes the folder afresh on every call.

Views
-----

flow/handoff.tcl writes the top's abstract, netlists and Liberty from the top's final database
and SPEF (build/scm/final.odb and final.spef; HANDOFF_TOP names another build folder). The
Makefile copies the rest from the stages that made them. Release 2.0's views are timed at
833 ps. Release 1.2's came from its ECO's database, and its scm.lef was identical to release
1.1's, since the ECO moved no pin and no obstruction.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - how it is written
   * - scm.gds
     - layout of the top, with the partition's layout merged in
     - copy of the top's final.gds, streamed by KLayout in the final stage
   * - scm.lef
     - abstract of the top: signal pins on M4 and M5, supply pins on the M9 straps
     - write_abstract_lef -bloat_occupied_layers, obstructions then cut to the L
   * - scm_<mode>_<corner>.lib (9)
     - timing view of the top for tx_on, tx_off and scan_shift at SS, TT and FF
     - write_timing_model, one OpenROAD session for each view
   * - scm.v
     - routed netlist of the top without fillers and taps
     - write_verilog -remove_cells
   * - scm.spef
     - parasitics of the routed top
     - copy of the top's final.spef (extract_parasitics in the final stage)
   * - scm_<mode>_<corner>.sdc (9)
     - constraints of each mode at SS, TT and FF, self-contained, every port delay a number
     - write_sdc in the session of the Liberty view of the same name, port delays rewritten
   * - scm.upf
     - the domains PD_AON and PD_TX, supply states and the clamps named as isolation
     - copy of constraints/scm.upf
   * - bumps.csv
     - bump name, net and pad centre in um from the die corner, and pad size
     - copy of build/scm/bumps.csv (flow/bumps.tcl, the same grid at release 1.2)
   * - scm_tx/scm_tx.lef, scm_tx/scm_tx.gds
     - abstract and layout of the partition
     - flow/abstract.tcl and the partition's final stage
   * - scm_tx/scm_tx_<mode>_<corner>.lib (6)
     - timing view of the partition for tx_on and scan_shift at SS, TT and FF
     - flow/abstract.tcl, one session for each view
   * - scm_tx/scm_tx.v, scm_tx/scm_tx.spef
     - routed netlist and parasitics of the partition
     - write_verilog from build/scm_tx/final.odb, and a copy of its final.spef

Timing views
------------

Each Liberty file is written in a session of its own with only its corner's cell libraries
loaded. With several corners loaded, every view takes the slow corner's clock-to-output. The
session reads the routed database and the extracted SPEF, then the mode's SDC, as sign-off
does, so that the helper picks its reference register on the routed clock tree. The library is
named after the file (scm_tx_on_SS) and holds the one cell scm.

The SPEF is read a second time just before write_timing_model. Once the SDC has been timed,
each driver's reduced parasitic model holds its port load, and write_timing_model, which sets
the port loads aside, then counts them again into every clock-to-output arc. On the T2
database that made the arcs 7 to 27 ps too slow at SS (27 ps on gain_ready with its 10 fF).

The SDCs normally give clk and ring_clk a BUFx4 driver. The session sets ``timing_views`` to 1
before read_sdc, which leaves that driver out, because write_timing_model would otherwise add
its delay to every arc and so hide hold at the chip level. On an earlier routed top the driver
added 13 to 17 ps to every clock-to-output and hold arc at SS, and 6 to 7.5 ps at FF.

After write_timing_model the session writes the clock pins' min_clock_tree_path and
max_clock_tree_path again, from the earliest and latest arrival at every register and SRAM
clock pin of the routed database, without derates as for the arcs. The partition's registers
count at its clock pin's arrival plus the clock tree paths of its own view. The tool picks the
same sinks but writes only the partition pin's arrival, which put release 1.1's maximum below
its minimum (doc/integration.rst, "Clocks"). Clock gates are not sinks.

Points the integrator should know:

* The clock insertion delay of the block is inside the arcs, so clk and ring_clk are ideal at
  the pins. Input hold requirements are therefore large, of the order of the insertion delay.
* Inside the top, the partition is timed by its tx_on view in every mode, as sign-off does.
  In tx_off the clamps and the transmit clock gate are held closed by the SDC, so no path
  through the partition is timed.
* In scan_shift, OpenSTA passes no clock edge through an ICG whose SE pin is held at 1, which
  would leave every register behind a clock gate out of the view. The shift views therefore
  hold the scan flops' SE pins and the partition's scan_enable pin at 1 in place of the
  scan_enable port. The clock gates stay transparent, as they are in shift.
* scan_enable and scan_mode carry no arcs in the functional views, where they must be held
  low. scan_out[2:0] carry none in tx_on and tx_off, because their clamps are enabled by
  scan_mode, and scan_in[2:0] none in tx_off.
* VDD, VDD_TX and VSS appear in the Liberty files as input pins without arcs. The UPF, not the
  Liberty, gives their relation.

Physical views
--------------

write_abstract_lef closes every used layer over the whole die. We split each of those
obstructions into the two arms of the L, so that the notch stays open on every layer, and the
script stops if any pin or obstruction of the LEF reaches into the notch. SIZE is still the
bounding box, because the kit's technology LEF has no overlap layer to describe an L.

The fakeram macros ship no layout, so they are empty cells in both GDS files. The netlists
have no supply pins and leave out fillers and taps. scm.v instantiates scm_tx, which
scm_tx/scm_tx.v defines. For flat timing, scm_tx/scm_tx.spef is read with ``-path u_tx``.

Constraints
-----------

The project SDCs count each port budget from the mean clock arrival at the registers, through
the sign-off tool's helper, which names the register nearest that mean as a reference pin.
The hand-off SDCs need no helper. Every port delay counts from the clock edge at the port of
scm (clk or ring_clk), with the clock arrival at that reference register added in:

* an input delay is the budget plus the register's late arrival for -max, and plus its early
  arrival for -min;
* an output delay is the budget less the register's late arrival for -max, and less its early
  arrival for -min.

This is how OpenSTA applies a reference pin, so the hand-off SDCs give every port the slack
that sign-off gave it. The arrivals depend on the corner, so there is one SDC for each mode
and corner, and the head of each file names the reference register and its arrivals. At SS
in tx_on the register is u_tx_clamps.product_word[43]_reg, at 484.4 ps early and 551.0 ps
late on clk. Times are in ps, the unit of the ASAP7 libraries.

The SDCs are written in the same session as the Liberty view of the same name, so they too
leave out the BUFx4 driver of clk and ring_clk. The clocks are propagated. Sign-off also times
with on-chip variation, recovery and removal, and clock gating checks, which are analysis
settings rather than SDC commands.

Checks
------

flow/handoff.tcl reads every one of the nine top views back into OpenSTA and stops if one
fails to parse, holds any cell other than scm, or lacks a pin for any port of the design. It
also stops if a rewritten SDC still names a reference pin. The Makefile stops on a missing or
empty file.

scripts/check_views.sh then reads the views back as an integrator would and writes
check/check_views.rpt beside them. It fails on any of these:

* OpenSTA, for a mode and corner, reads the kit's libraries, scm.v with scm_tx/scm_tx.v, both
  SPEFs (the partition's under u_tx) and the mode's SDC, and prints a warning, such as an
  object that matches nothing or an unknown cell. A driver without parasitics is accepted
  only where its net has no load.
* A port of scm.v has no pin of the same direction in one of the nine Liberty views, a view
  has a pin that is not a port (other than VDD, VDD_TX and VSS), or a view holds another cell.
* scm.lef, read by OpenROAD, lacks a pin for a port or has one of another direction, or has a
  pin or obstruction in the notch. scm.gds, read by KLayout, has a top cell other than scm, a
  size other than the LEF's, or a pin label that is not on its LEF pin.
* In tx_on at SS and FF, the slack of a port with the hand-off SDC differs from its slack with
  the project SDC and helper by more than 0.01 ps, the rounding of the written delays.
* In tx_on at SS and FF, a Liberty arc differs from the routed database by more than 2 ps.
* In any of the nine views, clk or ring_clk lacks a min_clock_tree_path or
  max_clock_tree_path group with scalar rise and fall values, its minimum exceeds its maximum,
  or a figure is more than 5 ps from the earliest or latest arrival at a register or SRAM clock
  pin of the flat netlist (both SPEFs, no derates). On release 1.1's views the check fails
  with 16 findings, for example "clk min_clock_tree_path 230.4 ps above max_clock_tree_path
  94.6 ps (rise)" at tx_on SS. The 5 ps covers the partition view's ideal edge at its pin,
  which puts its registers 3.2 ps early at SS.

For the last check the routed database is timed with its SPEF and the hand-off SDC, once with
the SDC's derates and once without. For each port and transition it gives the figure that the
view's arc should hold: the setup arc is the period less the setup uncertainty less the worst
required time at the input, the hold arc is the best required time at the input less the hold
uncertainty, and the clock-to-output arc is the latest arrival at the output. The Liberty
table is read at the pin's own load plus the SDC's load on the port. The ports with a
set_max_delay bound (rst_n and ring_rst_n) are listed but not compared, because that bound is
not a setup check.

The 2 ps tolerance comes from what separates the two figures when the view is right. Both come
from the same timer, parasitics and input drivers, and write_timing_model leaves out the
derates, so the comparison is made without them. What remains is the linear reading of the
seven-point load table, worth at most 0.4 ps on the T2 database, 0.37 ps on release 1.0
(R1) and 0.36 ps on release 1.1 (R2) and on release 1.2 (E1), while setup and hold agree to 0.01 ps. The faults that the check must catch are an order of magnitude larger: the
double-counted port load above (7 to 27 ps) and the clock driver left in (13 to 17 ps).

The clock-to-output arcs hold the latest arrival only, because write_timing_model writes one
table for both. The report lists the earliest arrival beside it, which on release 1.1 (R2)
is 8.1 to 25.1 ps earlier at SS and 3.9 to 12.2 ps earlier at FF (release 1.0: 9.2 to 24.0
and 3.8 to 12.1 ps). A hold check at a receiver
outside that uses the views is optimistic by that much.

The report also gives each figure with the sign-off's derates. The views hold no on-chip
variation. At SS the derates add about 35 ps to clock-to-output, 40 ps to the hold requirement
and 30 ps to the setup requirement of the ports, so chip integration must derate the views as
it derates its own logic.

The partition's views are not read back here. Its tx_on views are read by the top's flow and
sign-off. Its scan_shift views hold the scan flops' SE pins in place of the port, as above
(flow/abstract.tcl), and have arcs on the scan pins; they are not read by any later stage.
