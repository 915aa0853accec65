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
