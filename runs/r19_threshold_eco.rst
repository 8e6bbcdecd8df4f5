ECO by threshold swaps, and the top's register tree
===================================================

These runs took the partitions of the first full pass to sign-off and rebuilt the top on them.
All used 8 threads for the back end.

ECO without routing (R19)
-------------------------

The grouper's ECO of R16 could not be routed again.
Its three open nets came from the resizer, whose threshold swaps ran inside the incremental global route, and that mode's callback strips the wires of every net on a swapped cell.
Routing those nets again in the ECO session stopped three times on DRT-1231 at untouched flops and then held at 1,103 markers for 64 iterations.

A swap between ASAP7 threshold flavours keeps the footprint and the pins, so the wires stay valid when the swap is made on the database before the incremental route starts.
A trial on the grouper showed no net without wires after four such swaps, and the output slew of the three far port buffers fell with the SLVT flavour alone.

.. list-table::
   :header-rows: 1

   * - port
     - BUFx2, LVT (ps)
     - BUFx2, SLVT (ps)
   * - ``ray_q_data[0]``
     - 334
     - 284
   * - ``ray_q_data[2]``
     - 328
     - 278
   * - ``ray_q_data[4]``
     - 368
     - 313

``flow/tcl/eco.tcl`` now makes these swaps itself: port buffers within 5% of the 320 ps limit first, then the slowest non-SLVT stage of the worst path until setup clears 3 ps.
Only what the swaps cannot mend goes to the general repair and its reroute, which neither partition needed.

.. list-table::
   :header-rows: 1

   * - level
     - swaps
     - ECO stage
     - setup, flow (ps)
     - sign-off
   * - ``grouper``
     - 1 for setup (``_54265_``), 3 port buffers
     - 59 s
     - -3.80 to +4.28
     - setup +4.28 ps, hold +2.85 ps, every check passes but ``mutants``
   * - ``match_bank``
     - 5 for setup
     - 28 s
     - +0.04 to +3.01
     - SIGNOFF PASS, setup +3.01 ps, hold +8.77 ps

The grouper's first run failed four groups only on pending rows for the R16 misses that no longer failed.
With those rows removed, a second run on the same database ended SIGNOFF OPEN, with 25 groups passed and ``mutants`` open.
The grouper's ``mutants`` check stays open at 25 of 30 (bar 26).
Survivors 4 and 27 change the target and flush counts only in states of the open-group table that allocation never makes.
Valid entries always fill the lowest indices, and a free entry always ranks older than a valid one.
A monitor on the table over all twelve bench runs (89,268 quad steps, about 86,000 of them with fewer than four free entries) saw neither state, and every copy of survivor 27 over all entry pairs passed all twelve runs.
The command left both undecided after its proof stopped at 8 timeframes.
Survivors 7, 8 and 26 drop the reset of entries that are always written before they are read.
No test was added, since none can reach these states.

Top on the new partitions (R20)
-------------------------------

The top was rebuilt on views of R19, with the grid's M6 to M7 cut pitch and the 15 ps flow margin of R18's fixes.
Its full sign-off passed ``drc`` (no V6.S.1-2-3 marker) and setup (+29.6 ps, hold +13.2 ps), and failed ``electrical`` on three pins.

.. code-block:: text

   fail slew/func/SS: 3 pins over; worst place1204/A 0.3352 ns (at most 0.32), _10308_/A1 0.3352 ns (at most 0.32)

Both pins hang on ``tile_begin_data[6]`` out of the grouper, which crosses the die.
The same session showed worse slews at the partitions' own pins, which sign-off does not judge because the views give them no limit: up to 450 ps on ``tok_index`` and ``ret_req_slot``, and 615 ps on the constant ``bk_data[39:32]``.
Each of those pins meets a library cell with the 320 ps limit inside its partition.
The top's flow SDC now holds every pin, the partitions' included, to 290 ps.

``levels`` failed on the grouper's open mutants, and on the bank because the top's run read the bank's report before the bank's own run had finished.

The top's register tree (R21)
-----------------------------

R20's top registers saw the clock over 110 ps at SS after the tree (540.9 to 651.2 ps at placement), and ``make check-targets`` on R18 had read 105 ps of skew.
The cause was the tree builder's branch buffers, which stand at the taps of the die's quadrants while the top's registers lie in a band across the middle and a column between the banks.
One branch buffer stood at (192, 188) um and drove leaves at y = 121 to 160 um, so its wire ran 50 um north and back, and those 250 registers came 80 ps late.
The reset synchronizer's three flops at the south edge came 130 ps late, behind a repeater, and one flop hung straight on a branch came 30 ps early.

``flow/palisade/cts.tcl`` now moves each branch buffer to the centre of its loads, lowest level first, and mends register nets far from the median: a late one takes its clock one tree level higher, an early one gets a buffer of its own.
The clock multiplexer also takes the SLVT x2 cell, 110 to 57 ps at SS.

.. list-table::
   :header-rows: 1

   * - top registers at placement, SS
     - R20
     - R21
   * - clock arrival (ps)
     - 540.9 to 651.2
     - 525.7 to 581.2
   * - setup after the tree's repair (ps)
     - -11.0
     - +9.9
   * - skew and insertion, ``make check-targets`` on the routed top (ps)
     - 105.0 and 557.4 (R18)
     - 87.5 and 518.2

R21's full sign-off passed ``drc``, setup (+42.4 ps) and the partitions' pins, and failed three checks.

* ``ir``: 2.67% on VDD and 2.44% on VSS against 1.5%, worst at the banks' centres. R20 had passed with 0.70% because its run read the banks' reports while their own runs were rewriting them, so only the grouper's power was counted. With all five partitions (136 mW) the top's straps were too sparse.
* ``electrical``: the clock multiplexer's scan clock input at 323 ps, behind a gate about 100 um away. The flow's repair does not touch clock nets.
* ``hold/shift/FF``: -0.99 ps from ``ray_hit1_data[8]`` to ``u_hit_ports.bank_hit_valid[5]``, 2 endpoints. The flow repairs hold in func mode only.

``make check-targets`` on the routed R21 also showed that the balance at placement had put the grouper's registers 31 ps early against extraction.
The platform's estimate read the grouper's 150 um feed at 78 ps, extraction at 38 ps.
Read at M7's wire figures, signal nets included, the placed R21 gave each partition's offset from the top's registers within 7 ps of extraction.

.. list-table::
   :header-rows: 1

   * - partition registers against the top's mean (ps)
     - extracted, R21
     - platform estimate
     - M7 estimate
   * - ``u_grouper``
     - -31.3
     - +3.1
     - -31.5
   * - ``u_bank0`` to ``u_bank3``
     - -6.3 to +7.0
     - -11.1 to +3.3
     - -7.1 to +0.9

Grid, balance and flat timing (R22, R23)
----------------------------------------

Three changes went into R22 together:

* The partitions are balanced on M7's wire figures.
* Each of the clock multiplexer's two far inputs gets a BUFx12 beside its driving gate.
* The top's straps stand at half the pitch: 5.4 um on M7, 10.8 um on M8 and M9.

We chose the grid from our own analysis of the top's grid alone, with the partitions' power and the M9 straps as sources, before the run.

.. list-table::
   :header-rows: 1

   * - straps
     - drop (our analysis)
   * - M7 at 10.8 um, M8 and M9 at 21.6 um (R21)
     - 2.66%
   * - M7 at 5.4 um
     - 1.92%
   * - M8 and M9 at 10.8 um
     - 1.85%
   * - both (R22)
     - 1.14%

R22 routed with no overflow (3.5% of the resources), but the router's last 25 iterations held one metal spacing marker on M3, between ``net2907`` and a VSS via stack that the denser grid added.
The route took 47 minutes against R21's 27.
Its flow reported +16.74 ps setup and +8.43 ps hold at FF, and ``make check-targets`` gave 55.4 ps of skew, within the 60 ps limit, and 489.5 ps of insertion, over the 400 ps limit.

Flat timing of R22 missed func SS by 6.96 ps (TNS -27.2 ps) from ``u_bank1/u_retire.ret_rsp_valid`` to ``u_retire_seq.words[74]``.
The views read that path about 24 ps better.
The last delay buffer in front of ``u_bank1/clk`` drives 22.5 fF of top wire, so the bank's first tree buffer sees 35 ps of slew and takes 66 ps, while the view was written with an ideal clock pin.
The top's ECO now swaps thresholds until the views show 30 ps (R23).
It made four swaps, among them the slow inverter on that path (``_10004_``, INVx1 at 189 ps).

.. list-table::
   :header-rows: 1

   * - flat timing
     - R18
     - R22
     - R23
   * - func SS setup (ps)
     - -11.03
     - -6.96
     - +3.01
   * - func FF hold (ps)
     - +8.17
     - +7.41
     - +7.41
   * - shift SS and FF
     - pass
     - pass
     - pass

The partitions' ECO takes its 3 ps margin as before, and both came out byte for byte the same, so their GDS and sign-off stand.

R22's route left one M3 spacing marker, and sign-off's ``routing`` check of R23 failed on it (``VSS and net2907 at 186.669 81.516 um``); every other group passed, with IR drop within the limit on the new grid.
The ECO now also routes again every signal net that the route stage's last iteration left in a marker.
On the top that took 17 minutes and ended with no marker (R24).

Sign-off of R24
---------------

.. code-block:: text

   SIGNOFF OPEN palisade (not signed off): 27 passed; open: constrained, levels

Setup is +51.7 ps and hold +6.8 ps, IR drop 1.14%.
``constrained`` holds the 52 constant depth-split endpoints, and ``levels`` the grouper's open mutants.
The grouper's second run rewrote its report while R24's run was reading it, so R24 counted 128.5 mW without the grouper's 12.2 mW.
R23, on the same grid with all five partitions' power (140.7 mW), also passed ``ir``.
The worst drop sits at the banks, far from the grouper.

.. list-table::
   :header-rows: 1

   * - own checks on the final databases
     - result
   * - ``make flat-timing`` (R24)
     - func SS +3.01 ps setup, func FF +7.41 ps hold, shift passes at SS and FF
   * - ``make check-targets``
     - top: skew 55.4 ps passes, insertion 489.5 ps against 400 misses; grouper: skew 42.5 ps and insertion 332.6 ps miss; bank passes
   * - ``make scan-shift``
     - passes at every level: grouper and bank on R19, the top on R22's netlist, which R24 changes only by four threshold swaps and one net's wires
   * - ``make four-state``
     - passes at every level

Not run or not checked
----------------------

* ``make signoff`` has not run end to end from an empty build in one go. Each of its steps ran on the committed inputs in these runs.
* The TT corner is timed by sign-off only.
* The grouper's clock tree was not reworked, so its skew and insertion limits and the top's insertion limit stay missed.
