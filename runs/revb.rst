Revision B
==========

Runs 34 to 36 made revision B (*Boaster-ATC Specification*, section Revision B) as a functional
ECO on run 32's final database with ``make revb-eco`` at 8 threads. Run 36 is the database of
record. The whole ECO, from the synthesis
of the patched RTL to the merged GDS, takes about 3.5 minutes, and two runs from the same inputs gave
the same DEF byte for byte. Run 36's sign-off is ``build/signoff/boaster_atc_revb``
(``signoff run signoff/boaster_atc_revb.toml --record``), with an excerpt in ``signoff_revb36.txt``.

The change
----------

Synthesis of revision B's RTL on the kit update gives 48,706 cells, 13,872 of them registers. The
register comparison against revision A's synthesized netlist lists five registers, and holding their
data pins in both netlists leaves the two equal, so the list is complete::

    changed register: u_apb_slave.response_rdata[0]$_DFFE_PP_ (DFFHQNx1_ASAP7_75t_R)
    changed register: u_apb_slave.response_rdata[1]$_DFFE_PP_ (DFFHQNx1_ASAP7_75t_R)
    changed register: u_apb_slave.response_rdata[5]$_DFFE_PP_ (DFFHQNx1_ASAP7_75t_R)
    changed register: u_lookup.l3_noncanonical$_DFF_P_ (DFFHQNx1_ASAP7_75t_R)
    new register: u_registers.ctrl[5]$_DFF_P_ (DFFHQNx1_ASAP7_75t_R)

The patch stage copied 129 cone cells with 87 leaves, all register outputs of the right polarity,
added the CTRL[5] flop (SDFHx1_ASAP7_75t_R on ``clknet_0__014738_``, the leaf net of the CTRL clock
gate) as flop 1398 of the 1,973 flops of the ``scan_in[2]`` chain, after ``u_registers.ctrl[3]``,
and swept 35 cells of revision A's cones. A first patch joined the new cones straight to the start
nets. That cost run 32's paths 31 ps at SS (116.0 to 84.9 ps by the stage's own timing), most of it
on the ``l3_match`` path from ``l2_request[47]``, whose flop went from 2 to 8 loads. Each start net
that takes more than two new pins now gets one BUFx4 in front of them (14 nets), and the stage's
worst slack came back to 107.7 ps.

Run 36 also resizes run 32's 574 BUFx3, which the reading of the kit update's buffer clause that
counts only the buffers bans. Run 35 kept them, as run 32 did, and revision B's own check of both
readings refused it (``banned instances: 574``). Each BUFx3 becomes the BUFx4 of its Vt on the same
origin, one site wider. A logic neighbour that it then overlaps is freed to move; where the overlap
is with a register, a clock cell, a tap or another resized cell, the resized cell moves instead.
504 kept their origin, 212 start cells were freed and 202 of them moved in legalization, and every
other start cell stayed locked.

.. list-table:: Stages of run 36, the stage's own timing under the raised RC (ps)
   :header-rows: 1
   :widths: 28 12 12 12 12 24

   * - Stage
     - Setup SS
     - Hold FF
     - Setup SS, shift
     - Hold FF, shift
     - Change
   * - patch, new cells not yet legal
     - 54.6
     - 6.1
     - 290.5
     - 6.1
     - 144 cells added (129 cone cells, 14 BUFx4, 1 flop), 35 removed, 574 BUFx3 resized, 1,306
       nets
   * - place
     - 54.6
     - 6.1
     - 290.4
     - 6.1
     - 144 new cells legalized; 202 of the 212 freed start cells moved, no other
   * - global route
     - 69.2
     - 6.3
     - 279.2
     - 6.3
     - 1,744 nets routed again
   * - repair
     - 69.2
     - 6.3
     - 279.2
     - 6.3
     - 12 cells added; no start cell or held net changed
   * - detailed route
     - 108.2
     - 6.1
     - 278.2
     - 6.1
     - 0 router violations
   * - check, extracted with the raised rules
     - 108.2
     - 6.1
     - 278.2
     - 6.1
     - passed, so no second repair round
   * - finish, filled
     - 108.0
     - 6.1
     - 277.8
     - 6.1
     - 0 banned cells and 0 BUFx3; pins, macros, taps and 2,022 clock nets as in run 32 but for
       the new sink

The electrical counts were zero after every stage. Repair held 62,052 start cells and 59,078 start
and clock nets, and a check afterwards found none changed. Run 35, without the resize, had the
same stages with 233 changed nets and +107.7 ps at SS after finish. The incremental global route reads 16
tracks over capacity from the database, which it leaves; detailed routing is clean.

Sign-off
--------

Run 34's sign-off could not read the final netlist::

    ERROR: Cannot add cell `\revb_leaf__000276_' because a signal with the same name was already created

The leaf buffers carried the names of their output nets. They are now named
``revb_leaf_buffer_NET`` (run 35, the same layout otherwise). The four-state simulation of run 34's
netlist had also ended on a simulator warning about those names after every bench passed.

Run 35's first sign-off, of the layout, timing and deck groups, passed every check but one::

    ERROR equiv        5 of 6 items passed, 196 s
        error registers: 2 of 13872 registers' next states are undecided: u_lookup.l2_park_parity, u_lookup.l2_tag_parity

``files.synth`` was then the netlist synthesized anew from revision B's RTL. Its cones are all built
afresh: the fan-in of ``l2_tag_parity`` has 3,436 cells there against 2,529 in revision A's netlist,
which the layout keeps, and the prover of the sign-off (50,000 conflicts, not raised by ``patience``)
does not decide the two parity trees against each other. Synthesis built like revision A's run, with
its recorded choices, gave 3,577 cells, and with the kit's RC and revision A's settings still 2,633,
so no synthesis setting keeps those cones. ``make revb-synth-patched`` now applies the layout's patch,
without placement or scan, to revision A's synthesized netlist, which is ``files.synth``. The
equivalence check proves it equal to revision B's RTL, and the final netlist too. With it the whole
sign-off of run 35 gave SIGNOFF PASS, 29 checks. Run 36, with the BUFx3 resized, gave SIGNOFF PASS,
29 checks too (antenna, rebuilt, levels, faults and record not applicable; the record row was
written by that run).

.. list-table:: Revision B (run 36) against the kit-update ECO (run 32), sign-off figures
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 32
     - Run 36
   * - setup at SS, raised rules
     - +120.9 ps
     - +115.5 ps
   * - hold at FF
     - +6.05 ps
     - +6.06 ps
   * - placed cells / cell area
     - 59,032 / 9,997 um2
     - 59,153 / 10,016 um2
   * - utilization
     - 60.5%
     - 60.5%
   * - cells added, removed, resized, moved
     - (start)
     - 156, 35, 574, 202
   * - nets rerouted
     - (start)
     - 3,391
   * - BUFx3 / banned instances
     - 574 / 0
     - 0 / 0
   * - power on the workload (estimate)
     - 57.14 mW
     - 57.14 mW
   * - static IR drop (estimate)
     - 2.54%
     - 2.55%
   * - clock latency / skew at SS
     - 278.5 / 45.0 ps
     - 278.9 / 45.0 ps
   * - wire length
     - 661,894 um
     - 663,658 um
   * - DRC, router and deck
     - 0 and 0
     - 0 and 0

The sign-off counts 156 added cells (144 from the patch, 12 from repair) and 3,391 rerouted nets
against the stages' 1,744, since it also counts nets whose wires the router moved to make way. The
project's own placement check keeps 99.70% of run 32's logic cells in place (142 moved, 35 removed,
the 574 BUFx3 left out of the count as banned) and counts 3,200 nets whose segments changed.

Unchecked or open
-----------------

- The ``[frozen]`` table keeps the clock tree with the new flop excepted; logic and placement are
  held by the project's own placement check instead (at least 99% of run 32's logic cells).
- The parity registers rest on the equivalence checker's proofs of the patched synthesized netlist
  and of the final netlist against revision B's RTL; the sign-off's ``rtl`` check compares them on
  random cycles, as for every database.
- Run 32's database is read where it stands and is no make prerequisite of the stages, so a rebuilt
  run 32 needs ``build/revb/eco`` removed before ``make revb-eco``.
