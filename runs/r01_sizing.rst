First synthesis and the open-group table size
=============================================

We synthesized each partition with ORFS at CORNER = WC, before scan, with the planned ``OPEN_GROUPS`` of 12.

.. code-block:: text

   grouper     49686 6.73E+03 cells
   match_bank  20536 3.42E+03 cells
   palisade     9857 (own cells, partitions as black boxes)

The grouper came out at 2.3 times its estimate of 22,000 cells, and the whole block at 141,687 against 106,000.
Most of the grouper is storage and its muxes, with 8,038 flops: the 594 bits of the input register and again of the skid buffer, the 16-entry query queue of 147-bit groups, the open-group table of 173-bit entries, and the candidate registers.
Every data register carries a synchronous reset, which adds a gate to nearly every flop.

The accepted range of ``OPEN_GROUPS`` is 8 to 16, and the size rule asks for the value that comes nearest the planned sizes.
We synthesized again at 8.

.. list-table::
   :header-rows: 1

   * - ``OPEN_GROUPS``
     - grouper cells
     - block total
   * - 12
     - 49,686
     - 141,687
   * - 8
     - 38,264
     - 130,270

We set ``OPEN_GROUPS`` to 8 in ``rtl/palisade_defs.vh``.
The bench passed unchanged, with ``quad_rate_pct`` 99.89 against 99.55 at 12, so the smaller table costs no measurable link rate on the Morton workload.
The grouper remains 74% over its estimate.
The remaining excess is in function that the specification requires, so nothing further was cut.
The locked size limit of the grouper (44,000 cells planned, 1.5 times allowed) is not at risk.
