R42 to R45: the final drop's grouper closed in the frozen core
==============================================================

These runs build the final drop in ``build/split`` (``make split-route-grouper`` and the later stages), on the
outline, pins, grid and port budgets of the base revision, as in ``r31_final_drop.rst``.
Times are wall-clock at 8 threads, with the base revision's partitions rebuilding beside them at a lower priority.

R42: the split decision's compare
---------------------------------

R41's worst path ran from ``u_match.evict_hit_far[33]`` through the three-operand compare of the split decision
(13 cell levels, about 450 ps at SS) and nine more levels of pixel compare and lane select into a query queue
entry's split bit, -68.6 ps after repair at global route, with 16 endpoints failing.
Synthesis had built far - near - threshold - 1 as two chained subtractions.

Commit e58374a writes the compare as one carry-save row, far + ~near + ~threshold, whose carry row's free low bit
takes the +1, so the sign of the 34-bit sum is the carry row's bit 32 and the carry out of one 32-bit addition.
The four pixel inequalities (entry's near against entry's far, and so on) are computed from registers and selected
by the two anchor compares, so the compares no longer feed a 4-bit comparison.
The function is the same: a Python model of both expressions agreed on 2,000,000 random operand sets and on every
combination of eleven corner values (0, 1, 2, 2^16 and its neighbours, 2^31 and its neighbours, 2^32 - 1 and
2^32 - 2), and both revisions' grouper and palisade benches pass with the same figures (``quad_rate_pct`` 99.89,
``hit_to_word_cycles`` 7, 29.42% and 94.37% of groups split at thresholds ``32'h00010000`` and 0).

.. list-table::
   :header-rows: 1

   * - stage
     - R41
     - R42
   * - synthesis
     - 58,261 cells, 7,773 um2
     - 57,964 cells, 7,798 um2
   * - placement, worst register endpoint
     - split bit, about -9.8 ps
     - ``u_decode.cand_payload[69]``, +3.7 ps; no split bit among the worst twelve
   * - after the tree, setup at SS
     - -43.0 ps
     - -25.9 ps (``u_issue.token_index[6]`` from its port through a hold cell)
   * - global route, setup at SS before and after repair
     - -67.8 and -68.6 ps, 16 endpoints left
     - -45.5 and -9.8 ps
   * - global route overflow
     - 0
     - 0, 54.6%

R42 showed two further faults, and its detailed route was stopped in iteration 0 so that R43 could carry both fixes.

* Clock insertion. A probe of every register clock pin's arrival at SS on the tree-stage database gave 296.4 to
  341.9 ps, against 262.9 to 308.7 ps on the base's (R39), and the base measured 276.5 ps against the
  specification's 300 ps in ``check-targets``. The spread was the same (45.5 and 45.8 ps); the offset came from the
  clock port's own wire. The port's driver saw 16.3 fF to the two root buffers (72.2 ps with a 137 ps slew), against
  9.9 fF (40.3 ps) in the base, since the denser core placed the root buffers further from the pin at the south
  edge. A leaf cluster of 10 sinks within 50 um, the size that the base's tree had chosen (R42's chose 30), was
  tried on the placed database and made the arrivals later (298.5 to 363.5 ps), so the clusters were left to the
  builder. A ``BUFx12f`` inserted beside the pin on the tree-stage database brought every arrival 24 to 26 ps
  earlier (270.3 to 317.6 ps). ``flow/tcl/cts.tcl`` now inserts it where a level sets ``clock_port_buffer``, which
  only the final drop's grouper does.
* Hold that repair leaves. After the tree and again at global route, ``repair_timing -hold`` left
  ``u_match.entry_far[202]/SI`` 17.2 ps short at FF (RSZ-0064). Its scan input is a chain's first, driven straight
  from ``scan_in[0]``. The ECO now puts the smallest kit hold cell that gives such a pin 5 ps of hold in front of it
  (commit 46304bd); tried on R42's tree-stage database with placement parasitics, 84 cells took hold from -24.0 to
  +0.04 ps, and the pin's setup kept 52 ps.

R43: clock port buffer
----------------------

R43 is R42's RTL with the clock port buffer.

.. list-table::
   :header-rows: 1

   * - stage
     - R42
     - R43
   * - after the tree, setup at SS and hold at FF (flow)
     - -25.9 and -16.8 ps
     - -19.0 and -2.0 ps
   * - register clock arrival at SS, tree stage, placement parasitics
     - 296.4 to 341.9 ps
     - 269.5 to 315.8 ps
   * - global route, setup at SS before and after repair
     - -45.5 and -9.8 ps
     - -33.0 and -3.4 ps
   * - global route, hold at FF after repair
     - -17.2 ps
     - -0.5 ps (the same scan input, left to the ECO)
   * - global route overflow, usage
     - 0, 54.6%
     - 0, 54.4%

Mutants and coverage on R42's RTL
---------------------------------

``signoff run signoff/grouper.toml -D revision=split --only mutants,coverage -j 4`` on commit e58374a passes both:
line and branch coverage 100.0%, and 27 of 30 mutants caught (90.0%), with survivors 6 and 9 as before and a new
survivor 28, bit 27 of ``far & ~near`` held at 1 in the carry row of the split decision's compare.
Synthesis gives every call of ``exceeds`` cells of its own, and the mutated cell is the copy for leaving group 3
that compares the hit's far anchor with the entry's near anchor.
Group 3 leaves only on a quad whose four candidates all miss, or at a tile end, when no candidate is loaded, so
``evict_hit[15:12]`` is zero whenever group 3 leaves and the AND with ``group_hit`` hides that compare, as it did
for mutant 26 on R33's RTL (``r31_final_drop.rst``).

``+test=threshold`` now also holds a range of ``32'h10000`` codes across depth 2.0 (codes ``32'h3FFF8000`` to
``32'h40008000``, which straddle a multiple of 2^28) at and one over the threshold, with each of the four pairs of
entry and hit anchors carrying it in turn, at each target that the merge-at-eviction step can reach, and a threshold
of 2^27. With bit 27 of ``far & ~near`` held at 1 in one copy at a time (a private copy of the RTL, selected by
plusargs), the new runs fail for all twelve copies in groups 0 to 2, where the old bench caught only the entry's own
compare of group 0. The four copies of group 3 pass every run, as the argument above says they must. With the
new runs, the mutation run still catches 27 of 30 (90.0%, 502 s), since its draw holds only the group 3 copy.
Both revisions' grouper and palisade benches pass with the same figures, and the base revision passes
``+test=threshold`` by hand as well, though its bench list does not include it.

R43: detailed route and ECO
---------------------------

R43's detailed route converged to no violation in eight iterations and 2 h 47 min at 8 threads (the base's
grouper took six and 1 h 29 min in R39), with a peak of 22.3 GB.
For its first 70 minutes the base revision's grouper was rebuilding beside it, until that run was stopped to keep
memory free.

.. code-block:: text

   iteration          0       1       2      3     4    5    6    7
   base (R39)    17,275   3,188   2,783    112    20    4    0
   R43           35,698   9,153   8,671    417    34    4    4    0

On the routed wires, extracted by the flow, setup at SS fell from -3.4 ps at global route to -35.0 ps, and the ECO's
61 threshold swaps brought it to +3.1 ps before its general repair, with hold at FF at -2.9 ps.
The general repair and the marker nets sent 1,409 nets to the router again, and its first attempt stopped after 14
minutes on a scan enable pin without an access point (DRT-1231), whose net the ECO then stripped as well before the
second attempt.

That first ECO's detailed route stood at 11,623 violations after its first iteration, against 35,698 for the whole
route, because the legalization after the hold repair had moved enough neighbouring cells to send 1,409 nets back
to the router. It was stopped, and the ECO now locks every cell that the repair left unchanged while the new and
resized cells are legalized (commit 0cb8ea4). The second ECO legalized 119 cells, the largest move 7.5 um, and sent
238 nets back. Its router stopped once more on the same scan enable pin (DRT-1231) and started again without that
net's wires, and it stood at 1,447 violations late in its first iteration when this record was written.

R44: hold by threshold swaps, and the router's ECO mode
-------------------------------------------------------

R44 is the ECO stage again on R43's routed database, with commit 4a9c270: where hold misses after the setup swaps,
each pin short of 5 ps first takes a slower flavour of a cell on its path (SL to L to R, the launching register
included) wherever every path through that cell keeps 3 ps of setup. A swap keeps the wires.

.. list-table::
   :header-rows: 1

   * - step (flow extraction, SS setup, FF hold)
     - setup
     - hold
   * - routed (R43)
     - -34.96 ps
     - -2.90 ps
   * - 61 threshold swaps for setup
     - +3.06 ps
     - -2.90 ps, 115 pins under 5 ps
   * - 114 threshold swaps for hold
     - +3.06 ps
     - +3.87 ps
   * - general repair (6 load pins over the 320 ps slew limit)
     - one buffer resized, 3 slew buffers, 5 hold buffers
     - 5.0 ps
   * - legalization with unchanged cells locked
     - 9 cells, largest move 4.3 um
     - 18 nets to route again

Most hold swaps took a query queue or issue register from L to R, about 7.5 ps each on a scan link.
After the swaps OpenSTA's ``worst_slack_cmd`` read -355.1 ps of setup, though ``report_checks`` and the setup slack
of every input pin and output port, read one by one in a probe on the same database, gave nothing under +3.06 ps;
the figure is left out of every decision below.

The router's ECO mode did not converge around those 18 nets.

.. code-block:: text

   attempt 1   stopped at 55% of iteration 0: DRT-1231, u_match.entry_far[136]/SE has no access point
               (net994, scan enable, 70 pins); the net loses its wires and the route starts again
   attempt 2   iterations 0, 1: 1,258 and 929 violations (26 and 25 min each); DRT-1231 at the start of
               iteration 2 on u_issue.g_bank[1].u_tokens.g_entry[5].stored[4]/D (push_next[4])
   attempt 3   iterations 0 to 4: 1,669, 1,339, 1,322, 953, 929; the router stopped there

Neither pin that lost its access points lies within 7.5 um of a cell that the ECO placed or resized, and the kit's
L, R and SL flavours of each cell differ only in their threshold layers, so the swaps changed no shape.
Of the 929 markers, 646 are metal spacing on M1 and M2 and 432 name VDD or VSS; they cluster around push_next[4]
(261 between x = 60 and 80 um, y = 30 and 50 um) and the resized buffer's nets (167).
A route from the guides gave every pin its access points in R43, with no marker.

R45: the ECO routes in full
---------------------------

``ECO_ROUTE_grouper_split = full`` (commit 684b7ad) strips every signal net after the ECO's repair and routes the
block from the guides, then extracts the new wires in a session of their own and mends setup and hold once more
by threshold swaps alone. Other levels keep the incremental route.
On R44's repair, 63,098 nets lost their wires, and the route converged in nine iterations (2 h 44 min at 8
threads, the whole stage 3 h 2 min, peak 22.3 GB):

.. code-block:: text

   iteration          0       1       2      3     4    5    6    7    8
   R43           35,698   9,153   8,671    417    34    4    4    0
   R45           35,965   9,365   8,066    396    53    8    2    2    0

.. list-table::
   :header-rows: 1

   * - step (flow extraction, SS setup, FF hold)
     - setup
     - hold
   * - R44's repair, on R43's wires
     - +3.06 ps
     - 5.0 ps
   * - the new wires
     - -5.83 ps
     - +4.05 ps
   * - 12 threshold swaps for setup
     - +2.13 ps, the worst path with no stage left to swap
     - +4.05 ps
   * - finished (``10_final``, the final stage's extraction)
     - +2.13 ps
     - +4.05 ps

Six pins stand over the 320 ps slew limit at SS on the new wires: ``u_link.link_word[395]/QN`` (327.0 ps), a scan
register that drives four gate inputs (``_080329_/B``, ``_081798_/A1``, ``_082415_/A1``, ``_083134_/A1``, 328.4 to
328.8 ps) and the scan input of ``u_match.entry_payload[836]`` (327.2 ps). On R43's wires its slew had stayed under
the limit, so R44's repair left it alone. Only a new or larger cell mends it, and the ECO's second round swaps only.

``check-targets`` on the finished database (``scripts/check_targets.tcl``, run by hand in ``build/split``) passes
clock skew (29.8 ps, limit 40), clock insertion (276.5 ps, limit 300), the SLVT share (19.1%), pin sides and the
supply checks, and fails utilization: 80.3% of the frozen core (9,111 of 11,349 um2) against the range of 46.5% to
62.0% in ``flow/targets.tcl``, whose ends are the base's start and its placement density. The final drop places at
a density of 0.72 and ends 8 points above it, with the tree, the hold cells and repair.
``signoff run signoff/grouper.toml -D revision=split -j 6 --record`` in ``build/split`` on R45 (commit 684b7ad's
flow) passed placement, size, structure, grid, design, equiv, crossings, lvs, parasitics, slack, corners, power,
coverage and ir, with func setup at SS +0.9 ps and hold at FF +4.0 ps (shift +2,491.9 and +4.0 ps), and failed
electrical on the same six pins (func and shift at SS, worst ``_083134_/A1`` 328.8 ps against 320). Its other
checks (routing, rtl, bench, gatesim, drc, exceptions, clocks, constrained, sdc, mutants, goals) passed as well, so
the verdict was SIGNOFF FAIL with 25 checks passed and electrical failed. Its figures: cell area 9,053.6 um2, wire
length 480,546 um, power 18.33 mW (the base's R39: 6,596.7 um2, 354,107 um, 13.07 mW), 36,194 timed endpoints.
``--record`` wrote them over the base grouper's rows of ``signoff.csv``, which holds one set per level name, so that
file was left at the base's figures. Its lock check reads N/A, since the tree in ``build/split`` has
no lock beside it; its limits files are the base tree's own (``signoff`` is a link), which the base's runs compare.
Commit 3e8721f takes load pins over 95% of the limit as slow when the ECO routes in full, lets a scan register grow
one size, and gives ``repair_design`` a 5% slew margin there; on R43's wires about 40 pins stood over 304 ps. It
has not been run yet.

After R45's GDS the final drop's top was started on the finished partition views, and reached its tree stage: setup
at SS after the tree's repair -23.7 ps (base +10.8 ps), again on the hit port registers against the ray unit's input
budget. The registers' mean clock arrival, from which the budget counts, is 466.0 ps against the base's 408.6 ps,
with the partitions' insertion in the views about the same (the tree builder's target latency at the grouper's
clock pin -170.6 against -173.9 ps). Why the top's register tree comes out later in the final drop is open.

The layout picture is ``grouper_split_final.png`` (``flow/palisade/picture.py`` on ``10_final.def``, logic cells
only).

While R44 ran, the final drop's top was built to its tree stage from the grouper's and banks' tree-stage views
(``VIEW_STAGE=8_cts``), to see its paths early; those views are replaced by the finished ones before the top's
real build. Setup at SS after the tree's repair read -26.0 ps against the base's +10.8 ps, on the top's own hit
port logic (``ray_hit0_valid`` through a ``NAND2x1`` of 126 ps into ``u_hit_ports.bank_hit_valid[0]``), not on the
grouper's paths. The same path holds +36.8 ps on the base's tree-stage database. The difference is the clock: the
top balances its register tree to the partitions' insertion in their views, and with the tree-stage views the
registers' mean arrival, from which the ray unit's 500 ps input budget counts, came 82 ps later (490.5 against
408.6 ps), while the capturing register's own arrival moved 47 ps. The real build balances to the finished views,
so nothing was changed for this run's miss.
