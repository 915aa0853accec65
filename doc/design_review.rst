.. ==============================================================
.. design_review.rst  Plan review findings and their cover
.. ==============================================================

=========================
Oncilla-UTX design review
=========================

1 Findings
==========

The plan was reviewed against the requirements by reviewers who had no part
in it, each working concrete cases through the plan. The table keeps every
fault that was shown with a failing case, its fix in the specification and
the testbench run, script or run record that covers it. Runs are named as
the testbench names them (``+test=NAME``).

======  ==========================================  ========  ==============================================  ============================
Item    Failing case                                Severity  Fix                                             Cover
======  ==========================================  ========  ==============================================  ============================
R1      The divider started in the phase of the     serious   ``clk_phase``, registered once on ``clk``,      run ``phase``; constraints
        reset release, so after half of all resets            enables the ``cfg_clk`` gate; no reset          time ``clk_phase`` as a
        ``cfg_clk`` rose 941 ps after the fabric              touches it (specification 3.1)                  ``clk`` input
        and AXI4-Lite inputs lost 941 ps
R2      A registered ``out_tready`` either          serious   ``out_tready`` enables the output register's    runs ``backpressure``,
        overwrote a presented beat or halved the              clock gate; three entries behind it             ``mixed``
        rate                                                  (interface 2.2)
R3      Second passes decided after stage 3 froze   serious   every pass decided at stage 3, the estimate at  runs ``utf16_ascii``,
        stages 1 to 9: 22 cycles of latency and a             stage 1 throttles ``in_tready``                 ``multipass``
        lost beat                                             (specification 4.3, 4.5)
R4      The kit's SRAM model drives unknown data    serious   nothing after stage 3 holds; project models     every run with the
        after a cycle with ``ce_in`` low and ORs              of both macros with plain writes                project's models; gate runs
        writes                                                                                                from random starts
R5      Lane results lost between passes            serious   all lookups of a beat before its first          run ``multipass``
        (``ÉÉabcdÉ``)                                         segment; results kept by slot
R6      A partial output beat waited for the        serious   staging flushed as a partial beat before its    run ``pauses``
        input without bound                                   oldest byte misses the limit
R7      Buffer and record FIFO overran under        serious   ``in_tready`` reserves five entries per beat    run ``backpressure``
        back-pressure                                         in flight and a record FIFO entry per record
R8      The throughput figure failed a correct      moderate  ``peak_gbytes_per_s`` counts accepted beats     run ``workload``, goal
        design                                                                                                ``bench_peak_gbytes_per_s``
R9      Taps left out of the utilization budget     moderate  outline from the area after scan and taps;      utilization script on the
                                                              growth capped at about 3.8%                       placed layout
======  ==========================================  ========  ==============================================  ============================

2 Second review
===============

A second reading of the plan and the requirements gave six more cases.

======  ==========================================  ========  ==============================================  ============================
Item    Failing case                                Severity  Fix                                             Cover
======  ==========================================  ========  ==============================================  ============================
S1      Encoded surrogates (``ED A0 80``) in every  serious   the stage 1 estimate counts one pass only for   run ``illformed``
        group: counted as one pass by byte class,             a beat with no ill-formed byte; a full skid
        two needed, skid buffer overrun                       buffer holds ``in_tready`` low
S2      ``FF``, 60 ASCII, ``F0 90 80`` then 64      serious   five buffer entries reserved per beat in        run ``illformed`` (content),
        ``FF`` with a record end needs five output            flight                                          run ``backpressure``
        beats, three were reserved
S3      ``clk_phase`` read as high between edges 1  serious   ``clk_phase`` defined by the edges at which it  run ``phase``
        and 2 puts ``cfg_clk`` in antiphase                   is sampled, with a waveform (specification
                                                              3.1)
S4      Back-to-back 127-byte records write two     moderate  staging writes go straight to the output side   run ``multipass``
        beats per record end and starve reads                 when the buffer is empty
S5      A pass of 64 bytes splits peak-eligible     serious   a pass places 67 bytes; growth allowed only     run ``workload``
        beats that carry a unit in or fold a                  for U+023A and U+023E
        letter
S6      Four-pass text uses most of the latency     serious   latency derived over the passes of the beat     run ``multipass``;
        margin                                                ahead; table gaps made at the input, so no      specification 4.6
                                                              accepted beat waits for them
======  ==========================================  ========  ==============================================  ============================

S6 holds for every beat of up to six passes. The case below was found
after the RTL freeze and reviewed in the same way, with the change that it
led to.

3 Review after the RTL freeze
=============================

======  ==========================================  ========  ==============================================  ============================
Item    Failing case                                Severity  Fix                                             Cover
======  ==========================================  ========  ==============================================  ============================
S7      A two-byte letter carried into lane 0,      serious   a folded beat with three lead bytes in a lane   run ``multipass`` (the
        four more in lane 0 and ill-formed bytes              drops ``in_tready`` for the next cycle, so no   worst beats of the pass
        after them take 8 passes; the beat                    beat is accepted behind a beat that can take    planner, each with seven
        accepted right behind waits to 20 cycles              more than 5 passes (specification 4.5 and 4.6)  kinds of beat behind it:
        against 18                                                                                            20 cycles before the fix,
                                                                                                              18 after, commit d5fe5d0)
======  ==========================================  ========  ==============================================  ============================

4 Review of the clock gates
===========================

The clock gates were changed after the RTL freeze to cut the narrow
revision's area (specification 3.4). One reviewer who had no part in the
change got the specification and the change alone, and worked the cases
below through them: enable timing to a gate with a tree behind it, hold at
the gated branches, scan shift through gated registers, and the
``cfg_clk`` gate. Each row gives the run or report that settles it.

======  ==========================================  ========  ==============================================  ============================
Item    Failing case                                Severity  Fix                                             Cover
======  ==========================================  ========  ==============================================  ============================
C1      An enable reaching 2,636 registers now      moderate  none needed: the constraints time the enable    make flow-gates after the
        drives 42 gates, and a gate's edge leads              at the gate's clock pin, and the repair after   tree: worst enable setup
        its registers' edge by the gate and one or            the tree sees the built tree (specification     slack 96.2 ps in the narrow
        two tree levels, so the enable has less               3.4)                                            revision of layout 16, 4.7
        time than a register's data                                                                           ps in layout 15; sign-off
                                                                                                              slack
C2      Hold from a register behind a gate into     moderate  none in the plan: hold repair pads the short    sign-off hold at SS, TT and
        one on a free branch and back, with up to             paths. The hold buffers of the narrow revision  FF in both modes; make
        30 ps of tree skew and the 5 ps margin                rose from 3,258 to 3,894 (265.3 to 323.7 um2),  flow-buffers
                                                              which is listed as a weakness
C3      Shift with every functional enable at 0 or  none      ``scan_en`` is the test enable of every         make scan-check flushes all
        unknown                                               inferred gate, so every gated register shifts   16 chains of each routed
                                                                                                              netlist from the unknown
                                                                                                              state; make flow-gates fails
                                                                                                              on a gate without
                                                                                                              ``scan_en``
C4      The capture edge after shift: the fall of   moderate  the functional mode times ``scan_en`` to every  the sign-off's timing of the
        ``scan_en`` must reach every gate and                 SE pin with three ``clk`` cycles for setup and  functional mode, passed by
        register first, and the scan-enable tree              hold at the launch edge, and the chip keeps     both revisions of layout 18;
        of ``BUFx4`` takes 1,648 ps at SS, where              ``clk`` still for three cycles after            the scan check's assertion
        the tree of ``BUFx12f`` took 833 ps                   ``scan_en`` changes (integration notes,         of the capture rule; make
                                                              section 3.2). Two cycles miss by 318.8 ps in    flow-scan-enable; sign-off
                                                              the base revision of layout 18 at sign-off      electrical for the tree's
                                                                                                              slews
C5      Chains that pass from one gate's registers  moderate  none: every gate is open in shift mode, and     sign-off hold in the shift
        to another's, clocked through the                     the shift mode's hold is repaired and signed    mode; make scan-check
        functional tree in shift mode                         off like the functional one
C6      The change could alter the ``cfg_clk``      none      the gate is written in the RTL and kept, and    make flow-gates:
        gate, its test enable or its generated                the limit applies to inferred gates only        ``u_cfg_gate`` is ``ICGx1``
        clock                                                                                                 with ``test_mode`` as its
                                                                                                              test enable and 348
                                                                                                              registers and 19 gates
                                                                                                              behind it; sign-off clocks
                                                                                                              and equiv; run ``phase``
C7      The output register's gate (``ICGx1``, 611  minor     none new: the gate and its budget are           make flow-gates: enable
        registers) needs three to five levels                 unchanged                                       setup slack 85.8 ps (narrow,
        behind it, which ``out_tready``'s path to                                                             layout 16), 81.9 ps in
        its enable loses                                                                                      layout 15; sign-off slack
C8      Freeing ``ICGx5`` in the synthesis list of  minor     both barred again before the first build of     make flow-gates: 587
        barred cells also freed its SLVT and DC               the change                                      ``ICGx5_ASAP7_75t_L`` and
        variants                                                                                              two ``ICGx1_ASAP7_75t_L``
C9      The scan-enable step logged only the        minor     the tree is walked again after the repair and   layout log: 533 cells, 138.6
        buffers that it found before its repair               logged with its cells, area and masters         um2 before and 54.2 um2
                                                                                                              after (base, layout 16)
C10     The denser placement came in the same       minor     each was run alone at global routing            runs/area16.rst, attempts 1
        change as the gates, so their effects                                                                 to 3
        could not be told apart
C11     The one-level argument holds only where a   moderate  specification 3.4 says so, and the layout       make flow-gates: 108 of 587
        gate's registers lie together, since                  reports the levels behind every gate            gates with two levels and 6
        synthesis groups them by enable and bit                                                               with three (narrow, layout
                                                                                                              16)
C12     The first text of section 3.4 disagreed     minor     corrected in section 3.4                        specification 3.4
        with its own figures (leaves per gate, the
        load of a gate's clock pin)
======  ==========================================  ========  ==============================================  ============================


5 Review of engineering change 1
================================

The extra-pass counter of release 1.2 (specification, section 8) was
reviewed before any layout work by one reviewer who had no part in it and
got the requirements, the specification and the interface alone. The
rows give each case worked, with its cover in the testbench runs, the
change's sign-off configuration or its run record (*Engineering change 1*).
The reviewer also worked fifteen cases that held: one-pass beats, the
8-pass beat, a beat behind a waiting beat, table-command gaps, mode
changes, a core reset in mid-beat, the pass register that loads every
cycle, the tap's timing, the ungated clock, the 941 ps read path from
``clk`` to ``cfg_clk``, releases 1.0 and 1.1 at 0x094, the UTF-16LE
estimate, peak-eligible beats, the wrap and the pins.

======  ==========================================  ========  ==============================================  ============================
Item    Failing case                                Severity  Fix                                             Cover
======  ==========================================  ========  ==============================================  ============================
E1      All 33 new clock pins on one counter leaf   serious   the new registers take the nearest ungated      sign-off clocks, slack and
        (about 53 pins) slow that leaf by 5 to 10             ``clk`` leaf with at most three new sinks a     electrical of both changed
        ps at FF, and every register on it with               leaf (11 leaves); no clock buffer is added,     revisions
        it, against +0.13 ps of narrow hold                   since the tree stays as released
E2      An AND gate placed far from the pass        moderate  the gate goes to the mean of its pins in a      sign-off setup slack of both
        register puts 15 to 20 fF of wire on the              free site; the taps take the nearest buffered   revisions
        register's output                                     copy of ``pass_valid``
E3      Moving or rerouting cells next to the       moderate  every release cell is locked while new cells    sign-off hold at FF; the
        narrow revision's worst hold path (+0.13              are legalized, and a last step pads every end   change's hold target of +2
        ps) can make it negative                              under +3 ps on the sign-off's parasitics        ps in its configuration
E4      ``pass_valid`` or ``beat_first_pass``       minor     both are kept registers of the netlist by       register compare (both
        could have been merged away by synthesis              name; the compare maps every release net by     proved); sign-off equiv
                                                              proof
E5      The 110 um2 of headroom seemed to rest on   none      none: the narrow core is 84,644.5 um2 by the    utilization target of 48% in
        a core of 80,151 um2, which would leave               sign-off, which leaves about 110 um2            the change's configuration
        104 um2
E6      The count changes three cycles after the    minor     specification 8.2 corrected                     run ``multipass`` compares
        issue, not two                                                                                        the count at the end
E7      After a configuration reset alone, a        minor     interface 4.1: a configuration reset leaves     run ``resets`` (counters
        counter could read 0 or its count                     every counter as it is                          compared at its end, after a
                                                                                                              configuration reset alone)
E8      A write to 0x094 during a core reset:       minor     the range covers writes too, and section 8.4    not covered by a bench run;
        wait or not                                           says so                                         the RTL patch widens the one
                                                                                                              range that reads and writes
                                                                                                              share
E9      The ID's version byte was missing from      minor     section 8.4 lists bits 0 and 1 of address       every run's reset values (ID
        the change list                                       0x000                                           0x55545802); the failing run
                                                                                                              on release 1.1's RTL
E10     A new gate in front of ``cfg_rdata`` adds   minor     none needed: the change copies the read         sign-off setup of both
        a level to every counter read                         multiplexer of the patched RTL's synthesis      revisions
E11     Scan insertion breaks existing stitches,    minor     each new register goes right after the          scan shift simulation of
        and the chains' lengths and inversions                nearest scan flip-flop whose output feeds a     both changed netlists;
        change                                                scan input; the chains are traced from the      sign-off hold in shift mode
                                                              netlist
E12     Section 8 named no sign-off                 minor     the change has its own configuration with the   signoff/oncilla_utx_eco.toml
        configuration and no equivalence check                locked limits, a [frozen] table and its own
                                                              targets
======  ==========================================  ========  ==============================================  ============================
