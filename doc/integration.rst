.. ==============================================================
.. integration.rst  Oncilla-UTX integration notes
.. ==============================================================

=============================
Oncilla-UTX integration notes
=============================

1 Block
=======

The chip carries four copies of ``oncilla_utx``, one per scan pipeline,
between the page decompressor (west) and the predicate engine (east). Each
copy is one flat hard macro with its own power grid, clock tree and scan
chains. The block is laid out in two revisions from one netlist, that of
the RTL of commit 66e9605. The base revision uses the whole outline.
The narrow revision gives up a full-width strip along the north edge and
keeps every west, east and south pin where the base revision has it, so the
chip can take either revision without moving its stream, clock, reset or
scan wiring.

The figures in these notes come from layout 22, from a netlist of the RTL
of commit 66e9605, which holds the extra-pass counter, the repairs made
after release 1.2, the latency bound with beats waiting in the elastic
buffer (the stage 3 holds of the specification, section 4.5) and the input
rates of UTF-16LE text repaired (one-pass proof and hold, section 4.5).
Both revisions were built and run through the whole sign-off by one
``make signoff`` from a clean checkout of commit 66e9605, whose last layout
stage mends hold on the sign-off's own extraction, and both are signed
off. A row that still names layout 14, 15, 16, 17, 18, 19, 20 or 21 was
not measured again.
Every table row names its run, so a later layout replaces rows rather than
text. The runs behind the figures are listed below.

===================  ========  ==================================================
Run                  Commit    Result
===================  ========  ==================================================
synthesis            66e9605   129,563 cells (129,551 standard cells and twelve
                               macros), 25,315 registers
layout 22, base      66e9605   routed to GDS, 18 hold delay cells on the
                               sign-off's parasitics, hand-off views checked
layout 22, narrow    66e9605   routed to GDS, 124 hold delay cells on the
                               sign-off's parasitics, hand-off views checked
sign-off, base       66e9605   ``SIGNOFF PASS oncilla_utx-base: 28 passed``
sign-off, narrow     66e9605   ``SIGNOFF PASS oncilla_utx-narrow: 28 passed``
===================  ========  ==================================================

The runs are recorded in *Run record: layout 22, UTF-16LE input rate
repaired*. The narrow revision ends at 47.79% utilization against 48%
(section 2.3).

2 Outline
=========

2.1 Base revision
-----------------

Utilization is the area of every placed instance (standard cells, taps and
macros, without filler) over the core area. The macros cover

- 8 x 16.72 x 84.0 = 11,235.8 um\ :sup:`2` of fold tables, and
- 4 x 33.25 x 46.8 = 6,224.4 um\ :sup:`2` of elastic buffer,

17,460.2 um\ :sup:`2` in all. The outline was solved once, from the
synthesized netlist of the RTL freeze, and is fixed from there on. The
table gives the area that it was solved for (outline report of layout 14,
netlist of commit 09aaac8).

==============================================  =======================
Term                                            Area (um\ :sup:`2`)
==============================================  =======================
standard cells after synthesis                  20,204.9
scan flip-flop swap (25,767 flip-flops)         1,878.4
taps, 910 rows (estimate)                       265.4
macros                                          17,460.2
placed instances at the start                   39,808.9
==============================================  =======================

Divided by 0.44 this gives a core of 90,474.8 um\ :sup:`2`. A core 1.5
times as wide as it is tall is then 368.39 um wide, which the 0.054 um site
grid makes 368.388 um (6,822 sites), and 245.60 um tall, which the 0.270 um
row grid makes 245.700 um (910 rows). The core of 90,512.9 um\ :sup:`2`
starts at 43.98%. A margin of 1.080 um on every side gives the die of
370.548 x 247.860 um (91,844.0 um\ :sup:`2`). The specification limits the
die area to 91,845 um\ :sup:`2` at most.

The flow takes the core size as a setting and only reports the outline that
44% would give a new netlist. A netlist change after the freeze therefore
moves the starting utilization and not the die.

2.2 Narrow revision
-------------------

The narrow revision gives up a full-width strip along the north edge that
takes 8% of the area free for cells (core less macros). With the base
core's width ``w`` and area ``A``, the strip is
``0.08 (A - 17,460.2) / w`` tall, rounded up to whole rows:
0.08 x 73,052.7 / 368.388 = 15.864 um, which becomes 59 rows or 15.930 um.
The narrow core is 368.388 x 229.770 um (851 rows, 84,644.5 um\ :sup:`2`)
and the die 370.548 x 231.930 um (85,941.2 um\ :sup:`2`).

Taps follow the rows, so the narrow revision starts with 248.2
um\ :sup:`2` of them and 39,791.7 um\ :sup:`2` of instances, which is
47.01% of its core, about 3.0 points above the base revision. To end at
48% or less it can hold 0.48 x 84,644.5 = 40,629.4 um\ :sup:`2` of
instances. Less the macros and taps, that leaves 22,921.0 um\ :sup:`2` for
standard cells, so the cell area may grow by at most about 3.8% from the
scan-inserted netlist (22,083.3 um\ :sup:`2`) to the routed layout. The
base revision is held to the same growth, since both revisions use one
netlist, and at that growth it would end at 44.9%.

Earlier issues of these notes gave a start about 2.7 points above the base
and a growth cap of about 5%. Those figures follow from the cells' share of
the free area (30.6% in the base revision, 33.2% in the narrow one), while
the utilization limit counts the macros too.

2.3 Measured outline
--------------------

The table gives the outline and utilization of each revision.

=====================================  ==================  ==================  ===================
Figure                                 Base                Narrow              Run
=====================================  ==================  ==================  ===================
die (um)                               370.548 x 247.860   370.548 x 231.930   layout 22
die area (um\ :sup:`2`)                91,844              85,941              sign-off, both
core (um)                              368.388 x 245.700   368.388 x 229.770   layout 22
core area (um\ :sup:`2`)               90,513              84,645              sign-off, both
utilization at the floorplan           42.72%              45.66%              layout 22
utilization routed                     44.67%              47.79%              layout 22
routed standard cells (um\ :sup:`2`)   22,676.0            22,712.0            layout 22
growth over the scan-inserted netlist  8.3%                8.5%                layout 22
=====================================  ==================  ==================  ===================

The scan-inserted netlist has 20,938.9 um\ :sup:`2` of standard cells
(19,093.5 after synthesis and 1,845.5 of scan flip-flop growth, outline
report of layout 22), and 48%, less the narrow revision's 282.2 um\
:sup:`2` of taps, allows it 9.3% over that. The narrow revision ends 0.21
points under its 48%.

3 Timing budgets
================

3.1 Stages
----------

Each register-to-register stage has 941 ps, less 28 ps of setup
uncertainty. The 5% late derate on cells and nets and the early derate on
the capturing clock take about 45 ps more. Clock-to-output and setup of the
scan flip-flops at the slow corner take about 70 ps (the kit's ``SDFHx1``
at SS gives about 45 to 60 ps from clock to output and 15 to 25 ps of
setup on D). That leaves 941 - 28 - 45 - 70 = 798 ps, about 800 ps, for
logic and wires.

The table gives the worst slacks of the routed revisions.

=================================  ==========  ==========  ===================
Figure                             Base        Narrow      Run
=================================  ==========  ==========  ===================
setup slack, SS, both modes        +29.1 ps    +24.2 ps    sign-off, layout 22
hold slack, SS, TT and FF          +1.41 ps    +3.11 ps    sign-off, layout 22
port skew at SS (limit 47.1 ps)    29.4 ps     34.9 ps     sign-off, layout 22
worst slew at SS (limit 320 ps)    265 ps      259 ps      sign-off, layout 22
=================================  ==========  ==========  ===================

The base revision's worst setup path runs from the validator's swing
register into stage 3's segment sums; the narrow revision's runs from a
fold SRAM's read data into ``fold_code``. The worst hold paths are
``in_tdata`` into the skid buffer at FF in the base revision (1.41 ps, in
shift mode) and ``cycle_stamp`` into the skid buffer at FF in the narrow
one (3.11 ps). Hold inside the block is met by a few picoseconds at most,
so a chip that times the block flat, with its own clock tree and
parasitics around it, has little hold margin inside the block to spend;
that flat timing has not been run.

3.2 Ports
---------

Port delays are counted from the mean clock arrival at the block's
registers (section 3.3). The minimum delays are 0 ps on every port in both
modes. The constraints drive every input with a ``BUFx4_ASAP7_75t_L`` and
load the stream and test outputs with 5 fF and the configuration and status
outputs with 10 fF.

What an interface leaves inside the block is the period less the external
delay, the 28 ps of setup uncertainty, the register's setup (about 20 ps)
or clock-to-output (about 50 ps), and the 5% late derate on the rest. The
table gives the functional mode.

==============================  ============  ===============  ===============================
Ports                           Clock         External delay   Inside the block
==============================  ============  ===============  ===============================
input stream (``in_tvalid``,    clk, 941 ps   380 ps           about 490 ps to the input
``in_tdata``, ``in_tkeep``,                                    registers
``in_tlast``)
``in_tready``                   clk           380 ps           about 460 ps from its register
``out_tready``                  clk           420 ps           about 450 ps to the output
                                                               register's clock gate
output stream (``out_tvalid``,  clk           420 ps           about 420 ps from the output
``out_tdata``, ``out_tkeep``,                                  registers
``out_tlast``, ``out_tuser``)
``cfg_`` inputs, with           cfg_clk,      1,030 ps         about 770 ps
``cfg_rst_n``                   1,882 ps
``cfg_`` and ``sts_`` outputs   cfg_clk       1,030 ps         about 740 ps
``clk_phase``, ``rst_n``,       clk           40% (376.4 ps)   about 490 ps
``scan_in``
``scan_out``                    clk           40% (376.4 ps)   about 460 ps
``scan_en``                     clk           40% (376.4 ps)   about 2,200 ps to every SE pin,
                                                               over three cycles
==============================  ============  ===============  ===============================

The resets are asynchronous at the pins and reach only their synchronizers,
so they also carry a maximum delay from the pin, counted without clock
latency, and no hold check. The table gives those bounds and the shift
mode's port budget.

==========================  ======  =============================================
Ports                       Mode    Constraint
==========================  ======  =============================================
``rst_n``                   func    941 ps from the pin to its synchronizer
``cfg_rst_n``               func    1,505.6 ps (1.6 periods) to its synchronizer
other inputs, every output  shift   40% of 10 ns (4,000 ps), about 5.6 ns inside
``rst_n``, ``cfg_rst_n``    shift   8,000 ps to their synchronizers
``scan_en``                 func    three ``clk`` cycles (2,823 ps) for setup to
                                    every SE pin, hold at the launch edge
``scan_en``                 shift   held high by case analysis
``test_mode``               both    held by case analysis, no timing check
==========================  ======  =============================================

``test_mode`` is never timed, so the chip must settle it before the first
clock of a shift or of functional operation.

``scan_en`` is timed in the functional mode from its port to the SE pin of
every scan flip-flop and of every clock gate but the ``cfg_clk`` gate,
25,815 pins in all. Setup is checked three ``clk`` cycles after the launch
edge and hold at the launch edge itself, for the ``cfg_clk`` registers too,
since ``test_mode`` holds their gate open in a capture. The chip may
therefore change ``scan_en`` from a ``clk`` edge on, at most 376.4 ps after
it (counted, as for every port, from the mean clock arrival at the
registers), and must then keep ``clk`` still until three cycles of 941 ps
(2,823 ps) after that edge. This holds for the fall of ``scan_en`` before a
capture edge and for its rise before the first shift edge after the
capture.

The table gives the latest arrival of ``scan_en`` at an SE pin at SS,
counted from the port with the 5% late derate, and the slacks of its check,
on the sign-off's parasitics of layout 22 (``make flow-scan-enable``). The
two-cycle row is the three-cycle slack less one period of 941 ps.

=====================================  ================  ================
Figure at SS                           Base              Narrow
=====================================  ================  ================
latest scan flip-flop pin              1,483.2 ps        1,343.9 ps
latest clock gate                      1,480.9 ps        1,218.7 ps
setup slack, three cycles              +773.8 ps         +997.8 ps
setup slack, were it two cycles        -167.2 ps         +56.8 ps
hold slack at the launch edge          +80.1 ps          +57.6 ps
=====================================  ================  ================

Two cycles miss in the base revision, so the rule is three for both. The
tree has 25,897 sinks and is 21 nets deep in the base revision, and 25,835
sinks and 18 nets deep in the narrow one (the flow's report of the
scan-enable tree after routing).

3.3 Clocks
----------

The block has one clock input, ``clk``. The constraints define the clocks
below, each with 28 ps of setup and 8 ps of hold uncertainty.

=================  ============================================  ========
Clock              Source                                        Period
=================  ============================================  ========
clk                port ``clk``                                  941 ps
cfg_clk            clock gate on ``clk``, generated from its     1,882 ps
                   edges 1, 2 and 5
clk (shift mode)   port ``clk``, with the ``cfg_clk`` gate held  10 ns
                   open
=================  ============================================  ========

``cfg_clk`` takes the phase of the configuration fabric's 531.25 MHz clock
from ``clk_phase``. ``clk_phase`` must come from the divider that clocks
the fabric, launched high at each rising edge of the fabric's clock (the
``clk`` edges 0, 2, 4) and low one ``clk`` cycle later. The block registers
it once on ``clk`` and uses the result as the enable of the ``cfg_clk``
gate, whose latch is open while ``clk`` is low. The gate therefore passes
``clk`` edges 2, 4 and 6, which are the fabric's rising edges.

::

   clk         _/~\_/~\_/~\_/~\_/~\_/~\_/~\_
   edge          0   1   2   3   4   5   6
   fabric clk  _/~~~\___/~~~\___/~~~\___/~~~
   clk_phase   __/~~~\___/~~~\___/~~~\___/~~
   phase reg   ______/~~~\___/~~~\___/~~~\__
   cfg_clk     _________/~\_____/~\_____/~\_

A ``clk_phase`` in the other phase makes ``cfg_clk`` rise one ``clk``
cycle after the fabric, and the AXI4-Lite ports then lose 941 ps of their
budget. The phase register is not reset, so ``cfg_clk`` runs during either
reset. In test mode ``test_mode`` holds the gate open.

The port delays of section 3.2 count from the mean arrival of the clock at
the block's registers, which is the edge at the ``clk`` pin plus the
insertion delay below. A chip that balances its tree to the ``clk`` pin
must take that delay out of the neighbours' budgets or out of its own tree.
The table gives the insertion delays of the routed revisions (flow clock
report after routing).

=========  ======  ===========================  ===========================  ===========
Clock      Corner  Base, mean (min to max)      Narrow, mean (min to max)    Run
=========  ======  ===========================  ===========================  ===========
clk        SS      288.0 ps (196.4 to 343.6)    295.6 ps (192.7 to 358.1)    layout 22
clk        FF      175.3 ps (124.9 to 209.6)    178.2 ps (123.9 to 215.1)    layout 22
cfg_clk    SS      286.7 ps (249.4 to 316.4)    294.6 ps (262.4 to 328.2)    layout 22
cfg_clk    FF      171.7 ps (150.5 to 191.4)    177.8 ps (160.0 to 196.1)    layout 22
=========  ======  ===========================  ===========================  ===========

The mean insertion delay of ``clk`` differs by 7.6 ps at SS between the
revisions, and the latest sinks by 14.5 ps, so a chip that may take either
revision should plan its clock for both.

4 Pins
======

Signal pins use M4 to M7. West and east pins alternate between M4 and M6,
north and south pins between M5 and M7, and M8 and M9 carry power only. The
table gives each edge's pins, read from the LEF views of layout 14. The
pin shapes of layout 22's routed DEFs are the same in both revisions.

=====  =====  =============================================  ======  =====================================
Edge   Pins   Ports                                          Layers  Span (um)
=====  =====  =============================================  ======  =====================================
west   579    input stream, byte 0 at the south              M4, M6  y 3.264 to 228.648, both revisions
east   612    output stream, byte 0 at the south             M4, M6  y 3.264 to 228.704, both revisions
south  38     ``clk`` at the centre, then ``scan_in``,       M5, M7  x 164.784 to 202.776, both revisions
              ``scan_en``, ``test_mode``, ``rst_n``,
              ``clk_phase`` to the west and ``cfg_rst_n``,
              ``scan_out`` to the east
north  108    configuration and status, at the centre        M5, M7  x 158.496 to 212.064, at y 247.860
                                                                     (base) or 231.930 (narrow)
=====  =====  =============================================  ======  =====================================

Byte positions run from byte 0 at the south to byte 63 at the north on the
west pins, through the block and on the east pins. The stream pins lie in
the part of the west and east edges that the narrow revision keeps.
``clk`` is on M7 at x = 185.280 um.

The north pins move with the north edge. They keep their x positions and
layers and lie 15.930 um lower in the narrow revision. The table gives the
checks that compare the revisions' pins.

==========================================  ==========================================  ===================
Check                                       Result                                      Run
==========================================  ==========================================  ===================
the pin compare on the placed               1,229 west, east and south pins compared,   layout 22
revisions, ``scripts/pin_compare.py`` on    none differs
the routed ones
views check, each revision's LEF            1,339 of 1,339 pins, size equal to the      layout 22,
                                            routed die                                  ``make flow-views``
north pins, read from the two LEF views     108 pins, x and layer equal, y 15.930 um    layout 14, and the
                                            lower                                       routed DEFs of
                                                                                        layout 17
==========================================  ==========================================  ===================

No project check compares the north pins. The last row was read from the
two LEF views of layout 14 and from the two routed DEFs of layout 17 by a
one-off script, and no target repeats it.

5 Power
=======

The supplies are VDD and VSS. The block's feed points are its M9 stripes,
which the LEF gives as supply pins: 17 VDD and 17 VSS stripes, 1.6 um wide
and 21.6 um apart for each net, the first VSS at x = 2.28 um and the first
VDD at x = 5.88 um. They run the height of the core, 245.718 um in the base
revision and 229.788 um in the narrow one, and the chip's grid connects to
them there. The block's grid uses M1 and M2 rails, M5 and M6 stripes at
10.8 um and M7, M8 and M9 stripes at 21.6 um, and the macros' M4 rails join
it through M5 straps.

The static drop inside the block is limited to 3% of the supply on each
rail, and the chip's drop to the M9 pins adds to it. The table gives what
the block uses at the workload's power and what is left to the chip.

=========  ========  ========  ===============  ===============  =================
Revision   VDD drop  VSS drop  Left, VDD        Left, VSS        Run
=========  ========  ========  ===============  ===============  =================
base       1.46%     1.24%     1.54%            1.76%            sign-off, 66e9605
narrow     1.71%     1.39%     1.29%            1.61%            sign-off, 66e9605
=========  ========  ========  ===============  ===============  =================

A chip that may take either revision must hold its own drop to the
smaller of the two remainders, 1.29% on VDD and 1.61% on VSS. The
workload's power at TT is 79.72 mW (base) and 79.76 mW (narrow), sign-off
of layout 22, of which 8.05 and 8.04 mW are the clock tree's. The drop
analysis takes the
SRAMs' power from the specification's figures, 2.0 mW for each fold macro
and 1.6 mW for each buffer macro (section 9).

6 Resets
========

``rst_n`` resets the core domain and ``cfg_rst_n`` the configuration
domain. Both are active low and asynchronous at the pins, and each passes
through a two-stage synchronizer on its own domain's clock. Either may be
applied alone. The table gives the reset requirements.

================================================  ==============================
Requirement                                       Value
================================================  ==============================
shortest reset, either pin                        8 ``clk`` cycles low
``cfg_rst_n`` to act                              3 ``cfg_clk`` edges, at most
                                                  6 ``clk`` cycles
``rst_n`` to act                                  3 ``clk`` edges
first transfer after release                      second cycle after the
                                                  synchronized reset is released
================================================  ==============================

``clk`` must run during a reset, and the ``cfg_clk`` gate keeps running
through either reset. ``in_tready`` and the AXI4-Lite ready signals stay
low while their domain is in reset. The effect of each reset is given in
the specification (*Oncilla-UTX specification*, section 3.2).

7 Test
======

Every register is a scan flip-flop on one of 16 chains, from ``scan_in[i]``
to ``scan_out[i]``. Shift runs at 100 MHz with ``scan_en`` and ``test_mode``
high. ``scan_en`` is the test enable of every clock gate, and
``test_mode`` holds the ``cfg_clk`` gate open, so every register shifts on
``clk``.

The kit's scan flip-flop has only an inverted output, so a chain of odd
length inverts its data and the pattern generator must take that into
account. The chains of the two revisions have the same lengths and
polarities. The table gives them (scan shift check, ``make scan-check``, on
the routed netlists).

==========  ===========  ===============  =================
Chains      Flip-flops   Data at the end  Run
==========  ===========  ===============  =================
0 to 2      1,583 each   inverted         layout 22, both
3 to 15     1,582 each   unchanged        layout 22, both
all         25,315       --               layout 22, both
==========  ===========  ===============  =================

The check shifts zeros and then a pseudo-random pattern through all 16
chains at once and passed on both routed netlists of layout 22. It then captures once, with ``scan_en`` low and ``test_mode`` high.
``scan_en`` falls at a falling edge of the 10 ns shift clock, the next
rising edge captures, and ``scan_en`` rises at the falling edge after it.
The captured bits are shifted out behind zeros, and every chain must differ
from a plain shift and then flush to its polarity. The captured values are
not compared with a model. The bench asserts the capture rule of section
3.2 on its own sequence, with the cycle count and period read from the
functional constraints, and fails on a ``clk`` edge less than three cycles
of 941 ps after a change of ``scan_en``. The capture has run on the placed
netlists of commit 8261a3e only, where it passed in both revisions, and
failed as it should with the fall of ``scan_en`` moved to 1 ns before the
capture edge.

The cells run without delays, so hold in the shift is covered by the
sign-off's timing of the shift mode alone, and the timing of the capture by
the functional mode's check of ``scan_en`` (section 3.2).

8 Hand-off package
==================


``make handoff`` gathers what is handed over for each revision in
``build/handoff/<revision>``. It is made after the flow, the views
(``make flow-views``) and the whole sign-off have run on that revision. It
runs none of them, and it fails when one of their outputs is missing or
when the sign-off run read another DEF or GDS than the one handed over. The
table lists the package.

==============================  =================================================
File                            Contents
==============================  =================================================
``oncilla_utx.gds``             the routed block
``oncilla_utx.v``               final netlist, without supplies
``oncilla_utx.lef``             LEF abstract: die outline, every pin with its
                                layer and shape, blockages of the routing layers
``oncilla_utx_slow.lib``,       one Liberty cell each at SS, TT and FF, with the
``oncilla_utx_typical.lib``,    built clock tree's delays inside every arc
``oncilla_utx_fast.lib``
``oncilla_utx.spef``            routed parasitics from the flow's extraction
``oncilla_utx_func.sdc``,       the constraints of each mode as integration reads
``oncilla_utx_shift.sdc``       them (section 8.1)
``oncilla_utx_pins.csv``        pin placement (section 8.2)
``reports/``                    the sign-off's setup and hold paths, port budgets
                                by mode and corner, port skew, IR-drop report of
                                each rail and power, copied from its output
``manifest.txt``                every file with its size, sha256 and the commit
                                that wrote it
==============================  =================================================

Each Liberty view is written in a session that holds only its own corner's
libraries, so that no delay of another corner reaches it. The TT view is
the corner of the sign-off's power figure. The views carry no power
figures. The views are timed against the functional constraints less two
things that the chip supplies itself: the driving cell of the ports, which
a timing model would count into every arc, and the block's 5%
on-chip-variation derates. The SRAMs' derate for their typical-only views
stays inside the views. ``test_mode`` has no check against ``clk`` in the
views, since the functional mode holds it at 0. The views carry ``scan_en`` as
a setup and hold constraint against ``clk`` (about 1,410 ps and 140 ps at
SS in the base revision of layout 18); a timing model holds no multicycle
path, so the chip applies the three cycles of section 3.2 to it.
``scripts/views_check.py`` checks the views against the routed DEF each
time they are written, and ``scripts/handoff_check.py`` checks the package
(files, manifest sums, and the pins of the LEF, the DEF and the pin table).

8.1 Constraints
---------------

Each mode's SDC in the package is the committed constraint file less the
port driver and the block's derates, read into the routed block with the
clock tree built and written back by the timer, with times in ps. Every
port budget then stands as a plain ``set_input_delay`` or
``set_output_delay`` against one register clock pin near the mean clock
arrival (``-reference_pin``), so the file reads without the sign-off's
helper. The shift file holds ``scan_en`` and ``test_mode`` high. The
sign-off itself read the committed files with driver and derates, and its
port budgets at each corner are in ``reports/ports`` (in ns).

8.2 Pin table
-------------

``oncilla_utx_pins.csv`` has one row per pin shape, with its direction,
use, edge, order along the edge, layer, lower-left corner and size in um.
The order counts west and east pins from the south and north and south pins
from the west, so the north pins can be read off in their order. The
supplies are the M9 straps across the block, listed with the edge
``inside``.

9 Estimates and unchecked items
===============================

Some figures rest on views that the kit provides only in part. The table
lists them.

============================================  ===================================================
Item                                          Effect
============================================  ===================================================
SRAM Liberty views are typical only           every corner derates the SRAMs' cell delays by 10%
                                              early and late, so timing through the SRAMs is an
                                              estimate
SRAMs have no layout                          the GDS references them by name only, LVS takes them
                                              as black boxes and DRC does not see inside them
SRAM power from the specification             the drop analysis takes 2.0 mW per fold macro and
                                              1.6 mW per buffer macro (22.4 mW for twelve), so
                                              the drops of section 5 are estimates
power on the workload                         the SRAMs' part rests on their typical-only views
============================================  ===================================================

The sign-off's DRC judges a sample of windows (190 of 950 in the base
revision, 183 of 912 in the narrow one) and leaves the markers of rules
that stock blocks break too unjudged. Its antenna and faults checks were
listed as not applicable in both runs.

10 Release 1.2
==============

Release 1.2 is engineering change 1 (specification, section 8) on both
revisions of release 1.1. It adds the read-only register
``CNT_EXTRA_PASSES`` at 0x094 and moves the version byte of ``ID`` to 0x02
(0x55545802), so firmware can tell the releases apart. Releases 1.0 and
1.1 read 0 at 0x094. The change is a layout change on the routed
databases of release 1.1, so for chip integration:

- the ports, pins, pin order, outline and every placed cell of release
  1.1 are unchanged (the change's sign-off checks them against the release
  layout), and the west, east and south pins of the two revisions still
  compare equal;
- the GDS, the netlist, the Liberty views, the SPEF and the LEF must be
  taken again, because cells, wires and timing changed inside the block.
  The constraints are unchanged;
- the scan chains grow to 1,577 and 1,578 flip-flops. Which chains hold the
  new registers, and so the inversion of each chain, can differ between the
  revisions and must be read from each revision's netlist (``make
  scan-check`` on it prints each chain's length and inversion) before
  patterns are made again.

The change's own run record (*Run record: engineering change 1*) gives its
figures.
