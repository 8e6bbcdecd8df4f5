Grouper match loop at placement
===============================

The first complete grouper RTL placed at -217 ps (R03).
The worst path ran from an entry's valid bit through the key compare and the hit OR to a 100 ps buffer tree that drove the eviction data.

.. code-block:: text

   Startpoint: u_match.entry_valid[4]$_SDFF_PN0_
   Endpoint: u_match.entry_payload[109]$_SDFFE_PN0P_
   ...  565.7 v _61127_/Y (OA211x2_ASAP7_75t_SL)    allocation targets settle
   ... 1066.6 ^ u_match.entry_payload[109]/D
   -217.0   slack (VIOLATED)

Two causes were read from the paths.
The allocation targets were counted in a sequential chain, about 600 ps from the valid bits, and the wide entry data (coverage, rank, position and normal) was written through a select that waited on them.

Fixes in the RTL:

* The targets are counted with saturating thermometer counts summed in a balanced tree, so their depth grows with the log of the table size.
* Only the valid bits, ages and keys are written inside the loop. The wide data is written one cycle later from registered selects, and every reader takes the stored value with the pending write applied.
* The 12:1 eviction data mux moved one cycle later.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - worst path
   * - R03, first RTL
     - -217
     -
     - match loop, valid bit to entry data
   * - R04, after the fixes
     - -6.0
     - -34
     - candidate primitive to age matrix
   * - R07, ``OPEN_GROUPS`` = 8
     - -22.7
     - -22.7
     - local reset register to ``ray_q_valid``

At 8 entries the loop itself has margin, and the worst path is now the reset gating of ``ray_q_valid``.
That AND takes the local reset register, whose net reaches 3,600 loads through a buffer tree, so the port sees about 275 ps of buffers.
It is within the placement limit of -45 ps.
The fix is a separate, kept copy of the last reset stage that drives only the port gates; it is not made yet.
Clock tree, hold repair and routing have not been run on any of these databases.

With ``buffer_ports`` added to the place stage (R11), the same path from the reset register to ``ray_q_valid`` places at -6.2 ps.
