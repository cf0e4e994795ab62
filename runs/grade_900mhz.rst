900 MHz speed grade
===================

Run 33 is the first layout of the 900 MHz grade (*Boaster-ATC Specification*, section 900 MHz speed
grade): the RTL of release 1.1 synthesized anew for a 1.111 ns ``clk`` on the kit update, and laid out
by ``make grade-layout`` at 8 threads with the flow of commit 1e6a5b5 in ``build/flow_900mhz``. It
signed off at the first layout, so no second attempt was needed. Its sign-off is
``build/signoff/boaster_atc_900mhz`` (``signoff run signoff/boaster_atc_900mhz.toml --record``); an
excerpt is in ``signoff_run33.txt``.

Synthesis
---------

The grade's netlist has 48,170 cells, 13,871 of them registers (the 850 MHz netlist: 48,151 and
13,871), and 14,667 um2 of cells against 14,685. Synthesis estimates its worst path at 1 ps to spare
at 1.111 ns, from ``u_tracker.replay_result[8]`` through the free-entry OR chain into
``u_tracker.l3_fill_parity``; by ideal clocks and fan-out wires alone its worst slack is -61.9 ps
(-65.2 ps for the 850 MHz netlist at 1.176 ns). No BUFx2, BUFx3 or xp cell is in it.

Floorplan and placement
-----------------------

The die and core are those of the 850 MHz layout (209.358 by 149.580 um, core 200.718 by 140.940 um),
so the macros land where they are there, and 1,303 ports take their places from the 850 MHz pin
placement; ``clk`` is placed by the pin constraints at the same point. The starting utilization is
0.559 (15,821 um2 of cells, with each flop at its scan flop's size, and macros), and 0.583 after
global placement. The floorplan check holds the outline, core, the nine macros and all 1,306 ports'
shapes to the 850 MHz layout, and passed.

.. list-table:: Setup at SS, the flow's own reports (raised layer RC)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - Worst slack
     - TNS
     - Hold at FF
   * - placement, ideal clocks (``3_place_slack.rpt``)
     - +13.0 ps
     - 0
     - not timed
   * - after the tree and its repair (``4_1_cts.log``)
     - +55.3 ps
     - 0
     - +5.5 ps
   * - global route (``5_global_route.rpt``, ``5_1_grt.log``)
     - +39.5 ps
     - 0
     - +6.3 ps
   * - final, extracted (``6_final_slack.rpt``)
     - +71.2 ps
     - 0
     - +5.7 ps

.. code-block:: text

  3_place_slack.rpt:     wns max 0.00; tns max 0.00; worst slack max 12.97
  5_global_route.rpt:    tns max 0.00; worst slack max 39.53
  6_final_slack.rpt:     slow  setup    71.2 ps  hold    19.3 ps
                         fast  setup   249.0 ps  hold     5.7 ps

Run 31, the frozen 850 MHz layout, read +78.6 ps at placement: the grade starts 65.6 ps lower, as the
period is, and the repair after placement left the SLVT share at 2.6%. After the tree the repair
swapped 6,575 cells (``RSZ`` iteration table in ``4_1_cts.log``) and put in 1,679 hold buffers, and
global route 697 more. The hold buffers are BUFx4 (2,376 in the final netlist, against 3,561 mostly
BUFx2 in run 31), because the kit update bans BUFx2 and the HB delay cells. Global routing ended 25
tracks over the adjusted capacity at the first routes and 4 at the end, each edge with free tracks
(``GRT-9010``), and detailed routing ended with no violation.

The picture of the final layout is ``doc/layout_900mhz.png``.

Paths that the RTL fixes
------------------------

``scripts/path_slack.tcl`` reads the worst setup path at SS of four sets on three states of the
layout: placement with ideal clocks, the layout after global route with the tree built and wires
estimated from the placement, and the final layout with the sign-off's extracted SPEF. It is the
project's own timing, with the mode's SDC and the raised layer RC; the sign-off's figures are in the
next section. Its worst-path figures differ from the sign-off's because its port budgets count from a
mean clock arrival of its own (308.5 ps at SS against the sign-off's 290.0 ps on that path).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Set
     - Placement, ideal clocks
     - After global route, tree built
     - Final, sign-off SPEF
   * - worst of all
     - +13.3 ps, free-entry chain into ``u_tracker.l3_fill_parity``
     - +41.6 ps, ``ep_icpl_ready`` to the icpl slice's skid gate enable
     - +56.7 ps, the same path
   * - from ``xlt_ready``
     - +186.7 ps, to ``u_xlt_slice.in_ready``
     - +67.2 ps, to the xlt slice's skid gate enable
     - +85.6 ps to ``u_xlt_slice.skid_valid``, +96.4 ps to the skid gate enable
   * - SRAM read data into L3
     - +109.3 ps, to ``u_lookup.l3_frame[12]``
     - +42.3 ps, to ``u_lookup.l3_parity``
     - +122.5 ps, to ``u_lookup.l3_frame[0]``
   * - into ``u_tracker.fill_entry``
     - +96.0 ps
     - +110.3 ps
     - +121.8 ps

The ``xlt_ready`` path keeps +96.4 ps into the skid gate enable at 900 MHz, where the plan expected
about +38 ps from the frozen 850 MHz sign-off's +102.6 ps (design review P2): the grade's netlist
and repair give it a shorter path through the slice, and it is no longer the worst port path. The
worst path of the sign-off runs from ``ep_icpl_ready`` into the icpl slice's skid clock-gate enable,
through two BUFx4 hold buffers (82.2 ps of the 174.5 ps of the path inside the block), the same
pattern as the ECO's setup loss (*Kit-update ECO*). Placement with ideal clocks did not overstate the
SRAM-to-L3 and ``fill_entry`` paths here, against the 36 and 23 ps that design review P8 gives: both
read more slack in the final layout than at placement. The SRAM-to-L3 figure after global route, read
on placement-estimated wires, is the lowest of the three.

Sign-off
--------

The first sign-off of run 33 (``build/signoff/boaster_atc_900mhz``, without ``--record``) failed
power and IR drop only: the workload ran ``clk`` at 1.176 ns, the bench's default, while the mode is
signed off at 1.111 ns, and the record check had no row yet. The configuration now runs the workload
with ``+period_ns=1.111`` (``[power] workload``), and the second run, with ``--record``, gave:

.. code-block:: text

  SIGNOFF PASS boaster_atc_900mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: bench_hit_lookups_pct=100 bench_hit_latency_cycles=5 synth_cells=48161 die_area_um2=31316
    core_area_um2=28289 cell_area_um2=10051 wire_length_um=6.6764e+05 power_mw=60.22 period_ns=1.111
    setup_slack_ns=0.075132 hold_slack_ns=0.005588 timed_endpoints=72129 exceptions=15
    excepted_endpoints=30036 max_delays_ns=1.111

.. list-table:: Sign-off figures against the 850 MHz ECO (run 32) and frozen layout (run 31)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Frozen, run 31
     - ECO, run 32
     - 900 MHz grade, run 33
   * - ``clk`` period
     - 1.176 ns
     - 1.176 ns
     - 1.111 ns
   * - setup at SS
     - +138.3 ps
     - +120.9 ps
     - +75.1 ps
   * - hold at FF
     - +6.0 ps
     - +6.05 ps
     - +5.6 ps
   * - extraction rules
     - kit's
     - raised
     - raised
   * - cell area
     - 9,961 um2
     - 9,997 um2
     - 10,051 um2
   * - utilization of the core (cells, taps, macros; the flow's final report)
     - 60.3%
     - 60.5%
     - 60.7%
   * - cells in the final layout (own count, no taps or fill)
     - 59,718
     - 59,032
     - 59,912
   * - SLVT / LVT share (own count)
     - 6.0% / 4.4%
     - 6.1% / 4.4%
     - 5.4% / 5.2%
   * - power on the workload
     - 57.04 mW
     - 57.14 mW
     - 60.22 mW
   * - of which clock network / leakage
     - 2.26 / 1.27 mW
     - 2.29 / 1.27 mW
     - 2.51 / 1.27 mW
   * - static IR drop, worst rail
     - 2.47%
     - 2.54%
     - 1.89%
   * - clock latency (mean) / skew at the registers
     - 276.7 / 42.6 ps
     - 278.5 / 45.0 ps
     - 269.0 / 43.7 ps
   * - worst clock-path slew, any corner and mode (own measurement)
     - 48.1 ps
     - 48.7 ps
     - 49.6 ps
   * - banned instances (derived list / BUFx3)
     - 3,614 / 574
     - 0 / 574
     - 0 / 0

Power rises with the clock: 53.91 mW of the 60.22 mW are the SRAMs at their scaled 3.18 and
5.30 mW. The IR drop fell from 2.47% to 1.89%. The worst point of run 31 is on VSS at
``clkbuf_bank_8`` (130.9, 90.7 um), in the rows above the park SRAM that are fed along M1 and M2 only:
17.3 mV there in run 31 and 9.4 mV in run 33, where the buffer stands in the same place. The cells in
the 24 by 12 um patch around it (x 118 to 142, y 86 to 98 um) draw 0.214 mW in run 31 and 0.160 mW in
run 33 (the sign-off's ``power/instances.tsv``, each cell by its DEF origin), because the new netlist
is placed differently there. Run 33's worst point is on VDD at ``clkbuf_1_0_0_clk`` (111.0, 85.6 um),
1.89%. The drop was not broken down further.

Own checks
----------

``make grade-checks`` on run 33 passed every check: the derived constraints are current and an
underived line is refused; 0 banned instances of 59,921 in the netlist, and the ECO netlist is refused
for its 574 BUFx3; the placed netlist is equivalent to the RTL; every scan chain shifts; the
workload and both resets pass four-state at 1.111 ns; the floorplan holds to the 850 MHz layout and
a copy with one pin moved is refused (after the case was mended to read a FIXED pin: the grade's pins
are placed by command, where the 850 MHz ones were PLACED by the pin placer); SLVT 5.4%; and the
clock-path slew measurement:

.. code-block:: text

  mode   corner limit, ps   pins worst, ps  over  worst pin
  func   SS          60.0  17260      49.6     0  clkbuf_bank_7/A
  func   TT          60.0  17260      45.7     0  clkbuf_bank_7/A
  func   FF          60.0  17260      44.7     0  clkbuf_bank_7/A
  shift  SS          60.0  17260      49.6     0  clkbuf_bank_7/A
  shift  TT          60.0  17260      45.7     0  clkbuf_bank_7/A
  shift  FF          60.0  17260      44.7     0  clkbuf_bank_7/A
  clock slew: pass

Open
----

- Hold at FF is +5.6 ps, from the same 5 ps repair margin as the 850 MHz layouts.
- The worst setup path at SS runs through two BUFx4 hold buffers on a port-to-clock-gate path; the
  ECO's record shows the same cost, and it is left as it is at +75.1 ps.
- The IR drop and power rest on the SRAMs' typical-only views and the scaled SRAM power, and are
  estimates.
