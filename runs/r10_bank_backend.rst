First back end of the match bank
================================

We took the placed bank through clock tree, routing, fill and GDS with the new stages (``flow/tcl/cts.tcl``, ``route.tcl``, ``finish.tcl``, ``gds.tcl``), then ran ``signoff --only timing,layout,decks`` on the result.
The run used the bank RTL from before the hit-queue rewrite in ``match_bank_hit_queue.v``, which changes how Yosys reads the queue but not its function.

Detailed routing on the committed floorplan stopped with DRT-0255: four M4 pins of ``u_visibility1.u_macro`` had no access point.
The macro placement put macro y on the 0.27 um row grid only, which left the lower visibility macro 6 nm off the 0.048 um M4 tracks, while the upper one happened to be on track.
The macros now go on a multiple of 2.16 um, which is on both grids, and the run below was made from ``3_pins.odb`` with that change.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - note
   * - placement, ideal clock
     - -0.4
     -
     -
   * - clock tree, before repair
     - -29.5
     - -25.1
     - TNS -2,181 ps
   * - clock tree, after repair
     - +10.8
     - +13.9
     - 666 hold buffers
   * - global route, after repair
     - +5.1
     - +15.1
     - no overflow, M2 at 46%
   * - final, extracted
     - -1.4
     - +10.4
     - 0 router violations, 21,809 cells, 57.4%

The SRAM clock pins were taken off ``clk`` for the tree and hung on the register tree afterwards, and the tree used BUFx12 with the M5 wire setting.
Detailed routing took 15.5 minutes of the 20-minute route stage at 8 threads.

Sign-off on that database (``runs/excerpts/match_bank_backend_signoff.txt``) passed 14 groups, with DRC 0 judged markers, LVS clean, IR drop 0.74% against 1.5%, clock skew 20 ps and power 31.1 mW.
It failed on three items:

* ``setup/func/SS`` at -1.44 ps, 6 of 6,102 endpoints, from the record macro's read data to a slot count.
* ``slew/func/SS`` on one pin at 0.333 ns against 0.32 ns.
* ``port_buffers``: 78 input ports reached logic with no buffer.

The place stage now runs ``buffer_ports`` before global placement.
A setup margin at global route and a slew margin in ``repair_design`` are the next fixes for the other two.
The grouper and the top have not been taken past placement.

Run R14 took the committed bank (R12, with port buffers and the constant-index hit queue) through the same stages by ``make gds-match_bank``, with detailed routing in 16 minutes and 0 violations.
The full ``signoff run signoff/match_bank.toml`` on it (``runs/excerpts/match_bank_signoff_full.txt``) passed 26 checks, among them bench, coverage, gatesim, equiv, rtl, structure, crossings, slack in both modes at SS, TT and FF (setup +0.04 ps, hold +8.8 ps), electrical, clocks (skew 22 ps), power (31.1 mW), IR drop (0.76%), routing, DRC and LVS.
Mutants stayed open (23 of 30, and 11 of 20 in control logic), and ``record`` failed because ``runs/signoff.csv`` did not exist yet. A second full run with ``--record`` wrote that file and ended in SIGNOFF OPEN, with mutants the only open check.
The setup margin of 0.04 ps is thin, so any change to the bank needs the repair margins raised.
