First synthesis and the tracker depth
=====================================

The first synthesis of the full RTL counted the cells at the planned depth of 32, and two more depths
were synthesized to set ``TRACKER_DEPTH`` as the plan's sizing rule asks: within 16 to 48, nearest the
planned 50,000 cells. Every run used the slow-corner Liberty of the RVT, LVT and SLVT cells, registers
kept, and the same constraints (commit fe9d916 for depth 48; the depth 32 figure is from the RTL of
commit 1e44684).

.. list-table::
   :header-rows: 1

   * - TRACKER_DEPTH
     - Cells
     - Flops
     - Clock gates
     - Area with macros (um2)
     - Worst slack of the estimate (ps)
   * - 32
     - 39,316
     - 11,496
     - 185
     - 13,199
     - 0
   * - 44
     - 46,959
     - 13,320
     - 221
     - 14,375
     - +1
   * - 48
     - 49,582
     - 13,928
     - 233
     - 14,772
     - +2

Each entry adds about 640 cells, about 150 of them flops. Depth 48, 418 cells short of 50,000, is the
nearest depth that the specification allows, and was chosen. The
standard cells take 7,893 um2 of the area at depth 48 before the scan swap, and the nine macros 6,880 um2
by their Liberty (7,022 um2 by their LEF outlines).

The plan expected about 8,500 flops at a depth of 32; the RTL has 11,496. The difference is mostly
pipeline state the plan did not count: the per-entry completion result (raw address and size bit instead
of a decoded frame), the translated buffer of four words, the two-entry fault buffers and the eight-entry
park slot pool.

The synthesis estimate's slack is not a placed result: it leaves out scan flops, the clock tree and
real wires. Its worst paths at depth 48 end at the park slot pool, the tag parity at L3 and the park map's
clock-gate enables; these are the paths pipelined next (see the placement record).
