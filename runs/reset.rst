Early reset
===========

Revision C's RTL took a word on the ``clk`` edge on which the synchronized ``rst_n`` reset the block,
at ``TRACKER_DEPTH`` 48 and 16 alike. Run 44 lays out the mended RTL as the wide derivative and signs
it off again.

Cause
-----

Every stream slice reset its ready flop synchronously with the rest of the domain, so the flop fell
only after the first edge at which the synchronized reset was high. With ``rst_n`` falling between
edges E and E + 1, the synchronizer's second flop took the low level on E + 2 and every flop of the
domain reset on E + 3, but ``eng<n>_req_ready``, ``ep_tcpl_ready`` and ``ep_inv_ready`` were still
high before E + 3. A word offered there transferred on the edge on which the logic behind the port
reset, and the slices' output registers loaded the word offered to them on that edge, so
``xlt_data``, ``ep_treq_data`` and ``eng<n>_flt_data`` changed while their valid fell. Gating a
slice's ready with its reset removed both symptoms, but put logic on the ready outputs, which the
port budget keeps free of it.

Fix
---

``eco/reset/rtl.patch`` goes on top of revision C's patches (*Boaster-ATC Specification*, section
Resets). The synchronizer's output is ``rst_early``, on which every slice's ready flop resets. The
rest of the domain resets on ``rst``, the AND of ``rst_early`` and a copy delayed by one flop, so it
acts on E + 4 and ends on the same edge as ``rst_early``. Each slice's output load is gated off by
``rst``. The readies are high on the same three edges as before and low on the edge on which the
reset acts, the end of the reset is unchanged (ports ready 259 cycles after ``rst_n`` rises), and
the synchronizer itself and the APB domain are as they were. Synthesis on the updated kit gives
48,577 cells, 235 more than revision C's netlist before the change (48,342), with one new flop.

The testbench's new run ``+test=reset_ports`` (``eco/reset/tb.patch``, with a switch in the engine
and endpoint models, ``eco/reset/model.patch``) follows the interface's rule for every port, edge by
edge (*Boaster-ATC Specification*, section Revision C). On revision C's RTL without the patch it
fails:

.. code-block:: text

  BENCH ERROR edge 452: xlt_valid fell without a transfer on edge E+3 of reset 1
  BENCH ERROR edge 1955: xlt_data changed on edge E+3 of reset 2, after which xlt_valid is low (00000000003210e0e094c6246a6177cf to 00000040003210e0e0515d31f4bb3507)

On the mended RTL it passes, 32 resets in about 60,000 cycles (1.4 s in Verilator), as do the twelve
bench entries of the sign-off and the random test for seeds 2 to 100 (``make revc-random``, 99 of
99). Its input check fired on a copy of the mended RTL with the completion slice's early reset tied
off (``ep_tcpl_ready is high on edge E+4 of reset 1``), a copy made only to show the check, and
``make revc-reset-unmended-bad`` keeps the failure on the RTL without the patch as a check.

Run 44, the derivative with the early reset
-------------------------------------------

Run 44 is ``make wide-layout`` at 8 threads from commit bdc9d80, the flow of run 43 with the mended
netlist. Its sign-off is ``build/signoff/boaster_atc_wide`` (``signoff run
signoff/boaster_atc_wide.toml --record``, excerpt in ``signoff_wide44.txt``): SIGNOFF PASS, 28
checks, with coverage 100% of lines and 99.68% of branches and 30 of 30 and 20 of 20 mutants caught.

.. list-table:: Run 44 by stage
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - Setup at SS
     - Hold at FF
     - Global route
   * - placement, ideal clocks
     - +111.9 ps
     - not timed
     -
   * - after the tree and its repair
     - +32.0 ps
     - +6.7 ps
     -
   * - global route
     - +75.7 ps
     - +6.5 ps
     - 50 edges over, each with free tracks
   * - final, flow's extraction
     - +91.9 ps
     - +6.5 ps
     - router 0 violations
   * - sign-off
     - +90.2 ps
     - +6.41 ps
     - deck 0

The worst path after routing runs from the ``xlt_ready`` port to the enable of the translated
slice's output clock gate (+90.2 ps), whose load now also takes ``rst``. Run 43's worst endpoint,
``u_lookup.l2_park_parity``, keeps more. The clock tree's mean latency at SS is 316.1 ps against run
43's 273.8 ps, with about the same skew: the tree of the new netlist is another build, and a top that
takes run 44 reads its own views.

.. list-table:: Run 44 against run 43, sign-off figures
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 44, early reset
     - Run 43
   * - setup at SS / hold at FF
     - +90.2 ps / +6.41 ps
     - +74.0 ps / +6.53 ps
   * - synthesized cells (sign-off's count)
     - 48,568
     - 48,333
   * - placed cells, cell area, utilization
     - 60,212, 9,995 um², 60.8%
     - 59,442, 10,022 um², 60.9%
   * - spare cells
     - 630 in 42 clusters, 18.15 um at most
     - 630 in 42 clusters, 17.95 um at most
   * - wire length
     - 628,236 um
     - 599,702 um
   * - power on the workload / static IR drop
     - 57.21 mW / 1.46% (estimates)
     - 57.22 mW / 1.46% (estimates)
   * - clock latency / skew at SS
     - 316.1 ps / 40.7 ps
     - 273.8 ps / 41.5 ps
   * - clock-path slew, own measurement, every corner and mode
     - 47.3 ps (SS)
     - 47.9 ps (SS)
   * - SLVT share
     - 5.2%
     - 3.7%
   * - DRC, router and deck
     - 0 and 0
     - 0 and 0

The own checks (``make wide-checks``) passed on run 44, with every failing input refused: the
floorplan (utilization 0.608 without fill, 13,874 scan flops in 8 chains and 84 spare flops apart),
no banned cell among 60,221 instances, scan trace and shift through every chain, the four-state
simulation with revision C's testbench, SLVT share, clock-path slew at SS, TT and FF in both modes
(47.3 ps at most), the spare report (630 cells, 1.06% of 59,582 logic cells, 18.15 um at most) and
the final netlist's equivalence with revision C's RTL. ``make revision-c-checks`` passed: the
pipeline model copies of revisions B and C and their failing copies, the random test, the tests and
seeds that must fail on revision B, the stale mutant and ``revc-reset-unmended-bad``.

Clean rebuild
-------------

``make signoff`` in a clean clone of commit 303f137, with an empty build folder, ran uninterrupted in
61.6 minutes and exited 0 with 21 parts passing: the four builds (the wide derivative's final DEF
equal byte for byte to run 44's), the frozen, ECO and 900 MHz DEFs against
``released_defs.sha256`` with the record check's failing inputs refused, SIGNOFF PASS for the frozen
layout (28 checks), the ECO (29), the grade (28) and the wide derivative (28), the own-check groups,
the four hand-offs and ``revision-c-checks``. The lock check is not applicable in a clone outside the
project's folder, and passes in it. CI (``.ci/run``) in a fresh clone of b2cb5c2 with an empty HOME
passed 10 of 10 steps in 12.9 minutes; a first CI run of this work was spoiled by the processes of a
killed earlier run writing into the same clone path, and is not counted.

Not done
--------

Run 44 is the only database with the early reset. Revision C's 850 MHz database (run 41), revision
B's (run 37) and the revision A databases keep the old reset and were not changed; on the 850 MHz
outline the change would take a metal-only ECO of run 41 from its 576 free spares (one flop, and a
gate in front of each slice's clock gate enable and ready reset) or a new layout. The case in which
the synchronizer loses the first edge cannot be shown by the RTL simulation, so the counts given for
it (four edges with ready high, the reset on E + 5) follow from the structure alone.
