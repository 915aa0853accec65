.. ==============================================================
.. eco1.rst  Engineering change 1: the extra-pass counter
.. ==============================================================

========================================================
Run record: engineering change 1, the extra-pass counter
========================================================

1 Change
========

Release 1.2 adds ``CNT_EXTRA_PASSES`` (0x094) and moves the version byte of
``ID`` to 0x02 (specification, section 8). The RTL, model and testbench
changes are patches in ``eco/`` that ``make eco-sources`` applies to a copy
in ``build/eco/src``. ``rtl/`` and ``tb/`` keep release 1.1's files, so
``make`` still rebuilds release 1.1's routed layouts, and the change is a
scripted stage on them (``eco.mk``).

1.1 Testbench on the release RTL
--------------------------------

The patched testbench was run once on release 1.1's RTL, with a configuration
that points at ``rtl/`` (bench check alone). All twelve runs failed at the
reset values of the registers, as they must:

::

   FAIL  bench        0 of 12 items passed, 36 s
           fail run/test=workload: BENCH FAIL reset value: register 000 reads
           55545801, expected 55545802 (cycle 36), ...

Two variants of the patched RTL showed the counter's own checks failing
too. With only the ID changed, multipass ended ``BENCH FAIL
CNT_EXTRA_PASSES: register 094 reads 00000000, expected 000001cb``. With
0x094 left out of the core-domain range, reset_min ended ``BENCH FAIL
CNT_EXTRA_PASSES read accepted during the core reset``. On the patched RTL
the bench passes (15 of 15 items), with the model's counts per run: 0 in
workload, 200 in utf16_ascii (the pass estimate's figure), 459 in
multipass and 1,231 at most. Coverage is 96.86% of lines and 95.21% of
branches, and 29 of 30 and 18 of 20 mutants are caught. The survivors are
the known 18, 93 and 99 (numbered 98 in this draw). One new control
mutant (``in_tready`` rising one cycle early behind a beat whose estimate
is above 1) survived the first patch and is caught by a check added to
utf16_ascii: ``in_tready`` must be low while passes are owed.

2 Register compare
==================

Synthesis of the patched RTL with release 1.1's script and settings gave
132,045 cells and 25,234 registers, against 131,927 and 25,201 for the
release netlist. Synthesis optimises across module borders, so cones of
unchanged RTL can come out in other gates. ``scripts/eco_compare.py``
therefore compares the next state of every register, clock gate enable and
output port of the two netlists on 2,048 random words, and proves the 673
endpoints of the register file and the counters with an SMT solver, since
a change at one address escapes random words. Of 26,454 endpoints, 84
differ and 33 are new:

==========================================  =====  ==============================
Endpoints                                   Count  Cause
==========================================  =====  ==============================
``u_regs.cfg_rdata[31:0]``                  32     address 0x094, ID bits 0 and 1
``u_regs.request_addr[11:0]``               12     core-domain range of requests
``u_regs.request_data[31:0]``               32     the same
``u_regs.request_strobe[3:0]``              4      the same
``u_regs.state[1:0]``, ``cfg_arready``,     4      the same
``cfg_awready``
``u_counters.event_q[5]``,                  33     new registers
``u_counters.extra_passes[31:0]``
==========================================  =====  ==============================

Random words alone found 38 of the 84, and the solver the other 46. The
patch takes the cones of these endpoints from the new netlist, cut at
every net that the release netlist already has (proved equal by the
solver): 420 cells (56.48 um2), of which 33 are the new registers. In the
release netlist 335 cells (40.91 um2) are then left without a load. The
change therefore adds 15.57 um2 in synthesis terms. The read multiplexer
and the request handshake are rebuilt because the cones of ``cfg_rdata``
and of the request registers change as a whole.

The router's own netlist update was tried on the base revision with the new
netlist and rejected. It re-signalled 2,176 register inputs, turned all
25,201 scan flip-flops into plain ones and removed the wires of 52,076
nets.

3 Layout change
===============

``flow/eco.tcl`` works on each revision's routed database of release
1.1. Each release net that the patch uses is found in that revision's
routed netlist (``scripts/eco_map.py``, by the same driver or by value, and
proved). The new cells and nets take the new netlist's names behind an
``eco1_`` prefix, and the registers keep theirs, so both revisions take the
same cells under the same names. Each new cell goes to the mean place of
the cells on its nets, every release cell is locked, and the legalizer puts
the new cells into free sites. Each new register is a scan flip-flop
(``SDFHx1``), takes the nearest ungated ``clk`` leaf with at most three new
sinks a leaf, and goes into the chain right after the nearest scan
flip-flop of a chain that can take it, so that the 16 chains stay within
one flip-flop of each other (1,577 and 1,578). Cells left without a load
are removed. The changed nets are routed again incrementally.

``flow/eco_repair.tcl`` then repairs slews and setup on extracted wires,
routes, and runs the routed repair (``tools/eco_repair.tcl``). The sign-off
extracts the repaired layout, and ``flow/eco_hold.tcl`` reads those
parasitics and puts a delay cell before every register input that holds by
less than 3 ps at either corner. The final report and GDS are the flow's.

The table gives the figures of the two revisions (``build/eco/REVISION``:
``eco.txt``, ``repair.log``, ``hold.txt``).

===================================  ====================  ====================
Figure                               Base                  Narrow
===================================  ====================  ====================
Cells of the patch                   420, 33 registers     420, 33 registers
Release nets used, on a copy         556, 65               556, 68
Legalizer, farthest new cell         24.78 um              32.90 um
Clock leaves of new registers        11                    11
Release cells removed                360 (42.43 um2)       344 (41.15 um2)
Nets routed again, first step        1,041                 1,042
Repair cells                         129                   177
Worst hold before the last step      +2.10 ps (FF)         -0.40 ps (FF)
Delay cells on sign-off parasitics   4                     35
Routed utilization                   44.88%                47.90%
Scan chains                          1,577 and 1,578       1,577 and 1,578
Routing DRC after each step          0                     0
===================================  ====================  ====================

The new cells lie in two groups (``runs/eco_narrow.png`` and
``runs/eco_base.png``, new cells red):
in the channel between the fold macros of lanes 5 and 6, next to the
register file, and along the east edge of lane 6's macro. The delay cells of
the last step lie at the stream input's registers on the west edge.

Overflow, from the router's messages in ``build/eco/REVISION/eco.log``
and ``repair.log``: the layout change routed its 1,041 (base) and 1,042
(narrow) nets incrementally on the release's global routes. The first pass
left an overflow of 13 and 52 tracks; rerouting them with the nets around
them left 2 gcell edges over their adjusted capacity by 2 tracks (base) and
13 edges by 13 tracks (narrow), all with free tracks. The repair before
routing, on 1,044 and 1,121 nets, left no edge over (base; the router
stored no congestion markers) and 15 edges by 18 tracks (narrow). The
routed repair's incremental route reads every stored global route of the
release layout, and counts 1,126 edges over by 1,270 tracks (base) and
2,223 by 2,892 tracks (narrow), all with free tracks; it reroutes only the
nets whose pins it changes (85 in base; 49 and then 3 in narrow, which took
two rounds). Detailed routing ended with 0 violations
after every step. The layout change places the new cells next to their
fan-in and fan-out, in free sites, without reading the congestion map
first; the figures above are the only measure of that region's room.

3.1 Earlier attempts
--------------------

Without the repair before routing, the narrow revision missed setup by
204.9 ps on the sign-off's parasitics, from ``rst_core`` to
``request_addr[6]`` (clk to cfg_clk, 941 ps). The new cones come from
synthesis without the buffers that placement adds, and one new AND gate
drove 51 loads through an inverter that drove 50. The routed repair judged
the miss too far for new wires to pay and changed nothing. Repairing
slews and setup on the extracted wires before the routed repair took the
narrow revision to +29.3 ps on the sign-off's parasitics. The base
revision, which had missed by 84.6 ps, was built again with the same
scripts.

A whole sign-off run of the first base layout was started beside the
sign-off extraction of the narrow revision, and the machine ran out of
memory: the kernel ended the sign-off's process during its DRC, so that
run gave no verdict. Sign-off runs now run alone.

The second layouts put every new register into the chain of its nearest
flip-flop, and so all 33 into chain 6 (1,608 flip-flops, against 1,575 and
1,576 for the others). The narrow revision of that layout passed the whole
sign-off (``SIGNOFF PASS oncilla_utx-eco-narrow: 29 passed``, setup +29.7
ps, hold +3.4 ps, 47.90%), but the shift check failed on the balance of
the chains (``SCAN FAIL chain lengths 1575 to 1608``), which it holds to one
flip-flop. The layout change now traces the chains and fills them to 1,577
and 1,578, two or three new registers a chain, and both revisions were
built again from the release layouts.

4 Sign-off
==========

Both revisions were signed off under the change's configuration
(``signoff/oncilla_utx_eco.toml``), which includes the specification's
limits unchanged, a [frozen] table with the release layout as its start,
a hold target of +2 ps and bounds on the frozen check's figures. Each run
used 7 cores and ``--record``, on the layouts of commit 60c3274, and ran
alone on the machine. The narrow run was made at commit 60c3274 and took
4,190 s:

::

   PASS  frozen       7 of 7 items passed, 726 s
           note: placement: frozen.except allows 344 changes
           note: clock_tree: frozen.except allows 33 changes
   PASS  slack        36 of 36 items passed, 1844 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS oncilla_utx-eco-narrow: 29 passed; not applicable: antenna,
     rebuilt, levels, faults, record

The base run was made at commit 7498f29, whose sign-off configuration and
layout scripts are those of commit 60c3274 (later commits change documents
and the recipe of the views), and took about 4,100 s; its figures are in
``runs/signoff.csv`` from commit 9c42e03:

::

   PASS  frozen       7 of 7 items passed, 731 s
           note: placement: frozen.except allows 360 changes
           note: clock_tree: frozen.except allows 33 changes
   PASS  routing      6 of 6 items passed, 4100 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS oncilla_utx-eco-base: 29 passed; not applicable: antenna,
     rebuilt, levels, faults, record

The project's own checks pass on both (section 5). The excerpts are
``runs/eco1_excerpt_base.txt`` and ``runs/eco1_excerpt_narrow.txt``.

The table compares the change with release 1.1, from the sign-off runs of
each (release 1.1: the recording runs of commit 3372635; the change: the
runs above). The frozen check's figures are given against the patch's own
count: 420 cells copied and 335 cells left without a load in the register
compare.

=================================  ============  ============  ============  ============
Figure                             Base, 1.1     Base, change  Narrow, 1.1   Narrow,
                                                                             change
=================================  ============  ============  ============  ============
Setup, worst (SS)                  +30.3 ps      +30.3 ps      +29.7 ps      +29.7 ps
Hold, worst (FF; target +2 ps)     +2.6 ps       +4.3 ps       +0.13 ps      +3.4 ps
Port skew, clk (SS)                34.1 ps       34.1 ps       22.2 ps       22.2 ps
Clock slew at TT (limit 60 ps)     26.2 ps       28.4 ps       30.6 ps       36.0 ps
Utilization (limit 48%)            44.86%        44.88%        47.87%        47.90%
Cell area, um2                     22,842.4      22,866.7      22,775.5      22,805.4
IR drop, VDD and VSS               1.73, 1.55%   1.73, 1.55%   1.46, 1.53%   1.46, 1.53%
Power on the workload (TT)         79.62 mW      79.70 mW      80.46 mW      80.56 mW
Cells added (bound 700)            --            553           --            632
Of these: patch, repair, delay     --            420, 129, 4   --            420, 177, 35
Cells removed (bound 400)          --            360           --            344
Cells resized, moved               --            0, 0          --            0, 0
Nets routed again (bound 2,500)    --            1,729         --            1,824
DRC beyond the stock rules         0             0             0             0
Mutants caught                     47 of 50      47 of 50      47 of 50      47 of 50
Coverage, lines and branches       96.8, 95.2%   96.9, 95.2%   96.8, 95.2%   96.9, 95.2%
=================================  ============  ============  ============  ============

Cells removed are the 335 of the compare and the buffers of their nets.
The DRC deck ran on 190 of 950 windows (base) and 183 of 912 (narrow). The
mutants that survive the change's runs are 18, 93 and 98, which is the
release draw's 99 (section 1.1). The worst hold of the narrow revision is
now +3.4 ps at FF, from the decoder's ``pass[15]`` to ``stage_pass[5][15]``,
where release 1.1 had +0.13 ps on ``pass[8]``; that of the base revision
is +4.3 ps at FF, from ``u_front.u_decoder.units[1426]`` to a scan input
in ``u_back.u_window``. The worst clock slew of both is at a new register
(``u_counters.extra_passes``), whose leaf took new sinks. The ``rtl``
check left 722 (narrow) and 719 (base) of 78,638 compare points to 20,000
random cycles. Power and IR drop are estimates, since the SRAMs' power
comes from the specification.

5 Own checks, not run, and weaknesses
======================================

The project's scripts on the final changed layouts of commit 60c3274, run
by hand with the commands of ``scripts/signoff_steps.sh``:

::

   SCAN 16 chains of 1577 to 1578 flops, 25234 of 25234 scan flops
   SCAN PASS 16 chains shifted 3300 cycles                    (both)
   XCHECK PASS no control output unknown in 200 cycles after reset (both)
   UTILIZATION PASS 44.88% / 47.90% (allowed 0.0 to 48.0)
   SLVT PASS 11.60% / 11.67% of instances (limit 28.0%)
   FLOORPLAN PASS                                               (both)
   PINS PASS 1229 west, east and south pins compared, 0 differ  (base
     against narrow, and each against its release layout)

- Both revisions pass the change's sign-off, and ``runs/signoff.csv``
  holds both revisions' figures (commit 9c42e03). Under the release bars
  (``make signoff RELEASE=1``, ``runs/release.rst``) the narrow revision
  passes; the base revision's run failed on the constraint audit's
  60-minute time-out and has not been made again with the longer time-outs
  of commit 2fd1ae2, so release 1.2 is not complete.
- The hand-off views of both changed layouts were written and checked
  (``VIEWS PASS 20 items`` each), and so was each revision's package
  (``HANDOFF PASS 12 items`` each), from the runs of section 4.
- ``make signoff`` (the recording call) has not been run to its end from a
  clean checkout; the layouts of section 4 were built target by target in
  one build folder, by the same make rules. ``make signoff RELEASE=1`` on a
  clean clone of commit d7fab8d rebuilt both changed layouts with the same
  counts of added, removed, repair and delay cells, and each revision's
  [frozen] table came out equal to the committed one.
- The change copies whole cones, so it rebuilds the read multiplexer and the
  request handshake (420 cells) where a hand-made patch of the read
  multiplexer would have been smaller.
- The testbench checks the counter exactly at the end of every run and
  after the model's beats, but only bounds it after the bench's own records
  and during traffic after a core reset. Counts reach 1,231, so the upper
  bits and the wrap are not exercised. A write to 0x094 during a core reset
  is not tested.
- The narrow revision ends at 47.90% utilization, 0.10 point (about 85
  um2) under 48%.
