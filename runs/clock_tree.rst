Clock tree at the slow corner
=============================

Runs 27 to 31 rebuilt the frozen layout's clock tree for a clock-path slew limit of 60 ps at every
corner and mode (*Boaster-ATC Specification*, section Clock tree), and run 32 is the kit-update ECO of
run 31. The netlist is the frozen one (48,142 cells, the same file as run 24's), so every run starts
from the same placement. Runs 27, 30 and 31 ran at 8 threads and runs 28 and 29 at 7. Run 31 is
``make layout`` at 8 threads from the netlist, with the flow of commit a8c9ee0, and its final DEF is
the same file as run 30's.

Run 24's tree
-------------

The project's slew measurement (``make clock-slew``) read run 24 at 82.8 ps at SS, with 36 tree pins
over 60 ps in each mode. Even FF read 76.3 ps, so the slow edges were wire, not cells. Every pin over
the limit was the input of a buffer behind a clock gate:

.. code-block:: text

  mode   corner limit, ps   pins worst, ps  over  worst pin
  func   SS          60.0  17100      82.8    36  clkbuf_leaf_0__014568_/A
  func   TT          60.0  17100      77.5    17  clkbuf_leaf_0__014568_/A
  func   FF          60.0  17100      76.3    13  clkbuf_leaf_0__014568_/A

Of the 36 pins at SS, 31 were inputs of leaf buffers and 5 inputs of buffers higher in the tree. By
kind of pin, at SS:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Pins of run 24's trees
     - Worst at SS
     - Worst at TT
   * - buffer inputs behind a clock gate
     - 82.8 ps
     - 77.5 ps
   * - clock gate outputs
     - 55.8 ps
     - not read
   * - register clock pins
     - 45.8 ps
     - 33.0 ps
   * - SRAM clock pins
     - 25.1 ps
     - not read

The sign-off reads the register clock pins at TT only (33.0 ps against 60), which is why it passed.
``_014568_`` is the output of ``u_tracker.g_entry[3].u_key_gate``. The tree builder gives each gated
net a BUFx16f root and clusters the net's registers under leaf buffers. The key registers of one
tracker entry are spread over about 110 by 80 um, because the placer pulls each bit towards its
compare logic, so the BUFx16f drove nine leaf buffers over about 300 um of wire. The tree builder's
own slew aim of 50 ps applies at the register pins only, which all stayed under 50 ps. Two smaller
causes sat higher in the tree. The ``clk`` port drove the root buffer 77 um away (57.3 ps at its
input at SS), and the ICGx1 gates drove their BUFx16f roots at up to 55.8 ps.

Trials
------

Each trial was judged on the flow's final extraction at SS (the flow's clock report and a walk of the
tree from the clock ports):

.. list-table::
   :header-rows: 1
   :widths: 6 40 12 12 12 18

   * - Run
     - Change
     - Worst tree slew
     - Setup (flow)
     - Latency (flow)
     - Result
   * - 24
     - none
     - 78.8 ps
     - +78.8 ps
     - 247 to 283 ps
     - the old tree
   * - 27
     - wires of the tree at most 40 um apart, buffer at the ``clk`` pin, gates sized for 30 ps
     - 68.7 ps
     - +48.8 ps
     - 334 to 383 ps
     - 13 levels, 80 ps more latency. The bank clock buffers, hung on nets now driven by BUFx8,
       took the worst slew.
   * - 28
     - 70 um, and drivers of every tree net upsized for 45 ps
     - 78.3 ps
     - +54.8 ps
     - 281 to 326 ps
     - The bank buffers' net already had a BUFx16f driver, so upsizing could not help.
   * - 29
     - 55 um, drivers of every tree net upsized for 45 ps
     - 66.2 ps
     - +60.0 ps
     - 298 to 348 ps
     - One net between two top-level buffers (BUFx8, two loads) read 66 ps extracted, under
       45 ps on placement estimates. Leaf drivers were upsized with the rest.
   * - 30
     - 55 um, drivers of nets between tree cells only, for 35 ps
     - 46.8 ps
     - +130.2 ps
     - 279 to 326 ps
     - kept
   * - 31
     - run 30 rebuilt from the netlist at 8 threads
     - 46.8 ps
     - +130.2 ps
     - 279 to 326 ps
     - same final DEF as run 30; frozen layout of record

Run 27 stopped once in the tree stage on a Tcl error in the new hook (a variable that the hook's own
procedure reads must be global, since the flow sources a hook inside a procedure), and was then run
again from the placement. The setup figure of run 30 against run 29 comes mostly from timing repair
after the tree: in run 29 the repair was taken back as a whole because it ended worse than it
began, and in run 30 it kept 2,987 resized cells, 1,957 of them Vt swaps (``RSZ-0051``), which took
the tracker's free-entry chain to SLVT. The SLVT share rose from 4.3% to 6.0%.

Run 31 against run 24
---------------------

Sign-off figures of run 31 (``build/signoff/boaster_atc``) against run 24, and the project's slew
measurement on the final layouts:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Run 24
     - Run 31
   * - worst tree slew, SS / TT / FF (own measurement)
     - 82.8 / 77.5 / 76.3 ps
     - 48.1 / 43.7 / 42.3 ps
   * - tree pins over 60 ps, each mode, SS / TT / FF
     - 36 / 17 / 13
     - 0 / 0 / 0
   * - worst tree slew at SS under the kit update's raised rules
     - not measured
     - 48.6 ps
   * - slew at the root buffer's input, SS
     - 57.3 ps (``clkbuf_0_clk/A``)
     - 20.4 ps (``clkbuf_port_clk/A``), 16.4 ps at ``clkbuf_0_clk/A``
   * - worst clock gate output, SS
     - 55.8 ps
     - 29.3 ps
   * - clock gates
     - 232 ICGx1
     - 231 ICGx2, 1 ICGx1
   * - tree buffers (BUFx4, x8, x12f, x16f)
     - 1,378 (516, 496, 150, 216)
     - 1,788 (1,058, 332, 174, 224)
   * - clock latency, mean at SS
     - 243.2 ps
     - 276.7 ps
   * - clock skew at SS
     - 32.4 ps
     - 42.6 ps
   * - register clock-pin slew at TT (sign-off)
     - 33.0 ps
     - 33.1 ps
   * - clock network power
     - 2.52 mW
     - 2.26 mW
   * - setup at SS, func
     - +89.1 ps
     - +138.3 ps
   * - setup at SS, shift
     - +320.8 ps
     - +325.4 ps
   * - hold at FF
     - +5.6 ps
     - +6.0 ps
   * - hold buffers (after the tree, at global route)
     - 2,092 and 1,185
     - 2,427 and 1,134
   * - cell area, placed cells
     - 9,814 um², 58,709
     - 9,961 um², 59,718
   * - SLVT share
     - 4.3%
     - 6.0%
   * - static IR drop (estimate)
     - 2.05%
     - 2.47%
   * - power on the workload (estimate)
     - 57.16 mW
     - 57.04 mW

The 55 um bound adds one or two levels on the gated branches and on the trunk, so the latency grows
by 33 ps and the skew by 10 ps. The sign-off counts the clock network's power from its own cells, and
it fell although the tree has 410 more buffers: the BUFx16f roots behind the gates no longer drive
long wires, and more leaves are BUFx4. The rise in IR drop was not analysed beyond the figure. It
stays under the 3% limit.

The frozen tree was measured once with the kit update's raised rules before the ECO was run
(``make clock-slew`` with the kit update's rules and layer RC): 48.6 ps at SS, 0.5 ps above the kit's
rules, since the tree's long nets run on M6 and M7, which the update does not touch.

Whole sign-off of run 31: every check passed but ``record``, which compared the new figures with run
24's (setup 0.13831 against 0.089149 ns, wire length 661,000 against 629,000 um). ``runs/signoff.csv``
now holds run 31's figures, and ``signoff_run31.txt`` keeps the run's check lines.

Kit-update ECO of run 31 (run 32)
---------------------------------

``make eco`` on run 31 removed 2,123 banned hold buffers and resized 1,491 banned buffers to BUFx4, of
3,614 banned instances. It added 1,437 cells and no BUFx3, and 367 of 56,104 frozen logic cells moved
(0.65%). The ECO keeps the tree:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Run 26 (ECO of run 24)
     - Run 32 (ECO of run 31)
   * - worst tree slew, SS / TT / FF (own measurement, raised rules)
     - 83.9 / 78.5 / 77.1 ps
     - 48.7 / 43.7 / 42.2 ps
   * - tree pins over 60 ps, each mode, SS / TT / FF
     - 40 / 20 / 15
     - 0 / 0 / 0
   * - setup at SS, func (sign-off, raised rules)
     - +68.3 ps
     - +120.9 ps
   * - hold at FF
     - +6.0 ps
     - +6.05 ps
   * - clock skew at SS
     - 35.3 ps
     - 45.0 ps
   * - power on the workload (estimate)
     - 57.25 mW
     - 57.14 mW

Its whole sign-off passed every check but ``record``, for the same reason as run 31's
(``signoff_eco32.txt``). The ECO's own record is under *Kit-update ECO*.
